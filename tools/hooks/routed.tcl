# Repair on extracted parasitics after detailed routing, with the changed nets routed again.
set routed_repair_args [list -hold_margin 5 -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]]

# Once one end misses the hold margin, the repair also pads ends that already meet it. On the 1.6 GHz grade
# that put 856 buffers in for one end at +2.6 ps and took 15 ps of setup from the estimate inputs, so a
# derivative repairs only the ends that miss.
if {[info exists ::env(DERIVATIVE)] && $::env(DERIVATIVE) ne ""} {
    lappend routed_repair_args -hold_args [list -hold_missed_only]
}
repair_routed_timing {*}$routed_repair_args
