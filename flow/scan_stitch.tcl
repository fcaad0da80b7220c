# SCAN STITCH
# Flops are split by clock: chains 0 to 13 take the clk flops and chains 14 and 15 the axi_clk flops. The
# flops of each clock are cut into horizontal bands of equal count, one chain a band, and each chain runs
# east along the lower half of its band and back west along the upper half, so that both of its ends lie
# near its ports on the west edge. Every QN feeds the next SI, so the chains invert at each stage.

proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc location_of {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

proc band_order {flops chains} {
    set sorted [lsort -integer -index 2 [lmap inst $flops { list $inst {*}[location_of $inst] }]]
    set size [expr {double([llength $sorted]) / $chains}]
    set ordered {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set band [lrange $sorted [expr {round($chain * $size)}] [expr {round(($chain + 1) * $size) - 1}]]
        set half [expr {[llength $band] / 2}]
        set lower [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
        set upper [lsort -integer -decreasing -index 1 [lrange $band $half end]]
        lappend ordered [lmap entry [concat $lower $upper] { lindex $entry 0 }]
    }
    return $ordered
}

# In the rectangular slot the bands are vertical, of equal count and taken west to east. Each is returned
# as its western and eastern half.
proc column_bands {flops chains} {
    set sorted [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[location_of $inst] }]]
    set size [expr {double([llength $sorted]) / $chains}]
    set bands {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set band [lrange $sorted [expr {round($chain * $size)}] [expr {round(($chain + 1) * $size) - 1}]]
        set half [expr {[llength $band] / 2}]
        lappend bands [list [lrange $band 0 [expr {$half - 1}]] [lrange $band $half end]]
    }
    return $bands
}

proc port_x {name} { return [lindex [port_location $name] 0] }

proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
        $pin connect $net
    }
    return $net
}

proc stitch {chain flops} {
    set input_net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    if {$input_net eq "NULL"} {
        set input_net [odb::dbNet_create $::block "scan_in\[$chain\]"]
        [$::block findBTerm "scan_in\[$chain\]"] connect $input_net
    }
    set previous $input_net
    foreach inst $flops {
        set pin [$inst findITerm SI]
        $pin disconnect
        $pin connect $previous
        set previous [output_net $inst]
    }

    # The RTL drives the chain outputs low; that tie is dropped and the port joins the last flop's output.
    set port [$::block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    $port disconnect
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] <= 1 && [llength [$old_net getBTerms]] == 0} {
        foreach pin [$old_net getITerms] { odb::dbInst_destroy [$pin getInst] }
        odb::dbNet_destroy $old_net
    }
    $port connect $previous
}

set domains [dict create clk {} axi_clk {}]
set unclocked 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $domains $source]} {
        incr unclocked
        continue
    }
    dict lappend domains $source $inst
}
if {$unclocked} { error "scan stitch: $unclocked scan flops reach neither clk nor axi_clk" }

source $::env(FLOW_ROOT)/flow/scan_chains.tcl
if {[rect_slot]} {
    # RECTANGULAR SLOT
    # Every scan port is on the south edge. Within each clock the chains are taken by the x of their ports
    # and given the bands in the same order, so chains 14 and 15 keep to the AXI side. A chain goes north
    # along the half of its band on its scan input's side and comes back south along the other half.
    set chain_flops {}
    foreach {clock chains} {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13} axi_clk {14 15}} {
        set by_place [lsort -integer -index 1 [lmap chain $chains {
            list $chain [expr {[port_x "scan_in\[$chain\]"] + [port_x "scan_out\[$chain\]"]}]
        }]]
        foreach entry $by_place halves [column_bands [dict get $domains $clock] [llength $chains]] {
            set chain [lindex $entry 0]
            lassign $halves west east
            if {[port_x "scan_in\[$chain\]"] > [port_x "scan_out\[$chain\]"]} {
                lassign [list $east $west] west east
            }
            set north [lsort -integer -index 2 $west]
            set south [lsort -integer -decreasing -index 2 $east]
            dict set chain_flops $chain [lmap entry [concat $north $south] { lindex $entry 0 }]
        }
    }

    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    for {set chain 0} {$chain < 16} {incr chain} {
        set flops [dict get $chain_flops $chain]
        stitch $chain $flops
        set band_x [lsort -integer [lmap inst $flops { lindex [location_of $inst] 0 }]]
        puts [format "scan chain %d: %d flops on %s, band %.1f to %.1f um, ports at %.1f um" $chain [llength $flops] \
            [expr {$chain < 14 ? "clk" : "axi_clk"}] [expr {double([lindex $band_x 0]) / $dbu}] \
            [expr {double([lindex $band_x end]) / $dbu}] \
            [expr {([port_x "scan_in\[$chain\]"] + [port_x "scan_out\[$chain\]"]) / 2.0 / $dbu}]]
    }
} else {
    set chain 0
    foreach {clock count} {clk 14 axi_clk 2} {
        foreach flops [band_order [dict get $domains $clock] $count] {
            stitch $chain $flops
            puts "scan chain $chain: [llength $flops] flops on $clock"
            incr chain
        }
    }
}
