# SCAN CHAIN ORDER
# The chains are stitched by location before the tree exists, so a shift step often goes from an early leaf
# to a later one and fails hold at the fast corner. Once the tree is built, each chain's own flops are put in
# a new order: flops of one leaf stay together, and a step between leaves goes to a leaf clocked no later than
# the launching one plus the allowance below.
#
# On one leaf the SI hold slack at the fast corner measured 15 ps at worst and 17 ps at the first percentile
# (estimated wires, before repair). A step to another leaf at the same arrival loses the reconvergence credit
# of the branch below the common point, about 6 ps, and repair keeps a 5 ps hold margin. That leaves about
# 6 ps, and half of it is taken so that setup repair, which speeds up the links, keeps the step clear.
set order_allowance 3.0

# Leaf groups are taken latest first and cut into tiers no wider than the allowance. Each tier runs along
# the band, east and west in turn (north and south in the rectangular slot, whose bands stand upright),
# with the groups of one branch of the tree together. Single groups are then moved wherever they shorten
# the links without breaking the allowance. Sorting on arrival alone would cross the band once a group.
#
# A step between leaves whose common clock net lies three or more buffers up loses most of the reconvergence
# credit and failed hold after routing in one case of six, and in two of three where the common net lay six or
# more up. Such steps are therefore charged as extra wire, in micrometres, for each of these
# levels at which the two leaves part.
set branch_levels {2 5}
set branch_charges {20 60}

source $::env(FLOW_ROOT)/flow/scan_chains.tcl
set upright_bands [rect_slot]

proc pin_location {pin} {
    lassign [$pin getAvgXY] found x y
    return [list $x $y]
}

