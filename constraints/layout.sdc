# SCAN ENABLE
# The functional constraints hold scan_en low. Once the clock tree is built the layout frees it, so that
# hold repair sees its tree as the shift constraints time it: from the clk edge at the mean register
# arrival, and across the port skew to the axi_clk flops and clock gates. Setup is bounded by what the
# shift budget leaves of the tester's 10 ns period, not by the core clock.
unset_case_analysis [get_ports scan_en]
set scan_enable [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 3000 $scan_enable
set_input_delay {*}[at_mean_arrival clk] -min 0 $scan_enable
set_max_delay 10000 -from $scan_enable

# RESETS
# A capture edge in shift mode samples both reset ports, and the first flop of each synchronizer sees its
# port on the same path in both modes. The layout times that path for hold as the shift constraints do,
# from the port's clock at the mean register arrival, so that hold repair covers it. The functional bound
# of one core period still holds it for setup.
unset_path_exceptions -hold -from [get_ports {rst_n axi_rst_n}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival axi_clk] -min 0 [get_ports axi_rst_n]
