set link_period 1000
set fabric_period 1250

# Port budgets of the link layer, fabric ports and AHB-Lite.
set link_layer_delay 400
set fabric_port_delay 500
set ahb_delay 560

# Functional mode holds the scan controls low.
set scan_mode_value 0
set scan_en_value 0

source [file join [file dirname [info script]] common.sdc]

# B0 COMPLETION RESERVE
# Bit 1 of the completion reserve is a tie cell at 0 in A0, and B0 moves it to 1 above M1.
# It is set to don't care, so the credit test is timed for both values. Synthesis times the
# tie as a free net anyway and cuts paths behind a rising case, which is why this file does
# not use the one in flow.sdc. Bit 0 is 0 in both revisions and keeps its constant.
set_logic_dc [get_pins {u_reserve.u_tie\[1\].g_low.u_cell/L}]
