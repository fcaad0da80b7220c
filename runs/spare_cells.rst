Release 1.2: spare cells
========================

Release 1.2 is release 1.1 with 91 clusters of spare cells in the base
layers, so that a late fix of a few gates changes only metal and vias
(specification, Spare cells). The RTL (frozen at a7663fd), floorplan, pins,
outline, clock and scan plan and every flow setting are release 1.1's. The
only change to the flow is ``flow/spare_cells.tcl``, which ``flow/place.tcl``
runs after the tie repair and before legalization. Run 34 is the release
layout.

Runs
----

===  ========================================================  ========  ============  ========  ==============
run  spares                                                    clusters  placed, no    hold      kept
                                                                         spares        buffers
===  ========================================================  ========  ============  ========  ==============
33   12 cells a cluster (two of INV, NAND2, NOR2), radius      101       not counted   not       no, 1.41% at
     21.5 um, points on every fourth row                                               counted   placement
34   10 cells a cluster, radius 22 um, points on every fourth  91        76,429        750       release 1.2
     row
35   as 34, points on every row and at both row ends           100       77,295        1,419     no
===  ========================================================  ========  ============  ========  ==============

Run 33 was the first try. Its twelve cells a cluster came to 1,212 at 101
clusters, over 1.5% of the placed cells before the clock tree, so the
cluster dropped its second NAND2 and NOR2, and the fill step looked to both
sides of an uncovered point.

Run 35 answered review row E4, which showed that points on every fourth row
bound the distance only at 25.9 um. With points on every row and at both row
ends the bound is 24.7 um, but the fill step then put nine more clusters at
the row ends beside the macros and the notch. That layout came out with
1,419 hold buffers (118 at macro inputs, 255 at scan inputs) and 77,295
placed cells, 1.4% over run 31, so it was not kept. Release 1.2 keeps run 34,
whose distances the spare check measures on the routed layout in CI and in
every sign-off run.

Release 1.2 against release 1.1
-------------------------------

The figures come from the sign-off and check runs on run 34 and on run 31.
The run-to-run spread that the release 1.1 record measured is that between
runs 23 and 24, which differ in one setting: 20 hold buffers, 75 placed
cells, about 1 ps of the flow's slack and 0.5 mW of standard-cell power.

==========================================  ==================  ==================
figure                                      run 31 (1.1)        run 34 (1.2)
==========================================  ==================  ==================
placed cells without spares                 76,241              76,429 (+0.25%)
spare cells                                 none                910 (91 clusters)
placed cells with spares                    76,241              77,339
hold buffers (macro, scan, data, other)     731 (26, 59, 628,   750 (18, 42, 675,
                                            18)                 15)
clock buffers                               3,762               3,619
repair buffers                              4,592               4,897
cell area without spares                    11,780.3 um2        11,769.3 um2
spare cell area                             none                83.6 um2
utilization, L, west and east               64.8, 29.5, 40.5%   64.8, 29.5, 40.6%
setup slack, worst of modes and corners     +9.8 ps             +11.5 ps
hold slack, worst of modes and corners      +6.7 ps             +3.5 ps
SLVT share (spares counted, as RVT)         10.5%               11.5%
flops behind a clock gate                   97.8%               97.8%
full-load power, total                      158.27 mW           158.69 mW
full-load standard-cell power               44.62 mW            45.05 mW
spare leakage, TT                           none                0.09 uW (Liberty)
idle standard-cell power                    5.3%                5.2%
partial-load standard-cell power            30.3%               30.3%
static drop, VDD and VSS                    1.64% and 1.46%     1.95% and 1.42%
wire length                                 637,792 um          646,235 um
==========================================  ==================  ==================

Where a figure moved by more than that spread:

- Placed cells rose by 188 and repair buffers by 305, while clock buffers
  fell by 143. Legalization moved logic cells off the 91 clusters' slots, and
  the tree and the repairs then started from a different placement. Both
  counts stay within 1% of run 31.
- Hold slack fell from +6.7 to +3.5 ps. The worst hold path is now the
  functional-mode path from ``scan_in[12]`` to its chain's first flop
  (``frontend.write_bank[1]``) at FF, whose budget counts from the mean clock
  arrival. The flow repairs hold with a 5 ps margin on its own extraction,
  which read this path 1.5 ps better than sign-off. It is positive at every
  corner in both modes.
- Setup slack rose from +9.8 to +11.5 ps, and the SLVT share from 10.5% to
  11.5% (8,897 cells). The setup repairs took more SLVT cells on the new
  placement. We did not isolate one cause.
- The worst static drop on VDD rose from 1.64% to 1.95%, under the 2.4%
  limit. In both runs it lies along the east leg's top rows under the notch
  edge (y 140.7 to 141.2 um). There run 34 holds 26 more cells, 17 of them
  spares, and the same 21 flops. We did not trace the rest of the rise to
  single cells.
- Standard-cell power rose by 0.42 mW, within the spread. The spares draw
  about 0.09 uW of leakage at TT (Liberty's state average), against 2.81 mW for the block.

Sign-off's structure check finds nothing to list for the spares: their outputs are open, so none gives a
constant output net, and their tied inputs are driven. An ``[[allow]]`` entry for them fails that check,
since an entry must match a finding (a trial with ``what = "constant_output"``, ``names = ["spare_*"]``)::

    fail listed: 1 [[allow]] names that match no finding: constant_output spare_*

So the configuration does not list them, and the project's spare check covers them.

What was not run
----------------

- Runs 33 and 35 were not signed off; their figures come from the flow's own
  reports and ``make cells``.
- The spare check measures distance between cell centres, not to the pins
  that a fix would join.
