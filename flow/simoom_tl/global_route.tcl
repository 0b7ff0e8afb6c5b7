source [file join [file dirname [info script]] .. load.tcl]
load_stage 3_4_detail_place

set reports $::env(REPORTS_DIR)

# CONGESTION
# The placed top is routed on gcells only, to see whether the buses fit. Overflow is
# accepted so that the route ends and shows where it does not fit.
global_route -allow_congestion -verbose \
  -congestion_report_file $reports/5_1_global_route.congestion.rpt
write_global_route_segments $::env(RESULTS_DIR)/5_1_global_route.segments
write_guides $::env(RESULTS_DIR)/5_1_global_route.guide

# TIMING ON ROUTED WIRES
estimate_parasitics -global_routing
report_stage 5_1_global_route
