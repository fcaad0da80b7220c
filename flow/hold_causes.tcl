source $::env(FLOW_ROOT)/flow/common.tcl
set_thread_count $::env(THREADS)
load_stage final
read_spef $::env(FLOW_DIR)/final/archerfish_cpm.spef
time_with_tree

# ENDPOINTS
set pin_file [open $::env(HOLD_PINS)]
set endpoints [split [string trim [read $pin_file]] "\n"]
close $pin_file
if {[llength $endpoints] == 0 || [lindex $endpoints 0] eq ""} {
    error "no pins in $::env(HOLD_PINS)"
}

# WORST HOLD PATHS
# The hold buffers' own cell delays are summed along each path, so the slack without them is an estimate
# that leaves out the wire they add and the load they take off the driver.
set rows {}
foreach name $endpoints {
    set pin [get_pins $name]
    set path [find_timing_paths -path_delay min -to $pin -corner fast]
    if {$path eq ""} {
        error "no hold path to $name"
    }
    set start [get_property $path startpoint]
    set start_name [get_full_name $start]
    set from_port [expr {[string first / $start_name] < 0}]
    set points [get_property $path points]
    set first_arrival [get_property [lindex $points 0] arrival]
    if {$from_port} {
        set launch $first_arrival
    } else {
        # The earliest arrival over both corners is the fast corner's. A macro has no CLK pin and launches
        # from the clock pin with an arc to its output (clk, or rclk on a register file).
        set inst [$start instance]
        set clock_pin [get_pins -of_objects $inst -filter "name == CLK"]
        if {![llength $clock_pin]} {
            foreach lib_pin [get_lib_pins [get_property $inst ref_name]/*] {
                if {![get_property $lib_pin is_clock]} continue
                set candidate [get_pins -of_objects $inst -filter "name == [get_name $lib_pin]"]
                if {[llength [get_timing_edges -from $candidate -to $start]]} { set clock_pin $candidate }
            }
        }
        if {![llength $clock_pin]} { error "no clock pin launches [get_full_name $start]" }
        set launch [get_property $clock_pin arrival_min_rise]
    }
    set capture [sta::time_sta_ui [$path target_clk_arrival]]
    set pessimism [sta::time_sta_ui [$path crpr]]
    set hold_time [sta::time_sta_ui [$path margin]]
    set required [sta::time_sta_ui [$path data_required_time]]
    set uncertainty [expr {$required - $capture - $hold_time - $pessimism}]
    set slack [get_property $path slack]

    set buffered 0.0
    set previous $first_arrival
    foreach point $points {
        set arrival [get_property $point arrival]
        if {[regexp {^hold\d+/Y$} [get_full_name [get_property $point pin]]]} {
            set buffered [expr {$buffered + $arrival - $previous}]
        }
        set previous $arrival
    }

    # A register pair with nothing between them meets hold while the capture clock is late by no more than
    # the launching flop's clock-to-output less the hold time and the uncertainty. That margin is this
    # path's threshold for a skew cause, since logic between the flops only adds to it.
    set skew [expr {$capture + $pessimism - $launch}]
    if {$from_port} {
        set threshold ""
        set cause port
    } else {
        set threshold [expr {$first_arrival - $launch - $hold_time - $uncertainty}]
        set cause [expr {$skew > $threshold ? "skewed" : "other"}]
    }
    lappend rows [list $name $cause $start_name $from_port [get_name [$path startpoint_clock]] \
        [get_name [$path endpoint_clock]] $launch $capture $skew $threshold $buffered $slack \
        [expr {$slack - $buffered}]]
}

# REPORT
set report [open $::env(HOLD_REPORT) w]
puts $report [join {endpoint cause startpoint from_port launch_clock capture_clock launch_ps capture_ps skew_ps \
    threshold_ps hold_buffer_ps slack_ps slack_without_ps} "\t"]
foreach row $rows {
    puts $report [join [lmap value $row {
        expr {[string is double -strict $value] && ![string is integer $value] ? [format %.1f $value] : $value}
    }] "\t"]
}
close $report

# SUMMARY
set causes {}
set met {}
set units {}
set groups {}
set thresholds {}
foreach row $rows {
    lassign $row name cause start from_port launch_clock capture_clock launch capture skew threshold buffered slack without
    dict incr causes $cause
    dict incr met $cause [expr {$without > 0}]
    regsub {\..*$} $name {} unit
    regsub {\[\d+\]} $unit {[*]} unit
    dict incr units "$cause $unit"
    regsub {/D$} $name {} register
    regsub {\$_.*$} $register {} register
    regsub -all {\[\d+\]} $register {[*]} register
    dict incr groups "$cause $capture_clock $register"
    if {$threshold ne ""} {
        lappend thresholds $threshold
    }
}
puts "HOLD_CAUSES endpoints [llength $rows]"
dict for {cause count} $causes {
    puts "HOLD_CAUSES cause $cause $count met_without_hold_buffers [dict get $met $cause]"
}
set thresholds [lsort -real $thresholds]
if {[llength $thresholds] > 0} {
    puts [format "HOLD_CAUSES threshold_ps min %.1f median %.1f max %.1f" [lindex $thresholds 0] \
        [lindex $thresholds [expr {[llength $thresholds] / 2}]] [lindex $thresholds end]]
}
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
    puts "HOLD_CAUSES unit $count $unit"
}
foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
    puts "HOLD_CAUSES group $count $group"
}
