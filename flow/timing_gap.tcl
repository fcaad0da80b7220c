source $::env(FLOW_ROOT)/flow/common.tcl
set_thread_count $::env(THREADS)

# TIMES A ROUTED LAYOUT WITH ANOTHER GRADE'S CLOCKS
# The layout in GAP_DATABASE, with its extracted wires in GAP_SPEF, is read with the constraints in
# SDC_FILE as the flow reads them once the tree is built. Every setup endpoint's worst slack at the slow
# corner goes to GAP_OUT/endpoints.rpt, the worst paths in full to GAP_OUT/paths.rpt, and the worst path
# of each port group to GAP_OUT/ports.rpt. flow/timing_gap.py sums them up.
read_libraries
read_db $::env(GAP_DATABASE)
read_sdc $::env(SDC_FILE)
source $::platform/setRC.tcl
read_spef $::env(GAP_SPEF)
time_with_tree
set out $::env(GAP_OUT)
file mkdir $out

report_checks -path_delay max -corner slow -format end -group_path_count 1000000 -endpoint_path_count 1 \
    -digits 1 > $out/endpoints.rpt
report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
    -fields {input_pin} -digits 1 > $out/paths.rpt

# PORT GROUPS
# The estimate and report interfaces are timed against the core clock, the configuration interface
# against the AXI clock. The scan ports keep a budget in functional mode too. Each group's worst path.
set groups {
    estimate_in {est_valid est_data* est_antenna* est_symbol*} {}
    estimate_out {} {est_ready}
    report_in {rpt_ready} {}
    report_out {} {rpt_valid rpt_data*}
    axi_in {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready} {}
    axi_out {} {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp* axi_irq}
    scan_in {scan_in*} {}
    scan_out {} {scan_out*}
}
set ports [open $out/ports.rpt w]
foreach {name inputs outputs} $groups {
    if {[llength $inputs]} {
        set paths [find_timing_paths -path_delay max -corner slow -from [get_ports $inputs]]
    } else {
        set paths [find_timing_paths -path_delay max -corner slow -to [get_ports $outputs]]
    }
    if {![llength $paths]} { error "timing gap: no path for the port group $name" }
    # One path comes back for each path group, so the worst is picked among them.
    set path [lindex $paths 0]
    foreach candidate $paths {
        if {[get_property $candidate slack] < [get_property $path slack]} { set path $candidate }
    }
    puts $ports [format "PORT %s %.1f %s %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $ports
puts "timing gap: done"
