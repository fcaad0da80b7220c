Release 1.1: hold buffers recovered (runs 19 to 32)
===================================================

Release 1.0 (run 18) placed 6,817 hold buffers, 8.3% of its 82,530 placed cells. This record measures
where they end, gives the causes, and follows the changes that took them out, through whole layouts
built from an empty ``build/`` with eight threads. Setup and hold slack in the tables are sign-off's
(``signoff run --only slack`` or the whole run), and power is sign-off's, from the full-load bench on
the routed netlist at the typical corner. Standard-cell power is the total less the macros' share.

Measured on run 18
------------------

``flow/hold_buffers.py`` (run by ``make cells``) follows each hold buffer through the buffers and
inverters after it to the pins where it ends. A buffer that ends at one class of pin only counts in that
class, and one that ends at several, or at logic, counts as other. Run 18 was rebuilt from commit
d53a0ed on this machine, and gave the same placed cells, hold buffers, slack and clock latencies as the
release run.

=============  ======  =====  ====  =====  =====
unit           macro   scan   data  other  total
=============  ======  =====  ====  =====  =====
history        3,520   763    106   18     4,407
ingress        0       124    338   13     475
tracker        0       303    93    8      404
lanes, all 5   0       318    27    0      345
calibrate      110     134    24    9      277
front end      0       231    34    4      269
profile        1       124    46    10     181
registers      0       19     133   2      154
the rest       4       290    34    7      335
west leg       3,634   1,755  747   55     6,191
east leg       1       521    88    16     626
all            3,635   2,276  835   71     6,817
=============  ======  =====  ====  =====  =====

The 71 others end at logic (27), at data and scan pins (26), and at macro and scan pins (18).

The data pins by cause
~~~~~~~~~~~~~~~~~~~~~~

``make hold-causes`` times the worst hold path at the fast corner into each of the 1,022 data pins that
the 835 data-class buffers and the mixed ones reach. A path from a port is a port cause. A path whose
capture clock comes later than its launch clock by more than the launching flop's clock-to-output less
the hold time and uncertainty (12.6 to 49.7 ps, median 30.1) is skewed, since such a path fails with no
logic between the flops. The rest is other. The report also sums each path's hold-buffer delay and
estimates from that whether the path would meet hold without the buffers.

=======  =====  ==================  ==============================================================
cause    pins   meet without the    largest groups
                buffers (estimate)
=======  =====  ==================  ==============================================================
skewed   564    516                 ``history.bank_write_data`` 322, ``history.exponent`` 43,
                                    ``ingress.symbol_*`` 75, ``tracker`` 48, ``registers.axi_rdata`` 26
other    322    322                 ``history.exponent`` 86, ``history.bank_write_data`` 76,
                                    ``registers.done_rdata`` 28, ``frontend.beat_*`` 32
port     136    19                  ``ingress.land_data`` 64, ``registers.write_data`` 32,
                                    ``registers.read_index`` and ``write_index`` 20
=======  =====  ==================  ==============================================================

By that estimate 857 of the 1,022 pins would meet hold without their buffers. The routing stage of run
18 ran hold repair on global-route estimates, which put the clock tree about 100 ps later than
extraction does, and that repair inserted 1,823 of the hold buffers. That is a cause in the plan of the
flow, and we took the repair out (commit e140279), leaving hold to the repair on extracted wires after
detailed routing. The data class fell from 835 to 675 in run 19, which also changed the SRAM clock and
the scan order. The 117 port pins that still need their buffers have a minimum input
delay of 0 at the mean clock arrival, and the flow derates the whole clock latency by 5%, so a register
clocked early in the tree sees the port's data change before its own edge. The budget is the
specification's, and these buffers stay. The skewed pins are left to hold repair.

On run 31 the 628 data-class buffers reach 1,573 data pins. 1,434 are skewed, 1,079 of them
``history.bank_write_data`` and 256 ``history.exponent``, whose registers sit on the leaves below the
SRAM taps. 135 are port pins, the same groups as in run 18, and 4 are other. Run 32 below tests
whether they still need their buffers.

Changes
-------

============  ==================================================================================
commit        change
============  ==================================================================================
7a464da       Each SRAM's clock taps the net of its own gate's tree that is common to the leaves of
              its input registers, and moves up until it leads them by 45 ps at FF on estimates
              (specification, Clock tree). A small buffer taps the net and a stronger one halfway
              drives the macro.
