# PORT REGISTER ARRIVAL
# Sign-off holds every register on a port path to within 5% of the period of its clock's mean register
# arrival, at every corner. At 625 ps that is 31.25 ps, and a few registers of the input stages came out
# up to 32 ps early. Each port register that the estimated tree puts earlier than 80% of that window at
# either corner gets a buffer in front of its clock pin. Late ones are only reported, since a buffer
# cannot take delay away. The latencies are those that flow/scan_ends.tcl read from the built tree.
set port_window [expr {0.8 * 0.05 * [get_property [get_clocks clk] period]}]
set port_delay_cell BUFx2_ASAP7_75t_L

set functional_inputs [get_ports {est_* rpt_ready axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready \
    axi_arvalid axi_araddr* axi_rready}]
set functional_outputs [get_ports {est_ready rpt_* axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid \
    axi_rdata* axi_rresp* axi_irq}]
set port_registers {}
foreach pin [concat [get_fanout -from $functional_inputs -endpoints_only -flat] \
        [get_fanin -to $functional_outputs -startpoints_only -flat]] {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} continue
    lappend port_registers [file dirname $name]
}
set port_registers [lsort -unique $port_registers]

set delayed 0
set late {}
foreach name $port_registers {
    foreach clock {clk axi_clk} {
        if {![dict exists $clock_latency $clock $name]} continue
        set early_by 0.0
        set late_by 0.0
        dict for {corner mean} [dict get $clock_mean $clock] {
            set offset [expr {[dict get $clock_latency $clock $name $corner] - $mean}]
            set early_by [expr {max($early_by, -$offset)}]
            set late_by [expr {max($late_by, $offset)}]
        }
        if {$late_by > $port_window} { lappend late $name }
        if {$early_by <= $port_window} continue
        incr delayed
        insert_buffer -load_pins [get_pins $name/CLK] -buffer_cell $port_delay_cell \
            -buffer_name port_clock_delay_$delayed -net_name port_clock_delay_net_$delayed
        set_dont_touch [get_cells port_clock_delay_$delayed]
    }
}
puts "port registers: [llength $port_registers], window [format %.1f $port_window] ps, $delayed clock pins delayed,\
    [llength $late] late ([lrange $late 0 4])"
