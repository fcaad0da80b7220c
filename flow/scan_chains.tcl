proc plain_name {name} { return [string map {\\ ""} $name] }

# The scan input that a net reaches through buffers and inverters.
proc next_scan_pin {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$pin getMTerm] getName] eq "SI"} { return $pin }
            if {[regexp {^(BUF|INV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
                }
            }
        }
    }
    return ""
}

proc chain_members {index} {
    set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
    set members {}
    while {[set pin [next_scan_pin $net]] ne ""} {
        lappend members [$pin getInst]
        set net [[[$pin getInst] findITerm QN] getNet]
    }
    return $members
}

# The pin that takes a chain's last bit towards its scan output port: the input of the port's own output
# buffer, or the port itself where a flop drives it directly. A buffer between the flop and the port can also
# drive functional loads after repair, so only the port's own driver is moved, never a load on the flop's net.
proc port_input {index} {
    set bterm [$::block findBTerm "scan_out\[$index\]"]
    set net [$bterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return $bterm }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} { return $bterm }
    if {[llength [$net getITerms]] != 1} { return $bterm }
    return [$inst findITerm A]
}

# Buffers left driving nothing after a link moved are taken out, back to the flop that fed them.
proc drop_dangling {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} break
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

# The rectangular slot puts every scan port on the south edge. The placement stage has the floorplan's
# geometry loaded; later stages read its slot from the file, in an interpreter of its own, so that none of
# its names reach the stage's scope.
proc rect_slot {} {
    if {[info exists ::env(DERIVATIVE)] && $::env(DERIVATIVE) ne ""} { return [expr {$::env(DERIVATIVE) eq "rect"}] }
    if {[info exists ::slot]} { return [expr {$::slot eq "rect"}] }
    set geometry [interp create -safe]
    set file [open $::env(FLOW_DIR)/floorplan/geometry.tcl]
    $geometry eval [read $file]
    close $file
    set rect [$geometry eval {expr {[info exists slot] && $slot eq "rect"}}]
    interp delete $geometry
    return $rect
}

proc port_location {name} {
    lassign [[$::block findBTerm $name] getFirstPinLocation] found x y
    return [list $x $y]
}

# Manhattan distances in micrometres from a chain's scan input port to the SI pin of its head, and from the
# QN pin of its tail to its scan output port.
proc end_reach {chain head tail} {
    lassign [port_location "scan_in\[$chain\]"] in_x in_y
    lassign [port_location "scan_out\[$chain\]"] out_x out_y
    lassign [[$head findITerm SI] getAvgXY] found head_x head_y
    lassign [[$tail findITerm QN] getAvgXY] found tail_x tail_y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set head_reach [expr {double(abs($head_x - $in_x) + abs($head_y - $in_y)) / $dbu}]
    set tail_reach [expr {double(abs($tail_x - $out_x) + abs($tail_y - $out_y)) / $dbu}]
    return [list $head_reach $tail_reach]
}
