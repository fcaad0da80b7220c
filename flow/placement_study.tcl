source $::env(FLOW_ROOT)/flow/common.tcl
set_thread_count $::env(THREADS)
load_stage place
set out $::env(STUDY_OUT)
file mkdir $out

# GLOBAL ROUTE
# The same layers and adjustment as the route stage, on the placed layout as it stands.
set_layers
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -verbose -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing

# WORST PATHS
# The 20 worst paths between registers of clk, each split into the cell arcs and the wires between them:
# an arc that ends on an input pin is a wire.
set report [open $out/paths.tsv w]
puts $report "slack_ps\tarrival_ps\twire_ps\tstartpoint\tendpoint"
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    if {$count == 20} break
    if {[get_property $path_end endpoint_clock] eq "" || [get_name [get_property $path_end endpoint_clock]] ne "clk"} continue
    if {[get_property [get_property $path_end startpoint] is_port]} continue
    incr count
    set wire 0.0
    set previous ""
    foreach point [get_property $path_end points] {
        set arrival [get_property $point arrival]
        set pin [get_property $point pin]
        if {$previous ne "" && [get_property $pin direction] eq "input" && ![get_property $pin is_port]} {
            set wire [expr {$wire + $arrival - $previous}]
        }
        set previous $arrival
    }
    puts $report [format "%.1f\t%.1f\t%.1f\t%s\t%s" [get_property $path_end slack] [get_property $path_end arrival] \
        $wire [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $report

set summary [open $out/summary.txt w]
puts $summary "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
close $summary

# MEMORIES
source $::env(FLOW_ROOT)/flow/memory_distance.tcl
