# SPARE CELLS
# Clusters of spare gates lie on a diamond lattice over the standard-cell rows, and more clusters fill the
# holes that the macros leave, until every row point is within the cover radius of a cluster. The radius
# is 3 um inside the plan's 25 um, because a cluster is 3.4 um wide and the row points are 2 um apart.
set spare_radius 22.0
set spare_masters {
    INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R
    NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R
    AO22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R BUFx2_ASAP7_75t_R TIELOx1_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set cluster_width 0
foreach master $spare_masters {
    incr cluster_width [[$db findMaster $master] getWidth]
}

# STANDARD-CELL AREA AND MACROS
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Each row with the fixed cells in it (taps and end caps), in order along the row.
set rows {}
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach macro $macro_boxes {
        lassign $macro mx0 my0 mx1 my1
        if {[$box xMin] < $mx1 && [$box xMax] > $mx0 && [$box yMin] < $my1 && [$box yMax] > $my0} {
            error "spare_cells: row [$row getName] overlaps a macro"
        }
    }
    lappend rows [list $row_box [$row getOrient] {}]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax]]
}
for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] row_box orient
    lassign $row_box x0 y0 x1 y1
    set blocked {}
    foreach cell $fixed {
        lassign $cell cx0 cy0 cx1
        if {$cy0 == $y0 && $cx1 > $x0 && $cx0 < $x1} { lappend blocked [list $cx0 $cx1] }
    }
    lset rows $index 2 [lsort -integer -index 0 $blocked]
}
puts "spare_cells: [llength $rows] rows, [format %.0f [expr {$row_area / $dbu / $dbu}]] um2,\
    [llength $macro_boxes] macros"

# SLOTS
# A slot is the free stretch of a row nearest a point that a whole cluster fits in.
proc row_at {x y} {
    set index 0
    foreach row $::rows {
        lassign [lindex $row 0] x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return $index }
        incr index
    }
    return -1
}

proc slot_in_row {index x} {
    lassign [lindex $::rows $index] row_box orient blocked
    lassign $row_box x0 y0 x1 y1
    set width $::cluster_width
    set best {}
    foreach direction {1 -1} {
        set start [expr {$x0 + ((min(max($x - $width / 2, $x0), $x1 - $width) - $x0) / $::site_width) * $::site_width}]
        while {$start >= $x0 && $start + $width <= $x1} {
            set clash {}
            foreach cell $blocked {
                lassign $cell cx0 cx1
                if {$cx0 < $start + $width && $cx1 > $start} { set clash $cell; break }
            }
            foreach used [lindex $::used_slots $index] {
                lassign $used ux0 ux1
                if {$ux0 < $start + $width && $ux1 > $start} { set clash $used; break }
            }
            if {$clash eq {}} {
                if {$best eq {} || abs($start + $width / 2 - $x) < abs([lindex $best 0] + $width / 2 - $x)} {
                    set best [list $start $y0 $orient]
                }
                break
            }
            if {$direction > 0} {
                set start [expr {$x0 + (([lindex $clash 1] - $x0 + $::site_width - 1) / $::site_width) * $::site_width}]
            } else {
                set start [expr {$x0 + (([lindex $clash 0] - $width - $x0) / $::site_width) * $::site_width}]
            }
        }
    }
    return $best
}

# CLUSTERS
set clusters {}
set used_slots [lrepeat [llength $rows] {}]

# A point on a row whose stretch there is full looks in the rows above and below.
proc add_cluster {x y} {
    set slot {}
    foreach shift {0 1 -1 2 -2 3 -3 4 -4} {
        set index [row_at $x [expr {$y + $shift * $::row_height}]]
        if {$shift == 0 && $index < 0} { return 0 }
        if {$index >= 0} { set slot [slot_in_row $index $x] }
        if {$slot ne {}} break
    }
    if {$slot eq {}} { return 0 }
    lassign $slot start row_y orient
    set row_slots [lindex $::used_slots $index]
    lappend row_slots [list $start [expr {$start + $::cluster_width}]]
    lset ::used_slots $index $row_slots
    set name spare_[llength $::clusters]
    set tie [odb::dbNet_create $::block ${name}_tie]
    $tie setSigType SIGNAL
    set offset $start
    set kinds {}
    foreach master_name $::spare_masters {
        set master [$::db findMaster $master_name]
        set kind [lindex [split $master_name _] 0]
        dict incr kinds $kind
        set inst [odb::dbInst_create $::block $master ${name}_${kind}_[dict get $kinds $kind]]
        $inst setOrient $orient
        $inst setLocation $offset $row_y
        $inst setPlacementStatus FIRM
        foreach pin [$inst getITerms] {
            if {$master_name eq $::spare_tie} {
                if {[$pin isOutputSignal]} { $pin connect $tie }
            } elseif {[$pin isInputSignal]} {
                $pin connect $tie
            }
        }
        $inst setDoNotTouch 1
        incr offset [$master getWidth]
    }
    $tie setDoNotTouch 1
    lappend ::clusters [list [expr {$start + $::cluster_width / 2}] [expr {$row_y + [$master getHeight] / 2}]]
    return 1
}

