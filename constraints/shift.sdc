# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The tester drives both clock ports, which may arrive up to 10 ps apart, so that skew is added to the
# uncertainty of every path between them. These values replace the per-clock ones above on those paths.
set_clock_uncertainty -setup 30 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 30 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 18 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 18 -from [get_clocks axi_clk] -to [get_clocks clk]

# MODE
# Shift mode holds test_mode high, which lets the tester drive the internal resets past their synchronizers.
# scan_en is left free and has a port budget below, so that its tree to the scan flops and to the clock
# gates' test enables is timed, and with it the capture paths at the tester's period.
set_case_analysis 1 [get_ports test_mode]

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

# core clock ports, chains 0 to 13 and scan_en
# scan_en also reaches the axi_clk flops and clock gates. Those paths are timed from clk across the skew
# between the clock ports, which the uncertainty between the clocks covers.
# The reset ports drive the flops' synchronous resets and the clock gates past the bypassed synchronizers,
# and a capture edge samples them, so they take the same budget as every other input of their clock.
set core_input_names {est_valid est_data* est_antenna* est_symbol* rpt_ready scan_en rst_n}
set core_output_names {est_ready rpt_valid rpt_data*}
for {set chain 0} {$chain < 14} {incr chain} {
    lappend core_input_names "scan_in\[$chain\]"
    lappend core_output_names "scan_out\[$chain\]"
}
set core_inputs [get_ports $core_input_names]
set core_outputs [get_ports $core_output_names]
set_input_delay {*}$core_edge -max 3000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 3000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# AXI clock ports and chains 14 and 15
set axi_input_names {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready axi_rst_n}
set axi_output_names {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp* axi_irq}
for {set chain 14} {$chain < 16} {incr chain} {
    lappend axi_input_names "scan_in\[$chain\]"
    lappend axi_output_names "scan_out\[$chain\]"
}
set axi_inputs [get_ports $axi_input_names]
set axi_outputs [get_ports $axi_output_names]
set_input_delay {*}$axi_edge -max 3000 $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set_output_delay {*}$axi_edge -max 3000 $axi_outputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs
