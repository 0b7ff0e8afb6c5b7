source [file join [file dirname [info script]] corners.tcl]

# The port budgets count from the registers' mean clock arrival once the tree stands, so the
# constraints are read again with the tree built.
set ::clock_tree_built 1
load_stage 4_1_clock_tree
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# REPAIR
# Setup binds at the slow corner and hold at the fast one. Hold keeps a margin, because the
# bank's hold reads a few picoseconds worse in the top's flat timing than alone.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# TIMING AT BOTH CORNERS
estimate_parasitics -placement
check_constraints 4_2_clock_repair
report_stage 4_2_clock_repair
report_corners 4_2_clock_repair

save_stage 4_2_clock_repair
