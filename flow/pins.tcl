# RECTANGULAR SLOT
# Estimates enter on the north edge and every other signal on the south edge. The west and east edges
# face other instances of the block and take no pins.
if {[info exists slot] && $slot eq "rect"} {
    set_io_pin_constraint -pin_names [get_ports {est_*}] -region top:[join $estimate_pin_span -]
    set_io_pin_constraint -pin_names [get_ports {rpt_*}] -region bottom:[join $report_pin_span -]
    set_io_pin_constraint -pin_names [get_ports {axi_*}] -region bottom:[join $axi_pin_span -]
    set_io_pin_constraint -pin_names [get_ports {clk rst_n test_mode scan_en}] -region bottom:[join $control_pin_span -]
    set chain 0
    foreach x $scan_pin_places {
        set_io_pin_constraint -pin_names [get_ports [list "scan_in\\\[$chain\\\]" "scan_out\\\[$chain\\\]"]] \
            -region bottom:[expr {$x - 1.5}]-[expr {$x + 1.5}]
        incr chain
    }
    place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 5 -min_distance 4 -min_distance_in_tracks
    return
}

# ESTIMATE PINS
# The estimates enter on the inner edge of the notch, which faces east, starting at its southern end next
# to the front end. They are placed one by one because place_pins serves only the die's outer edges.
lassign $estimate_pin_span edge_x span_low span_high
set estimate_ports {}
foreach bterm [$block getBTerms] {
    if {[string match est_* [$bterm getName]]} { lappend estimate_ports [$bterm getName] }
}
set estimate_ports [lsort -dictionary $estimate_ports]
set track_pitch 0.048
set track_offset 0.012
set step [expr {max(4, int(($span_high - $span_low) / [llength $estimate_ports] / $track_pitch)) * $track_pitch}]
set track [expr {int(ceil(($span_low - $track_offset) / $track_pitch))}]
foreach port $estimate_ports {
    set y [expr {$track_offset + $track * $track_pitch}]
    place_pin -pin_name $port -layer M4 -location [list [expr {$edge_x - 0.12}] $y] -pin_size {0.24 0.024}
    set track [expr {$track + round($step / $track_pitch)}]
}

# SOUTH EDGE
set_io_pin_constraint -pin_names [get_ports {rpt_*}] -region bottom:[join $report_pin_span -]
set_io_pin_constraint -pin_names [get_ports {axi_*}] -region bottom:[join $axi_pin_span -]
set_io_pin_constraint -pin_names [get_ports {clk rst_n test_mode scan_en}] -region bottom:[join $control_pin_span -]

# WEST EDGE
set_io_pin_constraint -pin_names [get_ports {scan_in* scan_out*}] -region left:[join $scan_pin_span -]

# Nothing may go on the notch's outer edges or on the east edge of the east leg.
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 5 -min_distance 4 -min_distance_in_tracks
