Integration notes
=================

``archerfish_cpm`` is one hardened block in ASAP7, an L-shaped layout inside its bounding box. The
channel estimator's FFT sits in the notch at the north-east corner. The SoC carries four copies, one per
carrier. Ports, registers and their behaviour are given in the Archerfish-CPM interface notes, and these
notes cover what chip integration needs beyond them.

Release 1.7 is laid out in four configurations of one logic (Archerfish-CPM specification, Release
1.7), and all four are handed off. The main one is run 46, release 1.7 at 1.5 GHz in the L slot,
with the slot's outline, notch, pins, power grid, bumps and spare plan. Most of these notes describe it,
and the other three have sections below. The wide-memory derivative's layout is run 49 with one cell
changed by an ECO stage on the routed database (Wide-memory derivative).

=======================  ===  ========  ================================  ==========================
configuration            run  ``clk``   slot                              views
=======================  ===  ========  ================================  ==========================
1.5 GHz                  46   666.7 ps  the L                             ``build/handoff/``
1.6 GHz grade            47   625 ps    the L                             ``build/handoff_1600mhz/``
rectangular derivative   48   666.7 ps  rectangle, 286.58 x 206.82 um     ``build/handoff_rect/``
wide-memory derivative   49   666.7 ps  the L, with 13 memories           ``build/handoff_widemem/``
=======================  ===  ========  ================================  ==========================

Release 1.7 replaces releases 1.2 to 1.6. They carry four faults that release 1.7 mends:

- The search could take the newer of two full history buffers, and a symbol's reports then left after
  those of a later symbol.
- A calibration access that met a short core reset could complete with OKAY after the sweep.
- A track could continue across a gap of 64k + 1 occasions.
- The shift-mode constraints timed the reset ports without a hold check.

Their views must not be mixed with release 1.7's, because the netlists, parasitics, timing models and
abstracts differ. Their layouts can still be rebuilt at commit f7f5310. Release 1.7's logic contains
ECO 1, so a write to a read-only register completes with SLVERR (interface notes, AXI4-Lite port). The
mends add 130 flops and change no port, pin, register address or outline.

Every figure below names the run it comes from, either sign-off's whole run of that routed layout or the
project's checks on it. In release 1.7's release run of commit b1c4ff3 all four gave ``SIGNOFF
PASS`` with ``--release``, and ``make handoff`` built the views of all four there.

Views
-----

