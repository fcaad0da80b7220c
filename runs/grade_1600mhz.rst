Release 1.4: the 1.6 GHz grade
==============================

Release 1.4 is run 39, release 1.3's logic laid out afresh for ``clk`` at
625 ps and ``axi_clk`` at 1,250 ps in the same slot (specification, 1.6 GHz
grade). ``make grade`` builds it in ``build/flow_1600mhz`` from ECO 1's patched
copy of the RTL, with ``constraints/func_1600mhz.sdc``, release 1.2's floorplan
geometry and release 1.2's pins. The first attempt, synthesis to the new
period with the flow unchanged, signed off (run 37). The review then found
that run 37 had placed its pins afresh (design review G1). Run 38 kept release
1.2's pins and failed sign-off's clock window on four port registers by
0.7 ps. Run 39 adds a step for those registers and signs off. All three are
the first attempt, so no second or third attempt was made.

The gap
-------

``make grade-gap`` timed release 1.3's routed database (ECO 1's, with its own
extraction) with the grade's clocks. The specification's section on the grade
gives the tables. In short, 1,382 of 43,741 endpoints failed setup at the slow
corner, the worst by 36.8 ps and 22.9 ns in total. All but two were register
inputs in the core clock's datapaths (five lanes 844, phase 158, calibrate
148, frontend 84, tracker 63, profile 53, firstpath 26, ingress 4). The two
were a register group's clock-gate enable (-19.3 ps) and ``scan_out[3]``
(-0.5 ps), which the first version of the gap script, without scan port
groups, did not name (design review G2). The 20 worst paths spent 470.1 ps in
logic and 31.1 ps on wires on average, and the clock cost them 25 ps net of
pessimism removal. No SRAM path failed. The
layout held 11.5% SLVT, so the 28% cap left 12,757 cells for swapping.

Attempt 1: synthesis to 625 ps
------------------------------

Synthesis read the grade's constraints. Its estimate of the layout put the
new netlist 40 ps short of 625 ps, where release 1.2's netlist was 60 ps short
of 666.7 ps, for 70,413 cells against 68,272 (+3.1%). The flow then ran as
for release 1.2: same floorplan, spares, scan, clock tree, repairs and margins.

Run 37 placed the pins with release 1.2's pin script on its own netlist, which
moved 121 of the 292 pins (AXI, ``axi_clk``, ``scan_en`` and ``scan_out``) by
up to 10.2 um. Its whole sign-off run passed every check but ``record`` (no
rows yet) with setup +9.0 ps and hold +8.8 ps, and its ``--record`` run passed.
Run 38 puts every signal pin where release 1.2's floorplan has it, and the
floorplan stage now stops if any pin differs (``checks/same_pins.py``). Its
sign-off run failed one item of ``clocks``::

    fail port_skew/func/SS/clk: 0.031975 ns (at most 0.03125), ingress.symbol_thresh[19]$_DFFE_PP_/CLK
         at 0.3523, mean 0.3843; 4 of 264 port registers over

