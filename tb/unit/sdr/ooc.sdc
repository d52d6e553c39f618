create_clock -period 8.333 -name core_clk [get_ports core_clk]
create_clock -period 6.0 -name sdram_clk [get_ports sdram_clk]
create_clock -period 6.0 -name sdram_capture_clk [get_ports sdram_capture_clk]
