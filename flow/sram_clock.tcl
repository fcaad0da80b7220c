# SRAM CLOCK ARRIVAL
# Each macro is clocked ahead of the registers that drive its inputs, by at least sram_lead at the fast
# corner, so that their clock-to-output covers the macro's 50 ps hold without delay cells. The macro's
# clock is taken from the tree net that is common to those registers' leaves, or from a net further up
# where that is not early enough, and never from outside the subtree of its own clock gate. A small buffer
# taps the tree net, so that the registers below it see little extra load, and a strong one halfway to
# the macro drives the rest of the wire. The list may also name one cell, which then taps and drives.
#
# Cells tried on whole layouts (release 1.1 record): BUFx4 and BUFx12f cost the most standard-cell power,
# in the drive's own share; one BUFx6f at the tap loaded the tree net, so the registers below it came
# later and about 350 more hold buffers went on their data inputs; BUFx4 and BUFx4 left the macros short
# of lead (884 buffers at their inputs). BUFx2 and BUFx6f left 26.
set sram_lead 45.0
set sram_clock_cells {BUFx2_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set sram_clock_steps 8

proc is_buffer {inst} {
    return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# Registers that reach a macro's inputs through buffers and inverters.
proc launch_registers {macro} {
    set found {}
    foreach pin [$macro getITerms] {
        if {![$pin isInputSignal] || [[$pin getMTerm] getName] in {clk rclk wclk}} continue
        set pending [list [$pin getNet]]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if {$net eq "NULL"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            if {[[$inst getMaster] isSequential]} {
                dict set found [$inst getName] $inst
            } elseif {[is_buffer $inst]} {
                lappend pending [[$inst findITerm A] getNet]
            }
        }
    }
    return [dict values $found]
}

# Tree nets from a net up to the root of its subtree, through buffers and clock gates.
proc tree_path {net root} {
    set path [list $net]
    while {$net ne $root} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return {} }
        set inst [$driver getInst]
        if {[is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return {}
        }
        lappend path $net
    }
    return $path
}

proc early_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-\d.]+):} $text -> early]} { error "sram clock: no clk arrival at [get_full_name $pin]" }
    return $early
}

# A register file's two clock pins share one net, and the later of them counts.
proc macro_arrival {macro corner} {
    set arrival -inf
    foreach pin [sram_clock_pins $macro] {
        set arrival [expr {max($arrival, [early_arrival [sta_pin $macro [[$pin getMTerm] getName]] $corner])}]
    }
    return $arrival
}

# The buffer sits at the pin of its tree net nearest the macro, so that the tree net gains only a short
# branch and the long wire to the macro is the buffer's own.
proc place_beside {buffer net x y} {
    set best inf
    foreach pin [$net getITerms] {
        if {[$pin getInst] eq $buffer} continue
        lassign [$pin getAvgXY] found px py
        if {!$found} continue
        set gap [expr {abs($px - $x) + abs($py - $y)}]
        if {$gap < $best} {
            set best $gap
            lassign [list $px $py] bx by
        }
    }
    if {$best == inf} { error "sram clock: net [$net getName] has no placed pin" }
    $buffer setLocation [expr {int($bx)}] [expr {int($by)}]
    $buffer setPlacementStatus PLACED
}

proc place_between {buffer from x y} {
    lassign [$from getLocation] fx fy
    $buffer setLocation [expr {int(($fx + $x) / 2)}] [expr {int(($fy + $y) / 2)}]
    $buffer setPlacementStatus PLACED
}

proc sta_pin {inst name} {
    return [get_pins "[get_full_name [get_cells [$inst getName]]]/$name"]
}

# CANDIDATE NETS
# The candidates run from the nearest net of the macro's own gate subtree that is common to all of its
# register leaves up to that subtree's root. A macro without registers in the subtree starts from the
# leaf of its nearest flop.
set sram_candidates {}
set sram_registers {}
dict for {name root_name} $sram_clocks {
    set macro [$block findInst $name]
    set root [$block findNet $root_name]
    set paths {}
    set registers [launch_registers $macro]
    foreach inst $registers {
        set path [tree_path [[$inst findITerm CLK] getNet] $root]
        if {[llength $path]} { lappend paths $path }
    }
    if {![llength $paths]} {
        lassign [[lindex [sram_clock_pins $macro] 0] getAvgXY] found x y
        set best_distance inf
        foreach net [tree_nets $root] {
            foreach pin [$net getITerms] {
                set inst [$pin getInst]
                if {![[$inst getMaster] isSequential] || [$pin getMTerm] eq "NULL" || [[$pin getMTerm] getName] ne "CLK"} continue
                if {[set gap [distance $inst $x $y]] < $best_distance} {
                    set best_distance $gap
                    set paths [list [tree_path $net $root]]
                    set nearest $inst
                }
            }
        }
    }
    if {![llength $registers]} { set registers [list $nearest] }

    # Nets below another clock gate would put the macro behind that gate, so they are never candidates.
    set subtree [tree_nets $root]
    set common {}
    foreach net [lindex $paths 0] {
        set shared [expr {$net in $subtree}]
        foreach path $paths { if {$net ni $path} { set shared 0; break } }
        if {$shared} { lappend common $net }
    }
    dict set sram_candidates $name $common
    dict set sram_registers $name $registers
}

