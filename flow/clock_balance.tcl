# CLOCK BALANCE
# Every path between clk and axi_clk is timed as synchronous, so the two trees must end together. The
# axi_clk tree drives a few hundred flops and ends far earlier than the clk tree, so buffers are strung
# between the earlier clock's port and its tree until the mean register arrivals meet at both corners.
# The buffers sit beside the tree's root and are kept out of later repair.
set balance_cell BUFx4_ASAP7_75t_L
set balance_tolerance 5.0

# Mean latency of the registers of each clock in picoseconds, by corner, from the sign-off helper that
# the constraints source. Macros and clock gates are no registers of the tree and are left out.
proc clock_means {} {
    set means {}
    foreach clock {clk axi_clk} {
        dict for {corner pins} [::clock_arrival::sinks $clock] {
            dict set means $clock $corner [::clock_arrival::mean $pins]
        }
    }
    return $means
}

# How far the late clock ends after the early one, by corner.
proc clock_gaps {late early} {
    set means [clock_means]
    set gaps {}
    dict for {corner mean} [dict get $means $late] {
        dict set gaps $corner [expr {$mean - [dict get $means $early $corner]}]
    }
    return $gaps
}

proc worst_gap {gaps} {
    return [tcl::mathfunc::max {*}[lmap gap [dict values $gaps] { expr {abs($gap)} }]]
}

estimate_parasitics -placement
time_with_tree
set means [clock_means]
if {[dict get $means clk slow] >= [dict get $means axi_clk slow]} {
    lassign {clk axi_clk} late early
} else {
    lassign {axi_clk clk} late early
}
set early_port [$block findBTerm $early]
set early_net [$early_port getNet]
foreach pin [$early_net getITerms] {
    if {[$pin isInputSignal]} { set root [$pin getInst] }
}
lassign [$root getLocation] root_x root_y
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set gaps [clock_gaps $late $early]
dict for {corner gap} $gaps {
    puts [format "clock balance: %s ends %.1f ps after %s at %s before" $late $gap $early $corner]
}
set step {}
set balance_buffers {}
while {[worst_gap $gaps] > $balance_tolerance} {
    if {$step ne ""} {
        set next [dict map {corner gap} $gaps { expr {$gap - [dict get $step $corner]} }]
        if {[worst_gap $next] >= [worst_gap $gaps]} break
    }
    set location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]
    set buffer [insert_buffer -buffer_cell $balance_cell -net [$early_net getName] -location $location \
        -buffer_name ${early}_balance -net_name ${early}_balance]
    lappend balance_buffers [get_full_name $buffer]
    estimate_parasitics -placement
    time_with_tree
    set before $gaps
    set gaps [clock_gaps $late $early]
    set step [dict map {corner gap} $before { expr {$gap - [dict get $gaps $corner]} }]
}
if {[llength $balance_buffers]} { set_dont_touch [get_cells $balance_buffers] }
dict for {corner gap} $gaps {
    puts [format "clock balance: %s ends %.1f ps after %s at %s with %d buffers" $late $gap $early $corner \
        [llength $balance_buffers]]
}
