Integration notes
=================

``archerfish_cpm`` is one hardened block in ASAP7, an L-shaped layout inside its bounding box. The
channel estimator's FFT sits in the notch at the north-east corner. The SoC carries four copies, one per
carrier. Ports, registers and their behaviour are given in the Archerfish-CPM interface notes, and these
notes cover what chip integration needs beyond them.

The figures below come from run 13 (six lanes, bounding box 308.772 um by 257.04 um), the last layout
that signed off. The five-lane layout will change them, and each one names the run it came from.

Views
-----

``make handoff`` builds every view and report from the routed and filled layout into
``build/handoff/``. It takes the layout from the flow and the parasitics, power and IR drop from the
sign-off runs that judged that same layout (the whole run and the idle and partial-load power runs of
``make signoff``). It stops if a run judged another layout, checked by the hash of the final DEF.

================================  ======================================================================
file                              contents
================================  ======================================================================
``archerfish_cpm.gds``            final layout
``archerfish_cpm.v``              routed netlist with scan, clock tree, fill, decap and tap cells
``archerfish_cpm_logic.v``        routed netlist without fill, decap and tap cells
``archerfish_cpm_CORNER.spef``    parasitics for ``slow``, ``typical`` and ``fast``
``archerfish_cpm_func.sdc``       functional-mode constraints as read on the final layout
``archerfish_cpm_shift.sdc``      scan-shift constraints as read on the final layout
``archerfish_cpm.lef``            abstract, supply pins on M9, obstructions on M1 to M9
``archerfish_cpm_CORNER.lib``     timing model for ``slow`` (SS), ``typical`` (TT) and ``fast`` (FF)
``timing_model.rpt``              the timing models against flat timing of the layout
``power/WORKLOAD.rpt``            power of ``full_load``, ``idle`` and ``partial``, split by cell group
``power/summary.rpt``             the three workloads side by side
``ir/VDD.rpt``, ``ir/VSS.rpt``    static IR drop of each rail at full load
================================  ======================================================================

Each view rests on the following.

- The GDS merges the routed DEF with the kit's standard-cell GDS. The kit has no layout for its SRAM
  macros, so they keep their LEF abstracts (pins and obstructions), and the GDS holds no memory array.
- Both netlists are flat and are written by the final layout step. The logic netlist is the routed one
  with the cells that have no logic taken out, and it is the one that simulation and equivalence use. It
  needs the kit's cell models and models of the four SRAMs. The kit's own SRAM models do not serve (one
  ORs every write into the old word, the others are empty), so the bench uses its own overwrite models.
- The SPEF files are sign-off's extraction of the final layout, the parasitics that the block was timed
  and signed off with. The kit has one set of extraction rules, so the three files hold the same wires
  and the corners differ only in their cells. Our layout tool's own extraction from the same rules gives
  9% more wire capacitance (113.6 pF against 104.1 pF on run 13) and port figures up to 12 ps apart, so
  it is not used for the views.
- The two SDC files are the mode constraints as a timer reads them on the final layout, with the slow
  SPEF. Every port delay counts from one register next to the mean clock arrival (``-reference_pin``),
  chosen in that session, as the block was closed. They stand in for the source constraints, which can
  only be read with the sign-off command's helper installed.
- The abstract is written from the final layout after the notch's blockages are taken off, as described
  under the notch below.
- The timing models are written in the functional mode, one corner in a session of its own, because with
  several corners loaded every model would get the slow corner's clock-to-output. They are written from
  the functional constraints without the ``set_driving_cell`` lines, because a model writer may count
  the clock port's driver into every arc (our layout tool writes the same model either way on run 13),
  and from the sign-off SPEF. Every path into or out of an SRAM rests on the macros' typical-only timing
  views, derated by 10% at every corner.
- The power and IR reports rest on the SRAMs' estimated power, described under power below.

Timing models
-------------

Each model gives a setup and a hold requirement for every input at its clock port, a late and an early
clock-to-output arc for every output, the clock tree's insertion delay and the clocks' minimum period and
pulse width. The setup and hold values hold the block's 5% on-chip variation. The clock-to-output arcs
hold none, so the SoC must derate the block's arcs as it derates its own cells. With 5% late and early it
then gives the block's own flat figures.

