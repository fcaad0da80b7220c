source $::env(FLOW_ROOT)/flow/common.tcl
set_thread_count $::env(THREADS)
load_stage route
set_propagated_clock [all_clocks]

# REPAIR ON EXTRACTED WIRES
# The global-route estimates put the clock tree about 100 ps later than extraction does, which moves
# the register that port budgets count from and hides hold misses at the ports. Setup and hold are
# therefore repaired once more here, on extracted wires with the constraints read after them.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/final/routed.spef
read_spef $::env(FLOW_DIR)/final/routed.spef
time_with_tree
allow_slvt
run_hook routed
restrict_cells

# FILL
# Each threshold flavour has its own implant, so every flavour in use brings its own fillers.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L \
    FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R \
    FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL}
global_connect
check_placement

# Extraction drops the router's patches, so the database and the DEF are written first.
save_stage final

# EXTRACTION
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/final/archerfish_cpm.spef
read_spef $::env(FLOW_DIR)/final/archerfish_cpm.spef
time_with_tree
report_stage final
