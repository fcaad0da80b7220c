Release 1.7: three RTL faults mended and the reset ports timed in shift mode
=============================================================================

Release 1.3's RTL, which releases 1.2 to 1.6 all carry, had three faults, and the shift-mode
constraints took the hold check off both reset ports. Release 1.7 is release 1.3's RTL with the three
mends (``release17/release17.patch``, applied after ECO 1's patch), laid out afresh in four
configurations: 1.5 GHz in release 1.2's slot (run 46), the 1.6 GHz grade (run 47), the rectangular
derivative (run 48) and the wide-memory derivative (run 49), whose patch carries the tracker mend too.

Faults and mends
----------------

- **Search order.** ``cpm_sequencer`` wrote ``oldest_full`` only when a buffer filled while the other
  was not full. Once a search had taken one buffer out of a full pair and the freed buffer refilled
  beside the older full one, the stale value sent the search to the newer buffer. The register now
  records on every fill that the other buffer is the older one when it is full, and this one
  otherwise. No flop is added.
- **Calibration accesses across a short core reset.** ``cpm_axi_regs`` refused an access only when the
  core took it during the reset or already held it. An access still held on the AXI side, or the
  second of two waiting accesses, could reach the core after a reset of 4 to 7 cycles and was served
  with OKAY after the sweep. Two ``axi_clk`` flops now mark each access that is accepted or waits
  while the core's synchronized reset is asserted, and the core answers a marked access with SLVERR
  without touching the memory.
- **Track continued across 64k + 1 occasions.** ``cpm_tracker`` compared the stored 6-bit tag with
  ``occ - 1`` alone. A 128-flop copy of the measured flags of the occasion processed before the current
  one now also has to be set for the track to continue. The reference model had the same fault and
  was mended with it. All 13 earlier case folders regenerate byte for byte.
- **Shift-mode hold on the reset ports.** The shift constraints gave ``rst_n`` and ``axi_rst_n`` a 7 ns
  bound and no hold check. They now take the clocked budget of every other shift-mode input, 0 to
  3 ns from their clock at the mean register arrival. Timed that way, release 1.2's routed layout (the
  released run 34, rebuilt here with the same DEF hash) misses hold at one endpoint::

      fail hold/shift/SS: -0.008178 ns (at least 0), axi_rst_n to axi_reset_sync.stage1$_DFF_P_/D; 1 of 43614 endpoints miss
      fail hold/shift/FF: -0.016015 ns (at least 0), axi_rst_n to axi_reset_sync.stage1$_DFF_P_/D; 1 of 43614 endpoints miss

  The first synchronizer flop sees its port on the same path in both modes, so the layout's own
  constraints (``constraints/layout.sdc``) now time that path for hold as shift mode does, and hold
  repair covers it. On run 34's database these constraints give -15.7 ps at the fast corner and
  -7.2 ps at the slow one, close to sign-off's figures above.

The mends add 130 flops. Items 2 and 3 need new registers and the spare set holds no flop, so the
three mends go into one new layout of each configuration rather than a metal ECO.

Bench cases
-----------

Sign-off's bench keeps its twelve runs. Three of them go on with an added case after their own
(verification notes, Added cases): ``search_order`` after ``backpressure``, ``cal_reset`` after
``core_reset`` and ``track_gap`` after ``malformed``. On release 1.3's RTL (ECO 1's copy) the bench gives
13 of 16 items, with these lines::

    BENCH FAIL: the port offers antenna 0 of occasion 3 while 15 words of occasion 2 are owed (run backpressure then search_order, clk cycle 177511)
    BENCH FAIL: a calibration write accepted while STATUS.core_reset reads 1, on edge -1 from the last that sees rst_n low in a 6-cycle reset, answered OKAY 266 cycles later (run core_reset then cal_reset, clk cycle 73740)
    BENCH FAIL: antenna 0 of the last occasion (tag 11), measured 65 occasions after its last update, reports phase 00029a9, and a new track gives 00059c7 (run malformed then track_gap, clk cycle 246262)

On release 1.7's RTL and on the wide-memory derivative's copy every run passes. The own cases' report
words of all twelve runs are the same as before the cases were added.

Layouts
-------

Each configuration keeps its flow. The 1.5 GHz layout is built as a grade (``GRADE=1500mhz``), on
release 1.2's floorplan, pins, grid and spare plan, so it also takes the port-register step of the
1.6 GHz grade. All four were built with eight threads from the flow of commit 3017f37, which the later commits leave
unchanged.

