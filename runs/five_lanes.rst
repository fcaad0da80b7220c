Five lanes with the review fixes (runs 14 to 16)
================================================

Run 13 signed off at six lanes, but placed 90,514 cells against the planned 80,000. We set
``LANES = 5``, fixed design review rows C1 and C4 in the RTL, added the survivors' assertions and built
the block again at the same 62% utilization over the L. The die shrank to 302.78 x 257.04 um
(77,826 um2, under the specification's goal of 79,400 um2).

Runs 14 and 15 were intermediate layouts while the scan enable and port buffers changed. Run 16 is the
layout of commit d5ba3cd, whose later commits change documents only. The flow was run again on a new
machine from an empty ``build/`` with eight threads, and gave the same placed cells, buffers and slack
as run 16, so its database is the one judged below.

=============================  ==============  ==============
figure                         run 13 (six)    run 16 (five)
=============================  ==============  ==============
synthesized cells              75,866          68,272
placed cells (no fill or tap)  90,514          82,003
hold buffers                   6,844           6,471
die area                       79,367 um2      77,826 um2
setup slack, sign-off          +6.4 ps         +12.1 ps
hold slack, sign-off           +7.9 ps         +9.2 ps
full-load power                155.4 mW        158.4 mW
static drop, worst rail        1.55% (VDD)     2.98% (VSS)
sign-off verdict               PASS            FAIL (ir)
=============================  ==============  ==============

Placed cells per leg on run 16 (``make cells``):

=====  ============  =============  ==============  ============  ======  ======
leg    hold buffers  clock buffers  repair buffers  port buffers  logic   total
=====  ============  =============  ==============  ============  ======  ======
west   5,615         2,512          2,484           242           28,608  39,461
east   856           1,296          1,813           32            38,545  42,542
all    6,471         3,808          4,297           274           67,153  82,003
=====  ============  =============  ==============  ============  ======  ======

Both margins grew against run 13. The hold buffers fell by 373, less than the 12% drop in logic, since
most of them sit on the west leg's SRAM inputs, whose count did not change.

Static IR drop
--------------

The whole sign-off run on run 16 passed every check but one::

    FAIL  ir   drop/VSS: 2.9794 % (at most 2.4), 20.9 mV at clkbuf_4_9__f__014811_ (33.426, 225.72)

A run of the power and IR checks alone on the rebuilt layout gave the same figure. We binned the
solver's pin voltages in 20 um squares. The drop is below 8 mV over nearly the whole west leg and
reaches 14 mV only at the notch corner, but one square (x 20 to 40 um, y 220 to 240 um) reads 20.9 mV
on VSS and 16.6 mV on VDD. The VDD bump stands directly over that square, so the bump grid is not the
cause.

Along the row at y = 225.72 um the VSS drop climbs from 7.4 mV at x = 29.0 um to 20.9 mV at the row's
east end (33.97 um), where the channel between bank columns 0 and 1 meets the halo of the bank at
35.1 um. The last VSS strap on M5 that crosses the row stands at 29.46 um; the next one (34.86 um)
lies inside the halo, past the row's end, and gets no via to the rails. The last 4.5 um of each such
row is fed along the M1 and M2 rails alone, and here a level-4 clock buffer and three hold buffers sit
at that end. The next worst squares, at the notch corner (14.4 mV), have the same shape at the rows cut
back to the notch.

The fix is in the grid, not in the bumps: an M5 strap pair just inside each row end that meets a macro
halo or the notch, so that every row end has a via stack within about a micron.
It needs a new floorplan and a new layout, and was not run in this session. Halving the M5 pitch
everywhere would also shorten the rail ends, at twice the M5 tracks, and was not tried.

What was not run
----------------

- No layout with the grid fix exists, so the five-lane block is not signed off, and the release run
  in a fresh clone was not made.
- ``runs/signoff.csv`` holds run 16's recorded figures, from the run that failed on IR drop.
- The hand-off views, power reports and timing-model check have not been rebuilt on run 16.
