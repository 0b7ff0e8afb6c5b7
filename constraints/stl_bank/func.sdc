set link_period 1000
set fabric_period 1250

# Functional mode holds the scan controls low.
set scan_mode_value 0
set scan_en_value 0

source [file join [file dirname [info script]] common.sdc]