``make handoff`` builds the views and reports of each configuration from its routed and filled layout
(``build/flow_1500mhz``, ``build/flow_1600mhz``, ``build/flow_rect`` and ``build/flow_widemem``, where the
final layout is the ECO stage's) into the folder given in the table above. The parasitics, full-load power and IR drop come from the whole sign-off
run that judged that layout, and idle and partial-load power from the power runs of ``make signoff`` on
it. The IR report is written first, and it fails if the whole run judged another layout, checked by the
hash of the final DEF.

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
- Both netlists are flat and are written by the last layout step. The logic netlist is the routed one
  with the cells that have no logic taken out, and simulation and equivalence use it. It needs the kit's
  cell models and models of the configuration's SRAMs. The kit's SRAM models do not serve (one ORs each
  write into the old word, the others are empty), so the testbench uses overwrite models of ours.
- The SPEF files are sign-off's extraction of the final layout, with which the block was timed and signed
  off. The kit has one set of extraction rules, so the three files hold the same wires and the corners
  differ only in their cells. The layout tool's extraction from the same rules gives more wire
  capacitance, and it is not used for the views.
- The two SDC files are the mode constraints as a timer reads them on the final layout with the slow SPEF.
  Each port delay counts from one register next to the mean clock arrival (``-reference_pin``), chosen
  in that session, as the block was closed. They stand in for the source constraints, which can only be
  read with the sign-off command's helper installed.
- The abstract is written from the final layout after the notch's blockages are taken off, as described
  under the notch below.
- The timing models are written in the functional mode, one corner to a session, because with several
  corners loaded each model would get the slow corner's clock-to-output. They are written from the
  functional constraints without the ``set_driving_cell`` lines, because a model writer may count the
  clock port's driver into every arc, and from the sign-off SPEF. Paths into or out of an SRAM rest on
  the macros' typical-only timing views, derated by 10% at all corners.
- The power and IR reports rest on the SRAMs' estimated power, described under power below.

Timing models
-------------

Each model gives a setup and a hold requirement for each input at its clock port, a late and an early
clock-to-output arc for each output, the clock tree's insertion delay and the clocks' minimum period and
pulse width. The setup and hold values include the block's 5% on-chip variation. The clock-to-output
arcs include none, so the SoC must derate them as it derates its own cells, and with 5% late and early
it then gets the block's flat figures. The insertion delay is timed with sign-off's parasitics, so the
SoC tree can be balanced to it.

The timing-model check (``checks/timing_model.py``, run in ``make handoff`` once the views are written)
holds the SS and FF models to a flat analysis of the same layout. It reads the routed netlist and the
corner's SPEF with the same constraints, without driving cells, and finds for each port the setup and
hold requirement of its inputs and the latest and earliest clock-to-output of its outputs, for a rising
and a falling transition. It evaluates the model at the same conditions (ideal edges at the ports, the
constraints' loads) and fails on a port whose figures differ by more than the tolerance, or that has an
arc on one side only.

- Setup and hold may lie at most 0.1 ps below the flat figure, on the model's unsafe side, which covers
  the file's rounding to 0.01 ps. They may lie up to 1.0 ps above it, on the safe side, because the flat
  analysis takes at each gate the worst slew of all its inputs and the model the slew of the port's path.
- Clock-to-output must agree to 2 ps either way. The model tables each output at a few loads only, and a
  timer reads the constraints' 4 fF and 10 fF by straight lines between them, where the flat analysis
  follows the output buffer's tables.

Both tolerances lie far below the faults that the check must catch, such as an arc moved by 15 ps or a
model given the wrong corner's clock-to-output. ``make check-timing-model-cases`` runs the check on a
small model that agrees with its flat figures and on copies with the setup arc of ``est_valid`` moved by
15 ps, which must fail, by 0.4 ps to the safe side, which must pass, and by 0.4 ps to the unsafe side,
which must fail.

The layout tool can time two inputs of a gate that carry one signal, such as a net and its inverse, as
switching together, and does so by default. Sign-off's timer times the inputs one by one. The
wide-memory derivative's models are written and checked with the inputs timed one by one
(``VIEW_SEPARATE_INPUTS`` in the Makefile and ``--separate-inputs`` of the check), because on an earlier
layout of it the default put the hold of some AXI inputs up to 15 ps above the flat figure. The other three
configurations keep the default. Asked to time the inputs one by one where the layout tool has no hook
for it, the check fails as unable to run.

Clocks
------

=============  =========  ==========  =============================================================
port           frequency  period      source
=============  =========  ==========  =============================================================
``clk``        1.5 GHz    666.7 ps    SoC core clock
``axi_clk``    750 MHz    1,333.3 ps  ``clk`` divided by 2 in the SoC clock controller, edge-aligned
=============  =========  ==========  =============================================================

Both clocks enter on their own ports, and paths between them are timed as synchronous, one ``clk`` period
from a ``clk`` edge to the next ``axi_clk`` edge. The SoC must deliver the rising edges of the two clocks
within 10 ps of each other at the block's ports, at all corners. The block has budgeted that skew on the
paths between the clocks, and integration must check it on the SoC's trees.

Inside the block the two trees are balanced against each other, and the port budgets count from the mean
clock arrival at the registers. Sign-off gives these means on run 46, with its extraction and without
on-chip variation:

=============  ========  ========  ========
clock          SS        TT        FF
=============  ========  ========  ========
``clk``        382.3 ps  280.1 ps  222.8 ps
``axi_clk``    379.9 ps  275.8 ps  215.4 ps
=============  ========  ========  ========

Sign-off holds each register on a functional port path to within 5% of its clock's period of that mean
(33.3 ps on ``clk``). On run 46 the 264 port registers of ``clk`` lie within 24.8 ps of it (at SS) and
the 106 of ``axi_clk`` within 6.4 ps (at TT). The SRAMs are clocked ahead of the mean on purpose
(Archerfish-CPM specification, Clock tree).

Port budgets
------------

Port delays count from the mean clock arrival at the block's registers, so the block's insertion delay
drops out of them. Each budget below is the part of the period that lies outside the block.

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
``rpt_*``). A stronger load or a weaker driver comes out of the budget. The minimum delay is 0 ps at all
ports, so hold at a port is checked against an edge at the mean arrival.

Sign-off's worst slack on the functional port paths of run 46, setup at SS and hold at FF:

=====================  ==========  ==========================================================
ports                  setup, SS   hold, FF
=====================  ==========  ==========================================================
``est_*`` inputs       +85.5 ps    +17.9 ps (``est_data[17]``)
``est_ready``          +184.4 ps   +89.8 ps
``rpt_ready``          +72.1 ps    +13.9 ps
``rpt_*`` outputs      +117.0 ps   +58.2 ps (``rpt_data[29]``)
AXI inputs             +390.3 ps   +4.0 ps (``axi_wstrb[0]`` to ``registers.write_strb[0]``)
AXI outputs            +414.9 ps   +69.2 ps (``axi_rdata[29]``)
``scan_in`` in func    +55.5 ps    +16.8 ps (``scan_in[13]``)
=====================  ==========  ==========================================================

The hold of ``axi_wstrb[0]`` is also the block's worst hold slack, in both modes. A flat SoC analysis
reads the block's netlist with its SPEF, and the clock ports are then driven by the SoC's tree rather
than by the block's constraints. That can leave hold at the ports a few picoseconds below the block's
figures. We have not measured how much, so a flat SoC analysis should keep a hold margin of its own at
the AXI inputs.

Resets
------

``rst_n`` resets the core and ``axi_rst_n`` the AXI domain. Both are active low and go through a
two-stage synchronizer in their clock's domain for assertion and release alike, so a reset acts only on
clock edges. Each must stay low for at least 4 rising edges of its clock while that clock runs. A reset
given while the clock is stopped, as at power-on before the PLL locks, does nothing, and it must be held
until the clock has run for 4 edges. The block's outputs, ready and valid among them, are undefined
until the second edge inside the reset, and neighbours must keep their valid outputs low for that time.

In ``func`` the reset ports are asynchronous. Each reaches only the first flop of its synchronizer, and
sign-off bounds that path to one ``clk`` period with no hold check. The layout's constraints also time
it for hold from the port's clock at the mean register arrival, as the shift mode does, and hold repair
covers it.

In ``test_mode`` the synchronizers are bypassed, and the reset ports drive the flops' synchronous resets
and the clock-gate enables directly. A capture edge samples them, so in ``shift`` they take the budget
of the other inputs of their clock, 0 to 3.0 ns after its rising edge at the mean arrival, with setup and
hold checked. The tester must therefore change ``rst_n`` no earlier than the rising edge of ``clk`` at
the block's port and no later than 3.0 ns after it, and ``axi_rst_n`` in the same window of ``axi_clk``.
On run 46 the first synchronizer flops keep +12.7 ps of hold at FF from ``axi_rst_n`` and +16.4 ps from
``rst_n``, and the paths from a reset port to an output port keep at least 3.66 ns of setup at SS
(``axi_rst_n`` to ``axi_arready``). Hold from the reset ports is met at all corners, and sign-off's worst
shift-mode hold slack, +4.0 ps at FF, lies on the AXI input path given under port budgets.

Scan
----

The block has full scan with 16 chains, stitched by location after the first global placement. Chains 0
to 13 hold the flops of ``clk`` and chains 14 and 15 those of ``axi_clk``, so no chain crosses a clock.
Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Each clock gate is an ``ICGx1`` whose test
enable is ``scan_en``. The four reset synchronizer flops are the only flops off the chains.

=========================  ==========================================================================
pin                        in test
=========================  ==========================================================================
``test_mode``              high throughout the test, which bypasses the reset synchronizers
``scan_en``                high while shifting, which selects each flop's scan input and opens each
                           clock gate, changed 0 to 3.0 ns after the rising edge of ``clk``
``rst_n``, ``axi_rst_n``   drive the internal resets, and change only in the window given under resets
                           above
``clk``, ``axi_clk``       shift clocks from the tester, at most 100 MHz, rising edges within 10 ps of
                           each other
=========================  ==========================================================================

In ``shift`` the constraints hold only ``test_mode``, high. ``scan_en`` is timed as an input of ``clk``
with the 3.0 ns budget, counted from the mean clock arrival like the other ports. Its buffer tree reaches
the scan select of each scan flop and the test enable of each clock gate, and sign-off checks setup and
hold on these paths at the 10 ns shift period at all corners, together with the capture paths that
follow a change of ``scan_en``. The ``axi_clk`` flops and gates take ``scan_en`` across the skew allowed
between the two clock ports, which the uncertainty between the clocks covers.

ASAP7's scan flop has only an inverted output, which each flop passes to the next flop's scan input. A
bit is therefore inverted once for each flop that it passes, and a chain of odd length gives out the
complement of what was shifted in. We counted the chains on the routed netlists. Runs 46 and 47 have the
same lengths, with 12,437 scan flops in all:

==================  ===========  ======  ================================
chains              clock        length  from ``scan_in`` to ``scan_out``
==================  ===========  ======  ================================
0 to 2, 4 to 9,     ``clk``      868     not inverted
11 to 13
3 and 10            ``clk``      869     inverted
14                  ``axi_clk``  142     not inverted
15                  ``axi_clk``  141     inverted
==================  ===========  ======  ================================

A pattern takes 869 shift cycles to load. The project's scan-shift check simulates the routed netlist
for 64 shift cycles beyond the longest chain, 933 here, and on runs 46 and 47 each chain gives out its
bits after its length with the inversion in the table. The two derivatives differ in their chains, as
their sections give. The first and last flop of each chain sit near the mean clock arrival, as sign-off
requires of the registers on a port path. Inside a chain the order can
change from one layout to the next, because the chains are put in clock order once the tree is built. A
test program must take each chain's order from the hand-off netlist of the configuration that it tests.

Sign-off times the shift mode at 10 ns, so the shift paths, the ``scan_en`` tree and the capture cycle
are timed at the tester's period and not at speed. On run 46 the worst setup slack at a register in
shift mode is 5.22 ns at SS, from ``scan_en`` to the test enable of the clock gate ``clockgate$_1725``.
The worst hold slack is +4.0 ps at FF, on the same port path as in ``func``, and ``scan_en`` keeps
+20.0 ps of hold at FF.

Pins
----

On runs 46, 47 and 49 each signal pin has release 1.2's net, layer, shape and place. The floorplan stage
copies them and stops if any differs, and we found none different in the routed DEFs:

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
and M9 carry only the supply. The rectangular derivative's pins are given in the interface notes (Pins of
the rectangular derivative).

