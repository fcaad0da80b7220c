source $::env(FLOW_ROOT)/flow/common.tcl
set_thread_count $::env(THREADS)
set start $::env(ECO_START)
set difference $::env(ECO_DIFFERENCE)

read_libraries
read_db $start/archerfish_cpm.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
run_hook estimates
restrict_cells
set block [ord::get_db_block]
set db [ord::get_db]

# Every cell's master and place, to prove at the end that the change moved none.
proc cell_places {} {
    set places {}
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}
set places_before [cell_places]

# TIMING BEFORE
# Every endpoint's setup slack at the slow corner and hold slack at the fast one, and the response's
# paths, on the start's own extraction, to set beside the same reports after the change.
proc timing_reports {when} {
    set folder $::env(FLOW_DIR)/final
    report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -format end \
        -digits 1 > $folder/endpoints_setup_$when.rpt
    report_checks -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -format end \
        -digits 1 > $folder/endpoints_hold_$when.rpt
    set report $folder/response_paths_$when.rpt
    file delete $report
    foreach corner {slow fast} delay {max min} {
        report_checks -path_delay $delay -corner $corner -to [get_pins -of_objects [get_cells $::response_name] -filter "name == D"] \
            -fields {fanout cap slew} -digits 1 >> $report
        report_checks -path_delay $delay -corner $corner -to [get_ports axi_bresp*] -digits 1 >> $report
        if {$when eq "after"} {
            report_checks -path_delay $delay -corner $corner -through [get_nets eco1_*] -digits 1 >> $report
        }
    }
}

# ANCHORS
# The difference's ports are found by register name: the next state of axi_bresp[1], and the inverted
# outputs of the registers that it reads. The database escapes the brackets of bit indices.
proc register {name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "eco1: [llength $found] registers named $name" }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco1: [$inst getName]/$pin has no net" }
    return $net
}

set response [register {registers.axi_bresp[1]}]
set response_name [$response getName]
file mkdir $::env(FLOW_DIR)/final
read_spef $start/archerfish_cpm.spef
time_with_tree
timing_reports before
set port_nets [dict create bresp_next [pin_net $response D]]
set port_places [dict create bresp_next $response bresp_next_eco $response]
foreach {port name} {
    write_index_n[0] registers.write_index[0] write_index_n[1] registers.write_index[1]
    write_index_n[2] registers.write_index[2] write_index_n[3] registers.write_index[3]
    write_state_n[0] registers.write_state[0] write_state_n[1] registers.write_state[1]
} {
    set inst [register $name]
    dict set port_nets $port [pin_net $inst QN]
    dict set port_places $port $inst
}

# DIFFERENCE
# The gates that synthesis made of the change, read from its netlist in order.
set text [read [open $difference]]
set gates {}
foreach {match master name body} [regexp -all -inline {(\w+_ASAP7_75t_R)\s+(\S+)\s*\(([^;]*)\);} $text] {
    set pins {}
    foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
        dict set pins $pin [string trim $net]
    }
    lappend gates [list $name $master $pins]
}
if {![llength $gates]} { error "eco1: no gates in $difference" }
puts "eco1: [llength $gates] gates in the difference"

# SPARES
# A free spare is one whose output drives nothing.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_pin {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} { return $pin }
    }
    error "eco1: [$inst getName] has no output"
}

set free {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {[[output_pin $inst] getNet] ne "NULL"} continue
    dict lappend free [[$inst getMaster] getName] $inst
}

