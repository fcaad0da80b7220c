Release 1.5: the rectangular derivative
=======================================

Release 1.5 is run 42, release 1.3's logic at 1.5 GHz laid out afresh in the
SoC derivative's rectangular slot (specification, Rectangular derivative).
``make rect`` builds it in ``build/flow_rect`` from ECO 1's patched copy of the
RTL, with the shared constraints and a floorplan that the floorplan script
sizes for the rectangle. The first routed layout signed off, so no second or
third attempt was made.

Floorplan study
---------------

Both arrangements of the specification were placed from the same netlist
with the same settings and then routed globally with the route stage's
settings (``make placement-study``). Run 40 is west, run 41 split. Release
1.2's placed layout (run 34) is the baseline.

=====================================  ===========  ===========  ============
figure                                 west (40)    split (41)   1.2 (34)
=====================================  ===========  ===========  ============
half-perimeter wire length             599,662 um   640,605 um   568,323 um
global-route wire length               808,526 um   857,001 um   775,070 um
gcell edges over adjusted capacity     197          75           41
setup WNS at placement                 +8.8 ps      +7.5 ps      +13.3 ps
setup WNS at global route              -7.7 ps      +1.9 ps      +8.0 ps
=====================================  ===========  ===========  ============

No edge was short of tracks in either, and the overflow sits at the bank
channels' pin edges. An earlier round with the L's horizontal scan bands had
the overflow the other way round (158 and 342 edges), while wire length
favoured west by the same 6%, so we built west (specification,
Arrangements). The placement study's worst paths are logic, with wires at
most 2% of their delay.

Layout
------

The floorplan script gave a 286.42 x 206.82 um die (59,237 um2, against the
goal of 63,820 um2) with the core 62.0% full at synthesis. Scan chains run in
vertical bands with both ends toward their pins on the south edge. The routed
hold repair pads only the ends that miss its margin, since release 1.4's
repair had padded 855 ends that met it (design review D7). After routing it
found two ends under the 5 ps margin and mended them::

    [INFO RCX-0910] Routed: setup slack 7.430, total 0.000, hold slack 4.238, pins at or over limits 0.
    [INFO RSZ-0046] Found 2 endpoints with hold violations.
    [INFO RCX-0911] Round 1 kept: setup slack 7.430, total 0.000, hold slack 5.379, pins at or over limits 0.

Sign-off's whole run with ``--record`` on run 42 in the working copy gave::

    PASS  slack        36 of 36 items passed, 303 s
    PASS  ir           2 of 2 items passed, 1572 s
    SIGNOFF PASS archerfish_cpm_rect: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst setup path is inside lane 3 (+13.2 ps at SS), and the worst hold
path runs from ``registers.cfg_thresh[23]`` to ``ingress.symbol_thresh[23]``
(+4.7 ps at FF). The estimate inputs keep +133.7 ps at TT. Port registers lie
within 21.3 ps of the mean clock arrival at SS (at most 33.3 ps).

Hold buffers
------------

==========  ===========  ==================  =============
class       release 1.2  release 1.4         release 1.5
            (run 34)     (run 39)            (run 42)
==========  ===========  ==================  =============
macro       18           13                  151
scan        42           260                 132
data        675          1,020               439
other       15           125                 118
all         750          1,418               840
==========  ===========  ==================  =============

The repair after routing added two. The macro class grew because the
calibration memories stand against the banks' east side while the placer
put most of calibration's logic in the strip, about 150 um south-west of
them: 143 of the 151 sit at their inputs, whose clock arrives up to 5.5 ps
after their write registers' (``make hold-ends``). The ``other`` class is
the AXI-to-core crossings and the estimate inputs' landing registers, which
the placer spread into the bank channels (design review D2).

Targets against release 1.3
---------------------------

Release 1.3's figures are run 36's (sign-off of ECO 1 on run 34). Release
1.5's are sign-off's and the project's checks on run 42 in the working copy.

===========================================  ====================  ==================  ==================
target                                       specification         1.3 (run 36)        1.5 (run 42)
===========================================  ====================  ==================  ==================
setup slack, func and shift, SS/TT/FF        0 or more             +11.5 ps            +13.2 ps
hold slack, same modes and corners           0 or more             +3.5 ps             +4.7 ps
static IR drop at full-load power            at most 2.4% a rail   1.95% (VDD)         1.68% (VDD),
                                                                                       1.22% (VSS)
die area (goal)                              at most 63,820 um2    77,826 um2 (L)      59,237 um2
utilization of the core at synthesis         62%                   61.6% (over the L)  62.0%
``symbol_cycles``, sustained full load       at most 53,500        49,152              49,152
full-load power (typical corner)             (reported)            158.7 mW            160.1 mW
full-load standard-cell power                (reported)            45.05 mW            46.48 mW
idle standard-cell power                     at most 15% of full   5.2%                5.6%
partial-load standard-cell power             at most 40% of full   30.3%               30.5%
SLVT share of cells                          at most 28%           11.5%               11.5%
flops behind a clock gate                    at least 90%          97.8%               97.8%
spare cells, share and spacing               at most 1.5%, 25 um   1.19%, 24.2 um      1.07%, 24.5 um
placed cells (spares apart)                  (reported)            76,429              76,745
===========================================  ====================  ==================  ==================

The design review's worry about the north-west banks (D1) did not come true:
the worst VDD drop is 11.7 mV at a clock buffer of the SRAM tree in the bank
block (133.5, 168.2) um, and the worst VSS drop 8.5 mV. The project's own
checks passed on run 42: outline, utilization over the core (65.4% routed),
keep-outs, pins by edge, macros by region, layers, scan structure and shift
through every chain, SLVT share, clock gating, clock tree at both corners,
spare spacing and share, and idle and partial-load power.

What was not run or stays weak
------------------------------

- The calibration memories' hold buffers (143) were not brought down. Moving
  the memories next to calibration's logic, or the logic next to them, was
  not tried, since the layout signs off.
- Some scan chains end 30 to 100 um from their pins (design review D6).
- The placement study's overflow and slack moved between rounds by more than
  the arrangements differ, so the choice rests on wire length.
