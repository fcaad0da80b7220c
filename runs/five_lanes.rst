Five lanes with the review fixes (runs 14 to 18)
================================================

Run 13 signed off at six lanes, but placed 90,514 cells against the planned 80,000. We set
``LANES = 5``, fixed design review rows C1 and C4 in the RTL, added the survivors' assertions and built
the block again at the same 62% utilization over the L. The die shrank to 302.78 x 257.04 um
(77,826 um2, under the specification's goal of 79,400 um2).

Runs 14 and 15 were intermediate layouts while the scan enable and port buffers changed. Run 16 is the
layout of commit d5ba3cd, whose later commits change documents only. The flow was run again on a new
machine from an empty ``build/`` with eight threads, and gave the same placed cells, buffers and slack
as run 16, so its database is the one judged below.

===============================  ==============  ==============  ==============  ==============
figure                           run 13 (six)    run 16 (five)   run 17 (five)   run 18 (five)
===============================  ==============  ==============  ==============  ==============
synthesized cells                75,866          68,272          68,272          68,272
placed cells (no fill or tap)    90,514          82,003          82,958          82,530
hold buffers                     6,844           6,471           7,625           6,817
clock buffers                    3,770           3,808           3,393           3,720
die area                         79,367 um2      77,826 um2      77,826 um2      77,826 um2
cell area, sign-off              13,415 um2      12,260 um2      12,431 um2      12,299 um2
setup slack, sign-off            +6.4 ps         +12.1 ps        +10.2 ps        +10.0 ps
hold slack, sign-off             +7.9 ps         +9.2 ps         +9.6 ps         +9.6 ps
full-load power                  155.4 mW        158.4 mW        160.2 mW        158.2 mW
static drop, worst rail          1.55% (VDD)     2.98% (VSS)     1.60% (VSS)     1.68% (VDD)
sign-off verdict                 PASS            FAIL (ir)       PASS            PASS
===============================  ==============  ==============  ==============  ==============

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

Run 17: the M5 pitch halved
---------------------------

A strap pair inside each row end would need straps placed per row end, which the grid generator does
not offer. We tried a ring on M4 and M5 around each SRAM's grid, which put a pair on every row end at a
bank, but the generator then took the core's M5 straps off the macros and left the banks fed only by
the ring. We halved the M5 pitch instead (5.4 to 2.7 um, commit 1640206), so that no rail end lies more
than 2.7 um from a via stack, at the banks' halos and at the notch alike. The flow took under three
minutes, and detailed routing ended with no violations.

The whole sign-off run on run 17 passed every check, with the drop at the rows cut back to the notch::

    PASS  ir   drop/VDD: 1.5809 % (at most 2.4), 11.1 mV at input6383 (181.359, 153.63)
    PASS  ir   drop/VSS: 1.6017 % (at most 2.4), 11.2 mV at input6410 (181.359, 164.16)
    SIGNOFF PASS archerfish_cpm: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup slack is +10.2 ps (func, SS, in the tracker) and hold slack +9.6 ps (func and shift, FF, a scan
path in the report queue), both above run 13's margins. The idle and partial-load power runs and every
own check passed on the same layout.

The placement moved slightly with the new routing capacity on M5, and the tree builder then made 415
fewer clock buffers, with the latest register 10 ps later at the slow corner. Hold repair after the
tree found 1,933 failing endpoints against 1,390 on run 16, mostly at the west leg's SRAM inputs, and
added 1,154 more hold buffers in all. The count follows small changes of placement, as runs 14 to 16
already showed (5,930 to 7,200), and is recorded, not tuned. The extra buffers and the longer
strap wire add 1.9 mW (1.2%) at full load.

Placed cells per leg on run 17 (``make cells``):

=====  ============  =============  ==============  ============  ======  ======
leg    hold buffers  clock buffers  repair buffers  port buffers  logic   total
=====  ============  =============  ==============  ============  ======  ======
west   6,926         2,141          2,632           243           28,581  40,523
east   699           1,252          1,819           31            38,634  42,435
all    7,625         3,393          4,451           274           67,215  82,958
=====  ============  =============  ==============  ============  ======  ======

Run 18: signal wires kept out of the notch
------------------------------------------

The hand-off's abstract check failed on run 17: M2 and M3 signal wires ran on the tracks just inside
the notch edge, 54 nm deep, because the notch's obstructions on M1 to M4 started 0.1 um inside it. We
moved them to 24 nm on M1 to M3 and 96 nm on M4, where the router keeps 72 nm from an obstruction and
the estimate pins end on the edge (commit 31b146f). A first try at
24 nm on M4 left 79 spacing faults at the estimate pins. Run 18's abstract reaches 9 nm into the notch,
which is the rails along its south edge.

The whole sign-off run on run 18 passed every check::

    PASS  ir   drop/VDD: 1.6774 % (at most 2.4), 11.7 mV at calibrate.partial_i[4][11]$_DFFE_PP_ (191.943, 140.67)
    PASS  ir   drop/VSS: 1.508 % (at most 2.4), 10.6 mV at input6541 (181.413, 164.7)
    SIGNOFF PASS archerfish_cpm: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup slack is +10.0 ps (func, SS, in the phase unit) and hold slack +9.6 ps (func and shift, FF, at a
calibration memory's write data). The idle and partial-load runs read 5.3% and 30.2% of full-load
standard-cell power, SLVT is 9.5% of cells, 97.8% of flops are gated, and every own check passed.
The placement moved again, and the hold buffers came back to 6,817.

Cells per unit on run 18, synthesized (``flow/unit_area.py``) and placed (``make cells``, fill, tap
and decap left out). The placed counts take in each unit's repair and hold buffers, while the clock
tree and the port buffers stand at the top level.

==============  ===========  ==========  ==========
unit            synthesized  synth um2   placed
==============  ===========  ==========  ==========
lanes, all 5    28,628       3,834.7     30,654
history         4,527        1,015.3     7,517
profile         5,325        778.0       6,695
calibrate       4,746        659.6       5,215
front end       4,345        633.3       5,047
tracker         3,621        554.8       4,549
phase           4,308        536.9       4,547
first path      3,071        379.5       2,822
report          1,527        316.2       1,883
registers       1,296        187.9       1,782
ingress         877          165.6       1,478
sequencer       819          148.0       1,118
broadcast       273          52.8        377
synchronizers   8            1.4         8
top level       4,901        667.2       8,838
total           68,272       9,931.2     82,530
==============  ===========  ==========  ==========

Placed cells per leg on run 18 (``make cells``):

=====  ============  =============  ==============  ============  ======  ======
leg    hold buffers  clock buffers  repair buffers  port buffers  logic   total
=====  ============  =============  ==============  ============  ======  ======
west   6,191         2,430          2,711           242           28,464  40,038
east   626           1,290          2,021           31            38,524  42,492
all    6,817         3,720          4,732           273           66,988  82,530
=====  ============  =============  ==============  ============  ======  ======

What was not run
----------------

- The ring around each SRAM's grid was judged only from the shapes that the grid generator wrote on
  the floorplan, not by a layout or an IR run.
- The M5 pitch was not tuned between 2.7 and 5.4 um, nor was M5's share of routing tracks measured.
