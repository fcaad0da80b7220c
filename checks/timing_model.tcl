# SETTINGS
set corner $::env(CHECK_CORNER)
set netlist $::env(CHECK_NETLIST)
set spef $::env(CHECK_SPEF)
set sdc_file $::env(CHECK_SDC)
set table_file $::env(CHECK_TABLE)
set port_patterns $::env(CHECK_PORTS)
set timing_hook [expr {[info exists ::env(CHECK_TIMING_HOOK)] ? $::env(CHECK_TIMING_HOOK) : ""}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7

proc cannot_run {reason} {
    puts "CHECK timing_model FAIL: cannot run: $reason at the $::corner corner"
    exit 2
}

if {![dict exists {slow SS fast FF} $corner]} { cannot_run "CHECK_CORNER must be slow or fast" }
foreach file [concat [list $netlist $spef $sdc_file] $timing_hook] {
    if {![file isfile $file]} { cannot_run "$file is missing" }
}

# LIBRARIES
# The corner's own libraries alone, one file of each cell group as sign-off reads them.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macros {fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64 fakeram7_256x256 fakeregfile_128x64}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]]
        if {$found eq {}} { cannot_run "no $group $vt library at $process" }
        read_liberty [lindex $found 0]
    }
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# DESIGN
# The routed netlist and the corner's parasitics, read as the timing models' users would read them.
read_verilog $netlist
link_design archerfish_cpm
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# A model written with the inputs of each gate timed one by one is held to a flat analysis that times
# them the same way.
if {$timing_hook ne ""} { source $timing_hook }

# PORT TIMING
# Each figure is what the model states for the port: for an input, the setup or hold requirement at the
# clock port, and for an output, the delay from the clock port's edge. Launch edges of clocks that are
# edge-aligned with periods in a ratio of two lie one shorter period before the capture edge for setup
# and on it for hold.
proc seconds_to_ps {value} { return [expr {$value * 1e12}] }

proc launch_edge {end min_max} {
    set capture [$end target_clk_time]
    if {$min_max eq "min"} { return $capture }
    set source [$end source_clk]
    set target [$end target_clk]
    return [expr {$capture - min([$source period], [$target period])}]
}

set table [open $table_file w]
puts $table "port\tdirection\tfigure\ttransition\tclock\tvalue_ps\tload_ff"
set ports 0
foreach port [get_ports $port_patterns] {
    set name [get_full_name $port]
    if {[get_clocks -quiet $name] ne ""} continue
    set direction [get_property $port direction]
    incr ports
    foreach transition {rise fall} {
        foreach min_max {max min} {
            if {$direction eq "input"} {
                set ends [find_timing_paths -${transition}_from $port -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
            } else {
                set ends [find_timing_paths -${transition}_to $port -path_delay $min_max -group_path_count 8 -endpoint_path_count 8]
            }
            set worst {}
            foreach end $ends {
                if {[$end is_unconstrained]} continue
                if {$direction eq "input"} {
                    set clock [get_name [$end target_clk]]
                    set data [expr {[$end data_arrival_time] - [[lindex [$end points] 0] arrival]}]
                    set latency [$end target_clk_delay]
                    set figure [expr {$min_max eq "max" ? "setup" : "hold"}]
                    set value [expr {$min_max eq "max" ? $data + [$end margin] - $latency : $latency - $data + [$end margin]}]
                } else {
                    set clock [get_name [$end source_clk]]
                    set figure [expr {$min_max eq "max" ? "late" : "early"}]
                    set value [expr {[$end data_arrival_time] - [launch_edge $end $min_max]}]
                }
                set key $figure/$clock
                if {![dict exists $worst $key]} {
                    dict set worst $key $value
                } elseif {$figure eq "early" ? $value < [dict get $worst $key] : $value > [dict get $worst $key]} {
                    dict set worst $key $value
                }
            }
            dict for {key value} $worst {
                lassign [split $key /] figure clock
                set load [expr {$direction eq "output" ? [format %.4f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]] : ""}]
                puts $table [join [list $name $direction $figure $transition $clock [format %.3f [seconds_to_ps $value]] $load] \t]
            }
        }
    }
}
close $table
if {$ports == 0} { cannot_run "no port matches $port_patterns" }
puts "FLAT $corner: $ports ports"