The notch
---------

The die is the bounding box, 302.778 x 257.04 um, and the notch is its north-east corner from
(181.656, 141.48) um to (302.778, 257.04) um. A placement blockage and obstructions on all metal layers
keep our cells and wires out of it.

- On M1 to M3 the obstructions start 24 nm inside the notch, so that the rails along its edges stay
  whole.
- On M4 they start 96 nm inside, because the router keeps 72 nm from an obstruction there and the
  estimate pins end on the edge.
- From M5 up they start 1 um short of the edge, so that the supply straps end clear of the notch.

The routed DEFs of runs 46, 47 and 49 hold these blockages unchanged, with no cell in the notch. In runs
46 and 47 the only wires that cross its edges are the M1 and M2 rails at its south-west corner, which
reach 0.006 um past its west edge and 0.009 um past its south edge. In run 49 no wire crosses them. The
FFT should keep a halo to the notch edges.

The abstract is written after those blockages and obstructions are removed in the writing session,
because it would otherwise report them as obstructions of ours and close the notch to the FFT. Its
obstructions are therefore the metal that is really there. LEF gives a block a rectangle, so the
abstract's size is the bounding box. An overlap layer could draw the L, but the kit's technology LEF
defines none. The FFT's placement must therefore be allowed to overlap our box in the notch, where the
abstract holds no pin and no obstruction.

