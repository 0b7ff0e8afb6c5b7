set link_period 1000
set fabric_period 1250

# Port budgets of the link layer, fabric ports and AHB-Lite.
set link_layer_delay 400
set fabric_port_delay 500
set ahb_delay 560

# Placement and repair time the functional clocks with scan_en free, so that they
# also see the shift paths.
set scan_mode_value 0
set scan_en_value ""

source [file join [file dirname [info script]] common.sdc]

# scan_en changes only while the clocks are stopped or slowed to the shift rate, so its
# paths at the functional clocks take four cycles and keep hold at the launching edge.
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold 3 -from [get_ports scan_en]

# ONE-CYCLE LOOPS
# The select and dequeue loops of the ordering and transmit scheduling units must keep
# loop_margin ps of the link period at the slow corner, room for the term that B0's
# completion reserve adds to them. Placement and repair time every path between the
# registers of each unit that much short of the period, so that they buy the margin; the
# sign-off modes time these paths at the full period.
set loop_margin 100
foreach unit {u_rx_order u_tx_sched} {
  set loop_registers [get_cells -filter "is_sequential == true" $unit.*]
  set_max_delay [expr {$link_period - $loop_margin}] -from $loop_registers -to $loop_registers
}

# B0 COMPLETION RESERVE
# Bit 1 of the completion reserve is a tie cell at 0 in A0, and B0 moves it to 1 above M1.
# A rising case keeps the bit from being a constant, so placement and repair time the credit
# test for both values, and leave the tie net whole for the one-connection metal change.
# A case of 1 would time B0 alone. Bit 0 is 0 in both revisions and keeps its constant.
set_case_analysis rising [get_pins {u_reserve.u_tie\[1\].g_low.u_cell/L}]
