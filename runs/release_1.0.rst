Release 1.0
===========

Release 1.0 is commit d53a0ed. Its layout is run 18, the five-lane block with the M5 straps at 2.7 um
and the notch's routing margins of 24 nm (M1 to M3) and 96 nm (M4). The release run cloned the
repository at d53a0ed into a new folder whose ``build/`` linked to an empty folder, and ran
``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff`` with the default eight threads.

======================================  =========  ==========
step                                    verdict    wall time
======================================  =========  ==========
``make signoff`` (flow, sign-off, idle  PASS       2,720 s
and partial-load runs, own checks)
``make handoff``                        PASS       37 s
======================================  =========  ==========

The sign-off run compared the lock and the recorded figures, and passed every check that applies::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 41 s
    PASS  size         2 of 2 items passed, 43 s
    PASS  design       14 of 14 items passed, 49 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  grid         7 of 7 items passed, 72 s
    PASS  bench        16 of 16 items passed, 77 s
    PASS  crossings    6 of 6 items passed, 161 s
    PASS  coverage     3 of 3 items passed, 162 s
    PASS  macros       19 of 19 items passed, 176 s
    PASS  equiv        6 of 6 items passed, 181 s
    PASS  parasitics   3 of 3 items passed, 202 s
    PASS  electrical   13 of 13 items passed, 203 s
    PASS  slack        36 of 36 items passed, 209 s
    PASS  corners      11 of 11 items passed, 218 s
    PASS  lvs          7 of 7 items passed, 387 s
    PASS  exceptions   3 of 3 items passed, 705 s
    PASS  constrained  19 of 19 items passed, 706 s
    PASS  clocks       16 of 16 items passed, 706 s
    PASS  sdc          21 of 21 items passed, 706 s
    PASS  routing      5 of 5 items passed, 994 s
    PASS  mutants      2 of 2 items passed, 1247 s
    PASS  gatesim      24 of 24 items passed, 1345 s
    PASS  drc          3 of 3 items passed, 1355 s
    PASS  rtl          7 of 7 items passed, 1393 s
    PASS  power        4 of 4 items passed, 1544 s
    PASS  ir           2 of 2 items passed, 1685 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS archerfish_cpm: 30 passed; not applicable: frozen, antenna, levels, faults

The four that do not apply are no freeze in the configuration, no antenna rules in the kit, no hardened
block among the macros and no listed fault. The project's own checks all passed on the same layout, and
``make handoff`` passed its abstract and timing-model checks.

Against the last closure run
----------------------------

The closure run is run 18's ``make signoff SIGNOFF_ARGS=--record`` in the working copy (45 minutes),
followed by ``make handoff`` there (under a minute).

=================================  ==================  ==================
figure                             run 18, closure     release 1.0
=================================  ==================  ==================
synthesized cells                  68,272              68,272
placed cells (no fill or tap)      82,530              82,530
setup slack (func, SS)             +10.0 ps            +10.0 ps
hold slack (func and shift, FF)    +9.6 ps             +9.6 ps
static drop, VDD and VSS           1.68% and 1.51%     1.68% and 1.51%
full-load power                    158.21 mW           158.21 mW
idle, of full-load cell power      5.3%                5.3%
partial, of full-load cell power   30.2%               30.2%
SLVT share                         9.5%                9.5%
gated flops                        97.8%               97.8%
die area                           77,826 um2          77,826 um2
sign-off verdict                   PASS (29 passed)    PASS (30 passed)
=================================  ==================  ==================

The flow in the clean clone rebuilt the same final DEF, byte for byte. Every figure of the sign-off run
and of the own checks is equal. The hand-off views are equal byte for byte, except the SPEF files, which
differ only in their date line, and the GDS, whose time stamps differ while KLayout's ``strmcmp`` finds
no difference in the layout. The closure run passed 29 checks where the release run passed 30, because
a ``--record`` run writes the figures rather than compare them.

What was not run
----------------

- An earlier clean-clone run at d53a0ed, in a folder with no lock beside it, gave the same figures and
  ``SIGNOFF PASS`` with 29 checks, the lock not compared. The run above replaced it.
- ``make ci``, the README's test command, ran afterwards in the same clone at d53a0ed and passed its
  seven steps in 15 minutes. CI on the landed commits is separate from this record.