Each figure is sign-off's, from the whole run with ``--record`` on the layout in the working copy,
against the released layout of the same configuration (ECO 1's run 36 for the 1.5 GHz block):

=======================  ==================  =================  ==================  =================
figure                   1.5 GHz, 36 / 46    1.6 GHz, 39 / 47   rect, 42 / 48       wide, 45 / 49
=======================  ==================  =================  ==================  =================
synthesized cells        68,342 / 68,672     70,413 / 71,150    68,342 / 68,672     70,726 / 69,537
cell area (um2)          11,853 / 12,015     12,177 / 12,308    11,987 / 11,955     12,141 / 12,095
setup slack (ps)         +11.5 / +10.5       +2.9 / +8.8        +13.2 / +9.5        +14.8 / +9.1
hold slack (ps)          +3.5 / +4.0         +10.8 / +10.7      +4.7 / +3.8         +2.9 / +4.2
full-load power (mW)     158.7 / 159.7       167.4 / 168.8      160.1 / 158.6       125.4 / 124.9
wire length (mm)         646.4 / 645.2       640.4 / 650.3      672.2 / 667.6       676.1 / 661.5
die area (um2)           77,826 / 77,826     77,826 / 77,826    59,237 / 59,270     77,826 / 77,826
exceptions (endpoints)   9 (1,324) / 7 (10)  9 (1,324) / 7 (8)  9 (1,324) / 7 (10)  9 (1,276) / 7 (8)
hold buffers             750 / 697           1,418 / 1,154      840 / 881           461 / 575
placed cells, no spares  76,429 / 76,782     79,458 / 79,720    76,745 / 77,048     78,586 / 78,045
=======================  ==================  =================  ==================  =================

The two exceptions that left are the shift-mode bound and hold cut on the reset ports, which covered
about 1,300 endpoints. The 130 flops add about 330 synthesized cells at 1.5 GHz and 740 at 1.6 GHz,
where synthesis maps the tracker's new select for the shorter period. The wide-memory derivative's
synthesized cells fell by 1,189 against run 45. Synthesis of run 45's copy, rebuilt at commit f7f5310,
set by unit beside run 49's (``flow/unit_area.py``), places the fall in units whose RTL the mends leave
unchanged: the five lanes 675 cells (5,916 to 5,781 each), the profile 348, calibration 354, the
phase unit 212, the front end 56 and the first-path unit 35, against 473 more in the tracker and 12 in
the registers, where the 130 flops went. Run 49's lanes come out near those of the L (5,733 at 1.5 GHz
in run 46, 5,719 in release 1.3), so run 45's were the larger ones. Both netlists miss the clock in
synthesis' own estimate (by 46 and 43 ps, worst at the lanes' correlators), and the timing-driven mapping of
the same RTL came out differently beside the changed tracker; the routed netlist's equivalence with its
RTL copy rules out lost logic. Which path drove the difference was not traced. The 1.5 GHz block, the grade
and the rectangular derivative met every limit on their first layout, and the wide-memory derivative
missed port skew (below). The 1.6 GHz grade's setup margin grew from +2.9 to +8.8 ps, within the spread
between layouts (run record "Release 1.4: the 1.6 GHz grade").


Sign-off
--------

Before the release run, ``--only slack,electrical`` passed on all four layouts, and each had a whole
run with ``--record`` in the working copy, one at a time (32 to 41 minutes, ``make ci`` running beside
the second and third)::

    SIGNOFF PASS archerfish_cpm: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS archerfish_cpm_1600mhz: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS archerfish_cpm_rect: 29 passed; not applicable: frozen, antenna, levels, faults, record

The wide-memory derivative's run failed one item, and was stopped after it::

    FAIL  clocks       15 of 16 items passed, 706 s
            fail port_skew/func/SS/clk: 0.033386 ns (at most 0.033335), history.macro_select[4]$_DFF_P_/CLK at 0.397, mean 0.3637; 1 of 264 port registers over

