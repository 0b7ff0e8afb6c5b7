source [file join [file dirname [info script]] load.tcl]
load_stage 2_3_scan_swap

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_stage 3_1_place
save_stage 3_1_place
