ECO 1: SLVERR for a write to a read-only register
=================================================

Release 1.3 (run 36) is ECO 1 made on release 1.2's routed layout (run 34) with metal
and vias alone. A write to ``STATUS``, ``SYMBOLS``, ``TAG_ERRORS``,
``REPORTS`` or ``SEARCH_CYCLES`` now completes with SLVERR and changes
nothing, where release 1.2 answered OKAY (specification, ECO 1). ``make eco``
builds it from committed files: it applies ``eco/eco1.patch`` to a copy of the
sources in ``build/eco1/source``, resynthesizes the copy's RTL for
equivalence, synthesizes the change onto the spare masters, and runs
``eco/eco1.tcl`` on release 1.2's database once its DEF hash matches
``eco/release_1.2.sha256``.

The change
----------

The RTL adds one term to the write response::

    -      axi_bresp <= write_apply && in_map(write_index) ? OKAY : SLVERR;
    +      axi_bresp <= write_apply && in_map(write_index) && !read_only(write_index) ? OKAY : SLVERR;

``eco/difference.sv`` gives the same term at the netlist's level. It ORs into
the response flop's present next state the decode of ``W_DECODE`` and the
index's low four bits, from the inverted outputs of ``write_index[3:0]`` and
``write_state``. Synthesis onto the spare masters alone gave eight cells and
proved them equal to the module. The stage took each onto the free spare of its
kind nearest the pins it joins:

=====  ==========  ===================  ===================
gate   cell        spare                from its pins
=====  ==========  ===================  ===================
_08_   INVx1       spare_8_INVx1_2      11.0 um
_09_   NOR2x1      spare_8_NOR2x1_1     4.9 um
_10_   XOR2x1      spare_8_XOR2x1_1     2.3 um
_11_   AOI21x1     spare_8_AOI21x1_1    3.5 um
_12_   INVx1       spare_8_INVx1_1      10.8 um
_13_   NOR2x1      spare_50_NOR2x1_1    26.8 um
_14_   NAND2x1     spare_50_NAND2x1_1   14.6 um
_15_   OAI21x1     spare_8_OAI21x1_1    8.9 um
=====  ==========  ===================  ===================

Cluster 8 stands at (135.6, 45.9) um, beside the register file's write
flops, and cluster 50 at (163.4, 52.1) um. Cluster 8 has one NOR2, so the
second came from cluster 50, which also gave the NAND2 nearest the mean place
of that gate's pins. No cell was freed, since the old next state feeds the
term.

Nets
----

The stage rerouted the 17 nets whose pins changed, by incremental global and
detailed routing, with no violation:

- eight new nets (``eco1_01`` to ``eco1_07`` and ``eco1_bresp_next_eco``);
- the old next state ``_038044_``, which now feeds the term;
- the six inverted outputs that the term reads, of ``write_index[0]`` to
  ``write_index[3]`` (``_000425_`` to ``_000428_``) and of ``write_state``
  (``_001307_``, ``_001308_``);
- the tie nets of clusters 8 and 50.

The router moved no other wire. A layout-level comparison of the two DEFs in
the review found all 214,909 components and every special net unchanged, and
only these 17 nets changed.

Frozen check and goals
----------------------

ECO 1's sign-off compares its final layout with release 1.2's:

===============  ==========  ============
item             result      goal
===============  ==========  ============
base_layers      0 changes
ports            0 changes
pins             0 changes
pin_order        0 changes
outline          0 changes
clock_tree       0 changes
layer M8         0 changes
layer M9         0 changes
cells_added      0           0
cells_removed    0           0
cells_moved      0           0
cells_resized    0           0
nets_rerouted    17          at most 40
===============  ==========  ============

Slack
-----

Sign-off gives the same worst paths for both releases: setup +11.5 ps
(``calibrate.input_c[10]`` to ``calibrate.partial_q[3][18]`` at SS) and hold
+3.5 ps (``scan_in[12]`` to ``frontend.write_bank[1]`` at FF), in both modes.

The changed path, from the ECO stage's extraction before and after:

=========================================  ==========  ==========
path                                       release     release
                                           1.2         1.3
=========================================  ==========  ==========
into ``axi_bresp[1]``, setup at SS         +266.4 ps   +191.3 ps
into ``axi_bresp[1]``, hold at FF          +49.1 ps    +62.9 ps
``axi_bresp[1]`` to its port, hold at FF   +74.3 ps    +74.3 ps
=========================================  ==========  ==========

The worst setup path into the flop starts at ``done_toggle`` and now passes
``spare_8_INVx1_1`` and ``spare_8_OAI21x1_1`` (57 ps). Of the 43,736
endpoints, 113 moved by more than 2 ps at setup and 8 at hold
(``eco/compare_endpoints.py`` on the stage's reports):

- The response flop's data input lost 75 ps through the term.
- 111 more setup endpoints in ``axi_clk`` are reached from the six flops that
  the term reads. Their outputs now also run to the spares, up to 27 um away,
  so every path from them (the register decode into the configuration
  registers, ``cal_addr``, ``irq_enable``, two clock gates' enables, and the
  scan inputs of their chain successors) lost 24 to 53 ps. Each keeps at least
  568 ps.
- ``sequencer.buffer_config[1][12]/SI`` in ``clk`` lost 2.6 ps (459.3 to
  456.7 ps). Its net is not one of the 17, and its wire runs beside them near
  (143, 45) um, so we take the change as coupling.
- The 8 hold endpoints gained 3 to 18 ps: the response flop's data input,
  the six scan inputs after the six flops and ``cal_addr[1]``.

Wall time
---------

The ECO stage took 15 s of wall time on eight threads, with 1.8 GB at peak,
and gave a byte-identical DEF when run again. A whole layout of release 1.2
from the synthesized netlist takes about 3 minutes on eight threads (run 34:
2 min 49 s from placement to GDS).

Bench
-----

The patched bench's ``+test=malformed +read_only_writes`` run fails on
release 1.2's synthesized and routed netlists, from every start of sign-off's
gate-level runs, and the other eleven runs pass there::

    fail final/test=malformed,read_only_writes: fails from seed1, seed2, seed3, ones: BENCH FAIL: write of
         ffffffff to STATUS after the sweep answered 00, not SLVERR (run malformed, clk cycle 320)
    FAIL  gatesim      22 of 24 items passed, 2192 s

That run was ``signoff run signoff/archerfish_cpm_eco1.toml --only gatesim
-D layout=build/flow/final -D synth=build/flow/synth``. On ECO 1's netlists
all twelve runs pass (sign-off, gatesim). With the locked bench, release
1.2's twelve runs pass (release 1.2's sign-off).

The start hash was seen to fail once: with a copy of release 1.2's DEF that
had one added comment line, ``make eco`` stopped with ``eco1: ... is not
release 1.2's layout``.

What was not run
----------------

- The ECO stage's endpoint comparison uses the layout tool's extraction, not
  sign-off's. Sign-off's figures are those of the table of worst paths.
- No SoC-level run used release 1.3's views.
