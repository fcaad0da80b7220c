# CLOCKS
# The core clock's period in ps is the 1.5 GHz grade's unless a grade's own constraints set it before
# they read this file, as constraints/func_1600mhz.sdc does. axi_clk is divided by two from it.
if {![info exists core_period]} { set core_period 666.7 }
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name axi_clk -period [expr {2 * $core_period}] -waveform [list 0 $core_period] [get_ports axi_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The two clocks may reach our ports up to 10 ps apart, so that skew is added to the uncertainty of every
# path between them. These values replace the per-clock ones above on those paths.
set_clock_uncertainty -setup 30 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 30 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 18 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 18 -from [get_clocks axi_clk] -to [get_clocks clk]

# MODE
# Functional mode holds the test pins low, which selects the functional data of every scan flop, keeps the
# clock gates under their own enables and routes the resets through their synchronizers.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are characterized at the typical corner only, so they get twice the cell derate. A
# derivative with other memories names its masters in sram_macros before it reads this file.
if {![info exists sram_macros]} { set sram_macros {fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64} }
set sram_patterns {}
foreach sram_macro $sram_macros { lappend sram_patterns */$sram_macro }
set sram_cells [get_lib_cells $sram_patterns]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports rpt_*]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival axi_clk]

# estimate interface
set estimate_inputs [get_ports {est_valid est_data* est_antenna* est_symbol*}]
set_input_delay {*}$core_edge -max 240 $estimate_inputs
set_input_delay {*}$core_edge -min 0 $estimate_inputs
set_output_delay {*}$core_edge -max 240 [get_ports est_ready]
set_output_delay {*}$core_edge -min 0 [get_ports est_ready]

# report interface
set_input_delay {*}$core_edge -max 330 [get_ports rpt_ready]
set_input_delay {*}$core_edge -min 0 [get_ports rpt_ready]
set report_outputs [get_ports {rpt_valid rpt_data*}]
set_output_delay {*}$core_edge -max 330 $report_outputs
set_output_delay {*}$core_edge -min 0 $report_outputs

# configuration interface
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp* axi_irq}]
set_input_delay {*}$axi_edge -max 600 $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set_output_delay {*}$axi_edge -max 600 $axi_outputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs

# RESETS
# Each reset port is asynchronous to its clock and feeds only the first stage of its synchronizer in this
# mode, so it gets a bound of one core period in place of a port budget and no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]

# SCAN PORTS
# The chain ports sit idle in functional mode. They keep a budget like that of the estimate port so that
# their paths stay timed without an exception.
set core_scan_names {}
set axi_scan_names {}
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain < 14} {
        lappend core_scan_names "scan_in\[$chain\]" "scan_out\[$chain\]"
    } else {
        lappend axi_scan_names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
}
foreach {clock_edge names} [list $core_edge $core_scan_names $axi_edge $axi_scan_names] {
    set inputs [get_ports [lsearch -all -inline $names scan_in*]]
    set outputs [get_ports [lsearch -all -inline $names scan_out*]]
    set_input_delay {*}$clock_edge -max 240 $inputs
    set_input_delay {*}$clock_edge -min 0 $inputs
    set_output_delay {*}$clock_edge -max 240 $outputs
    set_output_delay {*}$clock_edge -min 0 $outputs
}
