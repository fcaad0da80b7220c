Trial synthesis and the lane count
==================================

The first synthesis of the whole RTL ran at the planned 10 lanes, with the project's SDC, LVT and RVT cells
of the slow corner and every register kept. It gave 98,128 cells and 13,998 um2 of cells, 15,558 of them
flops. A lane came to about 5,660 cells. The rest of the block was about 41,500 cells, so 10 lanes were well
above the 80,000 placed cells of the plan before any clock tree, scan or repair growth.

The front end bounds a symbol at 49,152 cycles whatever the lane count, so the search only has to stay
below it. Six lanes take four passes of 8,192 cycles (32,768). We set ``LANES = 6``, which left 75,866
synthesized cells.

Cells per unit, from ``flow/unit_area.py`` on each run's synthesized netlist:

==============  ================  ==============  ===========
unit            10 lanes, cells   6 lanes, cells  6 lanes, um2
==============  ================  ==============  ===========
lane, each      5,656             5,849           782
history         4,521             4,521           1,014
profile         6,671             5,733           827
calibrate       4,660             4,822           677
front end       4,269             4,452           644
phase           4,261             4,552           562
tracker         3,755             3,760           565
first path      3,088             3,100           383
report          1,548             1,543           316
registers       1,287             1,282           187
ingress         878               881             166
sequencer       834               840             149
broadcast       327               274             53
top level       5,456             5,005           694
total           98,128            75,866          10,927
==============  ================  ==============  ===========

The RTL changed between the two runs (timing fixes in the lanes, the front end and the back end), so the
per-unit figures of the two columns are not a pure lane-count comparison.

The floorplan script sizes the L from the 6-lane netlist at 62% over the L: 58,683 um2 of core, 41,778 in
the west leg and 16,905 in the east leg. With the scan flops swapped in the L is at 63.6%.

Growth to the routed block
--------------------------

From synthesis to the routed block of run 13 the cells grew from 75,866 to 90,514 (19%), with fill, tap
and decap cells left out. The final netlist holds 6,844 hold buffers, most of them at the SRAM inputs
(finding R8 of the design review expected 5,000 to 13,000), 4,674 repair buffers and 3,770 clock buffers.
With that growth, 6 lanes land at 90,500 placed cells rather than the planned 80,000; 5 lanes (five
passes, 40,960 cycles) would give about 84,000 and 4 lanes (six passes, 49,152 cycles, level with the
front end) about 77,000. The requirements give every cell count as an estimate, and six lanes sign off
with the front end still bounding a symbol, so we keep 6 lanes and froze the RTL with them.
