set link_period 10000
set fabric_period 10000

# Shift mode holds scan_mode and scan_en high.
set scan_mode_value 1
set scan_en_value 1

source [file join [file dirname [info script]] common.sdc]
