Release 1.4 and the release run of all three configurations
===========================================================

Release 1.4 is run 39, the 1.6 GHz grade (run record "Release 1.4: the 1.6 GHz grade"). Releases 1.2
(run 34) and 1.3 (run 36, ECO 1) are unchanged; their routed DEFs keep their hashes (1718dcff and
51e7cf30) after the grade's changes to the shared constraints and scripts. The code commit of the
release is ded6a2a; the commits after it hold records and documents only, and the release run cloned
3c34f7e.

The release run cloned the repository into a new folder beside the specification's lock, with
``build/`` linked to an empty folder, and ran ``make signoff SIGNOFF_ARGS=--release``. A second clone
of the same commit, also with an empty ``build/``, ran ``.ci/run`` with an empty ``HOME`` at the same
time.

- ``make signoff``, first invocation: release 1.2 gave ``SIGNOFF PASS`` (30 checks). ECO 1's whole run
  was killed by the kernel's out-of-memory killer 174 s in. We stopped the invocation during the grade's
  run, 73 minutes after it began.
- ``.ci/run`` (``make ci``, ten steps): nine passed. ``grade_layout`` failed because its router check was
  killed for memory. Wall time 3,822 s, beside the sign-off run.
- ``make signoff``, second invocation in the same clone, alone: ``SIGNOFF PASS`` for all three with
  ``--release`` (release 1.2 30 checks, ECO 1 31 checks with the frozen comparison and its goals, the
  grade 30 checks with its recorded figures), and every own check passed on each layout, the grade's pins
  against release 1.2's among them. Exit 0 after 6,124 s.
- ``make handoff`` in the same clone: the views of all three, with the timing-model and abstract checks
  passing on each, in 169 s. ECO 1 changes the LEF abstract in its obstructions only, as before.
- ``.ci/run`` with an empty ``HOME`` in a second clone of the same commit, alone but for the hand-off:
  all ten steps of ``make ci`` passed in 2,351 s (it overlapped the sign-off run's last checks and the
  hand-off).

The three routed DEFs in the clone equal the working copy's byte for byte (release 1.2 1718dcff, ECO 1
51e7cf30, the grade 7179958b). The grade's sign-off there gave setup +2.9 ps, hold +10.8 ps, 167.4 mW
and 1.695% static drop, as on the working copy.

The first invocation built all three layouts from the empty ``build/`` in the clone, and the release
1.2 DEF there equals the recorded one. Its ECO 1 run stopped with ``Killed`` while the CI clone's layout
checks and release 1.2's power runs ran beside it; the kernel log shows three processes killed for
memory. The grade's layout check in CI failed the same way::

    ERROR routing      4 of 5 items passed, 985 s
            error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 105 STEP 2428 ;; ...

Every other CI step passed there, among them the grade's layout through detailed routing beside release
1.2's (``flow``), the grade's early run on its placed layout (``grade_early``), its pins against
release 1.2's and its spares (``floorplan``). One whole sign-off run and a CI run do not fit in 47 GB
together, so they must run one after the other. The second invocation of ``make signoff`` reran every
sign-off run in the same clone on the layouts that the first had built there.

What was not run
----------------

- No SoC-level run used the views of any release.
