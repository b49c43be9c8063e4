create_clock -name core_clk -period 869.55 [get_ports core_clk]
