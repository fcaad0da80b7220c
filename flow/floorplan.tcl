source $::env(FLOW_ROOT)/flow/common.tcl
source $::env(FLOW_DIR)/floorplan/geometry.tcl
set_thread_count $::env(THREADS)

read_libraries
read_verilog $::env(FLOW_DIR)/synth/archerfish_cpm.v
link_design archerfish_cpm
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
restrict_cells

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc to_dbu {microns} { return [expr {round($microns * $::dbu)}] }

# OUTLINE
initialize_floorplan -die_area $die_box -core_area $core_box -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# NOTCH
# The channel estimator's FFT sits in the north-east notch. Rows there are cut back to the corner, and the
# notch is blocked for placement and for every metal layer so that nothing of ours lands in it.
if {[llength $notch_box]} {
    lassign $notch_box notch_x0 notch_y0 notch_x1 notch_y1
    set cut_y $notch_y0
    if {[widemem_derivative]} { set cut_y [expr {$notch_y0 - 1.08}] }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= [to_dbu $cut_y] || [$box xMax] <= [to_dbu $notch_x0]} continue
        set site [$row getSite]
        set sites [expr {([to_dbu $notch_x0] - [$box xMin]) / [$site getWidth]}]
        set name [$row getName]
        set origin [$row getOrigin]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites [$site getWidth]
    }
    odb::dbBlockage_create $block [to_dbu $notch_x0] [to_dbu $notch_y0] [to_dbu $notch_x1] [to_dbu $notch_y1]

    # Our metal may reach at most 24 nm (half the M4 pitch) into the notch. On M1 to M3 the obstructions
    # start 24 nm inside it, so that the rails along its edges stay whole. On M4 they start 96 nm inside,
    # because the router keeps 72 nm from an obstruction there and the estimate pins end on the notch edge.
    # At 0.1 um on M2 and M3 the router laid signal wires on the tracks just inside the edge, 54 nm deep.
    # From M5 up they start 1 um short of it, so that the supply straps, which the grid generator stops at an
    # obstruction, end clear of the notch.
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set margin [dict get {1 0.024 2 0.024 3 0.024 4 0.096 5 -1.0} [expr {min([$layer getRoutingLevel], 5)}]]
        odb::dbObstruction_create $block $layer [to_dbu [expr {$notch_x0 + $margin}]] [to_dbu [expr {$notch_y0 + $margin}]] \
            [to_dbu $notch_x1] [to_dbu $notch_y1]
    }
}

# MACROS
proc macros_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
    }
    return [lsort -dictionary $found]
}

proc place_in_slots {names slots} {
    foreach name $names slot $slots {
        lassign $slot x y orient
        place_macro -macro_name $name -location [list $x $y] -orientation $orient
        [$::block findInst $name] setPlacementStatus FIRM
    }
}

set bank_master fakeram_256x128
set tracker_master fakeram7_128x64
if {[widemem_derivative]} {
    set bank_master fakeram7_256x256
    set tracker_master fakeregfile_128x64
}
place_in_slots [macros_of $bank_master] $bank_slots
place_in_slots [macros_of fakeram7_256x32] $calibration_slots
place_in_slots [macros_of $tracker_master] $tracker_slots
place_in_slots [macros_of fakeram7_64x256] [list $profile_slot]

# TAPS
# Rows are cut 1.08 um clear of the macros' sides and 0.54 um clear of their tops, which keeps the pin
# edges free for access and leaves the bank channels over 14 um wide so that each row keeps its taps.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.08 -halo_width_y 0.54

# PINS
# A faster grade and the wide-memory derivative take the slot of release 1.2, so their pins are put exactly
# where release 1.2's floorplan has them rather than placed again on their own netlists.
if {([info exists ::env(GRADE)] && $::env(GRADE) ne "") || [widemem_derivative]} {
    source $::env(FLOW_DIR)/floorplan/release_pins.tcl
} else {
    source $::env(FLOW_ROOT)/flow/pins.tcl
}

# POWER GRID
source $::env(FLOW_ROOT)/flow/grid.tcl

# REGISTER FILE PIN EDGE
# The register file's M4 obstruction stops 0.1 um short of its pin edge, where the SRAMs' covers the whole
# macro, so the router reached its pins by vias from the M5 track over that edge, and pins 0.144 um apart
# shared the track: 535 violations on the first routed layout of the wide-memory derivative. M5 is blocked
# along the edge, 0.4 um out and 0.1 um in, so that the pins are reached along M4 as the SRAM pins are.
# The block goes in after the grid, whose straps would stop at it.
if {[widemem_derivative]} {
    set edge_layer [$tech findLayer M5]
    foreach name [macros_of $tracker_master] {
        set inst [$block findInst $name]
        set box [$inst getBBox]
        lassign [[$inst findITerm rclk] getAvgXY] found pin_x pin_y
        if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
            set edge_x0 [expr {[$box xMin] - [to_dbu 0.4]}]
            set edge_x1 [expr {[$box xMin] + [to_dbu 0.1]}]
        } else {
            set edge_x0 [expr {[$box xMax] - [to_dbu 0.1]}]
            set edge_x1 [expr {[$box xMax] + [to_dbu 0.4]}]
        }
        odb::dbObstruction_create $block $edge_layer $edge_x0 [$box yMin] $edge_x1 [$box yMax]
    }
}

# ROWS UNDER THE NOTCH EDGE
# The east leg's M5 straps stop short of the notch, at the rails 1.08 um below it, so the four rows above
# them draw current only from the west leg's straps at the corner. The derivative's first layout put the
# lanes' clock root buffer and lane flops there, 28 um east of the corner, and dropped 4.8% on VDD and 8.5%
# on VSS. In the derivative those rows are cut back to the corner, above. Once the grid is built, both rails
# of every row east of the corner must lie within the reach of the straps.
if {[widemem_derivative] && [llength $notch_box]} {
    set reach {}
    foreach net_name {VDD VSS} {
        set top 0
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
                if {[$wire xMin] < [to_dbu $notch_x0] || [$wire yMax] > [to_dbu $notch_y0]} continue
                set top [expr {max($top, [$wire yMax])}]
            }
        }
        lappend reach $top
    }
    puts "notch edge rows: the east leg's M5 straps reach y [expr {[lindex $reach 0] / double($::dbu)}] (VDD) and [expr {[lindex $reach 1] / double($::dbu)}] (VSS) um"
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] > [to_dbu $notch_x0] && ([$box yMax] > [tcl::mathfunc::max {*}$reach]
                                                  || [$box yMin] > [tcl::mathfunc::min {*}$reach])} {
            error "floorplan: row [$row getName] reaches east of the corner above the M5 straps"
        }
    }
}

# SCAN FLOPS
source $::env(FLOW_ROOT)/flow/scan_swap.tcl

save_stage floorplan
