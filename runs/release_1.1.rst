Release 1.1
===========

Release 1.1 is commit c9a4e56. Its layout is run 31, which clocks the SRAMs ahead of their registers and
orders the scan chains by clock arrival (run record "Release 1.1: hold buffers recovered"). It changes no
function. The RTL is the one frozen at commit a7663fd, and the floorplan, pins and outline are release
1.0's. The release run cloned the repository at c9a4e56 into a new folder beside the specification's
lock, whose ``build/`` linked to an empty folder, and ran ``make signoff SIGNOFF_ARGS=--release``, then
``make handoff`` and then ``make ci``, with the default eight threads.

======================================  =========  ==========
step                                    verdict    wall time
======================================  =========  ==========
``make signoff`` (flow, sign-off, idle  PASS       2,784 s
and partial-load runs, own checks)
``make handoff``                        PASS       43 s
``make ci`` (7 steps)                    PASS       1,007 s
======================================  =========  ==========

The sign-off run compared the lock and the recorded figures, and passed every check that applies::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 41 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  design       14 of 14 items passed, 46 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  bench        16 of 16 items passed, 80 s
    PASS  grid         7 of 7 items passed, 81 s
    PASS  crossings    6 of 6 items passed, 155 s
    PASS  coverage     3 of 3 items passed, 167 s
    PASS  equiv        6 of 6 items passed, 174 s
    PASS  macros       19 of 19 items passed, 203 s
    PASS  parasitics   3 of 3 items passed, 206 s
    PASS  electrical   13 of 13 items passed, 206 s
    PASS  slack        36 of 36 items passed, 211 s
    PASS  corners      11 of 11 items passed, 212 s
    PASS  lvs          7 of 7 items passed, 340 s
    PASS  exceptions   3 of 3 items passed, 608 s
    PASS  constrained  19 of 19 items passed, 608 s
    PASS  clocks       16 of 16 items passed, 608 s
    PASS  sdc          21 of 21 items passed, 609 s
    PASS  rtl          7 of 7 items passed, 879 s
    PASS  routing      5 of 5 items passed, 1072 s
    PASS  gatesim      24 of 24 items passed, 1104 s
    PASS  mutants      2 of 2 items passed, 1143 s
    PASS  drc          3 of 3 items passed, 1178 s
    PASS  power        4 of 4 items passed, 1535 s
    PASS  ir           2 of 2 items passed, 1675 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS archerfish_cpm: 30 passed; not applicable: frozen, antenna, levels, faults

The four that do not apply are no freeze in the configuration, no antenna rules in the kit, no hardened
block among the macros and no listed fault.

Against the closure run
-----------------------

The closure run is run 31's ``make signoff SIGNOFF_ARGS=--record`` in the working copy (about 46
minutes), followed by ``make handoff`` there.

=================================  ==================  ==================
figure                             run 31, closure     release 1.1
=================================  ==================  ==================
synthesized cells                  68,272              68,272
placed cells (no fill or tap)      76,241              76,241
hold buffers                       731                 731
setup slack (func, SS)             +9.8 ps             +9.8 ps
hold slack (func and shift, FF)    +6.7 ps             +6.7 ps
static drop, VDD and VSS           1.64% and 1.46%     1.64% and 1.46%
full-load power                    158.27 mW           158.27 mW
idle, of full-load cell power      5.3%                5.3%
partial, of full-load cell power   30.3%               30.3%
SLVT share                         10.5%               10.5%
gated flops                        97.8%               97.8%
die area                           77,826 um2          77,826 um2
sign-off verdict                   PASS (29 passed)    PASS (30 passed)
=================================  ==================  ==================

Reproduction
------------

The flow in the clean clone rebuilt the same final DEF, byte for byte. Every figure of the sign-off run
and of the own checks is equal. The hand-off views and reports are equal byte for byte, except the SPEF
files, which differ only in their date line, and the GDS, whose time stamps differ while KLayout's
``strmcmp`` finds no difference in the layout. The closure run passed 29 checks where the release run
passed 30, because a ``--record`` run writes the figures rather than compare them. ``make ci``, the
README's test command, passed its seven steps in the same clone.

What was not run
----------------

- CI on the landed commits is separate from this record.
- Release 1.0 was not built again in a clean clone for this release. Its figures beside release 1.1's
  in the README come from its own release record, and those that the hold-buffer record compares were
  checked against run 18 rebuilt from commit d53a0ed in a working folder.
