create_clock -name core_clk -period 689.7 [get_ports core_clk]
set_input_delay -clock core_clk 0 [get_ports {scan_en enable data_in}]
set_output_delay -clock core_clk 0 [get_ports data_out]
