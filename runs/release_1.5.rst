Release 1.5 and the release run of all four configurations
===========================================================

Release 1.5 is run 42, the rectangular derivative (run record "Release 1.5: the rectangular
derivative"). Releases 1.2 (run 34), 1.3 (run 36, ECO 1) and 1.4 (run 39, the 1.6 GHz grade) are
unchanged. The code commit of the release is bd08dff; the commit after it, d08583c, holds records and
documents only, and the release run cloned d08583c.

The release run cloned the repository into a new folder, with ``build/`` linked to an empty folder,
and ran one step after the other, each alone on the machine:

=================================================  ======  ========  ==========================================
step                                               exit    time      result
=================================================  ======  ========  ==========================================
``make signoff SIGNOFF_ARGS=--release``            0       7,420 s   ``SIGNOFF PASS`` for all four, every own
                                                                     check passed on each layout
``make handoff``                                   0       171 s     views of all four, timing-model and
                                                                     abstract checks pass on each
``make ci``                                        0       1,883 s   11 of 11 steps passed
``.ci/run`` with an empty ``HOME``, second clone   0       2,291 s   11 of 11 steps passed
=================================================  ======  ========  ==========================================

The sign-off verdicts, from the clone's log::

    SIGNOFF PASS archerfish_cpm: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS archerfish_cpm_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS archerfish_cpm_1600mhz: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS archerfish_cpm_rect: 30 passed; not applicable: frozen, antenna, levels, faults

``make signoff`` built all four layouts from the empty ``build/`` and ended with the released-layout
check::

    FIGURE layout_sha256 build/flow/final/archerfish_cpm.def 1718dcff
    FIGURE layout_sha256 build/eco1/flow/final/archerfish_cpm.def 51e7cf30
    FIGURE layout_sha256 build/flow_1600mhz/final/archerfish_cpm.def 7179958b
    CHECK released_layouts PASS

The derivative's routed DEF in the clone (3b104e46) equals the working copy's, and its sign-off there
gave the working copy's figures: setup +13.2 ps, hold +4.7 ps, 160.12 mW, 1.675% static drop on VDD.
Release 1.2, ECO 1 and the grade gave their recorded figures again (setup +11.5, +11.5 and +2.9 ps, hold
+3.5, +3.5 and +10.8 ps). The derivative's own checks (outline, utilization over the rectangle's core,
pins by edge, macros by region, layers, scan, SLVT, gating, idle and partial-load power, clock tree,
scan shift, four-state reset, spares) passed. ``make handoff`` reports that ECO 1 changes the LEF abstract,
in its new wires' obstructions only, as in the earlier release runs.

``make ci`` in the release clone found the layouts that ``make signoff`` had built there, so its 1,883 s
leave out most of the layout work. ``.ci/run`` in the second clone started from an empty ``build/``
with nothing else running, and its 2,291 s (38 minutes) is CI's time alone. It builds the derivative
through placement and judges it by sign-off's early run. The derivative's detailed routing beside the
two released layouts and a layout check like the grade's (which took 7 minutes there) would add about
12 minutes and take CI past the 45 minutes that the issue allows for it, so CI stops at placement.

What was not run
----------------

- No SoC-level run used the views of any release.
- CI with the derivative routed was not built or timed; the figure above is an estimate.
