# Clocks of a design with no redirect or retire ports and no fabric tree
create_clock -name clk  -period 1111 [get_ports clk]
create_clock -name hclk -period 4000 [get_ports hclk]
set_propagated_clock [get_clocks {clk hclk}]
