create_clock -name core_clk -period 8.333 [get_ports core_clock_in]
