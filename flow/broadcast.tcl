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

set broadcast_registers {}
lassign $corner corner_x corner_y
set corner_stage [registers_matching $::env(CORNER_STAGE_PATTERN)]
if {![llength $corner_stage]} { error "broadcast: no register matches $::env(CORNER_STAGE_PATTERN)" }
place_cluster $corner_stage [expr {$corner_x + 2}] [expr {$corner_y - 8}]
lappend broadcast_registers {*}$corner_stage

lassign $core_box core_x0 core_y0 core_x1 core_y1
set group 0
while {[llength [set stage [registers_matching [format $::env(GROUP_STAGE_PATTERN) $group]]]]} {
    incr group
    lappend group_stages $stage
}
if {!$group} { error "broadcast: no register matches [format $::env(GROUP_STAGE_PATTERN) 0]" }
set band [expr {($core_x1 - $corner_x) / $group}]
set index 0
foreach stage $group_stages {
    place_cluster $stage [expr {$corner_x + ($index + 0.5) * $band}] [expr {($core_y0 + $corner_y) / 2}]
    lappend broadcast_registers {*}$stage
    incr index
}
puts "broadcast: [llength $corner_stage] corner registers, $group group stages"
