source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
load_stage 5_3_fill
set_propagated_clock [all_clocks]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# The database, the DEF, the netlist and the routing checks are the layout's hand-off. They are
# written whatever the checks find, so that a layout that does not close still reaches its GDS
# and sign-off. Extraction, which would drop the router's patches from a database written after
# it, and the reports on it are final_report.tcl's; that stage fails on such a layout.
save_stage final
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $results/final.v
write_sdc $results/final.sdc

# ROUTING CHECKS
drt::check_drc -output_file $reports/final.drc.rpt
check_antennas -report_file $reports/final.antenna.txt
report_wire_length -summary -detailed_route > $reports/final.wire.txt
