source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
load_stage 5_2_detail_route

# FILLER CELLS
# Every gap in the rows is filled, so the wells and implants run unbroken and each n-well
# reaches a tap.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

save_stage 5_3_fill
