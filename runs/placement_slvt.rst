Placement repair with SLVT
==========================

The first full-size placement (run 1) missed the core clock by 51.8 ps, with 1,725 failing
endpoints and a TNS of -35.0 ns, all at the slow corner with the 5% derates and 20 ps of
uncertainty. Clocks were still ideal. The worst paths are the first stage of each lane's
multiplier, from the phasor registers through the sign selection of the quarter-wave table, the
partial products and a 20-bit carry chain into ``partial_i`` and ``partial_q``::

    lanes[9].correlator.table_cos[6]  ->  lanes[9].correlator.partial_i[1][20]   -51.8 ps
    lanes[1].correlator.partial_q[0][20]                                         -50.5 ps
    firstpath.fp_vi[11], firstpath.held_i[11]                                    -47.0 ps

The repair log named the lane path as needing 718.5 ps. Repair was restricted to LVT and RVT at
that point, so it could only size and buffer.

We let the placement repair take SLVT cells (run 2), as the specification allows for failing
paths, and bar them again for everything after it. The RTL had also moved on between the two
runs (14,523 to 14,923 flops), so the gain is not the Vt change alone.

=====  ===============  ========  ========  =========  ==========
run    repair cells     WNS (ps)  TNS (ps)  hold (ps)  SLVT share
=====  ===============  ========  ========  =========  ==========
1      LVT, RVT         -51.8     -34,992   40.4       0
2      LVT, RVT, SLVT   -21.0     -327      39.4       8.0%
=====  ===============  ========  ========  =========  ==========

The SLVT share counts every instance of the placed DEF. Hold at this stage is with ideal clocks
and means little.

The long RTL paths stay as they are, since the repair now covers them. They are the first
multiplier stage in ``cpm_lane`` (sign selection and partial products before the carry chain)
and the lobe sum in ``cpm_firstpath`` (``fp_vi``, ``held_i``).
