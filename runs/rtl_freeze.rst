RTL freeze
==========

The RTL is frozen at commit a7663fd, with ``LANES = 5``. It replaces the freeze at commit 09e1a67 (six
lanes), which run 13 signed off. Every RTL change since then has a reason from a review or a report:

=======  ==============================================================  =================================
commit   change                                                          reason
=======  ==============================================================  =================================
b047096  ``LANES`` from 6 to 5                                           Run 13 placed 90,514 cells against
                                                                         the planned 80,000; five lanes
                                                                         keep the search inside the front
                                                                         end's 49,152 cycles
26211cd  The core cancels a waiting calibration access from the AXI      Design review C1, bench run
         reset itself as well as its registered copy                     ``cal_cancel`` failed before it
26211cd  A tag seen again with a comb offset not above the last one      Design review C4, bench run
         starts a new occasion and clears the measured flags             ``malformed`` failed before it
a7663fd  Assertions on the lane and broadcast gate enables, the held     Three mutant survivors that no
         calibration address and the end of a profile pass               port shows, and a pass that could
                                                                         end before its sums are written
=======  ==============================================================  =================================

The last change adds assertions only, and synthesis gave the same 68,272 cells before and after it.

The whole sign-off run on the layout built from this RTL is recorded in the five-lane run record.
Three mutant survivors stand, each explained in the verification notes, and
none changes a port in any run the bench can build.

After freeze an RTL change needs a reason from a report, a review or a failing test, recorded here.