``history.macro_select[4]`` is a port register because it is the first flop of scan chain 2, which
the chain-end step chose near the mean clock arrival on the estimated tree. It and ``[5]`` are the only
loads of one leaf of the history unit's gated tree (``clkbuf_leaf_43``, a BUFx6f), which hangs below an
extra BUFx4 stage, and once routed that leaf lies 33.4 ps after the mean. The flow moves the clocks of
early port registers in the grades alone and has no step for a late one. A probe on run 49's routed
database swapped that leaf buffer for its SLVT twin, which has the same footprint and pins, so no wire
changes. Both flops then arrive 5.2 ps earlier at the slow corner, which would bring the skew to about
28 ps against the 33.3 ps limit. The derivative went into ``signoff/pending`` for the first release run
below, and the swap was then made as a scripted ECO stage on the routed database (The wide-memory
derivative's ECO).


The release run cloned commit c3379e8 into a new folder with an empty ``build/``. ``make main``,
``grade``, ``rect`` and ``widemem`` built the four layouts there, two at a time. The 1.6 GHz grade's
first try lost its copy of the RTL's input hash to the 1.5 GHz layout beside it, which commit c8b89eb
mends, and was built again after it. All four routed DEFs equal the working copy's byte for byte
(a8e9595d, 0babc678, 05c384f8 and, for the wide-memory derivative, 25d2a56b). Then ``make signoff
SIGNOFF_ARGS=--release WIDEMEM_SIGNOFF_ARGS=--record`` ran alone on the machine (7,910 s, exit
0). During it the clone moved to commits 252ca9b and eb2dbea, which change how the
hand-off names the 1.5 GHz block's limits and how its models time gate inputs, and nothing that the
sign-off run or the checks read::

    SIGNOFF PASS archerfish_cpm: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS archerfish_cpm_1600mhz: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS archerfish_cpm_rect: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF OPEN archerfish_cpm_widemem (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, levels, faults, record

The wide-memory derivative's ``--record`` run wrote its rows of ``runs/signoff.csv``, committed after
it. The project's own checks passed on all four layouts: floorplan,
SLVT share, clock gating, idle and partial-load power (5.2%, 4.9%, 5.5% and 5.6% idle, 30.3%, 30.2%,
30.5% and 30.3% partial), clock tree at both corners, scan shift, x-propagation, spares and both grades'
pins. Equivalence of the 1.5 GHz block's and the wide-memory derivative's routed netlists with their
RTL copies passed (23 s and 22 s), the derivative's report words equal release 1.7's (12 bench and 48
gate-level runs, 3,740 words), and the released-layout check ended::

    FIGURE layout_sha256 build/flow_1500mhz/final/archerfish_cpm.def a8e9595d
    FIGURE layout_sha256 build/flow_1600mhz/final/archerfish_cpm.def 0babc678
    FIGURE layout_sha256 build/flow_rect/final/archerfish_cpm.def 05c384f8
    CHECK released_layouts PASS

``make handoff``'s steps ran one configuration at a time as each configuration's power runs ended, with
the same commands that ``make handoff`` gives. The first try on the 1.5 GHz block stopped on the limits
file's name, and the second on the timing-model check::

    CHECK timing_model FAIL: slow: hold of axi_awaddr[8] (rise, axi_clk) is 277.6 ps in the model and 265.9 ps flat, +11.7 ps against -0.1 to +1 ps allowed; ... and 79 more

The model writer times two inputs of one gate as one edge by default, which the wide-memory derivative
had already met. The models of every configuration are now written with the inputs of each gate timed
one by one, as sign-off times them. Then the views of all four passed their checks::

    build/handoff:          CHECK abstract_outline, abstract_notch, abstract_legs, timing_model PASS
    build/handoff_1600mhz:  CHECK abstract_outline, abstract_notch, abstract_legs, timing_model PASS
    build/handoff_rect:     CHECK abstract_outline, abstract_rectangle, timing_model PASS
    build/handoff_widemem:  CHECK abstract_outline, abstract_notch, abstract_legs, timing_model PASS

The wide-memory derivative's views from this run were not handed off; the second release run below
replaced them.


The wide-memory derivative's ECO
--------------------------------

The derivative's layout gains a stage after the final one (``flow/eco_swap.tcl``; ``make layout`` with
``DERIVATIVE=widemem``). It starts from the final stage's layout, which must be run 49's (DEF 25d2a56b,
held in ``widemem/eco_base.sha256``), and gives each cell of ``widemem/eco_swaps.txt`` its new master.
The new master must have the old one's size, site, pins, pin shapes and obstructions on the routed and
cut layers, since the threshold flavours differ only in their implant layers. No cell moves and no wire
changes, so the router does not run. ``checks/eco_compare.py`` then holds the stage's DEF to the final
stage's, line for line, except the listed masters. It fails on each of its cases in
``tests/cases/eco_compare`` (the cell also moved, another master, a changed wire, the swap left out, a
missing file), which CI's selftest step runs. The list holds the probe's one swap::

    ECO swap clkbuf_leaf_43__015020_ BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
    ECO PASS: 1 cells swapped, no cell moved
    CHECK eco_layout PASS

The stage's reports time the leaf's two flops before and after the swap on extracted wires, in
functional mode: the clock arrival at SS, and the worst slack of the paths that each flop launches and
captures, setup at SS and hold at FF (ps, before / after):

=============================  =============  =============  =============  =============  ===========
flop                           arrival        launch setup   capture setup  launch hold    capture
                                                                                           hold
=============================  =============  =============  =============  =============  ===========
``history.macro_select[4]``    434.8 / 429.5  60.8 / 66.4    119.3 / 114.5  123.6 / 122.1  28.5 / 30.3
``history.macro_select[5]``    435.1 / 429.9  107.2 / 112.7  173.8 / 169.0  85.1 / 83.5    63.8 / 65.6
=============================  =============  =============  =============  =============  ===========

Sign-off's clocks, slack and electrical checks on the ECO layout (``--only``) passed every item but the
pending row, which had nothing left to hold. The worst port register of ``clk`` at SS is now another::

    port_skew/func/SS/clk: 0.030215 ns (at most 0.033335), history.bank_write_data[4][1]$_DFFE_PP_/CLK at 0.3939, mean 0.3637; 0 of 264 port registers over

The row was removed, and a whole run with ``--record`` in the working copy passed (2,186 s, with
``.ci/run`` from an empty ``build/`` running beside it)::

    SIGNOFF PASS archerfish_cpm_widemem: 29 passed; not applicable: frozen, antenna, levels, faults, record

Of the recorded figures only the full-load power moved, from 124.895 to 124.896 mW. The ECO stage's DEF
(b38bfc49, alike on two builds) joined the released layouts' hashes.


Second release run
------------------

The second release run cloned commit b1c4ff3 into a new folder with an empty ``build/``. ``make
floorplan``, ``release17-source`` and ``widemem-source`` ran first, and then ``make main-layout`` with
``grade-layout``, and ``rect-layout`` with ``widemem-layout``, two at a time (546 s for the four). All five
DEFs equal the working copy's byte for byte: a8e9595d, 0babc678, 05c384f8, the wide-memory derivative's
final stage 25d2a56b and its ECO stage b38bfc49. ``make signoff SIGNOFF_ARGS=--release`` then ran
alone on the machine (7,296 s, exit 0)::

    SIGNOFF PASS archerfish_cpm: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS archerfish_cpm_1600mhz: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS archerfish_cpm_rect: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS archerfish_cpm_widemem: 30 passed; not applicable: frozen, antenna, levels, faults

The wide-memory derivative's record check compared its 16 figures with those of the ``--record`` run
above, each equal to the recorded value. Against the first release run's derivative, only the clock
check's port skew on ``clk`` moved by more than 0.01 ps (33.4 to 30.2 ps at SS, 24.6 to 21.8 at TT, 19.9
to 18.3 at FF). The project's own checks passed on all four layouts, with the same idle and partial-load
figures as before (5.2%, 4.9%, 5.5% and 5.6% idle; 30.3%, 30.2%, 30.5% and 30.3% partial), both
equivalence checks passed (25 s each), the derivative's report words equal release 1.7's (12 bench and
48 gate-level runs, 3,740 words), and the released-layout check ended::

    FIGURE layout_sha256 build/flow_1500mhz/final/archerfish_cpm.def a8e9595d
    FIGURE layout_sha256 build/flow_1600mhz/final/archerfish_cpm.def 0babc678
    FIGURE layout_sha256 build/flow_rect/final/archerfish_cpm.def 05c384f8
    FIGURE layout_sha256 build/flow_widemem/eco/archerfish_cpm.def b38bfc49
    CHECK released_layouts PASS

