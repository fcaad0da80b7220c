Static IR drop and the M8 and M9 grid (run 13)
==============================================

The whole sign-off run on run 11 passed everything but the static drop::

    FAIL  ir   drop/VDD: 3.5897 % (at most 2.4), 25.1 mV at clkbuf_4_8__f__015448_ (81.162, 236.25)
               drop/VSS: 4.1433 % (at most 2.4), 29 mV at clkbuf_4_7__f__015448_ (32.724, 231.66)

The full-load workload drew 155.4 mW at the typical corner, 111.6 mW of it in the macros: sign-off adds
the specification's 2.0 mW or 0.8 mW per macro to the macros' own Liberty power, so each history bank
drew 6.2 mW. Most of that current enters the west leg, where the banks stand, and the worst points were
between the bank columns at the north edge. Each bump fed one point, a strap-wide square on one M9 strap,
and the M8 and M9 straps were 1.6 um wide every 12.5 um.

We repeated the solver on run 11's layout and power with two changes, one at a time:

=======================================================  ===========  ===========
change                                                   VDD drop     VSS drop
=======================================================  ===========  ===========
run 11 as signed off                                     3.59%        4.14%
each bump feeds the straps under its 16 um pad at four   3.24%        2.19%
points along them
and M8, M9 straps twice as wide                          2.05%        1.69%
=======================================================  ===========  ===========

The kit allows at most 2 um on M8 and M9, so the flow now draws 2 um straps every 6.25 um on both layers
(twice the metal of before) and limits each M8 to M9 via array to 12 by 12 cuts. The feed points follow the
pads. Timing did not move, since no signal uses M8 or M9.

=====  ==============  ==========  =========  ========  ====================
run    grid            setup (ps)  hold (ps)  IR drop   sign-off
=====  ==============  ==========  =========  ========  ====================
11     1.6 um / 12.5   +4.9        +7.7       4.14%     FAIL (ir)
13     2.0 um / 6.25   +6.4        +7.9       1.55%     PASS
=====  ==============  ==========  =========  ========  ====================

Run 13's whole sign-off run passed every check, with 0 router violations, DRC and LVS clean, and 1.55%
(10.9 mV) of static drop. The drop rests on the macros' estimated and Liberty power, and is an estimate.

The whole sign-off run on run 13, check by check::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 46 s
    PASS  placement    4 of 4 items passed, 48 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  design       14 of 14 items passed, 59 s
    PASS  bench        15 of 15 items passed, 74 s
    PASS  grid         7 of 7 items passed, 83 s
    PASS  coverage     3 of 3 items passed, 141 s
    PASS  crossings    4 of 4 items passed, 144 s
    PASS  macros       19 of 19 items passed, 185 s
    PASS  equiv        6 of 6 items passed, 188 s
    PASS  parasitics   3 of 3 items passed, 225 s
    PASS  electrical   13 of 13 items passed, 226 s
    PASS  slack        36 of 36 items passed, 233 s
    PASS  corners      11 of 11 items passed, 236 s
    PASS  lvs          7 of 7 items passed, 437 s
    PASS  exceptions   3 of 3 items passed, 885 s
    PASS  clocks       16 of 16 items passed, 886 s
    PASS  constrained  19 of 19 items passed, 886 s
    PASS  sdc          21 of 21 items passed, 887 s
    PASS  rtl          7 of 7 items passed, 1075 s
    PASS  routing      5 of 5 items passed, 1274 s
    PASS  gatesim      22 of 22 items passed, 1311 s
    PASS  mutants      2 of 2 items passed, 1375 s
    PASS  drc          3 of 3 items passed, 1452 s
    PASS  power        4 of 4 items passed, 1602 s
    PASS  ir           2 of 2 items passed, 1764 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS archerfish_cpm: 29 passed; not applicable: frozen, antenna, levels, faults, record
