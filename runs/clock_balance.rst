Balance between the clk and axi_clk trees
=========================================

Both clocks enter on their own ports and every path between them is timed as synchronous, so the two
trees must end together. On run 10 they did not. After extraction the ``clk`` registers had a mean
latency of 355.9 ps at the slow corner and the ``axi_clk`` registers 167.8 ps, so each path between
the domains carried 188 ps of skew (115 ps at the fast corner). The ``axi_clk`` tree drives 283 flops
through five levels, while the ``clk`` tree drives 12,665 through ten to twelve levels and the unit,
lane and register-group gates. Hold repair paid for the skew on the paths from ``axi_clk`` to ``clk``.

After the tree, ``flow/clock_balance.tcl`` now strings LVT buffers (``BUFx4``) between the
``axi_clk`` port and its root buffer, one at a time, and keeps the count that brings the larger of the
two corners' differences lowest. The buffers are kept out of later repair. The stage log of run 11
reads::

    clock balance: clk ends 192.7 ps after axi_clk at slow before
    clock balance: clk ends 117.8 ps after axi_clk at fast before
    clock balance: clk ends 1.2 ps after axi_clk at slow with 8 buffers
    clock balance: clk ends 6.7 ps after axi_clk at fast with 8 buffers

The first attempt (run 12, made on run 10's scan chain code before run 11) measured the trees on the
wire values that the tree builder is given (M5 for clock nets). Those put the ``clk`` tree about 40 ps
later than the later stages and extraction do, so nine buffers were strung and ``axi_clk`` ended
29.8 ps late after extraction. The clock stage now reads the extraction rules and the routing layers
again once the tree is built, before the balance, the scan chain ends and the repair, and its
latencies then match extraction to within 4 ps.

=====  ========  =================  =================  ===============  =====  =========  ============
run    buffers   clk mean (ps)      axi_clk mean (ps)  difference (ps)  setup  hold fast  hold buffers
                 slow / fast        slow / fast        slow / fast      (ps)   (ps)
=====  ========  =================  =================  ===============  =====  =========  ============
10     0         355.9 / 208.3      167.8 / 93.5       +188.1 / +114.8  +1.8   +10.6      11,124
12     9         355.7 / 208.2      385.5 / 219.5      -29.8 / -11.3    +12.4  +10.3
11     8         355.9 / 208.3      361.0 / 205.4      -5.1 / +2.9      +3.4   +8.2       8,160
=====  ========  =================  =================  ===============  =====  =========  ============

Latencies are the flow's own after extraction of the final layout, as means of the register clock pins
midway between early and late arrival. Sign-off's clock check gives the same means within a picosecond,
on run 10 356.2 ps and 168.1 ps at SS, and on run 11::

    port_skew/func/SS/clk      ... mean 0.3568     port_skew/func/SS/axi_clk  ... mean 0.3616
    port_skew/func/TT/clk      ... mean 0.2622     port_skew/func/TT/axi_clk  ... mean 0.2627
    port_skew/func/FF/clk      ... mean 0.2092     port_skew/func/FF/axi_clk  ... mean 0.2057

The whole sign-off run on run 11 passed slack (setup +4.9 ps at SS, hold +7.7 ps at FF), clocks, port
skew (14.0 ps against 33.3 ps), equivalence and gate-level simulation. It failed only static IR drop,
which the clock trees do not touch. Setup and hold are the final stage's figures over all paths. The worst paths
between the domains moved as follows on run 11: setup from ``clk`` to ``axi_clk`` from +49.1 to
+88.1 ps and back from +34.7 to +53.6 ps, and fast-corner hold from +132.5 to +34.4 ps and from
+35.6 to +22.2 ps. Hold repair put in about 3,000 fewer buffers, and cell area fell by 302 um2.

The project's clock-tree check (``make check-clock-tree``) still fails on run 11, with the means
80.5 ps apart at the slow corner and 81.1 ps at the fast one. It estimates the wires of the tree stage's
DEF from placement with the kit's default wire values, about 51 ohm/um for clock nets, and without the
extraction rules. On those values the long ``clk`` tree reads 461 ps at the slow corner, about 105 ps
more than extraction gives, while the compact ``axi_clk`` tree and its buffer string read nearly the
same (381 ps against 361 ps). No buffer count satisfies both views, since they differ by 85 ps more on
``clk`` than on ``axi_clk``. We balanced on extraction, which is what sign-off times. A copy of the
check's script that also reads the extraction rules and the routing layers, as the flow does, gives
3.5 ps at the slow corner and 7.7 ps at the fast one on the same DEF and passes. The check itself is
unchanged and fails, which is open until it takes those wire values.