``make handoff`` then built the views of all four in the same clone (168 s, exit 0), each with its
abstract and timing-model checks passing. The wide-memory derivative's views come from its ECO stage's
layout and replace release 1.6's as the derivative that is handed off.


What was not run
----------------

- CI on commit caf4c20, from an empty ``build/``, failed its selftest step: the SRAM clock's gate case
  read the placed layout of release 1.2's slot (``build/flow/place``), which only a working copy with
  earlier builds holds. Commit df68baa points it at release 1.7's layout at 1.5 GHz, which CI's flow
  step builds, and ``.ci/run`` at df68baa from an empty ``build/`` with an empty ``HOME`` then passed 12
  of 12 steps (52 min 46 s, beside the wide-memory derivative's ``--record`` run). After the second
  release run, ``.ci/run`` at commit e591891, whose selftest step also runs the ECO layout check's six
  cases, passed 12 of 12 the same way, alone on the machine (51 min 40 s).
- The ECO stage times only the sinks of its swapped cells, in functional mode. The shift mode and the
  rest of the ECO layout were judged by sign-off's runs alone.
- The swap list belongs to run 49's routed layout. A new layout of the derivative stops at the ECO
  stage's hash check until a list is written for it.
- The bench's added cases make one timing of each race. Their other weaknesses are listed in the
  verification notes (Added cases).
- Mutants: the draws in CI left the survivors of release 1.3 (three in the L's draw, with their reasons
  in the verification notes) and four in the draw over the wide-memory derivative's changed modules.
  None was proved equivalent. No survivor lies in the logic that the mends added.
- Only the synchronizers' first flops are timed for shift-mode hold in the layout. The reset ports'
  other shift-mode paths, through the bypass to every flop, pass at sign-off without a repair of their
  own.
- No SoC-level run used the views of any release.

