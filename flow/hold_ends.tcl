source $::env(FLOW_ROOT)/flow/common.tcl
set_thread_count $::env(THREADS)
load_stage final
read_spef $::env(FLOW_DIR)/final/archerfish_cpm.spef
set block [ord::get_db_block]

# ENDPOINTS
# A macro's clock pins are those its Liberty view marks as clocks: clk on the SRAMs, rclk and wclk on a
# register file.
proc clock_pins {master} {
    if {![info exists ::clock_pins($master)]} {
        set ::clock_pins($master) {}
        foreach lib_pin [get_lib_pins $master/*] {
            if {[get_property $lib_pin is_clock]} { lappend ::clock_pins($master) [get_name $lib_pin] }
        }
        set ::clock_pins($master) [lsort -unique $::clock_pins($master)]
        if {$::clock_pins($master) eq {}} { error "hold ends: $master has no clock pin" }
    }
    return $::clock_pins($master)
}

proc data_pins {inst} {
    set name [get_full_name [get_cells [$inst getName]]]
    set clocks [clock_pins [[$inst getMaster] getName]]
    set pins {}
    foreach pin [$inst getITerms] {
        set pin_name [[$pin getMTerm] getName]
        if {[$pin isInputSignal] && [lsearch -exact $clocks $pin_name] < 0 && [$pin getNet] ne "NULL"} {
            lappend pins [get_pins "$name/$pin_name"]
        }
    }
    return $pins
}

set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macro_pins {*}[data_pins $inst]
}
set scan_pins [get_pins -hierarchical */SI]
if {![llength $macro_pins] || ![llength $scan_pins]} { error "hold ends: no macro or scan input pins" }

proc worst_hold {pins corner} {
    set worst ""
    foreach pin $pins {
        set path [find_timing_paths -path_delay min -to $pin -corner $corner]
        if {$path eq ""} continue
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $path] }
    }
    if {$worst eq ""} { error "hold ends: no timed path at $corner" }
    return $worst
}

proc report_worst {label pins} {
    foreach corner {fast slow} {
        lassign [worst_hold $pins $corner] slack path
        puts [format "HOLD_ENDS %s %s %.1f ps at %s from %s" $label $corner $slack \
            [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    }
}

# Each macro's worst hold at both corners, with the lead that its clock has over the register that
# launches that path: the early clock arrival at the register less the one at the macro.
proc early_clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(\w+ \^\) r ([-\d.]+):} $text -> early]} { error "hold ends: no clock arrival at [get_full_name $pin]" }
    return $early
}

# The lead is taken at the macro clock pin that the worst end is timed against, since a register file's
# two ports have a clock pin each.
proc capture_clock_pin {name end} {
    set clocks [clock_pins [get_property [get_cells $name] ref_name]]
    if {[llength $clocks] == 1} { return [get_pins $name/[lindex $clocks 0]] }
    foreach clock $clocks {
        if {[llength [get_timing_edges -from [get_pins $name/$clock] -to $end]]} { return [get_pins $name/$clock] }
    }
    error "hold ends: no clock pin of $name times [get_full_name $end]"
}

proc report_macros {} {
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [get_full_name [get_cells [$inst getName]]]
        set pins [data_pins $inst]
        set line [format "HOLD_MACRO %s" $name]
        foreach corner {fast slow} {
            lassign [worst_hold $pins $corner] slack path
            set start [get_property $path startpoint]
            if {[string first / [get_full_name $start]] < 0} {
                append line [format " %s %.1f ps from port %s" $corner $slack [get_full_name $start]]
                continue
            }
            set clock_pin [get_pins [regsub {/[^/]+$} [get_full_name $start] /CLK]]
            if {![llength $clock_pin]} { error "hold ends: no CLK pin beside [get_full_name $start]" }
            set macro_clock [capture_clock_pin $name [get_property $path endpoint]]
            set lead [expr {[early_clock_arrival $clock_pin $corner] - [early_clock_arrival $macro_clock $corner]}]
            append line [format " %s %.1f ps lead %.1f ps from %s" $corner $slack $lead [get_full_name $start]]
        }
        puts $line
    }
}

# Macro inputs are judged in func and scan inputs in shift, a session each, with the mode's
# constraints read again once the tree counts.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
switch $::env(HOLD_ENDS) {
    macro_inputs { report_worst macro_inputs $macro_pins; report_macros }
    scan_inputs { report_worst scan_inputs $scan_pins }
    default { error "hold ends: HOLD_ENDS must be macro_inputs or scan_inputs" }
}
