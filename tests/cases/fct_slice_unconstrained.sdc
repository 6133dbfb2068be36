# Bad input for the flow checks: the lane outputs lose their budget and one
# query names a port that does not exist.
create_clock -name clk -period 888 [get_ports clk]
set_input_delay -clock clk 440 [get_ports {desc_in rec_in rst_n scan_en scan_in}]
set_output_delay -clock clk 440 [get_ports scan_out]
set_input_delay -clock clk 440 [get_ports lane_valid_in]