``flow/abstract_check.py`` runs in ``make handoff``. It holds the abstract to the die outline, finds
obstructions on M1 to M7 in both legs and supply pins on VDD and VSS, and fails if a pin or obstruction
reaches more than 0.024 um into the notch. ``make check-abstract-cases`` shows it failing on an abstract
with an obstruction in the notch.

Power
-----

The block has one supply, VDD with VSS, at 0.70 V at the typical corner and 0.63 V at the slow one. It is
fed from bumps on a 50 um grid over the L, none over the notch. VDD and VSS bumps alternate in a
checkerboard, 13 of each, with 16 um pads on the 2 um M9 straps, which run at a 6.25 um pitch. The bump
centres are at 25 um plus multiples of 50 um in x and y, and the grid's lower-left bump (25, 25) um is
VDD. Runs 46, 47 and 49 have the same bumps.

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

Each macro figure is therefore an estimate, its Liberty power plus the fixed figure, which sign-off adds
in the same way.

Sign-off's whole run takes the full-load power from the gate-level activity of the sustained 32-antenna
run on the routed netlist, at the typical corner with sign-off's parasitics. On run 46, in mW:

=============  =====  ==========  =============  ==============  ======  ==============
workload       clock  sequential  combinational  macros          total   standard cells
=============  =====  ==========  =============  ==============  ======  ==============
full load      18.28  11.36       16.42          113.65 (est.)   159.71  46.06
=============  =====  ==========  =============  ==============  ======  ==============

