create_clock -name clk_link -period 1000 [get_ports clk_link]
set_input_delay -clock clk_link 100 [get_ports {din lnk_rx_credit[*]}]
set_output_delay -clock clk_link 100 [get_ports dout]
