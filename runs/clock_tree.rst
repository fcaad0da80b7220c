Clock tree buffers and post-tree repair
=======================================

The first clock tree (run 3) was built from RVT buffers. From the ``clk`` pin on the south edge
to a lane's flops it took seven buffer levels, the lane gate, two more buffers and the
register-group gate, about 590 ps in all, and the lanes closed at -120.3 ps after repair::

    clkbuf_1_0_0_clk (BUFx12f_ASAP7_75t_R)    77.7 ps
    lanes[5].correlator.lane_gate.gate/GCLK   456.4 ps
    lanes[5].correlator.i_by_sin[0]/CLK       640.0 ps   launch
    lanes[5].correlator.partial_q[3][15]/CLK  537.7 ps   capture, early, CRPR 75.2 ps
    slack                                     -71.4 ps   data path 650.7 ps

About 27 ps of the loss was skew between two register-group gates of one lane, and the rest the
data path, which the post-tree repair could not shorten because it was held to LVT and RVT.
The 5% derate on 590 ps of tree also costs each path the share that CRPR does not give back
below the last common buffer.

We build the tree from LVT buffers (``BUFx4`` to ``BUFx16f``) and let the post-tree setup repair
take SLVT cells, as placement repair already does. Hold repair runs afterwards with the SLVT
cells barred again. Between the two runs the RTL gained a pipeline stage in each lane (543 to
619 flops a lane), so the gain is not the tree alone.

=====  ===========  ==============  ========  ========  =========  ===========
run    tree cells   repair cells    WNS (ps)  TNS (ps)  hold (ps)  latency (ps)
=====  ===========  ==============  ========  ========  =========  ===========
3      RVT          LVT, RVT        -120.3    -58,380   1.5        up to 596
4      LVT          LVT, RVT, SLVT  -0.3      -0.3      11.3       366 to 685
=====  ===========  ==============  ========  ========  =========  ===========

The tree still spreads 319 ps between the tracker macro (366 ps, clocked early on purpose) and
the history write registers (685 ps). Two clock nets at register-group gates exceed the 320 ps
slew limit (378 ps). Neither the port skew that sign-off allows (5% of the period at ASAP7) nor
the fast corner has been checked on this tree yet.
