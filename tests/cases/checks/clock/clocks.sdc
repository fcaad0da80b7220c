create_clock -name clk -period 666.7 [get_ports clk]
create_clock -name axi_clk -period 1333.4 -waveform {0 666.7} [get_ports axi_clk]
