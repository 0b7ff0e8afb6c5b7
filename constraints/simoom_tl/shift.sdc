set link_period 10000
set fabric_period 10000

# In shift every port has half of the period.
set link_layer_delay 5000
set fabric_port_delay 5000
set ahb_delay 5000

# Shift mode holds scan_mode and scan_en high.
set scan_mode_value 1
set scan_en_value 1

source [file join [file dirname [info script]] common.sdc]