The timing-model check (``checks/timing_model.py``, run at the end of ``make handoff``) holds the SS and
FF models to a flat analysis of the same layout. It reads the routed netlist and the corner's SPEF with
the same constraints without driving cells, and finds for every port of each group the setup and hold
requirement of its inputs and the latest and earliest clock-to-output of its outputs, for a rising and a
falling transition. It evaluates the model at the same conditions (ideal edges at the ports, the
constraints' loads) and fails on any port whose figures differ by more than the tolerance, or that has an
arc on one side only.

- Setup and hold must agree to 0.1 ps. Without driving cells the ports see ideal edges, and the model
  gives the requirement for ideal edges in the first entry of each table, so both sides read the same
  point and differ only by the file's rounding to 0.01 ps (at most 0.005 ps on run 13).
- Clock-to-output must agree to 2 ps. The model tables each output at a few loads only (0.94, 11.52,
  46.08 and 92.16 fF on ``rpt_valid``), and a timer reads the constraints' 4 fF and 10 fF by straight
  lines between them, where the flat analysis follows the output buffer's own tables, which bend in
  between. On run 13 this leaves every model figure on the safe side (later for the late arc, earlier
  for the early one), by at most 0.93 ps at SS and 0.52 ps at FF. 2 ps is twice the largest of these,
  and it is far below the faults that the check must catch. Models written on our layout tool's own
  extraction of run 13 fail at 1,544 port figures, by up to 13 ps, and a fast model given the slow
  corner's clock-to-output would be 280 ps late.

``make check-timing-model-cases`` runs the check on a small model that agrees with its flat figures and
on the same model with the setup arc of ``est_valid`` moved by 15 ps, which must fail it.

The check passed on run 13. The table gives each group's worst model figure, with the model's largest
difference from the flat figure of the same port:

======  ===================  =====  ===========  ==========  ===========  ==========
corner  group                ports  setup or     difference  hold or      difference
                                    late (ps)    (ps)        early (ps)   (ps)
======  ===================  =====  ===========  ==========  ===========  ==========
SS      ``est_*`` inputs        78       -14.83       +0.01       262.75       -0.01
SS      ``est_ready``            1       693.48       +0.70       577.83       -0.33
SS      ``rpt_*`` outputs       65       634.93       +0.93       476.66       -0.51
SS      ``rpt_ready``            1      -170.07        0.00       297.89        0.00
SS      AXI inputs              61        32.43       +0.01       285.70        0.00
SS      AXI outputs             42       615.46       +0.69       481.95       -0.29
FF      ``est_*`` inputs        78       -18.61       +0.01       166.45       +0.01
FF      ``est_ready``            1       379.41       +0.36       328.45       -0.18
FF      ``rpt_*`` outputs       65       355.95       +0.52       269.89       -0.29
FF      ``rpt_ready``            1      -119.31        0.00       185.65        0.00
FF      AXI inputs              61       -18.50       +0.01       175.66       -0.01
FF      AXI outputs             42       339.85       +0.39       264.67       -0.15
======  ===================  =====  ===========  ==========  ===========  ==========

A negative setup requirement means that the data may arrive after the clock edge at the port, because
the clock reaches the capturing registers later than the data.

Clocks
------

=============  =========  ==========  =============================================================
port           frequency  period      source
=============  =========  ==========  =============================================================
``clk``        1.5 GHz    666.7 ps    SoC core clock
``axi_clk``    750 MHz    1,333.3 ps  ``clk`` divided by 2 in the SoC clock controller, edge-aligned
=============  =========  ==========  =============================================================

Both clocks enter on their own ports and every path between them is timed as synchronous, one ``clk``
period from a ``clk`` edge to the next ``axi_clk`` edge. The SoC must deliver the rising edges of the two
clocks within 10 ps of each other at the block's ports, at every corner. The block has budgeted that
skew on every path between the clocks, and integration must check it on the SoC's own trees.

Inside the block the two trees are balanced against each other. On run 13, after extraction and without
on-chip variation, the mean register latency is 355.9 ps for ``clk`` and 361.0 ps for ``axi_clk`` at the
slow corner, and 208.3 ps and 205.4 ps at the fast corner. The timing models carry these delays, so the
SoC tree can be balanced to them.

Port budgets
------------

Port delays count from the mean clock arrival at the block's registers, so the block's own insertion
delay drops out of them. Each budget below is the part of the period that lies outside the block.

=====================  ===========  ======  ================================
ports                  clock        budget  neighbour
=====================  ===========  ======  ================================
``est_*`` inputs       ``clk``      240 ps  channel estimator
``est_ready``          ``clk``      240 ps  channel estimator
``rpt_ready``          ``clk``      330 ps  positioning DSP, across the die
``rpt_*`` outputs      ``clk``      330 ps  positioning DSP, across the die
``axi_*``              ``axi_clk``  600 ps  configuration interconnect
``scan_*`` in shift    both         3.0 ns  tester
=====================  ===========  ======  ================================

Inputs were closed with a ``BUFx2_ASAP7_75t_L`` driver and outputs with a 4 fF load (10 fF on
``rpt_*``). A stronger load or a weaker driver comes out of the budget.

Scan enable
-----------

In ``func`` the constraints hold ``test_mode`` and ``scan_en`` low. In ``shift`` only ``test_mode`` is
held, high, and ``scan_en`` is timed as an input of ``clk`` with the 3.0 ns shift budget, counted from the
mean clock arrival like the other ports. Its buffer tree reaches the scan select of every scan flop and the
test enable of every clock gate, and sign-off checks setup and hold on these paths at the 10 ns shift
period at every corner, together with the capture paths that follow a change of ``scan_en``. The
``axi_clk`` flops and gates take ``scan_en`` across the skew allowed between the two clock ports, which
the uncertainty between the clocks covers. The tester must therefore change ``scan_en`` no earlier than
the rising edge of ``clk`` at the block's port and no later than 3.0 ns after it.

Resets
------

``rst_n`` resets the core and ``axi_rst_n`` the AXI domain. Both are active low and go through a
two-stage synchronizer in their own domain for assertion and release alike, so a reset acts only on
clock edges. Each must stay low for at least 4 rising edges of its own clock while that clock runs. A
reset given while the clock is stopped, as at power-on before the PLL locks, does nothing: hold it
until the clock has run for 4 edges. The block's outputs, ready and valid among them, are undefined
until the second edge inside the reset, so neighbours must keep their own valid outputs low for that
time. In ``test_mode`` the synchronizers are bypassed and the tester drives the internal resets
from the ports, so the resets must then be held steady through each shift.

Scan
----

The block has full scan with 16 chains, stitched by location after the first global placement. Chains 0
to 13 hold the flops of ``clk`` and chains 14 and 15 those of ``axi_clk``, so no chain crosses a clock.
Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Every clock gate is an ``ICGx1`` whose test
enable is ``scan_en``. The four reset synchronizer flops are the only flops off the chains.

=========================  ==========================================================================
pin                        in test
=========================  ==========================================================================
``test_mode``              high throughout the test, which bypasses the reset synchronizers
``scan_en``                high while shifting, which selects every flop's scan input and opens every
                           clock gate
``rst_n``, ``axi_rst_n``   held steady through every shift, since they then drive the internal resets
``clk``, ``axi_clk``       shift clocks from the tester, at most 100 MHz, rising edges within 10 ps of
                           each other
=========================  ==========================================================================

ASAP7's scan flop has only an inverted output, and every flop passes it to the next flop's scan input,
so a bit is inverted once for every flop that it passes. A chain of odd length therefore gives out the
complement of what was shifted in. The chain lengths of run 13 (12,944 scan flops in all) are:

==================  ===========  ======  ================================
chains              clock        length  from ``scan_in`` to ``scan_out``
==================  ===========  ======  ================================
0, 2, 4 ... 12      ``clk``      905     inverted
1, 3, 5 ... 13      ``clk``      904     not inverted
14                  ``axi_clk``  141     inverted
15                  ``axi_clk``  140     not inverted
==================  ===========  ======  ================================

A pattern therefore takes 905 shift cycles to load. The first and last flop of every chain sit near the
mean clock arrival, as sign-off requires of every register on a port path. Sign-off times shift at 10 ns
with both test pins held high. It does not time a capture cycle (``test_mode`` high, ``scan_en`` low),
and on run 13 ``scan_en`` was held by case analysis in both modes, so its own buffer tree and the clock
gates' test enables were not timed.

Pins
----

On run 13:

=======================================  ==============================================  =====  ======
ports                                    edge and span                                   layer  count
=======================================  ==============================================  =====  ======
``est_*``                                notch edge at x = 185.274 um, facing east,      M4     79
                                         y from 143.47 to 177.19 um
``rpt_*``                                south, x from 168.62 to 181.13 um               M5     66
``axi_*``, ``axi_clk``, ``axi_rst_n``    south, x from 62.26 to 150.98 um                M5     109
``clk``, ``rst_n``, ``test_mode``,       south, x from 205.30 to 205.90 um               M5     4
``scan_en``
``scan_in``, ``scan_out``                west, y from 12.34 to 244.87 um                 M4     32
=======================================  ==============================================  =====  ======

No pin lies on the notch's outer edges or on the east edge of the east leg. Signals use M1 to M7, and M8
and M9 carry only the supply.

The notch
---------

On run 13 the notch is the north-east corner of the bounding box, from (185.274, 141.48) um to
(308.772, 257.04) um. Blockages on every layer keep our cells and wires out of it. The abstract is
written after those blockages are removed in the writing session, because it would otherwise report them
as obstructions of ours and close the notch to the FFT. Its obstructions are therefore the metal that is
really there.

LEF gives a block a rectangle, so the abstract's size is the bounding box. An overlap layer could draw
the L, but the kit's technology LEF defines none. The FFT's placement must therefore be allowed to
overlap our box in the notch, where the abstract holds no pin and no obstruction.

``flow/abstract_check.py`` runs in ``make handoff``. It holds the abstract to the die outline, finds
obstructions on M1 to M7 in both legs and supply pins on VDD and VSS, and fails if any pin or obstruction
reaches more than 0.024 um into the notch. On run 13 the deepest shape reaches 0.011 um past the edge.
These shapes are the M1 and M2 rails along the notch's south edge, which are shared with the rows below
and reach 9 nm into it, and two wire ends at the estimate pins. The FFT should keep its own halo to the
notch edges.

Power
-----

The block has one supply, VDD with VSS, at 0.70 V at the typical corner and 0.63 V at the slow one. It is
fed from bumps on a 50 um grid over the L, none over the notch. VDD and VSS bumps alternate in a
checkerboard, 13 of each on run 13, with 16 um pads on the 2 um M9 straps, which run every 6.25 um. The
bump centres are at 25 um plus multiples of 50 um in x and y, and the grid's lower-left bump (25, 25) um
is VDD.

The SRAMs' power is not characterized. Their Liberty views give leakage and the internal energy of
their pins, mostly that of the clock, and each macro is taken to draw a fixed power on top, as the
specification estimates it:

===================  ======  =============  =========
macro                count   each (mW)      total (mW)
===================  ======  =============  =========
``fakeram_256x128``  16      2.0            32.0
``fakeram7_256x32``  2       0.8            1.6
``fakeram7_64x256``  1       0.8            0.8
``fakeram7_128x64``  2       0.8            1.6
all                  21                     36.0
===================  ======  =============  =========

Every macro figure is therefore an estimate: its Liberty power plus the fixed figure, which sign-off adds
in the same way.

The power reports take the gate-level activity that sign-off's power runs recorded for each workload, a
simulation of that workload's own bench run on the routed netlist, and the typical-corner parasitics that
sign-off extracted. From these the layout tool reports the power of each cell group, with the fixed
macro figures added. The clock network is the clock tree's buffers and the clock gates, and the
registers include the power at their own clock pins. The reports of run 13 agree with sign-off's totals
to 0.01 mW:

===========  =======  =========  =====  ===============  ======  ==============  ============
workload     clock    registers  logic  macros           total   standard cells  of full load
===========  =======  =========  =====  ===============  ======  ==============  ============
full load    16.46    10.87      16.48  111.59 (est.)    155.41  43.82           100%
idle         2.04     0.49       0.13   38.71 (est.)     41.37   2.66            6.1%
partial      6.10     3.14       4.18   67.88 (est.)     81.29   13.41           30.6%
===========  =======  =========  =====  ===============  ======  ==============  ============

All figures are in mW at the typical corner. Standard-cell power is the total less the macros, which is
what the specification's idle (15%) and partial-load (40%) budgets are held to. Glitches are not
counted, because the activity comes from a simulation without cell delays.

IR drop
-------

The requirement allows 3% static drop per rail at 1.25 times full-load power. The drop is linear in
power, so the limit is 2.4% at the full-load workload's own power, 16.8 mV on each of VDD and VSS at
0.70 V. Because the bumps sit directly over the block, that whole share belongs to the block's grid from
the bumps down. Any drop in the package and the bumps must come out of the SoC's own share, and the SoC
must hold the bumps at the nominal supply.

The IR reports summarize sign-off's static analysis of each rail at the full-load power, with each bump
feeding the straps under its pad. On run 13, at 155.4 mW of which 111.6 mW are the macros' estimates:

====  ==========  ==============  ==============  ========================
rail  worst drop  average drop    at 1.25 times   worst place
====  ==========  ==============  ==============  ========================
VDD   10.86 mV    4.37 mV         1.94%           (74.09, 225.45) um
      (1.55%)     (0.62%)
VSS   9.04 mV     3.06 mV         1.62%           (184.54, 164.16) um
      (1.29%)     (0.44%)
====  ==========  ==============  ==============  ========================

Each report also gives the worst drop at every macro. All IR figures are estimates, since the macro power
is.

What is estimated
-----------------

- The macros' power, which the power reports and the IR drop rest on.
- Every path into or out of an SRAM, since the macros have typical-only timing views. Sign-off derates
  them by 10%, and the three timing models use the same typical view.
- The parasitics at the slow and fast corners, which use the one set of extraction rules.
