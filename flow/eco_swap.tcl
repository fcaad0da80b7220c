source $::env(FLOW_ROOT)/flow/common.tcl
set_thread_count $::env(THREADS)

# ECO ON THE ROUTED LAYOUT
# The final stage's layout with the cells of ECO_SWAPS given new masters. Each new master must have the
# old one's size, site, pins, pin shapes and obstructions, so that no place, wire or fill changes and the
# routing stays as the router left it. Every cell's place is compared before and after, and the stage's DEF
# is compared with the final stage's by flow/eco_compare.py. The sinks of each swapped cell's output are
# timed before and after on extracted wires.
load_stage final
read_spef $::env(FLOW_DIR)/final/archerfish_cpm.spef
time_with_tree
set block [ord::get_db_block]
set db [ord::get_db]
set folder $::env(FLOW_DIR)/eco
file mkdir $folder

proc fail {message} {
    puts "ECO FAIL: $message"
    exit 1
}

# Lines of the swap list: an instance and its new master; '#' starts a comment.
proc read_swaps {file} {
    set swaps {}
    set channel [open $file]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        set line [string trim [lindex [split $line "#"] 0]]
        if {$line eq ""} continue
        if {[llength $line] != 2} { fail "$file line $number: wanted an instance and a master, got '$line'" }
        lappend swaps $line
    }
    close $channel
    if {[llength $swaps] == 0} { fail "$file lists no swap" }
    return $swaps
}

# What a master offers a placed, routed cell: size, site, each pin's direction and shapes, and obstructions.
proc footprint {master} {
    set shape {}
    lappend shape [$master getWidth] [$master getHeight] [[$master getSite] getName]
    foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend shape [list [$mterm getName] [$mterm getIoType] [$mterm getSigType] [lsort $boxes]]
    }
    # The threshold flavours differ in their implant layers alone, so an obstruction on a layer that is neither
    # routed nor cut counts by its box.
    set obstructions {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        set name implant
        if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} { set name [$layer getName] }
        lappend obstructions [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend shape [lsort $obstructions]
    return $shape
}

proc cell_places {} {
    set places {}
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $places
}

# Each sink of a swapped cell's output: its clock arrival at the slow corner, and the worst setup (slow)
# and hold (fast) slack of the paths that it launches and of those that it captures.
proc path_slack {args} {
    set path [lindex [find_timing_paths {*}$args -group_path_count 1] 0]
    if {$path eq ""} { return none }
    return [format %.1f [get_property $path slack]]
}

proc sink_report {swaps when} {
    set report [open $::folder/sinks_$when.rpt w]
    foreach swap $swaps {
        set inst [$::block findInst [lindex $swap 0]]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach sink [[$iterm getNet] getITerms] {
                if {[$sink isOutputSignal]} continue
                set pin [get_pins [$sink getName]]
                set cell [get_cells [[$sink getInst] getName]]
                set line "SINK [$sink getName] arrival_slow_ps [format %.1f [get_property $pin arrival_max_rise]]"
                foreach delay {max min} corner {slow fast} {
                    append line " launch_${delay}_ps [path_slack -path_delay $delay -corner $corner -from $pin]"
                    append line " capture_${delay}_ps [path_slack -path_delay $delay -corner $corner -to $cell]"
                }
                puts $report $line
            }
        }
    }
    close $report
}

# CHECKS BEFORE THE SWAPS
set swaps [read_swaps $::env(ECO_SWAPS)]
foreach swap $swaps {
    lassign $swap name new_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "no instance $name" }
    set new [$db findMaster $new_name]
    if {$new eq "NULL"} { fail "no master $new_name" }
    set old [$inst getMaster]
    if {[$old getName] eq $new_name} { fail "$name is already a $new_name" }
    if {[footprint $old] ne [footprint $new]} {
        fail "$new_name differs from $name's master [$old getName] in size, site, pins or obstructions"
    }
}
set places_before [cell_places]
sink_report $swaps before

# SWAPS
foreach swap $swaps {
    lassign $swap name new_name
    set inst [$block findInst $name]
    set old_name [[$inst getMaster] getName]
    if {![$inst swapMaster [$db findMaster $new_name]]} { fail "the swap of $name to $new_name was refused" }
    puts "ECO swap $name $old_name -> $new_name"
}

# CHECKS AFTER THE SWAPS
if {[cell_places] ne $places_before} { fail "a cell moved" }
check_placement
save_stage eco
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $folder/archerfish_cpm.spef
read_spef $folder/archerfish_cpm.spef
time_with_tree
sink_report $swaps after
report_stage eco
puts "ECO PASS: [llength $swaps] cells swapped, no cell moved"