# Link wire in micrometres, from each QN pin to the next SI pin.
proc link_wire {members} {
    set total 0
    for {set k 1} {$k < [llength $members]} {incr k} {
        lassign [pin_location [[lindex $members [expr {$k - 1}]] findITerm QN]] x0 y0
        lassign [pin_location [[lindex $members $k] findITerm SI]] x1 y1
        incr total [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return [expr {double($total) / $::dbu}]
}

proc leaf_of {inst} { return [[[$inst findITerm CLK] getNet] getName] }

# The clock nets at the branch levels above a leaf, walking up through buffers, inverters and clock gates.
proc clock_branches {net} {
    set found {}
    for {set level 1} {$level <= [lindex $::branch_levels end]} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            set pin [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { set net [$pin getNet] }
        }
        if {$level in $::branch_levels} { lappend found [$net getName] }
    }
    return $found
}

# Steps onto a different leaf that arrives later than the launching leaf by more than the allowance.
proc later_steps {members} {
    global group_arrival
    set count 0
    for {set k 1} {$k < [llength $members]} {incr k} {
        set from [leaf_of [lindex $members [expr {$k - 1}]]]
        set to [leaf_of [lindex $members $k]]
        if {$from ne $to && $group_arrival($to) - $group_arrival($from) > $::order_allowance} { incr count }
    }
    return $count
}

# Link cost between two groups: their distance plus the charge for each branch level at which they part.
proc link_cost {from to} {
    global group_x group_y group_branches charge
    if {$from eq "" || $to eq ""} { return 0 }
    set cost [expr {abs($group_x($from) - $group_x($to)) + abs($group_y($from) - $group_y($to))}]
    foreach near $group_branches($from) far $group_branches($to) extra $charge {
        if {$near ne $far} { set cost [expr {$cost + $extra}] }
    }
    return $cost
}

# A group's place along its band
proc along {group} {
    if {$::upright_bands} { return $::group_y($group) }
    return $::group_x($group)
}

proc fits {from to} {
    global group_arrival
    if {$from eq "" || $to eq ""} { return 1 }
    return [expr {$group_arrival($to) - $group_arrival($from) <= $::order_allowance}]
}

# Moves single groups to the place in the sequence where they cost least, as long as every step they leave
# or join stays within the allowance.
proc shorten {sequence} {
    for {set pass 0} {$pass < 4} {incr pass} {
        set moved 0
        for {set i 0} {$i < [llength $sequence]} {incr i} {
            set group [lindex $sequence $i]
            set before [expr {$i > 0 ? [lindex $sequence [expr {$i - 1}]] : ""}]
            set after [lindex $sequence [expr {$i + 1}]]
            if {![fits $before $after]} continue
            set saved [expr {[link_cost $before $group] + [link_cost $group $after] - [link_cost $before $after]}]
            set rest [lreplace $sequence $i $i]
            set best -1
            set best_gain 0
            set u ""
            set j 0
            foreach v [concat $rest [list ""]] {
                if {[fits $u $group] && [fits $group $v]} {
                    set gain [expr {$saved - [link_cost $u $group] - [link_cost $group $v] + [link_cost $u $v]}]
                    if {$gain > $best_gain} {
                        set best_gain $gain
                        set best $j
                    }
                }
                set u $v
                incr j
            }
            if {$best >= 0} {
                set sequence [linsert $rest $best $group]
                incr moved
            }
        }
        if {!$moved} break
    }
    return $sequence
}

# TREE TIMING
estimate_parasitics -placement
time_with_tree
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set charge [lmap extra $branch_charges { expr {$extra * $dbu} }]

# Fast-corner arrival at every register clock pin in picoseconds, from the sign-off helper that the
# constraints source. The slow corner's leaf arrivals follow the fast ones closely, and on one leaf its SI hold
# slack is 40 ps or more, so the order goes by the fast corner alone.
set flop_arrival {}
foreach clock {clk axi_clk} {
    dict for {pin latency} [dict get [::clock_arrival::sinks $clock] fast] {
        dict set flop_arrival [file dirname [get_full_name $pin]] $latency
    }
}

# REORDER AND RESTITCH
set totals {flops 0 groups 0 later_before 0 later_after 0 wire_before 0.0 wire_after 0.0 dropped 0}
for {set chain 0} {$chain < 16} {incr chain} {
    set members [chain_members $chain]

    # Leaf groups with their mean arrival and centre. A leaf with no flop that the helper lists takes the
    # chain's mean.
    array unset group_flops
    array unset group_x
    array unset group_y
    array unset group_arrival
    array unset group_branches
    set leaf_arrival {}
    foreach inst $members {
        set leaf [leaf_of $inst]
        lappend group_flops($leaf) $inst
        set name [plain_name [$inst getName]]
        if {[dict exists $flop_arrival $name]} {
            dict lappend leaf_arrival $leaf [dict get $flop_arrival $name]
        }
    }
    set known [concat {*}[dict values $leaf_arrival]]
    set chain_mean [expr {[tcl::mathop::+ {*}$known] / [llength $known]}]
    foreach leaf [array names group_flops] {
        if {[dict exists $leaf_arrival $leaf]} {
            set values [dict get $leaf_arrival $leaf]
            set group_arrival($leaf) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        } else {
            set group_arrival($leaf) $chain_mean
        }
        set sum_x 0
        set sum_y 0
        foreach inst $group_flops($leaf) {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set group_x($leaf) [expr {$sum_x / [llength $group_flops($leaf)]}]
        set group_y($leaf) [expr {$sum_y / [llength $group_flops($leaf)]}]
        set group_branches($leaf) [clock_branches [[[lindex $group_flops($leaf) 0] findITerm CLK] getNet]]
    }

    # Tiers, latest first, each along the band in turn
    set ranked [lmap entry [lsort -real -decreasing -index 0 \
        [lmap leaf [array names group_flops] { list $group_arrival($leaf) $leaf }]] { lindex $entry 1 }]
    set sequence {}
    set tier {}
    set east 1
    foreach leaf [concat $ranked [list ""]] {
        if {$leaf eq "" || ([llength $tier] && $group_arrival([lindex $tier 0]) - $group_arrival($leaf) > $order_allowance)} {
            set placed [lsort -command {apply {{a b} { expr {[along $a] - [along $b]} }}} $tier]
            for {set level 0} {$level < [llength $branch_levels]} {incr level} {
                set centre {}
                foreach group $tier { dict lappend centre [lindex $group_branches($group) $level] [along $group] }
                set centre [dict map {branch xs} $centre { expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])} }]
                set placed [lmap entry [lsort -real -index 0 [lmap group $placed {
                    list [dict get $centre [lindex $group_branches($group) $level]] $group
                }]] { lindex $entry 1 }]
            }
            if {!$east} { set placed [lreverse $placed] }
            lappend sequence {*}$placed
            set east [expr {!$east}]
            set tier {}
        }
        if {$leaf ne ""} { lappend tier $leaf }
    }
    set sequence [shorten $sequence]

    # Flops of a group run in the direction from the group before to the group after
    set order {}
    set last [expr {[llength $sequence] - 1}]
    for {set k 0} {$k <= $last} {incr k} {
        set group [lindex $sequence $k]
        set before [lindex $sequence [expr {max($k - 1, 0)}]]
        set after [lindex $sequence [expr {min($k + 1, $last)}]]
        set dx [expr {$group_x($after) - $group_x($before)}]
        set dy [expr {$group_y($after) - $group_y($before)}]
        set placed [lmap inst $group_flops($group) {
            lassign [$inst getLocation] x y
            list [expr {$x * $dx + $y * $dy}] $inst
        }]
        lappend order {*}[lmap entry [lsort -integer -index 0 $placed] { lindex $entry 1 }]
    }
    if {[llength $order] != [llength $members] || [lsort $order] ne [lsort $members]} {
        error "scan order: chain $chain lost flops in the new order"
    }

    # Restitch. Only SI pins and the scan output buffer move, so every functional load stays where it is.
    set wire_before [link_wire $members]
    set later_before [later_steps $members]
    set out_pin [port_input $chain]
    set old_nets [list [$out_pin getNet]]
    set old_before {}
    set before ""
    foreach inst $members {
        dict set old_before $inst $before
        set before $inst
    }
    set previous [[[lindex $members 0] findITerm SI] getNet]
    set before ""
    foreach inst $order {
        set pin [$inst findITerm SI]
        if {[dict get $old_before $inst] ne $before} {
            lappend old_nets [$pin getNet]
            $pin disconnect
            $pin connect $previous
        }
        set previous [[$inst findITerm QN] getNet]
        set before $inst
    }
    if {[lindex $order end] ne [lindex $members end]} {
        $out_pin disconnect
        $out_pin connect $previous
    } else {
        set old_nets [lrange $old_nets 1 end]
    }
    set count_before [llength [$block getInsts]]
    foreach net $old_nets { drop_dangling $net }
    set dropped [expr {$count_before - [llength [$block getInsts]]}]

    set check [chain_members $chain]
    if {$check ne $order} { error "scan order: chain $chain does not read back in its new order" }
    set wire_after [link_wire $order]
    set later_after [later_steps $order]
    puts [format "scan order: chain %d, %d flops, %d leaf groups, %d later steps (%d before), link wire %.0f um (%.0f um before), %d buffers dropped" \
        $chain [llength $order] [llength $sequence] $later_after $later_before $wire_after $wire_before $dropped]
    foreach {key value} [list flops [llength $order] groups [llength $sequence] later_before $later_before \
        later_after $later_after wire_before $wire_before wire_after $wire_after dropped $dropped] {
        dict set totals $key [expr {[dict get $totals $key] + $value}]
    }
}
puts [format "scan order: all chains, %d flops, %d leaf groups, %d later steps (%d before), link wire %.0f um (%.0f um before), %d buffers dropped" \
    {*}[lmap key {flops groups later_after later_before wire_after wire_before dropped} { dict get $totals $key }]]