e140279       No hold repair on global-route estimates. Hold is repaired once, on extracted wires
              after detailed routing.
1db38d7       Each chain is reordered inside its band once the tree exists, so that no shift step goes
              to a leaf clocked more than the allowance later than the one that launches it.
6f8a74d       Setup repair before detailed routing works on the placement estimates that foretell
              extraction, not on global-route estimates, which had resized 14,237 cells on run 19.
67631b2       The clock-tree stage checks that each macro's clock traces back to its own gate
              (design review H1).
============  ==================================================================================

The changes were judged at the clock-tree stage first, by the hold report at FF on estimates before
routing. On run 31 the stage's hold repair found 266 endpoints failing and inserted 699 buffers, against
1,447 endpoints and 4,970 buffers on run 18.

Runs
----

Runs 21 to 30 and 32 are whole layouts of run 20's commit with the settings named, built in folders of
their own. Their databases were not kept, and the figures below are all that was taken from them. Run 31
is the layout of release 1.1. Setup and hold are sign-off's where a sign-off timing run was made, and
otherwise marked as the flow's own figure after extraction. Power is the standard-cell share of the
full-load run.

=====  ==========================================  =====  =====  =====  =====  =====  ========  =========  ======
run    change                                      hold   macro  scan   data   other  setup     hold       power
                                                   bufs                               (ps)      (ps)       (mW)
=====  ==========================================  =====  =====  =====  =====  =====  ========  =========  ======
18     release 1.0                                 6,817  3,635  2,276  835    71     +10.0     +9.6       44.565
19     SRAM clock, no hold repair on global        763    17     59     675    12     +8.4      +6.0
       routes, scan order (commit 1db38d7)
20     setup repair on placement estimates         761    17     59     673    12     +10.8     +6.6       44.814
       (6f8a74d), SRAM clock BUFx4, BUFx12f
21     SRAM clock one BUFx6f                       1,167  16     87     1,028  36     +7.1      +4.8       44.585
22     as 21, scan allowance 6 ps                  1,116  16     72     997    31                          44.620
23     SRAM clock BUFx2, BUFx6f, allowance 6 ps    720    24     45     638    13     +11.4     +7.0       44.843
24     as 23, allowance 10 ps                      740    23     54     649    14                          45.346
25     BUFx2, BUFx6f, allowance 3 ps, repair       1,437  87     249    1,061  40     +5.9      +9.7       44.457
       spends spare slack on area and power
26     as 25, repair also prices power             1,498  64     282    1,124  28     +6.0      +7.9       46.108
27     as 25, allowance 6 ps                       1,496  75     244    1,160  17     +0.4 (f)  +4.8 (f)
28     as 25, allowance 10 ps                      1,407  72     241    1,079  15     -1.7 (f)  +4.3 (f)
29     as 25, from the clock tree on only          1,426  111    236    1,049  30     +4.3 (f)  -2.8 (f)
30     as 25, at routing only                      731    26     59     628    18     +8.6      +6.6       44.618
31     BUFx2, BUFx6f, allowance 3 ps (release)     731    26     59     628    18     +9.8      +6.7       44.620
32     as 31, no hold repair before routing        1,507  81     234    1,176  16     +6.2 (f)  -35.5 (f)
=====  ==========================================  =====  =====  =====  =====  =====  ========  =========  ======

(f) the flow's own figure after extraction, with no sign-off timing run.

Trials made in an earlier working session on run 20's commit, with one setting changed, whose
layouts were not kept either (hold buffers in all and at macro inputs, and power where measured):

- SRAM clock BUFx4 and BUFx6f: 1,479 and 123. BUFx4 and BUFx4: 2,270 and 884. BUFx2 and BUFx6f:
  731 and 26, 44.620 mW (clock 16.843, combinational 16.195, sequential 11.583), the same figures as
  run 31, which has the same settings.
- Leaf clusters of 32 and 60 in the tree builder: 599 hold buffers, but the flow's setup fell to
  +3.5 ps and power rose to 44.908 mW.
- A load-ratio setting that only our layout tool's tree builder has: 1,514 hold buffers, 45.576 mW.
- A skew bound of 15 and of 8 ps on the tree builder: 1,311 hold buffers each, with the skew then
  spent on hold at other endpoints.

Three layouts of run 24's settings with the repair's power recovery before detailed routing
(``repair_timing -recover_power 100`` with setup margins of 2, 8 and 20 ps) resized no cell in that step.
The one at 20 ps, carried through to the end, gave run 24's hold counts.