# Row points, on every fourth row every 2 um, stand for the cells that a cluster must cover.
set radius [expr {$spare_radius * $dbu}]
set core [$block getCoreArea]
set step [expr {round(2.0 * $dbu)}]
set points {}
foreach row $rows {
    lassign [lindex $row 0] x0 y0 x1 y1
    if {(($y0 - [$core yMin]) / $row_height) % 4 != 0} continue
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
        lappend points [list $x [expr {($y0 + $y1) / 2}]]
    }
}
set uncovered [lrepeat [llength $points] 1]

proc cover {cluster} {
    lassign $cluster cx cy
    set index 0
    foreach point $::points {
        lassign $point x y
        if {abs($cx - $x) + abs($cy - $y) <= $::radius} { lset ::uncovered $index 0 }
        incr index
    }
}

proc gain {cx cy} {
    set count 0
    foreach point $::points flag $::uncovered {
        if {$flag} {
            lassign $point x y
            if {abs($cx - $x) + abs($cy - $y) <= $::radius} { incr count }
        }
    }
    return $count
}

# The lattice points that fall on a row take a cluster first.
set pitch [expr {round($spare_radius * $dbu)}]
for {set j 0} {[$core yMin] + $j * $pitch <= [$core yMax]} {incr j} {
    for {set i [expr {$j % 2}]} {[$core xMin] + $i * $pitch <= [$core xMax]} {incr i 2} {
        if {[add_cluster [expr {[$core xMin] + $i * $pitch}] [expr {[$core yMin] + $j * $pitch}]]} {
            cover [lindex $clusters end]
        }
    }
}
set lattice_clusters [llength $clusters]

# A point left uncovered takes the cluster, among a few places above it and to either side, that covers
# the most points still uncovered. Points below it are covered by then.
set offsets {}
foreach dx {-0.5 0 0.5 1.0} {
    foreach dy {0 0.5 1.0} {
        lappend offsets [list [expr {round($dx * $radius)}] [expr {round($dy * $radius)}]]
    }
}
foreach point $points flag_index [lsearch -all $uncovered *] {
    if {![lindex $uncovered $flag_index]} continue
    lassign $point x y
    set best {}
    set best_gain 0
    foreach offset $offsets {
        lassign $offset dx dy
        set index [row_at [expr {$x + $dx}] [expr {$y + $dy}]]
        if {$index < 0} continue
        set slot [slot_in_row $index [expr {$x + $dx}]]
        if {$slot eq {}} continue
        lassign $slot start row_y
        set cx [expr {$start + $cluster_width / 2}]
        set cy [expr {$row_y + $row_height / 2}]
        if {abs($cx - $x) + abs($cy - $y) > $radius} continue
        set count [gain $cx $cy]
        if {$count > $best_gain} {
            set best [list [expr {$x + $dx}] [expr {$y + $dy}]]
            set best_gain $count
        }
    }
    if {$best eq {} || ![add_cluster {*}$best]} {
        error "spare_cells: no slot for a cluster near ([expr {$x / $dbu}], [expr {$y / $dbu}])"
    }
    cover [lindex $clusters end]
    if {[lindex $uncovered $flag_index]} {
        error "spare_cells: the cluster placed for ([expr {$x / $dbu}], [expr {$y / $dbu}]) does not cover it"
    }
}

global_connect
puts "spare_cells: [llength $clusters] clusters ($lattice_clusters on the lattice),\
    [expr {[llength $clusters] * [llength $spare_masters]}] cells"
