Integration notes
=================

``archerfish_cpm`` is one hardened block in ASAP7, an L-shaped layout inside its bounding box. The
channel estimator's FFT sits in the notch at the north-east corner. The SoC carries four copies, one per
carrier. Ports, registers and their behaviour are given in the Archerfish-CPM interface notes, and these
notes cover what chip integration needs beyond them.

Two releases of the 1.5 GHz grade are handed off. Release 1.2 (run 34) is release 1.1's layout with
910 spare cells in 91 clusters and changes no function, port, pin or outline. Release 1.3 (run 36) is
ECO 1 made on run 34's routed database with metal and vias alone. At the ports ECO 1 changes one
response: a write to ``STATUS``, ``SYMBOLS``, ``TAG_ERRORS``, ``REPORTS`` or ``SEARCH_CYCLES`` completes
with SLVERR on ``axi_bresp`` where release 1.2 answers OKAY (interface notes). No port, pin, outline or
clock changes, and the paths at the ports keep their slack (``axi_bresp[1]`` to its port keeps +74.3 ps
of hold at FF). A 1.6 GHz grade of the same slot is release 1.4, with a section of its own below.

=======  ===  =======  ========================================  ============================
release  run  grade    layout                                    views
=======  ===  =======  ========================================  ============================
1.2      34   1.5 GHz  release 1.1's, with spare cells           ``build/handoff/``
1.3      36   1.5 GHz  ECO 1 in metal and vias on run 34         ``build/handoff_eco1/``
1.4      39   1.6 GHz  release 1.3's logic, laid out at 625 ps   ``build/handoff_1600mhz/``
1.5      42   1.5 GHz  release 1.3's logic, rectangular slot     ``build/handoff_rect/``
1.6      45   1.5 GHz  release 1.3's function, 13 memories       ``build/handoff_widemem/``
=======  ===  =======  ========================================  ============================

``make handoff`` writes the views of releases 1.2 and 1.3 and says whether ECO 1 left the LEF abstract
as it was. ECO 1 changes it only in the obstructions where its new wires lie, and keeps its pins, size
and supply pins (run record "Releases 1.2 and 1.3").

Every figure below names the run that gave it. ECO 1 changes no cell, clock tree, pin or supply strap,
and its sign-off run gives the same slack, clock arrival, power and IR drop as run 34 to the precision
given here, so a figure of run 34 also holds for run 36 unless one is given for run 36. Figures that
still name run 31 (release 1.1) were not measured again on runs 34 and 36, and are listed under What was
not run. The run records "Release 1.2: spare cells" and "ECO 1" compare the two releases with release 1.1.

Sign-off's worst hold slack on runs 34 and 36 is +3.5 ps at FF, against +6.7 ps on run 31, and it now
lies on a port path, from ``scan_in[12]`` to the first flop of its chain. A flat SoC analysis therefore
has less room at the ports than before (What was not run).

Views
-----

``make handoff`` builds every view and report of release 1.2 from run 34's routed and filled layout into
``build/handoff/``, and the same set of release 1.3 from run 36's layout into ``build/handoff_eco1/``.
For each release it takes the layout from the flow and the parasitics, power and IR drop from the
sign-off runs that judged that same layout (the whole run and the idle and partial-load power runs of
``make signoff``, release 1.2's or ECO 1's). It stops if a run judged another layout, checked by the hash
of the final DEF. ECO 1's abstract is checked against release 1.2's floorplan, which ECO 1 keeps.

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
- Both netlists are flat and are written by the final layout step (for release 1.3, by the ECO stage).
  The logic netlist is the routed one with the cells that have no logic taken out, and it is the one that
  simulation and equivalence use. It needs the kit's cell models and models of the four SRAMs. The kit's
  own SRAM models do not serve (one ORs every write into the old word, the others are empty), so the
  bench uses its own overwrite models.
- The SPEF files are sign-off's extraction of the final layout, the parasitics that the block was timed
  and signed off with. The kit has one set of extraction rules, so the three files hold the same wires
  and the corners differ only in their cells. Our layout tool's own extraction from the same rules gives
  more wire capacitance and port timing that does not match sign-off's, so it is not used for the views.
  That difference was measured on the six-lane layout and not again on any later run.
- The two SDC files are the mode constraints as a timer reads them on the final layout, with the slow
  SPEF. Every port delay counts from one register next to the mean clock arrival (``-reference_pin``),
  chosen in that session, as the block was closed. They stand in for the source constraints, which can
  only be read with the sign-off command's helper installed.
