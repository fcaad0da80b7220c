source $::env(FLOW_ROOT)/flow/common.tcl
set_thread_count $::env(THREADS)
load_stage place
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well apart from their registers. Their
# clock pins are taken off before the tree is built and joined afterwards by flow/sram_clock.tcl. A register
# file has a read and a write clock pin on one gated net, and both are taken off and joined together.
proc sram_clock_pins {inst} {
    set pins {}
    foreach name {clk rclk wclk} {
        set pin [$inst findITerm $name]
        if {$pin ne "NULL"} { lappend pins $pin }
    }
    return $pins
}

set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins [sram_clock_pins $inst]
    set net [[lindex $pins 0] getNet]
    if {[llength [$net getITerms]] < 3} continue
    foreach pin $pins {
        if {[$pin getNet] ne $net} { error "sram clock: [$inst getName] has its clock pins on different nets" }
    }
    dict set sram_clocks [$inst getName] [$net getName]
    foreach pin $pins { $pin disconnect }
}

# CLOCK TREE
# The tree is built from LVT buffers, whose shorter delay keeps the insertion delay, and with it the
# derated part of every clock path, small.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_size 24 -sink_clustering_max_diameter 40

proc tree_nets {root} {
    set found [list $root]
    set index 0
    while {$index < [llength $found]} {
        set net [lindex $found $index]
        incr index
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found [$out getNet] }
            }
        }
    }
    return $found
}

proc distance {inst x y} {
    lassign [$inst getLocation] ix iy
    return [expr {abs($ix - $x) + abs($iy - $y)}]
}

repair_clock_nets

# The tree is built on M5's wire values. From here on its wires are estimated on their own routing layers
# with the extraction rules, as in the later stages, so that balance, chain ends and repair see the
# latencies that extraction will give. On M5 values the clk tree read 40 ps later.
run_hook estimates
set_layers

source $::env(FLOW_ROOT)/flow/sram_clock.tcl
source $::env(FLOW_ROOT)/flow/clock_balance.tcl
source $::env(FLOW_ROOT)/flow/scan_order.tcl

# PORT BUDGETS
estimate_parasitics -placement
time_with_tree
source $::env(FLOW_ROOT)/flow/scan_ends.tcl

# Release 1.2's layout is frozen as ECO 1's start, so only the grades of release 1.7 take this step.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    source $::env(FLOW_ROOT)/flow/port_registers.tcl
}
estimate_parasitics -placement

# REPAIR
allow_slvt
repair_timing -setup -repair_tns 100
restrict_cells
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

report_clock_skew > $::env(FLOW_DIR)/cts/skew.rpt
report_stage cts
save_stage cts