# ROUTING SESSION
# The router follows every connection made from here on. Only the nets whose pins change lose their
# wires, and it builds them again around the rest.
set_layers
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# MAPPING
# Each gate takes the free spare of its kind nearest the mean place of the pins it joins, gates whose
# inputs are all placed first. The nets inside the difference are new.
set net_places {}
dict for {port inst} $port_places { dict set net_places $port [list [centre $inst]] }
set net_of $port_nets
set touched [dict values $port_nets]
set mapping {}
set pending $gates
while {[llength $pending]} {
    set progress 0
    set waiting {}
    foreach gate $pending {
        lassign $gate name master pins
        set points {}
        set ready 1
        dict for {pin net} $pins {
            if {[string match "1'b*" $net]} continue
            set inst_pin [[$::db findMaster $master] findMTerm $pin]
            if {[$inst_pin getIoType] eq "INPUT" && ![dict exists $net_places $net]} { set ready 0 }
            if {[dict exists $net_places $net]} { lappend points {*}[dict get $net_places $net] }
        }
        if {!$ready} { lappend waiting $gate; continue }
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        set best {}
        foreach spare [dict get $free $master] {
            lassign [centre $spare] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$best eq {} || $distance < [lindex $best 1]} { set best [list $spare $distance] }
        }
        if {$best eq {}} { error "eco1: no free spare $master for $name" }
        lassign $best spare distance
        dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $spare]
        lappend mapping [list $name $master [$spare getName] [format %.1f [expr {$distance / 1000.0}]]]
        # Spares and their tie nets are kept from the repairs by dont_touch, which also bars new wiring.
        $spare setDoNotTouch 0
        dict for {pin net} $pins {
            # A pin tied low stays on its cluster's tie, and the set has no tie-high.
            if {$net eq "1'b0"} continue
            if {$net eq "1'b1"} { error "eco1: $name/$pin is tied high, and no spare ties high" }
            if {![dict exists $net_of $net]} {
                set new [odb::dbNet_create $block eco1_[string trim $net _\\]]
                dict set net_of $net $new
                lappend touched $new
            }
            set iterm [$spare findITerm $pin]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                $old setDoNotTouch 0
                $iterm disconnect
                $old setDoNotTouch 1
                lappend touched $old
            }
            $iterm connect [dict get $net_of $net]
            if {[$iterm isOutputSignal]} { dict lappend net_places $net [centre $spare] }
        }
        $spare setDoNotTouch 1
        set progress 1
    }
    if {!$progress} { error "eco1: the difference has a loop or an undriven input" }
    set pending $waiting
}

# The response flop takes the new next state, and the old one now feeds the difference.
set old_next [pin_net $response D]
[$response findITerm D] disconnect
[$response findITerm D] connect [dict get $net_of bresp_next_eco]
foreach entry $mapping { puts "eco1: [lindex $entry 0] ([lindex $entry 1]) on [lindex $entry 2], [lindex $entry 3] um from its pins" }

# FREED CELLS
# A cell whose output now drives nothing is freed, and its inputs go to the nearest spare tie. Nets are
# visited until no more cells are freed.
set ties {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match TIELO* [[$inst getMaster] getName]]} { lappend ties $inst }
}
set freed {}
set pending [lsort -unique $touched]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || $driver eq {} || [llength [$net getBTerms]] || $driver in $freed} continue
    if {![llength [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} continue
    # A freed register keeps its clock, since the tree is kept, and is only reported.
    if {[[$driver getMaster] isSequential]} {
        puts "eco1: [$driver getName] freed, left on its clock with its inputs"
        continue
    }
    lassign [centre $driver] x y
    set nearest [lindex [lsort -real -index 1 [lmap tie $ties {
        list $tie [expr {abs([lindex [centre $tie] 0] - $x) + abs([lindex [centre $tie] 1] - $y)}]
    }]] 0 0]
    set tie_net [[output_pin $nearest] getNet]
    set kept [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    $tie_net setDoNotTouch 0
    foreach iterm [$driver getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        # The net that loses this load may free its own driver in turn.
        set old [$iterm getNet]
        lappend touched $old $tie_net
        lappend pending $old
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
        $iterm connect $tie_net
    }
    $tie_net setDoNotTouch 1
    $driver setDoNotTouch $kept
    lappend freed $driver
    puts "eco1: [$driver getName] freed, its inputs tied to [$nearest getName]"
}
puts "eco1: [llength $freed] cells freed"

# ROUTING
# Antennas are cured with metal alone, since the change may add no cell.
set touched [lsort -unique $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -bridge_antennas \
    -output_drc $::env(FLOW_DIR)/final/drc.rpt
puts "eco1: [llength $touched] nets rerouted by the change: [join [lmap net $touched {$net getName}] {, }]"

# No cell may be added, removed, moved, flipped or resized.
set places_after [cell_places]
set changed 0
dict for {name place} $places_before {
    if {![dict exists $places_after $name] || [dict get $places_after $name] ne $place} {
        puts "eco1: $name changed from $place"
        incr changed
    }
}
incr changed [expr {[dict size $places_after] - [dict size $places_before]}]
if {$changed} { error "eco1: $changed cells were added, removed, moved or resized" }
puts "CHECK eco_cells PASS"

save_stage final

# EXTRACTION
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/final/archerfish_cpm.spef
read_spef $::env(FLOW_DIR)/final/archerfish_cpm.spef
time_with_tree
report_stage final

timing_reports after
