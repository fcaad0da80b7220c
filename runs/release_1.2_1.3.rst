Releases 1.2 and 1.3
====================

Release 1.2 is run 34, release 1.1's layout with 91 clusters of spare cells (run record "Release 1.2:
spare cells"). Release 1.3 is run 36, ECO 1 made on run 34's routed database with metal and vias alone
(run record "ECO 1"). The release run cloned the repository at 10d8e88 into a new folder beside the
specification's lock, whose ``build/`` linked to an empty folder, and ran ``make signoff
SIGNOFF_ARGS=--release``, then ``make handoff`` and then ``make ci``, with the default eight threads.

======================================  =========================================  ==========
step                                    verdict                                    wall time
======================================  =========================================  ==========
``make signoff`` (flow, ECO 1, both     release 1.2 PASS; ECO 1 FAIL on record     4,397 s
sign-off runs, power runs, own checks)  alone; own checks pass on both
``make handoff``                        release 1.2's views built; ECO 1's stop    40 s
                                        at the IR report
``make ci`` (8 steps)                   PASS                                       980 s
======================================  =========================================  ==========

Release 1.2's run compared the lock and the recorded figures and gave ``SIGNOFF PASS archerfish_cpm: 30
passed; not applicable: frozen, antenna, levels, faults``. ECO 1's run gave ``SIGNOFF FAIL
archerfish_cpm_eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, levels,
faults``, with the one failing item::

    fail listed: 1 figures are not in runs/signoff.csv (--record writes them): timed_endpoints

The ``--record`` runs that wrote ECO 1's rows left out the check that gives that figure. Its handoff
stopped because the IR report compared every DEF that the sign-off run read, and an ECO's run also reads
its frozen start::

    ir_report: the sign-off run build/signoff/archerfish_cpm_eco1 judged another layout than
               build/eco1/flow/final/archerfish_cpm.def

Commit 8d9c557 adds the figure (73,138, from a ``--record`` run of the constrained check on the same
layout) and compares only the reported DEF. Its other files are those of 10d8e88, so the release 1.2
results and ECO 1's layout stand. ECO 1's ``--release`` run and ``make handoff`` were started again in the
same clone at 8d9c557. ECO 1's run then gave ``SIGNOFF PASS archerfish_cpm_eco1: 31 passed; not
applicable: antenna, levels, faults`` in 1,507 s, with the lock and record compared (``record`` 18 of 18).
``make handoff`` at 8d9c557 built release 1.2's views and ECO 1's GDS, netlists, SPEF, SDC, Liberty and
LEF, and its timing-model and abstract checks passed, but it stopped at ECO 1's power report, which had
the IR report's fault. Commit 3bcb2d9 mends it the same way, and the power report then built ECO 1's power
tables in the clone (158.69 mW full load, idle 5.2%, partial 30.3%). ECO 1 changes the LEF abstract: 168
lines of ``diff`` against release 1.2's, all in the obstructions (OBS), where its new wires lie. Pins, size and
supply pins are unchanged.

ECO 1's goals and frozen items in the release run: cells added, removed, moved and resized 0, nets
rerouted 17 (at most 40), and no change to base layers, ports, pins, pin order, outline, clock tree, M8
or M9.

Verdicts of the release run at 10d8e88, release 1.2 first and ECO 1 second::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 37 s
    PASS  placement    4 of 4 items passed, 39 s
    PASS  structure    7 of 7 items passed, 46 s
    PASS  design       14 of 14 items passed, 57 s
    PASS  bench        16 of 16 items passed, 68 s
    PASS  grid         7 of 7 items passed, 74 s
    PASS  coverage     3 of 3 items passed, 134 s
    PASS  crossings    6 of 6 items passed, 144 s
    PASS  macros       19 of 19 items passed, 163 s
    PASS  parasitics   3 of 3 items passed, 203 s
    PASS  electrical   13 of 13 items passed, 204 s
    PASS  equiv        6 of 6 items passed, 204 s
    PASS  slack        36 of 36 items passed, 208 s
    PASS  corners      11 of 11 items passed, 210 s
    PASS  lvs          7 of 7 items passed, 328 s
    PASS  exceptions   3 of 3 items passed, 600 s
    PASS  clocks       16 of 16 items passed, 600 s
    PASS  constrained  19 of 19 items passed, 600 s
    PASS  sdc          21 of 21 items passed, 601 s
    PASS  rtl          7 of 7 items passed, 733 s
    PASS  routing      5 of 5 items passed, 1132 s
    PASS  gatesim      24 of 24 items passed, 1137 s
    PASS  mutants      2 of 2 items passed, 1196 s
    PASS  drc          3 of 3 items passed, 1202 s
    PASS  power        4 of 4 items passed, 1351 s
    PASS  ir           2 of 2 items passed, 1498 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS archerfish_cpm: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 54 s
    PASS  size         2 of 2 items passed, 57 s
    PASS  structure    7 of 7 items passed, 74 s
    PASS  bench        16 of 16 items passed, 107 s
    PASS  grid         7 of 7 items passed, 108 s
    PASS  design       14 of 14 items passed, 179 s
    PASS  crossings    6 of 6 items passed, 207 s
    PASS  parasitics   3 of 3 items passed, 226 s
    PASS  electrical   13 of 13 items passed, 233 s
    PASS  slack        36 of 36 items passed, 249 s
    PASS  corners      11 of 11 items passed, 251 s
    PASS  macros       19 of 19 items passed, 257 s
    PASS  equiv        6 of 6 items passed, 277 s
    PASS  coverage     3 of 3 items passed, 315 s
    PASS  frozen       8 of 8 items passed, 317 s
    PASS  mutants      2 of 2 items passed, 340 s
    PASS  lvs          7 of 7 items passed, 466 s
    PASS  exceptions   3 of 3 items passed, 674 s
    PASS  clocks       16 of 16 items passed, 674 s
    PASS  constrained  19 of 19 items passed, 674 s
    PASS  sdc          21 of 21 items passed, 674 s
    PASS  routing      5 of 5 items passed, 980 s
    PASS  rtl          7 of 7 items passed, 1001 s
    PASS  gatesim      24 of 24 items passed, 1258 s
    PASS  drc          3 of 3 items passed, 1278 s
    PASS  power        4 of 4 items passed, 1515 s
    PASS  ir           2 of 2 items passed, 1658 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       16 of 17 items passed, 0 s
    SIGNOFF FAIL archerfish_cpm_eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults
    PASS  power        4 of 4 items passed, 367 s
    PASS  power        4 of 4 items passed, 515 s

Figures
-------

=================================  ==================  ==================
figure                             release 1.2         release 1.3
=================================  ==================  ==================
placed cells, spares apart         76,429 and 910      76,429 and 910
setup slack, worst                 +11.5 ps            +11.5 ps
hold slack, worst                  +3.5 ps             +3.5 ps
static drop, VDD and VSS           1.95% and 1.42%     1.95% and 1.42%
full-load power                    158.69 mW           158.69 mW
idle, of full-load cell power      5.2%                5.2%
partial, of full-load cell power   30.3%               30.3%
SLVT share                         11.5%               11.5%
gated flops                        97.8%               97.8%
=================================  ==================  ==================

The final DEFs equal those of the working copy byte for byte (release 1.2's hash is the one in
``eco/release_1.2.sha256``, and ECO 1's is ``51e7cf30``).

What was not run
----------------

- ``.ci/run`` in a fresh clone was not run for these commits.
- No SoC-level run used the views of either release.
