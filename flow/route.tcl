source $::env(FLOW_ROOT)/flow/common.tcl
set_thread_count $::env(THREADS)
load_stage cts
set_propagated_clock [all_clocks]

# LAYERS
set_layers
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
global_route -congestion_iterations 50 -congestion_report_file $::env(FLOW_DIR)/route/congestion.rpt

# REPAIR
# Repair here works on the estimates that the clock-tree stage uses, which foretell extraction. The
# global-route estimates put the clock tree about 100 ps later than extraction does. Hold repair on
# them put 1,600 buffers on skew that extraction does not show (run 18), and setup repair resized
# 14,000 cells for four endpoints at -9 ps (run 19). Hold is left to the repair on extracted wires.
estimate_parasitics -placement
time_with_tree
allow_slvt
repair_timing -setup -repair_tns 100
restrict_cells
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_stage route

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(FLOW_DIR)/route/drc.rpt
save_stage route
