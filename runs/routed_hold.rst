Hold after extraction
=====================

The first routed block (run 4) closed setup and hold on the global-route estimates (+7.4 ps and
+18.5 ps) and routed with no violations, but extraction in the final stage read hold at -57.5 ps,
with a TNS of -418 ps. The worst ends were the scan inputs in functional mode and a few short paths
into the history bank registers::

    scan_in[1]  ->  tracker.meas[27][2]/SI                         -57.5 ps
    scan_in[2]  ->  tracker.meas[4][2]/SI                          -36.2 ps
    frontend.write_data[98]  ->  history.bank_write_data[9][98]   -29.3 ps

A hold margin of 40 ps at global route (run 5) moved the worst end by only 9 ps, so the miss was not
a small estimate error. Comparing the two views of the routed database showed the cause: the
global-route estimates put the mean clock arrival at 387 ps and extraction at 283 ps. Port delays
count from the register nearest the mean arrival, chosen when the constraints are read, so on the
estimates the scan inputs arrived about 100 ps later than they do on extracted wires.

Three changes followed. The estimates read the extraction rules (run 6). The constraints are read
again after every estimate or extraction, so that the reference register is chosen on the wires at
hand (run 7). Neither closed the ports, because the global-route view itself stays about 100 ps
off. The final stage now extracts, reads the constraints, repairs setup and hold on extracted wires
and routes the changed nets before fill (run 8).

=====  =======================================  ==========  =========  =========
run    change                                   setup (ps)  hold (ps)  hold TNS
=====  =======================================  ==========  =========  =========
4      hold margin 5 ps at global route         16.2        -57.5      -418
5      hold margin 40 ps at global route        8.4         -48.3      -350
6      estimates from the extraction rules      27.3        -37.5      -289
7      constraints read on the wires at hand    28.1        -52.1      -306
8      repair on extracted wires before fill    2.3         19.4       0
=====  =======================================  ==========  =========  =========

All figures are the final stage's, at the slow corner in functional mode with the 5% derates, on
our own extraction. The RTL changed between some of these runs, so single figures move by a few
picoseconds for that reason alone. Run 8 routed with no router violations and took about five
minutes from synthesis to GDS. Hold at the fast corner and the shift mode are not in these figures.
