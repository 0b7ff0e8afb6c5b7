source [file join [file dirname [info script]] load.tcl]
load_stage 3_3_scan_stitch

# REPAIR
# repair_design also builds the buffer tree of scan_en, which reaches every flop. Hold waits
# for the clock tree.
estimate_parasitics -placement
repair_design
repair_timing -setup

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# TIMING AT SS WITH ON-CHIP VARIATION
estimate_parasitics -placement
check_constraints 3_4_detail_place
report_stage 3_4_detail_place

save_stage 3_4_detail_place
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(RESULTS_DIR)/3_4_detail_place.v