Standard-cell power is the total less
the macros, and the specification holds idle to 15% and partial load to 40% of it. Idle and partial load
come from separate power runs on the same layout:

=============  ===================  ====================
workload       standard cells (mW)  of full load
=============  ===================  ====================
idle           2.39                 5.2%
partial load   13.94                30.3%
=============  ===================  ====================

Glitches are not counted, because the activity comes from a simulation without cell delays.

IR drop
-------

The requirement allows 3% static drop per rail at 1.25 times full-load power. The drop is linear in
power, and the limit is therefore 2.4% at the full-load workload's power, 16.8 mV on each of VDD and VSS
at 0.70 V. Because the bumps sit directly over the block, that whole share belongs to the block's grid
from the bumps down. Any drop in the package and the bumps must come out of the SoC's share, and the SoC
must hold the bumps at the nominal supply.

Sign-off's static analysis feeds each rail at the bumps. A pad covers two or three straps of its net and
feeds each at four points along its length, 104 points on VDD and 152 on VSS. On run 46, at 159.7 mW of
which 113.6 mW are the macros' estimates:

====  ==================  =============  ======================================================
rail  worst drop          at 1.25 times  worst place
====  ==================  =============  ======================================================
VDD   8.34 mV (1.19%)     1.49%          (181.36, 155.25) um, an estimate input buffer beside
                                         the notch's inner edge
VSS   11.18 mV (1.60%)    2.00%          (70.31, 159.30) um, an SRAM clock driver in the west
                                         leg
====  ==================  =============  ======================================================

All IR figures are estimates, since the macro power is.

The four configurations side by side
------------------------------------

The table gives the four configurations' figures from their sign-off runs and routed layouts.
Setup slack is at SS and hold slack at FF, in the functional mode unless shift is named, and the static
drops are at full-load power.

=========================================  ==================  ==================  ==================  ==================
figure                                     1.5 GHz (run 46)    1.6 GHz (run 47)    rectangular         wide-memory
                                                                                   (run 48)            (run 49, ECO)
