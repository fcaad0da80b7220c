Fast-corner hold and scan chain ends
====================================

The first sign-off timing run on a routed block (run 8's flow, ten lanes) passed setup everywhere
but failed hold and port skew::

    fail hold/func/FF: -0.01822 ns (at least 0), registers.cal_addr[0]$_DFFE_PP_/QN to
         calibrate.request_address[0]$_DFFE_PP_/D; 1076 of 36275 endpoints miss
    fail hold/shift/SS: -0.028307 ns (at least 0), axi_rst_n to registers.symbol_toggle$_DFF_P_/D
    fail port_skew/func/SS/clk: 0.079416 ns (at most 0.033335),
         history.macro_select[0]$_DFF_P_/CLK at 0.4517, mean 0.3723; 4 of 264 port registers over

The flow had read only the slow views, so hold repair never saw the fast corner. Every layout step
now reads both, and hold is repaired at both (run 9). The shift-mode misses came from the reset
ports, which reach the registers past the bypassed synchronizers. The tester holds them steady
through shift, so shift mode now times them as asynchronous inputs, with a 7 ns bound and no hold
check. Keeping their port budget with the hold check cut failed the early run, since a clocked port
must keep its hold check.

The port-skew misses were the first flops of scan chains, which sit on the scan input paths. The
chains are stitched before the tree, and the tree clocks the history bank registers late on purpose,
up to 158 ps after the mean in run 9. After the tree, each chain is now rotated so that it starts and
ends at a neighbouring pair of its flops within 12 ps of the mean at both corners (run 10). Five of
the sixteen chains moved, for example chain 9 from ``history.macro_select[5]`` (126.5 ps off the mean)
to ``history.word[28]`` (5.3 ps). Run 10 is also the first at six lanes, the count now in the RTL.

=====  =====  ==========================  =========  ====================  ==================
run    lanes  change                      setup      hold, fast corner     sign-off timing
=====  =====  ==========================  =========  ====================  ==================
8      10     slow views only             +2.3 ps    not repaired          hold and port skew
                                                                           fail
9      10     slow and fast views         +6.9 ps    +8.9 ps               port skew fails,
                                                                           one slew 0.7 ps over
10     6      chain ends near the mean    +1.8 ps    +10.6 ps              slack, electrical
                                                                           and clocks pass
=====  =====  ==========================  =========  ====================  ==================

Setup and hold in the table are the flow's own, after its extraction. Sign-off on run 10 read
+5.5 ps setup and +10.2 ps hold as the worst over both modes and the SS, TT and FF corners. Paths
that touch the SRAMs rest on their typical-only views and are estimates. The placement, macros, grid
and routing checks also pass on run 10, and the kit has no antenna rules. Power, IR drop, DRC and
LVS have not been run on this layout.
