# BROADCAST PLACEMENT
# The corner stage of the broadcast goes to the inner corner of the L and each group stage to the middle of
# its share of the east leg, before global placement, which then draws each group's lanes around it. The
# registers are released for legalization afterwards.
source $::env(FLOW_DIR)/floorplan/geometry.tcl

proc place_cluster {insts x y} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set count [llength $insts]
    set columns [expr {max(1, int(ceil(sqrt($count))))}]
    set index 0
    foreach inst $insts {
        set column [expr {$index % $columns}]
        set row [expr {$index / $columns}]
        $inst setLocation [expr {round(($x + $column * 1.3) * $dbu)}] [expr {round(($y + $row * 0.27) * $dbu)}]
        $inst setPlacementStatus FIRM
        incr index
    }
}

# Patterns are regular expressions on the instance names with their escapes removed.
proc registers_matching {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} { lappend found $inst }
    }
    return $found
}

# In the rectangular slot the first stage goes to the broadcast point beside the calibration memories, and
# the group stages to the middles of equal bands of the lane box, cut across its longer side.
set broadcast_registers {}
lassign $core_box core_x0 core_y0 core_x1 core_y1
if {[llength $corner]} {
    lassign $corner corner_x corner_y
    set first_point [list [expr {$corner_x + 2}] [expr {$corner_y - 8}]]
    set lane_box [list $corner_x $core_y0 $core_x1 $corner_y]
} else {
    set first_point $broadcast_point
}
set corner_stage [registers_matching $::env(CORNER_STAGE_PATTERN)]
if {![llength $corner_stage]} { error "broadcast: no register matches $::env(CORNER_STAGE_PATTERN)" }
place_cluster $corner_stage {*}$first_point
lappend broadcast_registers {*}$corner_stage

set group 0
while {[llength [set stage [registers_matching [format $::env(GROUP_STAGE_PATTERN) $group]]]]} {
    incr group
    lappend group_stages $stage
}
if {!$group} { error "broadcast: no register matches [format $::env(GROUP_STAGE_PATTERN) 0]" }
lassign $lane_box lane_x0 lane_y0 lane_x1 lane_y1
set band [expr {($lane_x1 - $lane_x0) / $group}]
set index 0
foreach stage $group_stages {
    if {[llength $corner] || $lane_x1 - $lane_x0 >= $lane_y1 - $lane_y0} {
        set x [expr {$lane_x0 + ($index + 0.5) * $band}]
        set y [expr {($lane_y0 + $lane_y1) / 2}]
    } else {
        set x [expr {($lane_x0 + $lane_x1) / 2}]
        set y [expr {$lane_y1 - ($index + 0.5) * ($lane_y1 - $lane_y0) / $group}]
    }
    place_cluster $stage $x $y
    lappend broadcast_registers {*}$stage
    incr index
}
puts "broadcast: [llength $corner_stage] corner registers, $group group stages"
