source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
load_stage 5_1_global_route
set_propagated_clock [all_clocks]
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_guides $::env(RESULTS_DIR)/5_1_global_route.guide

# DETAILED ROUTE
# The router also cures antenna violations at its end. A level whose route does not close
# can bound the router's time with DETAIL_ROUTE_TIME_LIMIT (seconds); the violations then left
# are written to the report and counted at sign-off.
set reports $::env(REPORTS_DIR)
set time_limit {}
if {[info exists ::env(DETAIL_ROUTE_TIME_LIMIT)]} {
  set time_limit [list -droute_time_limit $::env(DETAIL_ROUTE_TIME_LIMIT)]
}
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $reports/5_2_detail_route.drc.rpt -verbose 1 \
  {*}$time_limit
check_antennas -report_file $reports/5_2_detail_route.antenna.txt

save_stage 5_2_detail_route
