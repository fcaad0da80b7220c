# SCAN CHAIN ENDS
# The first and last flop of a chain sit on port paths, and sign-off holds every such register to
# within 5% of the period of the mean clock arrival. The tree puts some registers well off the mean on
# purpose, the history bank registers among them, so once it is built each chain is rotated: it starts
# and ends at a neighbouring pair of its flops that are both close to the mean at both corners. The
# link that closes the old ends is the one step of a chain that may go to a later clock leaf.
set end_tolerance 12.0

source $::env(FLOW_ROOT)/flow/scan_chains.tcl

# Latency of every register clock pin in picoseconds, by clock and corner, and each corner's mean. The
# sign-off helper that the constraints source gives the latencies.
proc register_latencies {clock} {
    set found {}
    if {[info commands ::clock_arrival::sinks] ne ""} {
        dict for {corner pins} [::clock_arrival::sinks $clock] {
            dict for {pin latency} $pins {
                dict set found $corner [file dirname [get_full_name $pin]] $latency
            }
        }
    } else {
        lassign [::clock_arrival::measure $clock] name pins means
        dict for {pin corners} $pins {
            dict for {corner latency} $corners {
                dict set found $corner [file dirname [sta::get_full_name $pin]] [sta::time_sta_ui $latency]
            }
        }
    }
    return $found
}

set clock_latency {}
set clock_mean {}
foreach clock {clk axi_clk} {
    dict for {corner pins} [register_latencies $clock] {
        set values [dict values $pins]
        dict set clock_mean $clock $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        dict for {name latency} $pins { dict set clock_latency $clock $name $corner $latency }
    }
}

# The largest distance of a flop's arrival from the mean over the corners.
proc off_mean {clock inst} {
    set name [plain_name [$inst getName]]
    if {![dict exists $::clock_latency $clock $name]} { return inf }
    set worst 0.0
    dict for {corner mean} [dict get $::clock_mean $clock] {
        set worst [expr {max($worst, abs([dict get $::clock_latency $clock $name $corner] - $mean))}]
    }
    return $worst
}

# Whether a net reaches a scan output port through buffers and inverters.
proc reaches_scan_out {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return 1 }
        }
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
            }
        }
    }
    return 0
}

# In the rectangular slot every scan port is on the south edge, and a chain is rotated to the pair within
# the tolerance that lies nearest its ports, even where its present ends are within it.
set near_ports [rect_slot]

set rotated 0
for {set chain 0} {$chain < 16} {incr chain} {
    set clock [expr {$chain < 14 ? "clk" : "axi_clk"}]
    set members [chain_members $chain]
    set count [llength $members]
    set ends [expr {max([off_mean $clock [lindex $members 0]], [off_mean $clock [lindex $members end]])}]
    if {$near_ports} {
        # Of the neighbouring pairs within the tolerance, the one nearest the ports, or else the closest pair
        # to the mean. The present ends count as the pair before the first flop.
        set cut 0
        set best $ends
        set best_reach [tcl::mathop::+ {*}[end_reach $chain [lindex $members 0] [lindex $members end]]]
        for {set k 1} {$k < $count} {incr k} {
            set pair [expr {max([off_mean $clock [lindex $members $k]], [off_mean $clock [lindex $members [expr {$k - 1}]]])}]
            set reach [tcl::mathop::+ {*}[end_reach $chain [lindex $members $k] [lindex $members [expr {$k - 1}]]]]
            if {$pair <= $end_tolerance ? ($best > $end_tolerance || $reach < $best_reach) : $pair < $best} {
                set best $pair
                set best_reach $reach
                set cut $k
            }
        }
        if {!$cut} continue
    } else {
        if {$ends <= $end_tolerance} continue

        # The first neighbouring pair within the tolerance, or else the closest pair of the chain.
        set cut -1
        set best inf
        for {set k 1} {$k < $count} {incr k} {
            set pair [expr {max([off_mean $clock [lindex $members $k]], [off_mean $clock [lindex $members [expr {$k - 1}]]])}]
            if {$pair < $best} {
                set best $pair
                set cut $k
            }
            if {$pair <= $end_tolerance} break
        }
        if {$best >= $ends} continue
    }
    set first [lindex $members 0]
    set last [lindex $members end]
    set head [lindex $members $cut]
    set tail [lindex $members [expr {$cut - 1}]]

    set head_net [[$first findITerm SI] getNet]
    set old_link [[$head findITerm SI] getNet]
    set out_pin [port_input $chain]
    set old_out [$out_pin getNet]
    if {![reaches_scan_out [[$last findITerm QN] getNet]]} { error "scan ends: chain $chain has no path to its scan output" }

    [$head findITerm SI] disconnect
    [$head findITerm SI] connect $head_net
    [$first findITerm SI] disconnect
    [$first findITerm SI] connect [[$last findITerm QN] getNet]
    $out_pin disconnect
    $out_pin connect [[$tail findITerm QN] getNet]
    drop_dangling $old_link
    drop_dangling $old_out
    incr rotated
    puts [format "scan chain %d: ends moved from %s (%.1f ps off the mean) to %s (%.1f ps)" $chain \
        [plain_name [$first getName]] $ends [plain_name [$head getName]] $best]
}
dict for {clock corners} $clock_mean {
    dict for {corner mean} $corners { puts [format "scan ends: %s mean arrival %.1f ps at %s" $clock $mean $corner] }
}
puts "scan ends: $rotated of 16 chains rotated"
if {$near_ports} {
    for {set chain 0} {$chain < 16} {incr chain} {
        set clock [expr {$chain < 14 ? "clk" : "axi_clk"}]
        set members [chain_members $chain]
        lassign [end_reach $chain [lindex $members 0] [lindex $members end]] head_reach tail_reach
        puts [format "scan ends: chain %d, %d flops, ends %.1f and %.1f um from the ports, %.1f ps off the mean" \
            $chain [llength $members] $head_reach $tail_reach \
            [expr {max([off_mean $clock [lindex $members 0]], [off_mean $clock [lindex $members end]])}]]
    }
}
