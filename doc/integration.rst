Integration notes
=================

``archerfish_cpm`` is one hardened block in ASAP7, an L-shaped layout inside a bounding box of
308.772 um by 257.04 um. The channel estimator's FFT sits in the notch at the north-east corner. The
SoC carries four copies, one per carrier. Ports, registers and their behaviour are given in the
Archerfish-CPM interface notes, and these notes cover what chip integration needs beyond them.

Views
-----

``make handoff`` builds every view from the routed and filled layout of the flow into ``build/handoff/``.

==============================  ====================================================================
file                            contents and source
==============================  ====================================================================
``archerfish_cpm.gds``          the final layout, the routed DEF merged with the cell and macro GDS
``archerfish_cpm.v``            the routed netlist, with scan, clock tree, fill, decap and tap cells
``archerfish_cpm_CORNER.spef``  extracted parasitics for ``slow``, ``typical`` and ``fast``
``archerfish_cpm_func.sdc``     functional-mode constraints as read on the final layout
``archerfish_cpm_shift.sdc``    scan-shift constraints as read on the final layout
``archerfish_cpm.lef``          abstract with the supply pins on M9 and obstructions on M1 to M9
``archerfish_cpm_CORNER.lib``   timing model for ``slow`` (SS), ``typical`` (TT) and ``fast`` (FF)
==============================  ====================================================================

Each timing model is written in a session that loads only its own corner's libraries, because with
several corners loaded every model would get the slow clock-to-output. The models are written from the
functional constraints without the ``set_driving_cell`` lines, so that the driver of the clock port is
not counted into every arc. They keep the 5% on-chip variation of the block's constraints. As a check,
clock to ``rpt_valid`` at the smallest load is 496 ps in the slow model, 368 ps in the typical one and
294 ps in the fast one, each including the clock tree.

The kit has one set of extraction rules, so the three SPEF files hold the same wires. The written
constraints count every port delay from a register next to the mean clock arrival (``-reference_pin``),
as the block was closed. They stand in for the source constraints in ``constraints/``, which can only be
read with the sign-off command's helper installed.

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

Inside the block the two trees are balanced against each other. After extraction the mean register
latency is 355.9 ps for ``clk`` and 361.0 ps for ``axi_clk`` at the slow corner, and 208.3 ps and
205.4 ps at the fast corner. The timing models carry these delays, so the SoC tree can be balanced to
them.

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

Pins
----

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

The notch is the north-east corner of the bounding box, from (185.274, 141.48) um to (308.772, 257.04)
um. Blockages on every layer keep our cells and wires out of it. The abstract is written after those
blockages are removed in the writing session, because it would otherwise report them as obstructions of
ours and close the notch to the FFT. Its obstructions are therefore the metal that is really there.

LEF gives a block a rectangle, so the abstract's size is the bounding box. An overlap layer could draw
the L, but the kit's technology LEF defines none. The FFT's placement must therefore be allowed to
overlap our box in the notch, where the abstract holds no pin and no obstruction.

``flow/abstract_check.py`` runs at the end of ``make handoff``. It holds the abstract to the die
outline, finds obstructions on M1 to M7 in both legs and supply pins on VDD and VSS, and fails if any pin
or obstruction reaches more than 0.024 um into the notch. On the current layout the deepest shape
reaches 0.011 um past the edge. These shapes are the M1 and M2 rails along the notch's south edge,
which are shared with the rows below and reach 9 nm into it, and two wire ends at the estimate pins. The
FFT should keep its own halo to the notch edges.

Power
-----

The block has one supply, VDD with VSS, at 0.70 V at the typical corner and 0.63 V at the slow one. It is
fed from bumps on a 50 um grid over the L, none over the notch. VDD and VSS bumps alternate in a
checkerboard, 13 of each, with 16 um pads on the 2 um M9 straps, which run every 6.25 um. The bump centres are at 25 um plus multiples of 50 um
in x and y, and the grid's lower-left bump (25, 25) um is VDD.

The requirement allows 3% static drop per rail at 1.25 times full-load power. The drop is linear in
power, so the limit is 2.4% at the full-load workload's own power, 16.8 mV on each of VDD and VSS at
0.70 V. Because the bumps sit directly over the block, that whole share belongs to the block's grid from
the bumps down. Any drop in the package and the bumps must come out of the SoC's own share, and the SoC
must hold the bumps at the nominal supply.

The SRAMs' power is not characterized. For the IR analysis each 256x128 macro is taken as drawing 2.0 mW
and each other macro 0.8 mW, all active at once:

===================  ======  =============  =========
macro                count   each (mW)      total (mW)
===================  ======  =============  =========
``fakeram_256x128``  16      2.0            32.0
``fakeram7_256x32``  2       0.8            1.6
``fakeram7_64x256``  1       0.8            0.8
``fakeram7_128x64``  2       0.8            1.6
all                  21                     36.0
===================  ======  =============  =========

What is estimated
-----------------

- The macros' power above, which the IR drop rests on.
- Every path into or out of an SRAM, since the macros have typical-only timing views. Sign-off derates
  them by 10%, and the three timing models use the same typical view.
- The parasitics at the slow and fast corners, which use the one set of extraction rules.

Sign-off on run 13 gives 155.4 mW at the typical corner in the full-load workload, of which 111.6 mW is
in the macros: sign-off adds the estimate above to each macro's own Liberty power. At that power it reads
a static drop of 1.55% (10.9 mV), against the 2.4% limit, with each bump feeding the straps under its
pad. The figure is an estimate, since the macro power is.
