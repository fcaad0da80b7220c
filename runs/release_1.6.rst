Release 1.6 and the release run of all five configurations
==========================================================

Release 1.6 is run 45, the wide-memory derivative (run record "Release 1.6: the wide-memory
derivative"). Releases 1.2 (run 34), 1.3 (run 36, ECO 1), 1.4 (run 39, the 1.6 GHz grade) and 1.5
(run 42, the rectangular derivative) are unchanged. The code commit of the release is 3ddbba4; the
commit after it, 76aa791, holds records and documents only, and the release run cloned 76aa791.

The release run cloned the repository into a new folder with an empty ``build/`` and ran one step
after the other, each alone on the machine, on 24 December 2026:

=================================================  ======  =========  ==========================================
step                                               exit    time       result
=================================================  ======  =========  ==========================================
``make signoff SIGNOFF_ARGS=--release``            0       10,390 s   ``SIGNOFF PASS`` for all five, every own
                                                                      check passed on each layout
``make handoff``                                   0       221 s      views of all five, timing-model and
                                                                      abstract checks pass on each
``make ci``                                        0       2,390 s    13 of 13 steps passed
``.ci/run`` with an empty ``HOME``, second clone   0       2,405 s    13 of 13 steps passed
=================================================  ======  =========  ==========================================

The sign-off verdicts, from the clone's log::

    SIGNOFF PASS archerfish_cpm: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS archerfish_cpm_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS archerfish_cpm_1600mhz: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS archerfish_cpm_rect: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS archerfish_cpm_widemem: 30 passed; not applicable: frozen, antenna, levels, faults

``make signoff`` built all five layouts from the empty ``build/`` and ended with the released-layout
check, which now covers the rectangular derivative::

    FIGURE layout_sha256 build/flow/final/archerfish_cpm.def 1718dcff
    FIGURE layout_sha256 build/eco1/flow/final/archerfish_cpm.def 51e7cf30
    FIGURE layout_sha256 build/flow_1600mhz/final/archerfish_cpm.def 7179958b
    FIGURE layout_sha256 build/flow_rect/final/archerfish_cpm.def 3b104e46
    CHECK released_layouts PASS

The wide-memory derivative's routed DEF in the clone (sha256 1cdbf0dd) equals run 45's in the
earlier working copy, and its sign-off gave run 45's figures: setup +14.8 ps, hold +2.9 ps, 125.44 mW,
70,726 synthesized cells, 12,141 um2 of cell area. Release 1.2, ECO 1, the grade and the rectangular
derivative gave their recorded figures again (setup +11.5, +11.5, +2.9 and +13.2 ps; hold +3.5,
+3.5, +10.8 and +4.7 ps). The derivative's own checks passed: floorplan (notch, utilization over
release 1.2's L, keep-outs, pins, macros, layers, scan), SLVT share, clock gating, idle and
partial-load power, clock tree at both corners, scan structure and shift, x-propagation, spares,
equivalence of its routed netlist with its RTL copy (27 s), and the report words against release 1.3's
bench (12 bench and 48 gate-level runs, 2,840 words compared). The reference bench of release 1.3 that
the report-word check reads is a sign-off run of its own limited to ``design`` and ``bench``, and so
ends ``SIGNOFF PARTIAL archerfish_cpm_eco1 (not signed off)`` in the same log; it signs nothing off.

``make ci`` in the release clone found the layouts that ``make signoff`` had built there. ``.ci/run``
in the second clone started from an empty ``build/`` with nothing else running, and its 2,405 s (40
minutes) is CI's time alone, within the 75 minutes allowed. It builds release 1.2 and the grade through
routing, the rectangular and the wide-memory derivatives through placement with sign-off's early run,
and runs the derivative's bench, report words, mutant draws, model cases and floorplan check.

What was not run
----------------

- No SoC-level run used the views of any release.
- The derivative's routing is not part of CI; it runs in ``make signoff``.