SRAM clock cells
~~~~~~~~~~~~~~~~

The tap buffer sits on a tree net that also drives registers, so its input load delays them. With one
BUFx6f at the tap (runs 21 and 22) about 350 more hold buffers went on data inputs, most of them in the
history unit below the taps, and the flow's setup slack fell to +0.9 ps. BUFx4 at
the tap with BUFx4 driving left the macros short of lead, so 884 buffers went on their inputs. BUFx2 at
the tap and BUFx6f halfway to the macro (runs 23, 30 and 31, trial above) gave the fewest buffers at
data and macro inputs, and is the setting of release 1.1 (commit c6a2ddc).

Scan order allowance
~~~~~~~~~~~~~~~~~~~~

The allowance is the latest a shift step may go to a later leaf. At 3 ps (runs 21, 31) the links measure
42.4 to 43.3 mm pin to pin, at 6 ps (runs 22, 23) 39.8 to 39.9 mm and at 10 ps (run 24) 37.6 mm, against
31.4 mm in the band order of run 18. The hold buffers at scan inputs stay between 45 and 87 at every
allowance. The full-load power moved by 0.5 mW between runs 23 and 24, which differ only in the
allowance, while the flops' share, which drives the links, moved by 0.03 mW and rose at the shorter
links. We kept the 3 ps of the scan order script, whose reasoning rests
on the measured hold slack on one leaf, since a wider allowance gained nothing that we could measure
beyond wire.

Spending slack on power
~~~~~~~~~~~~~~~~~~~~~~~

Our layout tool can have timing-driven placement and setup repair give slack beyond their target to area
and power (tools notes). Set from placement on (run 25), it gave the only full-load power below run 18's,
by 0.108 mW, but took setup from +10.0 to +5.9 ps and put 249 hold buffers on scan inputs, over the
aim of 230. Wider allowances (runs 27, 28) did not bring the scan class under 230 and
left the flow's setup near or below zero, and from the clock tree on alone (run 29) it left hold failing
by 2.8 ps. At routing alone (run 30) it changed nothing. Its pricing of power by a random-input test
(run 26) made the clock tree 1.7 mW dearer than run 25's. We did not keep it.

Hold repair before routing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold-cause report estimates that most data pins that keep buffers in run 31 would meet hold without
them, from the buffers' own delays alone. Run 32 tested that by leaving out the hold repair at the clock
tree stage: the repair on extracted wires then put 1,475 buffers on 253 endpoints and still left hold at
-35.5 ps. The estimate leaves out the load and wire that the buffers take off the driver, and the repair
before routing stays.

Release 1.1 against release 1.0
-------------------------------

Run 31 against run 18, both from the whole sign-off run with the idle and partial-load runs and the own
checks on the same layout, and ``make cells`` and ``make hold-ends`` on the flow's extraction.

=============================================  ====================  ====================
figure                                         run 18 (release 1.0)  run 31 (release 1.1)
=============================================  ====================  ====================
hold buffers, macro / scan / data / other      3,635 / 2,276 /       26 / 59 / 628 / 18
                                               835 / 71
hold buffers in all                            6,817                 731
placed cells (no fill, tap or decap)           82,530                76,241
clock / repair / port buffers                  3,720 / 4,732 / 273   3,762 / 4,592 / 273
cell area (sign-off)                           12,299.2 um2          11,780.3 um2
area of the hold buffers                       566.7 um2             61.0 um2
utilization over the L, west leg, east leg     65.7%, 31.9%, 41.0%   64.8%, 29.5%, 40.5%
``clk`` latency at SS, min / mean / max        346.8 / 372.9 /       345.8 / 381.5 /
                                               470.6 ps              450.4 ps
``clk`` latency at FF, min / mean / max        199.8 / 215.8 /       199.8 / 219.2 /
                                               277.5 ps              255.7 ps
``axi_clk`` mean at SS and FF                  372.4 / 213.7 ps      373.0 / 214.2 ps
setup, func, SS / TT / FF                      +10.0 / +128.4 /      +9.8 / +152.3 /
                                               +175.1 ps             +194.2 ps
setup, shift, SS / TT / FF                     +5,208 / +5,778 /     +5,190 / +5,760 /
                                               +6,098 ps             +6,085 ps
hold, func and shift, SS / TT / FF             +28.9 / +15.6 /       +10.0 / +8.0 /
                                               +9.6 ps               +6.7 ps
