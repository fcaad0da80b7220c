Scan-end rotation broke the read tree (run 11)
==============================================

The first whole sign-off run on the routed six-lane block (run 10's layout) passed timing, routing, DRC and
LVS, but the routed netlist was not the synthesized one::

    FAIL  equiv   38 of 12952 registers' next states differ from the synthesised netlist:
                  history.word[0], history.word[10], ... ; history.banks[4].memory.macro/ce_in
    FAIL  gatesim final/test=full_load: report word 0 (symbol 3, antenna 0) is 015f01201000cf79,
                  the model gives 015f622040001e11

Every bench run failed on the routed netlist from every start state, and passed on the synthesized one.
Power and IR could not run, since both take the activity of the full-load run on the routed netlist.

Tracing the D input of ``history.word[0]`` in both netlists showed that one select of the read tree had
changed source: ``history.macro_select[1]`` in the synthesized netlist, ``history.word[29]`` after
routing. ``history.macro_select[1]`` had been the last flop of chain 9. The rotation of chain ends after
the clock tree moved "the first load on the way to the scan output" to the new last flop, and after
repair that load was a buffer that also drove the read tree, so the functional loads moved with it.

The rotation now moves only the scan port's own output buffer, or the port itself where a flop drives
it, and removes the buffers left dangling. The same layout rebuilt with the fix (run 11) passed sign-off's
equivalence check against the synthesized netlist.

=====  =====================  ==========  =========  ===========  ===================
run    rotation moves         setup (ps)  hold (ps)  equiv        gatesim on routed
=====  =====================  ==========  =========  ===========  ===================
10     first load to port     +1.8        +10.6      38 differ    10 of 11 runs fail
11     port's own driver      +3.4        +8.2       pass         see the run table
=====  =====================  ==========  =========  ===========  ===================

Setup and hold are the flow's own figures after extraction. The equivalence check of the project's own
flow step was not yet in CI when run 10 was made; it is now.