=========================================  ==================  ==================  ==================  ==================
mean clock arrival, SS, ``clk``            382.3 ps            383.7 ps            384.2 ps            363.7 ps
mean clock arrival, SS, ``axi_clk``        379.9 ps            383.8 ps            372.9 ps            378.6 ps
mean clock arrival, FF, ``clk``            222.8 ps            225.0 ps            227.9 ps            212.1 ps
mean clock arrival, FF, ``axi_clk``        215.4 ps            222.9 ps            213.4 ps            219.6 ps
``clk`` port registers from the mean       24.8 ps             11.3 ps             20.6 ps             30.2 ps
worst setup slack                          +10.5 ps            +8.8 ps             +9.5 ps             +9.1 ps
worst hold slack                           +4.0 ps             +10.7 ps            +3.8 ps             +4.2 ps
worst hold at a port                       +4.0 ps             +11.4 ps            +5.0 ps             +5.2 ps
worst setup at an estimate input           +85.5 ps            +9.2 ps             +30.1 ps            +51.8 ps
shift, worst setup at a register           5.22 ns             5.53 ns             5.29 ns             4.72 ns
shift, worst setup at an output            3.66 ns             3.62 ns             3.62 ns             3.64 ns
shift, hold from ``axi_rst_n``             +12.7 ps            +24.4 ps            +13.9 ps            +15.2 ps
hold buffers                               697                 1,154               881                 575
full-load power                            159.71 mW           168.82 mW           158.63 mW           124.89 mW
full-load standard-cell power              46.06 mW            50.39 mW            44.99 mW            44.60 mW
idle, standard cells of full load          5.2%                4.9%                5.5%                5.6%
partial load, standard cells of full load  30.3%               30.2%               30.5%               30.3%
static drop, VDD                           1.19%               2.22%               1.52%               1.38%
static drop, VSS                           1.60%               1.91%               1.27%               1.57%
=========================================  ==================  ==================  ==================  ==================

1.6 GHz grade
-------------

The 1.6 GHz grade (run 47) is for the SoC's faster part. It runs ``clk`` at 625 ps and ``axi_clk``,
divided by two from it and edge-aligned, at 1,250 ps. Its outline, notch, pins, pin order, port budgets
in ps, grid, bumps and supply are those of run 46, so one slot takes either grade. Its constraints in
``build/handoff_1600mhz/`` carry the 625 ps clock.

The port budgets stay in ps, so the grade's ports have less margin than run 46's. Its estimate inputs
keep +9.2 ps of setup at SS (``est_valid``) and ``rpt_ready`` +12.0 ps, the least of all its port paths,
so the SoC must give these inputs their full 240 ps and 330 ps. Its worst hold slack, +10.7 ps at FF,
lies on a scan step inside the report unit, and its ports keep at least +11.4 ps (``axi_wdata[14]``).
Its VDD drop, 2.22% at full load, leaves 0.18% of the limit (15.55 mV at (189.62, 140.67) um, in the
east leg's top rows under the notch's south edge).

Rectangular derivative
----------------------

The rectangular derivative (run 48) is release 1.7's logic at 1.5 GHz for an SoC derivative that places
four instances side by side in one row, between the channel estimators to the north and the positioning
DSP to the south. Its slot is a rectangle 286.578 um wide and 206.82 um tall (59,270 um2) with no
notch, and it is laid out on a separate floorplan (Archerfish-CPM specification, Rectangular
derivative). The estimate pins are on the north edge and the other signal pins on the south edge
(interface notes, Pins of the rectangular derivative). The west and east edges carry no signal pin, so instances can abut. Its clocks,
port budgets, modes and supply are those of run 46.

Its abstract is the die rectangle, with obstructions over all of it, and the abstract check fails an
abstract of this slot that leaves the north-east part open. Its scan chains have run 46's lengths and
inversions, except the two chains of ``axi_clk``. Chain 14 has 141 flops and is inverted, and chain 15
has 142 and is not. The scan-shift check passed on its routed netlist.

Its hold margins at the ports are thinner than run 46's. The estimate inputs keep +6.9 ps at FF
(``est_data[62]``) and the AXI inputs +5.0 ps (``axi_araddr[10]``), so a flat SoC analysis should keep a
hold margin at both. The worst hold slack, +3.8 ps at FF, lies on a scan step inside the
history unit.

