create_clock -name clk_link -period 60 [get_ports clk_link]
set_input_delay -clock clk_link 0 [get_ports din]
set_output_delay -clock clk_link 0 [get_ports dout]
