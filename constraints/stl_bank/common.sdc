# CLOCKS
create_clock -name clk_link -period $link_period [get_ports clk_link]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]

set_clock_uncertainty -setup 30 [get_clocks clk_link]
set_clock_uncertainty -hold 8 [get_clocks clk_link]
set_clock_uncertainty -setup 25 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# The two clocks are asynchronous. In the bank clk_fabric reaches only the spare flops of
# the fabric scan chain, and no path joins the domains, so no crossing exception is needed.

# SCAN CONTROLS
# scan_mode is static in every mode.
set_case_analysis $scan_mode_value [get_ports scan_mode]

if {$scan_en_value ne ""} {
  # scan_en is static in the sign-off modes.
  set_case_analysis $scan_en_value [get_ports scan_en]
} else {
  # scan_en changes only while both clocks are stopped or slow, and each domain times it
  # under its own input delay below. An edge of the other clock never launches it.
  set_false_path -from [get_clocks clk_fabric] -through [get_ports scan_en] -to [get_clocks clk_link]
  # The same for the fabric domain's flops.
  set_false_path -from [get_clocks clk_link] -through [get_ports scan_en] -to [get_clocks clk_fabric]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Outputs leave with a sharp edge, so that a long unbuffered wire inside the bank does not
# slow the top's first gate behind the pin.
set_max_transition 100 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so their own delays get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x21}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x21}]

# PORT BUDGETS
# Every bank input comes from a top register and every output goes to one. The top's wires
# reach the far banks across several hundred microns, so they get outside_share of the
# period and the bank keeps the rest for its port registers.
source /opt/signoff/sdc.tcl
set outside_share 0.6

# LINK CLOCK
set link [at_mean_arrival clk_link]
set link_budget [expr {$outside_share * $link_period}]

# reset, configuration and scan controls
set_input_delay {*}$link -max $link_budget [get_ports {rst_link_n cfg_* scan_en}]
set_input_delay {*}$link -min 0 [get_ports {rst_link_n cfg_* scan_en}]

# receive store
set_input_delay {*}$link -max $link_budget [get_ports {rx_wr_* rx_rd_en rx_rd_addr[*]}]
set_input_delay {*}$link -min 0 [get_ports {rx_wr_* rx_rd_en rx_rd_addr[*]}]
set_output_delay {*}$link -max $link_budget [get_ports {rx_rd_data[*] rx_rd_poison}]
set_output_delay {*}$link -min 0 [get_ports {rx_rd_data[*] rx_rd_poison}]

# transmit store
set_input_delay {*}$link -max $link_budget [get_ports {tx_wr0_* tx_wr1_* tx_rd_en tx_rd_addr[*] tx_rd_beats[*]}]
set_input_delay {*}$link -min 0 [get_ports {tx_wr0_* tx_wr1_* tx_rd_en tx_rd_addr[*] tx_rd_beats[*]}]
set_output_delay {*}$link -max $link_budget [get_ports {tx_rd_data[*] tx_rd_poison}]
set_output_delay {*}$link -min 0 [get_ports {tx_rd_data[*] tx_rd_poison}]

# error events
set_output_delay {*}$link -max $link_budget [get_ports err_*]
set_output_delay {*}$link -min 0 [get_ports err_*]

# link scan chains
set_input_delay {*}$link -max $link_budget [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$link -min 0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$link -max $link_budget [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$link -min 0 [get_ports {scan_out[0] scan_out[1]}]

# FABRIC CLOCK
set fabric [at_mean_arrival clk_fabric]
set fabric_budget [expr {$outside_share * $fabric_period}]

# fabric scan chain
set_input_delay {*}$fabric -max $fabric_budget -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -max $fabric_budget [get_ports {scan_in[2]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$fabric -max $fabric_budget [get_ports {scan_out[2]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[2]}]
