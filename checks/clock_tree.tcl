# SETTINGS
set corner $::env(CHECK_CORNER)
set def_file $::env(CHECK_DEF)
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set balance_limit_ps 30.0
set clocks {clk axi_clk}

proc cannot_run {reason} {
    puts "CHECK clock_tree_$::corner FAIL: cannot run: $reason"
    exit 2
}

if {![dict exists {slow SS fast FF} $corner]} { cannot_run "CHECK_CORNER must be slow or fast" }
foreach file [list $def_file $sdc_file] {
    if {![file isfile $file]} { cannot_run "$file is missing" }
}

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macros {fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64 fakeram7_256x256 fakeregfile_128x64}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# One file of each cell group at the corner: the kit ships a second, newer SIMPLE library at FF only.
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
read_def $def_file
read_sdc $sdc_file
source $platform/setRC.tcl

# Latency is read without on-chip variation, so that both corners give the tree's own delays. A routed
# layout is extracted with the kit's rules; the placement estimate puts the clock wires about 100 ps late.
unset_timing_derate
set_propagated_clock [all_clocks]
if {[[ord::get_db_block] designIsRouted 0]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef_file [file join [file dirname $def_file] clock_tree_check.$corner.spef]
    if {[info exists ::env(CHECK_OUT)]} { set spef_file [file join $::env(CHECK_OUT) $corner.spef] }
    write_spef $spef_file
    read_spef $spef_file
} else {
    estimate_parasitics -placement
}

# LATENCIES
# Only flops count: the SRAMs are clocked early on purpose and clock gates are not registers of the tree.
set failures {}
set means {}
foreach clock $clocks {
    if {[get_clocks -quiet $clock] eq ""} { cannot_run "the constraints define no clock $clock" }
    set values {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} continue
        set arrival [sta::pin_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            lappend failures "[get_full_name $pin] has no clock arrival"
            continue
        }
        lappend values $arrival
    }
    if {$values eq {}} { cannot_run "no flop is clocked by $clock" }
    set sorted [lsort -real $values]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    dict set means $clock $mean
    puts "FIGURE clock_${clock}_${corner}_flops [llength $values]"
    puts "FIGURE clock_${clock}_${corner}_latency_min_ps [format %.1f $low]"
    puts "FIGURE clock_${clock}_${corner}_latency_mean_ps [format %.1f $mean]"
    puts "FIGURE clock_${clock}_${corner}_latency_max_ps [format %.1f $high]"
    puts "FIGURE clock_${clock}_${corner}_skew_ps [format %.1f [expr {$high - $low}]]"
}

# BALANCE
set difference [expr {abs([dict get $means clk] - [dict get $means axi_clk])}]
puts "FIGURE clock_mean_difference_${corner}_ps [format %.1f $difference]"
if {$difference > $balance_limit_ps} {
    lappend failures "the mean latencies of clk and axi_clk differ by [format %.1f $difference] ps at the $corner corner, above $balance_limit_ps ps"
}
if {$failures eq {}} {
    puts "CHECK clock_tree_$corner PASS"
    exit 0
}
puts "CHECK clock_tree_$corner FAIL: [join [lrange $failures 0 4] {; }]"
exit 1