- The abstract is written from the final layout after the notch's blockages are taken off, as described
  under the notch below.
- The timing models are written in the functional mode, one corner in a session of its own, because with
  several corners loaded every model would get the slow corner's clock-to-output. They are written from
  the functional constraints without the ``set_driving_cell`` lines, as a precaution, because a model
  writer may count the clock port's driver into every arc, and from the sign-off SPEF. Every path into
  or out of an SRAM rests on the macros' typical-only timing views, derated by 10% at every corner.
- The power and IR reports rest on the SRAMs' estimated power, described under power below.

Timing models
-------------

Each model gives a setup and a hold requirement for every input at its clock port, a late and an early
clock-to-output arc for every output, the clock tree's insertion delay and the clocks' minimum period and
pulse width. The setup and hold values hold the block's 5% on-chip variation. The clock-to-output arcs
hold none, so the SoC must derate the block's arcs as it derates its own cells. With 5% late and early it
then gives the block's own flat figures.

The timing-model check (``checks/timing_model.py``, run in ``make handoff`` once the views are written)
holds the SS and FF models to a flat analysis of the same layout. It reads the routed netlist and the
corner's SPEF with the same constraints without driving cells, and finds for every port of each group the
setup and hold requirement of its inputs and the latest and earliest clock-to-output of its outputs, for
a rising and a falling transition. It evaluates the model at the same conditions (ideal edges at the
ports, the constraints' loads) and fails on any port whose figures differ by more than the tolerance, or
that has an arc on one side only.

- Setup and hold may lie at most 0.1 ps below the flat figure, on the model's unsafe side, and at most
  1.0 ps above it, on its safe side. Without driving cells the ports see ideal edges, and the model
  gives the requirement for ideal edges in the first entry of each table, so both sides read the same
  point and mostly differ only by the file's rounding to 0.01 ps.
- Clock-to-output must agree to 2 ps either way. The model tables each output at a few loads only
  (0.66, 5.76, 46.08 and 92.16 fF for the rising arc of ``rpt_valid`` in run 31's slow model), and a
  timer reads the constraints' 4 fF and 10 fF by straight lines between them, where the flat analysis
  follows the output buffer's own tables, which bend in between. On run 31 this left every model
  figure on the safe side (later for the late arc, earlier for the early one), by at most 0.93 ps at SS
  and 0.52 ps at FF. 2 ps is about twice the largest of these, and it is far below the faults that the
  check must catch, such as a fast model given the slow corner's clock-to-output, which would be off by
  the whole difference between the SS and FF rows of the table below.

The safe side of setup and hold needs more room than the rounding, because the two analyses do not
take the same slew. The flat analysis takes at each gate the worst slew of all its inputs, and the model
the slew of the port's own path. On run 17 the path of ``rpt_ready`` ended at an AND3 gate whose other
input had the slower slew, and the flop's setup and hold read 0.14 to 0.24 ps smaller flat, both on the
model's safe side. 1 ps is about four times that, and still far below an arc moved by 15 ps or a model
of the wrong corner, which the check must catch. The unsafe side keeps the 0.1 ps that covers the
rounding alone.

On run 31 no setup or hold figure lay more than 0.005 ps on the unsafe side. The setup and hold of
``rpt_ready`` at SS lay more than 0.1 ps on the safe side, by 0.15 and 0.21 ps, and the AXI inputs' setup
came to 0.10 ps at most. On run 18 seven figures lay more than 0.1 ps on the safe side, by at most
0.19 ps, at ``rpt_ready`` and at the setup of three AXI valid inputs. We did not trace the AXI paths.

Our layout tool can time two inputs of a gate that carry one signal, such as a net and its inverse, as
switching together, and does so by default. Sign-off's timer times every input on its own. On the
wide-memory derivative this moves the hold of ``axi_bready`` in the tool's flat analysis by 5.9 ps,
because its path ends at an AO32 that takes a net and, 10 ps later, its inverse. The model writer times
that gate the same way, and on the released layouts the models and the flat analysis agree. In the
derivative, synthesis gave the 46 AXI write register bits a clock gate and kept their enable multiplexer
beside it. Synthesis reports no such bit in any released netlist, where these registers have the
multiplexer alone. For 15 of these bits the port reaches an AO21 directly and again through an AO32, 46
ps later at SS. The flat analysis times these two inputs apart, but the model writer timed them as one
edge, and the check failed on these ports on run 45, with up to 15.4 ps at SS and 7.8 ps at FF on the
model's safe side. The derivative's models are therefore written, and checked, with every input timed on
its own (``VIEW_SEPARATE_INPUTS`` in the Makefile and ``--separate-inputs`` of the check, which run the
layout tool's ``separate_inputs`` hook). For the hold of ``axi_awaddr[2]`` at SS (rising, in ps):

======================  ======  ======  ==========
timing of gate inputs   model   flat    difference
======================  ======  ======  ==========
the tool's default      303.09  287.74  +15.35
every input on its own  287.73  287.73  -0.00
======================  ======  ======  ==========

OpenSTA, the timer that sign-off runs inside OpenROAD, gave 287.65 ps for the same figure when run on
its own. At SS it also agreed to 0.1 ps with the input-by-input setup and hold of ``axi_awaddr[3]``,
``axi_awaddr[5]``, ``axi_bready`` and ``est_valid``. The released views keep the tool's default, so that
they come out as released. Release 1.5's models, written again with every input on its own, came out up
to 6.45 ps lower at SS and 2.85 ps at FF (the hold of ``axi_rready``) and never higher, so they err by
at most that much, on the SoC's safe side. The other released models were not written again.

``make check-timing-model-cases`` runs the check on a small model that agrees with its flat figures and
on the same model with the setup arc of ``est_valid`` moved by 15 ps, which must fail it. It also runs
the same arc moved by 0.4 ps to each side. The move to the safe side must pass and the move to the
unsafe side must fail. Asked to time every input on its own where the layout tool has no hook for it,
the check must fail as unable to run.

The check passed on runs 34 and 36, when the release run built the views of releases 1.2 and 1.3, but
that run kept only the verdict (run record "Releases 1.2 and 1.3"). The table below is therefore run
31's and was not measured again. It describes release 1.1's models, not the ones handed off now, whose
own figures stand in their Liberty files. It gives each group's worst model figure, with the model's
largest difference from the flat figure of the same port (model less flat):

======  ===================  =====  ===========  ==========  ===========  ==========
corner  group                ports  setup or     difference  hold or      difference
                                    late (ps)    (ps)        early (ps)   (ps)
======  ===================  =====  ===========  ==========  ===========  ==========
SS      ``est_*`` inputs        78       -56.57       +0.01       262.26       -0.01
SS      ``est_ready``            1       647.32       +0.69       541.79       -0.26
SS      ``rpt_*`` outputs       65       598.74       +0.93       446.32       -0.46
SS      ``rpt_ready``            1      -193.60       +0.15       308.12       +0.21
SS      AXI inputs              61         5.04       +0.10       292.35       -0.01
SS      AXI outputs             42       707.61       +0.54       498.10       -0.49
FF      ``est_*`` inputs        78       -34.00       +0.01       163.97       +0.01
FF      ``est_ready``            1       359.58       +0.40       305.88       -0.14
FF      ``rpt_*`` outputs       65       336.22       +0.52       248.98       -0.27
FF      ``rpt_ready``            1      -123.98       +0.04       182.16       +0.04
FF      AXI inputs              61       -27.53       +0.10       178.88        0.00
FF      AXI outputs             42       387.73       +0.36       273.15       -0.16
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

Inside the block the two trees are balanced against each other. The project's clock-tree check measures
the mean register latency on the routed layout after our layout tool's own extraction and without
on-chip variation. Sign-off gives the mean clock arrival at the registers with its own extraction, the
point from which the port budgets count. On run 34:

=============  ======  ================  ================
clock          corner  clock-tree check  sign-off
=============  ======  ================  ================
``clk``        SS      382.2 ps          365.6 ps
``axi_clk``    SS      371.2 ps          361.3 ps
``clk``        FF      220.0 ps          213.0 ps
``axi_clk``    FF      213.2 ps          208.9 ps
=============  ======  ================  ================

The clock-tree check gave 381.5, 373.0, 219.2 and 214.2 ps on run 31. ECO 1 leaves the clock tree as it
is (its frozen check), and sign-off's arrivals on run 36 equal run 34's to 0.1 ps. The SRAMs are clocked
ahead of these means on purpose (Archerfish-CPM specification, Clock tree). The timing models carry the
insertion delay as timed with sign-off's parasitics, so the SoC tree can be balanced to them.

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
``rst_n``, ``axi_rst_n``   held steady through every shift, since they then drive the internal resets,
                           and timed into the capture cycle with the budget of every other input
``clk``, ``axi_clk``       shift clocks from the tester, at most 100 MHz, rising edges within 10 ps of
                           each other
=========================  ==========================================================================

ASAP7's scan flop has only an inverted output, and every flop passes it to the next flop's scan input,
so a bit is inverted once for every flop that it passes. A chain of odd length therefore gives out the
complement of what was shifted in. The chain lengths of runs 34 and 36 (12,307 scan flops in all, as on
run 31) are:

==================  ===========  ======  ================================
chains              clock        length  from ``scan_in`` to ``scan_out``
==================  ===========  ======  ================================
0 to 13             ``clk``      859     inverted
14                  ``axi_clk``  141     inverted
15                  ``axi_clk``  140     not inverted
==================  ===========  ======  ================================

A pattern therefore takes 859 shift cycles to load. The project's scan-shift check simulates the routed
netlist of run 34 for 923 shift cycles, 64 beyond the longest chain, and every chain gives out its bits
after its own length with the inversion in the table. It passed on run 36's netlist as well. The first
and last flop of every chain sit near the mean clock arrival, as sign-off requires of every register on
a port path. Inside each chain the order can change from one layout to the next, because the chains are
put in clock order once the tree is built. A test program must take each chain's order from the
hand-off netlist of the release it tests.

Sign-off times the shift mode at 10 ns with ``test_mode`` held high and ``scan_en`` timed as an input, as
described under scan enable above. The shift paths, the ``scan_en`` tree to the scan selects and the
clock gates' test enables, and the capture cycle (``scan_en`` low) are therefore all timed, at the
tester's period and not at speed. On runs 34 and 36 the worst setup slack at a register in shift mode is
4.73 ns, from ``scan_en`` to the test enable of ``history.history_gate.gate`` at SS, and paths to the
output ports keep at least 3.63 ns (``rst_n`` to ``est_ready``). The worst hold slack in shift mode is
+3.5 ps at FF, from ``scan_in[12]`` to the scan input of ``frontend.write_bank[1]``, the same path as in
``func``. On run 31 these were 5.19 ns, 3.61 ns and +6.7 ps.

Pins
----

On runs 34 and 36, unchanged from runs 18 and 31, since the floorplan is the same and ECO 1's frozen
check finds no pin changed:

=======================================  ==============================================  =====  ======
ports                                    edge and span                                   layer  count
=======================================  ==============================================  =====  ======
``est_*``                                notch edge at x = 181.656 um, facing east,      M4     79
                                         y from 143.47 to 177.19 um
``rpt_*``                                south, x from 166.70 to 179.21 um               M5     66
``axi_*``, ``axi_clk``, ``axi_rst_n``    south, x from 62.26 to 156.74 um                M5     109
``clk``, ``rst_n``, ``test_mode``,       south, x from 201.65 to 202.25 um               M5     4
``scan_en``
``scan_in``, ``scan_out``                west, y from 12.34 to 244.87 um                 M4     32
=======================================  ==============================================  =====  ======

No pin lies on the notch's outer edges or on the east edge of the east leg. Signals use M1 to M7, and M8
and M9 carry only the supply.

The notch
---------

On runs 34 and 36 the notch is the north-east corner of the bounding box, from (181.656, 141.48) um
to (302.778, 257.04) um, as on run 31. A placement blockage and obstructions on every metal layer keep
our cells and wires out of it. On M1 to M3 the obstructions start 24 nm inside the notch, so that the
rails along its edges stay whole. On M4 they start 96 nm inside, because the router keeps 72 nm from an
obstruction there and the estimate pins end on the edge. From M5 up they start 1 um short of the edge,
so that the supply straps end clear of the notch.

The abstract is written after those blockages and obstructions are removed in the writing session,
because it would otherwise report them as obstructions of ours and close the notch to the FFT. Its
obstructions are therefore the metal that is really there.

LEF gives a block a rectangle, so the abstract's size is the bounding box. An overlap layer could draw
the L, but the kit's technology LEF defines none. The FFT's placement must therefore be allowed to
overlap our box in the notch, where the abstract holds no pin and no obstruction.

``flow/abstract_check.py`` runs in ``make handoff``. It holds the abstract to the die outline, finds
obstructions on M1 to M7 in both legs and supply pins on VDD and VSS, and fails if any pin or obstruction
reaches more than 0.024 um into the notch. It passed on the abstracts of runs 34 and 36 in the release
run, which kept only the verdict. On run 31, not measured again, the deepest shape reached 0.009 um past
the edge. These were the M1 and M2 rails along the notch's south edge, which are shared with the rows
below, and three short M3 shapes on the same edge reached 0.005 um into it. The FFT should keep its own
halo to the notch edges.

Power
-----

The block has one supply, VDD with VSS, at 0.70 V at the typical corner and 0.63 V at the slow one. It is
fed from bumps on a 50 um grid over the L, none over the notch. VDD and VSS bumps alternate in a
checkerboard, 13 of each on runs 18, 31, 34 and 36, with 16 um pads on the 2 um M9 straps, which run
every 6.25 um. The bump centres are at 25 um plus multiples of 50 um in x and y, and the grid's
lower-left bump (25, 25) um is VDD.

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
registers include the power at their own clock pins. On run 31 these reports agreed with sign-off's
totals to 0.003 mW.

The release run kept no split by group from the hand-off reports of runs 34 and 36. The table therefore
gives sign-off's own figures for run 34, from the whole sign-off run at full load and from the idle and
partial-load power runs on the same layout, in sign-off's clock, sequential and combinational groups:

===========  =======  ==========  =============  ===============  ======  ==============  ============
workload     clock    sequential  combinational  macros           total   standard cells  of full load
===========  =======  ==========  =============  ===============  ======  ==============  ============
full load    17.17    11.49       16.39          113.65 (est.)    158.69  45.05           100%
idle         1.74     0.49        0.14           38.71 (est.)     41.07   2.36            5.2%
partial      6.22     3.29        4.15           71.12 (est.)     84.79   13.67           30.3%
===========  =======  ==========  =============  ===============  ======  ==============  ============

All figures are in mW at the typical corner. Standard-cell power is the total less the macros, which is
what the specification's idle (15%) and partial-load (40%) budgets are held to. Glitches are not
counted, because the activity comes from a simulation without cell delays. ECO 1's sign-off run gives the
same full-load figures for run 36 to 0.01 mW, and its idle and partial-load runs in the release run gave
5.2% and 30.3% (run record "Releases 1.2 and 1.3"). Run 31's hand-off reports gave 158.26 mW at full
load, of which 44.62 mW in standard cells, with 5.3% idle and 30.3% partial load.

IR drop
-------

The requirement allows 3% static drop per rail at 1.25 times full-load power. The drop is linear in
power, so the limit is 2.4% at the full-load workload's own power, 16.8 mV on each of VDD and VSS at
0.70 V. Because the bumps sit directly over the block, that whole share belongs to the block's grid from
the bumps down. Any drop in the package and the bumps must come out of the SoC's own share, and the SoC
must hold the bumps at the nominal supply.

The IR reports summarize sign-off's static analysis of each rail at the full-load power, with each bump
feeding the straps under its pad. A pad covers two or three straps of its own net and feeds each at four
points along its length (104 points on VDD and 152 on VSS on runs 31, 34 and 36). On run 34, at
158.7 mW of which 113.6 mW are the macros' estimates:

====  ==========  ==============  ==============  ========================
rail  worst drop  average drop    at 1.25 times   worst place
====  ==========  ==============  ==============  ========================
VDD   13.62 mV    4.41 mV         2.43%           (191.35, 140.67) um
      (1.95%)     (0.63%)
VSS   9.94 mV     3.04 mV         1.78%           (180.87, 164.16) um
      (1.42%)     (0.43%)
====  ==========  ==============  ==============  ========================

ECO 1's sign-off run gives the same figures for run 36 to 0.01 mV. The VDD worst place lies in the east
leg's top rows under the notch's south edge and the VSS one beside the notch's inner edge, as on run 31,
which gave 1.64% on VDD and 1.46% on VSS. The rise on VDD is described in the run record "Release 1.2:
spare cells".

Each report also gives the worst drop at every macro. All IR figures are estimates, since the macro power
is.

1.6 GHz grade
-------------

Release 1.4 (run 39) is the block's 1.6 GHz grade, for the SoC's faster part. It runs ``clk`` at 625 ps
and ``axi_clk``, divided by two from it and edge-aligned, at 1,250 ps. Its logic is release 1.3's, and
its outline, notch, pins, pin order, port budgets in ps, grid, bumps and supply are release 1.2's, so one
slot takes either grade. ``make handoff`` writes its views to ``build/handoff_1600mhz/``, and its
constraints there (``archerfish_cpm_func.sdc``) carry the 625 ps clock. The views of releases 1.2 and 1.3
must not be mixed with these: the netlists, parasitics, Liberty models and LEF obstructions differ.

The figures below come from the sign-off run with ``--record`` on run 39 and from ``make handoff`` on the
same layout in the working copy.

==========================================  ==========================  ==========================
figure                                      release 1.4 (run 39)        releases 1.2 and 1.3
==========================================  ==========================  ==========================
mean register clock arrival, SS             385.1 ps (clk), 383.7 ps    365.6 ps, 361.3 ps
                                            (axi_clk)
mean register clock arrival, FF             221.4 ps, 221.8 ps          213.0 ps, 208.9 ps
worst setup slack                           +2.9 ps (``est_valid``      +11.5 ps
                                            to ingress, SS)
worst hold slack                            +10.8 ps (FF)               +3.5 ps (FF)
full-load power                             167.40 mW                   158.69 mW
full-load standard-cell power               48.97 mW                    45.05 mW
idle, partial load (cells)                  5.4%, 30.4%                 5.2%, 30.3%
static drop, VDD and VSS                    11.86 mV (1.69%), 11.05 mV  13.62 mV (1.95%), 9.94 mV
                                            (1.58%)                     (1.42%)
==========================================  ==========================  ==========================

The grade's timing-model check against flat timing passed at the slow and fast corners, with no group
more than 1 ps apart. Its estimate inputs have the least setup margin in the block (+2.9 ps at SS),
because their capture registers are clocked early against the mean arrival from which the input
budget counts. The SoC should give the grade's estimate interface its full 240 ps and no less. Hold
inside the block is +10.8 ps at FF, which covers the 4 to 6 ps that flat timing may lose against the
block alone.

Rectangular derivative
----------------------

Release 1.5 (run 42) is release 1.3's logic at 1.5 GHz in the derivative's
slot, a rectangle 286.42 um wide and 206.82 um tall (59,237 um2) with no
notch. The SoC places four instances side by side in one row, between the
channel estimators to the north and the positioning DSP to the south. The
estimate pins are on the north edge and every other signal pin on the south
edge, as the interface notes give them, and the west and east edges carry no
signal pin, so instances can abut. Its clocks, port budgets, modes, supply
and grid are release 1.3's. ``make handoff`` writes its views to
``build/handoff_rect/``. They must not be mixed with those of releases 1.2 to
1.4: the netlist, parasitics, Liberty models, abstract and pins all differ.

The figures below come from the sign-off run with ``--record`` on run 42 and
from ``make handoff`` on the same layout in the working copy.

==========================================  ==========================  ==========================
figure                                      release 1.5 (run 42)        release 1.3 (run 36)
==========================================  ==========================  ==========================
mean register clock arrival, SS             376.1 ps (clk), 366.6 ps    365.6 ps, 361.3 ps
                                            (axi_clk)
mean register clock arrival, FF             219.3 ps, 207.5 ps          213.0 ps, 208.9 ps
worst setup slack                           +13.2 ps (in lane 3, SS)    +11.5 ps
worst hold slack                            +4.7 ps (FF)                +3.5 ps (FF)
full-load power                             160.12 mW                   158.69 mW
full-load standard-cell power               46.47 mW                    45.05 mW
idle, partial load (cells)                  5.6%, 30.5%                 5.2%, 30.3%
static drop, VDD and VSS                    11.73 mV (1.68%), 8.53 mV   13.62 mV (1.95%), 9.94 mV
                                            (1.22%)                     (1.42%)
==========================================  ==========================  ==========================

The timing-model check against flat timing passed at the slow and fast
corners, with no group more than 0.84 ps apart, and the abstract check found
the abstract to be the die rectangle with obstructions over all of it. The
IR figures assume 24 bumps on a 50 um grid counted from the block's own
lower-left corner, VDD and VSS alternating. The slot is 286.42 um wide, not
a multiple of 50 um, so an SoC bump grid lands at a different offset over
each of the four instances. That placement of the bumps was not analysed.

Wide-memory derivative
----------------------

Release 1.6 (run 45) has release 1.3's function, register map and ports at
1.5 GHz in release 1.2's L slot, with release 1.2's outline, pins and bump
grid. Its history stands in eight 256x256 macros and its tracker state in two
register files, so it carries 13 memories instead of 21. ``make handoff``
writes its views to ``build/handoff_widemem/``. Only the pins and the outline
are shared with releases 1.2 and 1.3: its netlist, parasitics, Liberty
models, abstract (its obstructions follow its own macros) and power differ,
and must not be mixed with theirs.

Memories for the SoC's memory test plan, each with its own test collar and
repair:

==========================================  =======================  =====  ===============
instances                                   macro                    count  words x bits
==========================================  =======================  =====  ===============
``history.banks[0..7].memory.macro``        ``fakeram7_256x256``     8      256 x 256
``calibrate.memories[0..1].memory.macro``   ``fakeram7_256x32``      2      256 x 32
``profile.memory.macro``                    ``fakeram7_64x256``      1      64 x 256
``tracker.u_unwrap.u_macro``,               ``fakeregfile_128x64``   2      128 x 64, one
``tracker.u_latest.u_macro``                                                read and one
                                                                            write port
==========================================  =======================  =====  ===============

The figures below come from sign-off's whole run with ``--record`` on run 45
and from the project's checks on the same layout.

==========================================  ==========================  ==========================
figure                                      release 1.6 (run 45)        release 1.3 (run 36)
==========================================  ==========================  ==========================
mean clock latency, SS (sign-off)           381.6 ps                    365.6 ps
worst setup slack                           +14.8 ps (SS)               +11.5 ps
worst hold slack                            +2.9 ps (FF, scan hop),     +3.5 ps (FF)
                                            +4.0 ps at a port
full-load power                             125.4 mW                    158.7 mW
full-load standard-cell power               45.1 mW                     45.1 mW
idle, partial load (cells)                  5.4%, 30.2%                 5.2%, 30.3%
static drop, VDD and VSS                    7.64 mV (1.09%), 9.15 mV    13.62 mV (1.95%), 9.94 mV
                                            (1.31%)                     (1.42%)
==========================================  ==========================  ==========================

The full-load power falls because sign-off charges each memory its Liberty
view's power, about the same for every kit memory, besides the
specification's figure, and the derivative has eight fewer. The
specification gives the history 32 mW in both. The worst hold path at a
port, ``axi_wdata[25]``, keeps +4.0 ps at FF, so a flat SoC analysis should
keep its own hold margin at the AXI inputs (What was not run).

What is estimated
-----------------

- The macros' power, which the power reports and the IR drop rest on.
- Every path into or out of an SRAM, since the macros have typical-only timing views. Sign-off derates
  them by 10%, and the three timing models use the same typical view.
- The parasitics at the slow and fast corners, which use the one set of extraction rules.

What was not run
----------------

- No SoC-level run has used the views of any release. Neither the timing models nor the block's netlist
  and SPEF have been timed inside an SoC, flat or hierarchical.
- A flat SoC analysis reads the block's netlist with its SPEF under the block's instance path. It can give
  hold inside the block a few picoseconds worse than the block's own analysis, since the clock ports are
  driven by the SoC's tree rather than by the block's constraints. Runs 34 and 36 keep +3.5 ps of hold at
  FF for that difference, against +6.7 ps on run 31 and +9.6 ps on run 18, and the worst path now starts
  at a port (``scan_in[12]``), where the SoC's own driver and clock arrival enter it directly. We have not
  measured how much of it a flat run uses, so a flat SoC analysis should keep a hold margin of its own at
  the block's ports.
- The timing-model check compares the SS and FF models only. The TT model is written the same way, in a
  session of its own, and is not compared.
- Some figures in these notes are run 31's and were not measured again on runs 34 and 36. They are the
  timing-model table and the model figures quoted beside it (load points and differences from the flat
  analysis), the abstract check's deepest shapes in the notch, and the agreement of the hand-off power
  reports with sign-off's totals. The comparison of the layout tool's extraction with sign-off's rests on
  the six-lane layout alone.
- No single ``make handoff`` has built the views of both releases end to end on the final commit. ECO 1's
  power reports were finished after a fix to the power report (run record "Releases 1.2 and 1.3").
