set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Registers at the far end of a memory's pins, with the count of the other ends (ports, tie cells, macros).
proc far_registers {memory pins direction} {
    if {![llength $pins]} { return [list [dict create] 0] }
    if {$direction eq "in"} {
        set ends [get_fanin -to $pins -startpoints_only -flat]
    } else {
        set ends [get_fanout -from $pins -endpoints_only -flat]
    }
    set registers [dict create]
    set others 0
    foreach end $ends {
        if {[get_property $end is_port]} {
            incr others
            continue
        }
        set inst [sta::sta_to_db_inst [$end instance]]
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock]} {
            dict set registers [$inst getName] [centre [$inst getBBox]]
        } elseif {[$inst getName] ne [$memory getName]} {
            incr others
        }
    }
    return [list $registers $others]
}

proc distances {registers x y} {
    set values {}
    dict for {name place} $registers {
        lassign $place register_x register_y
        lappend values [expr {(abs($register_x - $x) + abs($register_y - $y)) / $::microns}]
    }
    return $values
}

proc mean {values} {
    if {![llength $values]} { return 0.0 }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc largest {values} {
    if {![llength $values]} { return 0.0 }
    return [tcl::mathfunc::max {*}$values]
}

# MEMORIES
# Each distance is Manhattan, from the centroid of the memory's connected data and control pins to the centre
# of a register that drives them or takes its read data. Clock pins are left out.
set table [open $out/memories.tsv w]
puts $table [join {memory master pins_x_um pins_y_um drivers drivers_mean_um drivers_max_um other_sources \
    takers takers_mean_um takers_max_um other_sinks} \t]
set memory_lines {}
set kinds [dict create]
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend memories [list [$inst getName] $inst] }
}
if {![llength $memories]} { error "memory distance: the layout holds no macro" }
foreach entry [lsort -dictionary -index 0 $memories] {
    set inst [lindex $entry 1]
    set name [get_full_name [get_cells [$inst getName]]]
    set master [[$inst getMaster] getName]
    set clocks {}
    foreach lib_pin [get_lib_pins $master/*] {
        if {[get_property $lib_pin is_clock]} { lappend clocks [get_name $lib_pin] }
    }

    set inputs {}
    set outputs {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL" || [lsearch -exact $clocks $pin_name] >= 0} continue
        if {[$iterm isInputSignal]} {
            lappend inputs [get_pins $name/$pin_name]
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs [get_pins $name/$pin_name]
        } else {
            continue
        }
        lassign [centre [$iterm getBBox]] pin_x pin_y
        set sum_x [expr {$sum_x + $pin_x}]
        set sum_y [expr {$sum_y + $pin_y}]
    }
    set pin_count [expr {[llength $inputs] + [llength $outputs]}]
    if {!$pin_count} { error "memory distance: $name has no connected data pins" }
    set x [expr {$sum_x / $pin_count}]
    set y [expr {$sum_y / $pin_count}]

    lassign [far_registers $inst $inputs in] drivers other_sources
    lassign [far_registers $inst $outputs out] takers other_sinks
    set to_drivers [distances $drivers $x $y]
    set to_takers [distances $takers $x $y]
    dict lappend kinds $master [list $to_drivers $to_takers]

    set row [list $name $master [format %.2f [expr {$x / $microns}]] [format %.2f [expr {$y / $microns}]] \
        [llength $to_drivers] [format %.1f [mean $to_drivers]] [format %.1f [largest $to_drivers]] $other_sources \
        [llength $to_takers] [format %.1f [mean $to_takers]] [format %.1f [largest $to_takers]] $other_sinks]
    puts $table [join $row \t]
    lappend memory_lines [format "memory %s %s drivers %d mean %.1f max %.1f um takers %d mean %.1f max %.1f um" \
        $name $master [llength $to_drivers] [mean $to_drivers] [largest $to_drivers] \
        [llength $to_takers] [mean $to_takers] [largest $to_takers]]
}
close $table

# BY KIND
# A kind pools the distances of all memories of one master, so a memory with more registers weighs more.
set summary [open $out/summary.txt a]
foreach master [lsort [dict keys $kinds]] {
    set entries [dict get $kinds $master]
    set to_drivers [concat {*}[lmap entry $entries { lindex $entry 0 }]]
    set to_takers [concat {*}[lmap entry $entries { lindex $entry 1 }]]
    puts $summary [format "memory_kind %s memories %d drivers %d mean %.1f max %.1f um takers %d mean %.1f max %.1f um" \
        $master [llength $entries] [llength $to_drivers] [mean $to_drivers] [largest $to_drivers] \
        [llength $to_takers] [mean $to_takers] [largest $to_takers]]
}
foreach line $memory_lines {
    puts $summary $line
}
close $summary
