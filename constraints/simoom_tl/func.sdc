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
