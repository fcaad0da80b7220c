source $::env(FLOW_ROOT)/flow/common.tcl
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]

# LAYERS
# Signals stay on M2 to M7; M8 and M9 carry only the supply. Clocks keep off the two lowest layers.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
global_route -congestion_iterations 50 -congestion_report_file $::env(FLOW_DIR)/route/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_stage route

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(FLOW_DIR)/route/drc.rpt
save_stage route