# JOIN AND MOVE UP
# Every macro is joined at its first candidate, and those still late by the fast corner's timing move up
# one net at a time.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set sram_level {}
set index 0
dict for {name common} $sram_candidates {
    set macro [$block findInst $name]
    lassign [[lindex [sram_clock_pins $macro] 0] getAvgXY] found x y
    set input_net [lindex $common 0]
    set buffers {}
    foreach cell $sram_clock_cells suffix [lrange {tap drive} 0 [llength $sram_clock_cells]-1] {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "clkbuf_sram_${index}_$suffix"]
        if {$suffix eq "tap"} {
            place_beside $buffer [lindex $common 0] $x $y
        } else {
            place_between $buffer [lindex $buffers 0] $x $y
        }
        set net [odb::dbNet_create $block "clknet_sram_${index}_$suffix"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $input_net
        [$buffer findITerm Y] connect $net
        set input_net $net
        lappend buffers $buffer
    }
    foreach pin [sram_clock_pins $macro] { $pin connect $input_net }
    dict set sram_level $name 0
    dict set sram_buffers $name $buffers
    incr index
}

# Each step times the layout and moves every macro that is still short of the lead one net up. A macro
# at the top of its subtree goes back to the net that gave it the largest lead, since a higher net is
# not always an earlier one once the wire to the macro is counted.
set sram_done {}
set sram_best {}
for {set step 0} {$step <= $sram_clock_steps + 1} {incr step} {
    estimate_parasitics -placement
    time_with_tree
    set moved 0
    dict for {name common} $sram_candidates {
        if {[dict exists $sram_done $name]} continue
        set macro [$block findInst $name]
        set register_arrival inf
        foreach inst [dict get $sram_registers $name] {
            set register_arrival [expr {min($register_arrival, [early_arrival [sta_pin $inst CLK] fast])}]
        }
        set lead [expr {$register_arrival - [macro_arrival $macro fast]}]
        set level [dict get $sram_level $name]
        if {![dict exists $sram_best $name] || $lead > [lindex [dict get $sram_best $name] 1]} {
            dict set sram_best $name [list $level $lead]
        }
        lassign [dict get $sram_best $name] best_level best_lead
        if {$lead >= $sram_lead || $step >= $sram_clock_steps || ($level + 1 >= [llength $common] && $level == $best_level)} {
            dict set sram_done $name 1
            set slow_arrival inf
            foreach inst [dict get $sram_registers $name] {
                set slow_arrival [expr {min($slow_arrival, [early_arrival [sta_pin $inst CLK] slow])}]
            }
            set slow_lead [expr {$slow_arrival - [macro_arrival $macro slow]}]
            puts [format "sram clock: %s %.1f ps ahead of its %d registers at fast and %.1f ps at slow, %d nets above their common leaf net" \
                [string map {\\ ""} $name] $lead [llength [dict get $sram_registers $name]] $slow_lead $level]
            continue
        }
        set level [expr {$level + 1 < [llength $common] ? $level + 1 : $best_level}]
        dict set sram_level $name $level
        lassign [dict get $sram_buffers $name] tap drive
        lassign [[lindex [sram_clock_pins $macro] 0] getAvgXY] found x y
        [$tap findITerm A] disconnect
        place_beside $tap [lindex $common $level] $x $y
        if {$drive ne ""} { place_between $drive $tap $x $y }
        [$tap findITerm A] connect [lindex $common $level]
        incr moved
    }
    if {!$moved} break
}

# GATE CHECK
# Each macro must keep exactly the clock gate that the netlist gave it, so its clock is traced back
# through buffers to the net it was taken from.
proc check_sram_gates {} {
    dict for {name root_name} $::sram_clocks {
        set root [$::block findNet $root_name]
        set pins [sram_clock_pins [$::block findInst $name]]
        set net [[lindex $pins 0] getNet]
        foreach pin $pins {
            if {[$pin getNet] ne $net} {
                set message "[string map {\\ ""} $name] has its clock pins on different nets"
                puts "CHECK sram_gates FAIL: $message"
                error "sram clock: $message"
            }
        }
        while {$net ne $root} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
                set message "[string map {\\ ""} $name] is no longer clocked from [string map {\\ ""} $root_name]"
                puts "CHECK sram_gates FAIL: $message"
                error "sram clock: $message"
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }
    puts "CHECK sram_gates PASS"
}
check_sram_gates