worst hold at a macro input, FF / SS (flow)    +10.4 / +90.4 ps      +14.6 / +82.5 ps
worst hold at a scan input, FF / SS (flow)     +9.9 / +28.8 ps       +6.7 / +16.4 ps
scan links, pin to pin                         31.4 mm               42.4 mm
full-load power                                158.21 mW             158.27 mW
full-load standard-cell power                  44.565 mW             44.620 mW
idle, of full-load cell power                  5.3%                  5.3%
partial, of full-load cell power               30.2%                 30.3%
SLVT share                                     9.5%                  10.5%
gated flops                                    97.8%                 97.8%
static drop, VDD and VSS                       1.68% and 1.51%       1.64% and 1.46%
=============================================  ====================  ====================

Run 31 has 6,086 fewer hold buffers, with 505.7 um2 less hold-buffer area. Its placed cells fell by
6,289 and its cell area by 518.9 um2, so both fell by more than the buffers removed. The 42 SRAM clock
buffers are counted among the clock buffers. The outline is release 1.0's.

The worst macro input at FF moved from a calibration memory in run 18 to history bank 14, whose
arithmetic the specification's clock-tree section gives. The worst scan input at FF in sign-off is a
shift step in lane 3's correlator (``table_cos[11]`` to ``table_cos[13]``).

Where the slack went
~~~~~~~~~~~~~~~~~~~~

- Hold, FF, +9.6 to +6.7 ps. Hold repair aims at a 5 ps margin on the flow's extraction, in both
  releases. In run 18 the worst endpoint, a calibration memory's write data, had more, since its buffers
  came from repairs on estimates. With the repair on global-route estimates gone, the worst endpoint is
  a shift step in lane 3 at +6.7 ps, just above the margin. The slack is positive at every corner in
  both modes.
- Hold, SS and TT, +28.9 to +10.0 and +15.6 to +8.0 ps. The worst path at both is now the input
  ``scan_in[13]`` to the first flop of chain 13, an input whose budget counts from the mean clock
  arrival, where run 18's was a shift step in lane 1. The ``clk`` mean at SS rose by 8.6 ps. We did not
  trace this path further.
- Setup, SS, +10.0 to +9.8 ps. The worst path is in the phase unit in both runs (``phase.y`` stages),
  which has no SRAM. The 0.2 ps is the repair's result on a layout placed again, and we did not trace
  it further.

Full-load power
~~~~~~~~~~~~~~~

Split as sign-off's power report splits it, with the instances of each group summed from its per-instance
table (mW):

=================================  ========  ========  ========
group                              run 18    run 31    change
=================================  ========  ========  ========
clock, tree buffers                14.206    13.740    -0.466
clock, SRAM clock buffers          0         0.651     +0.651
clock, clock gates                 2.446     2.451     +0.005
sequential (flops)                 11.458    11.583    +0.125
combinational, hold buffers        0.292     0.100     -0.192
combinational, other               16.163    16.095    -0.068
standard cells                     44.565    44.620    +0.055
of that leakage                    2.809     2.810     +0.001
=================================  ========  ========  ========

The hold buffers drew little, 43 nW each on average in run 18. The 21 macros' clock pins moved from the
tree to the SRAM clock buffers, so the tree fell by 0.47 mW and the new buffers took 0.65 mW (0.12 mW
internal and 0.53 mW switching their wires and the macros' pins), 0.19 mW more in all. The flops drew
0.13 mW more. Runs 21 to 24, with links of 37.6 to 43.3 mm, drew between 11.466 and 11.513 mW in their
flops, so the link length alone does not explain it. The spread between runs that differ in one setting (0.5 mW between runs 23 and 24) is larger than any of these, so this release does
not show a fall in full-load power. The aim is not met, and the README lists it.

The specification's clock-tree section gives the plan of the SRAM clock arrival with its arithmetic. The
plan had one review against the requirements, by a reviewer with no part in it, and its five findings
are rows H1 to H5 of the design review, each with its test or run.

What was not run
----------------

- The trial layouts were judged by ``make cells``, the flow's slack, and sign-off's power and slack
  runs alone. Only run 31 had the whole sign-off run and the own checks.
- No run measured how much of the +0.055 mW comes from the layout being placed again rather than from
  the changes, beyond the spread between runs 23 and 24.
- The skewed data pins were not traced to their leaves one by one.