Sign-off holds each register on a port path to 5% of the period from its
clock's mean arrival, which is 31.25 ps at 625 ps against 33.3 ps at 1.5 GHz.
Run 38 was stopped there. Run 39's clock-tree stage (``flow/port_registers.tcl``,
taken by the grade alone) finds the registers on the functional ports' paths
(356 in the layout tool's count) and puts a BUFx2 in front of the clock pin
of each that the estimated tree puts more than 25 ps (80% of the window)
early at either corner. It delayed 10 and found none late.

The flow's own timing, stage by stage (slow corner setup, fast corner hold):

=====  ================  ================  ================  ================
stage  setup, 1.2        setup, run 39     hold, 1.2         hold, run 39
=====  ================  ================  ================  ================
place  +13.3 ps          +8.1 ps           -7.2 ps           -6.9 ps
cts    +7.1 ps           +2.2 ps           +6.3 ps           +6.6 ps
route  -11.1 ps          -9.9 ps           +6.0 ps           +5.9 ps
final  +4.9 ps           +2.9 ps           +5.9 ps           +10.9 ps
=====  ================  ================  ================  ================

The route stage reads the global-route estimates, which put the clock tree
later than extraction does, and the repair on extracted wires took setup to
+2.9 ps. The detailed route was clean. Sign-off on run 39 gave setup +2.9 ps
(func, SS, ``est_valid`` to ``ingress.symbol_thresh[13]``, the estimate
input that design review G3 named as the thinnest port) and hold +10.8 ps
(FF, inside the report queue).

The worst paths of run 39 (flow extraction, ``flow/timing_gap.py``) are the
kinds that failed in the gap, now met:

======  ========  =====  ====  =====  ==================================================
slack   clock to  logic  wire  skew   path
        output
======  ========  =====  ====  =====  ==================================================
+2.9    67.7      461.1  6.2   76.0   ``calibrate.input_s[15]`` to ``partial_i[4][19]``
+3.6    92.7      403.7  6.5   72.2   ``registers.cfg_average[1]`` to ``ingress.symbol_step[6]``
+4.1    92.0      457.2  2.6   63.5   ``profile.select_i[9]`` to ``profile.square[18]``
+4.4    70.0      431.6  33.2  73.6   ``calibrate.input_c[13]`` to ``partial_i[4][13]``
======  ========  =====  ====  =====  ==================================================

All figures are in ps, skew before pessimism removal (which gives back about
45 ps on the paths inside the core clock). The second is an ``axi_clk`` to
``clk`` path with 30 ps of uncertainty. Against the gap, the 20 worst paths
spend 32 ps less in logic and 22 ps less on wires on average. The port groups
keep +4.9 ps (estimate inputs), +80.8 ps (``est_ready``), +8.6 and +25.3 ps
(report input and outputs), +43.6 and +30.8 ps (scan) and more than +190 ps
(AXI). Delaying the input-stage registers' clocks moved the estimate and
report inputs' slack, since their capture registers are among them.

Hold buffers
------------

=====================  ============  ========  ========  ========
class                  release 1.2   run 37    run 38    run 39
=====================  ============  ========  ========  ========
SRAM inputs            18            38        13        13
scan inputs            42            244       49        260
other data inputs      675           979       471       1,020
other                  15            91        33        125
total                  750           1,352     566       1,418
after the tree stage   750           640       566       562
=====================  ============  ========  ========  ========

The clock-tree stage's hold repair uses fewer buffers in the grade than in
release 1.2. The rest come from the repair on extracted wires after routing,
which release 1.2 did not need. In run 37 one endpoint
(``frontend.antenna_largest[15]`` at its scan input) was at +4.3 ps against
that repair's 5 ps margin, and the repair put in 712 hold buffers and resized
104 cells, ending at +8.4 ps. In run 39 one endpoint
(``history.bank_write_data[13][53]``) was at +2.6 ps, and it put in 856 and
resized 149, ending at +11.0 ps. Most went to inputs whose hold was already
positive. In run 38 the extracted hold was +5.3 ps and that repair added
none. The repair's choice of hundreds of buffers for one endpoint was not
traced further. They add 1.1% to the placed cells of run 39 and leave hold
at FF above release 1.2's (design review G4).

Targets against release 1.3
---------------------------

==============================================  ===================  ===============  ===============
target                                          specification        release 1.3      release 1.4
==============================================  ===================  ===============  ===============
core clock                                      (grade)              666.7 ps         625 ps
setup slack, func and shift, SS/TT/FF           0 or more            +11.5 ps         +2.9 ps
hold slack, same modes and corners              0 or more            +3.5 ps          +10.8 ps
static IR drop at full-load power               at most 2.4%         1.95% (VDD)      1.69% (VDD)
die area (goal)                                 at most 77,830 um2   77,826 um2       77,826 um2
``symbol_cycles``, sustained full load          at most 53,500       49,152           49,152
full-load power (typical corner)                (reported)           158.69 mW        167.40 mW
full-load standard-cell power                   (reported)           45.05 mW         48.96 mW
leakage (typical corner)                        (reported)           2.81 mW          2.85 mW
idle standard-cell power                        at most 15% of full  5.2%             5.3%
partial-load standard-cell power                at most 40% of full  30.3%            30.4%
SLVT share of cells                             at most 28%          11.5%            14.6%
flops behind a clock gate                       at least 90%         97.8%            97.8%
spare cells, share of placed cells              at most 1.5%         1.19%            1.15%
farthest cell from a spare of a kind            at most 25 um        24.2 um          24.2 um
placed cells (no fill, tap, decap or spares)    (reported)           76,429           79,458
hold buffers                                    (reported)           750              1,418
cell area, spares apart                         (reported)           11,769.3 um2     12,092.9 um2
utilization over the L                          (reported)           64.8%            65.4%
pins against release 1.2                        the same             the same         the same
==============================================  ===================  ===============  ===============

The power figures come from sign-off's runs of the grade's own gate-level
netlist at the grade's period. The bench runs it at 626 ps, since half of
625 ps rounds to 313 ps at the simulator's 1 ps resolution, which sign-off
allows (design review G9). Full-load power rose by 5.5% and standard-cell
power by 8.7%: 6.7% for the clock, the rest for the 3,000 more cells (new
synthesis, repair, hold buffers) and the higher SLVT share. Macro power rose
from 113.65 to 118.43 mW, and leakage stayed near 2.8 mW. The static drop fell
to 1.69% on VDD and 1.58% on VSS (1.95% and 1.42% in release 1.2) although
the power rose, which we did not trace. It stays within the 2.4% limit.

What was not run
----------------

- No second or third attempt, since the first signed off. The useful skew and
  the higher synthesis effort that the plan held back were not tried.
- The hold repair after routing in run 37 was not traced beyond its log.
- Setup at the estimate inputs is +2.9 ps at SS, the block's thinnest
  margin (design review G3).
- No SoC-level run used the grade's views.