The IR figures assume 24 bumps on a 50 um grid counted from the block's lower-left corner, 12 of each
rail, VDD and VSS alternating, which feed 96 points on VDD and 144 on VSS. The worst drops are 10.64 mV
on VDD at (133.54, 167.67) um and 8.86 mV on VSS at (133.54, 125.82) um, both at SRAM clock drivers
in the bank block. The slot is 286.578 um wide, not a multiple of 50 um, so an SoC bump grid lands at a
different offset over each of the four instances. That placement of the bumps was not analysed.

Wide-memory derivative
----------------------

The wide-memory derivative (run 49) has release 1.7's function, register map and ports at 1.5 GHz in the
L slot, with run 46's outline, notch, pins and bumps. Its history stands in eight 256x256 macros and its
tracker state in two register files, so it carries 13 memories instead of 21 (interface notes, Pins and
memories of the wide-memory derivative). The SoC's memory test plan gives each of them a test collar and
repair (Archerfish-CPM specification, Wide-memory derivative). Only the pins, outline, notch and
bumps are shared with run 46. Its netlist, parasitics, timing models, abstract (whose obstructions follow its
macros) and power differ, and must not be mixed with run 46's.

Each 256x256 macro is taken to draw 4.0 mW on top of its Liberty power, what two 256x128 banks drew, and
each register file 0.8 mW, so the fixed macro power is 36.0 mW, as in run 46. Its timing models are
written with the gate inputs timed one by one (Timing models).

Its scan chains hold 12,516 flops. Chains 0, 1, 3 to 6, 8 to 10, 12 and 13 have 874 flops and are not
inverted, chains 2, 7 and 11 have 873 and are inverted, and chains 14 and 15 are those of run 46 (142 not
inverted, 141 inverted). A pattern takes 874 shift cycles to load, and the scan-shift check passed on its
routed netlist with 938 shift cycles.

The register files take 66 of its 575 hold buffers, since their clock leads their registers too little
in this arrangement to cover hold (design review, row W3), and its worst hold slack, +4.2 ps at FF, lies
at a register file's write address. At the ports the AXI inputs keep +5.2 ps of hold
at FF (``axi_wdata[2]``) and the estimate inputs +8.9 ps (``est_data[24]``).

Its ``axi_clk`` registers are clocked later than its ``clk`` registers, by 14.9 ps at SS and 7.5 ps at
FF on average, and sign-off times the paths between the two clocks with these arrivals. Routed, one
port register of ``clk``, the first flop of chain 2 (``history.macro_select[4]``, which takes
``scan_in[2]``), lay 33.4 ps after the mean at SS, 0.05 ps beyond the 33.3 ps that sign-off allows. The
layout's ECO stage gives that flop's leaf clock buffer (``clkbuf_leaf_43__015020_``) its SLVT twin,
``BUFx6f_ASAP7_75t_SL``, of the same footprint and pins, so no cell or wire moves. The leaf's two flops
(``history.macro_select[4]`` and ``[5]``) then arrive 5.2 ps earlier at SS, and the worst port register
of ``clk`` lies 30.2 ps after the mean (``history.bank_write_data[4][1]``). The hand-off netlist, DEF and
GDS are the ECO stage's.

What is estimated
-----------------

- The macros' power, which the power reports and the IR drop rest on.
- Paths into or out of an SRAM, since the macros have typical-only timing views. Sign-off derates them
  by 10%, and the three timing models use the same typical view.
- The parasitics at the slow and fast corners, which use the one set of extraction rules.

What was not run
----------------

- No SoC-level run has used the views of any configuration. Neither the timing models nor the block's
  netlist and SPEF have been timed inside an SoC, flat or hierarchical, and we have not measured how much
  of the hold margin at the ports a flat analysis uses.
- The timing-model check compares the SS and FF models only. The TT model is written the same way, in a
  separate session, and is not compared.
- The comparison of the layout tool's extraction with sign-off's rests on an early six-lane layout and
  was not repeated.
- The IR analysis is static, at full-load power, with ideal supplies at the bumps. The package, the
  bumps and the SoC's grid were not modelled.
