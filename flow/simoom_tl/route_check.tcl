source [file join [file dirname [info script]] .. load.tcl]
load_stage 3_4_detail_place
adjust_gap_capacity

set reports $::env(REPORTS_DIR)

# CONGESTION
# The placed top is routed on gcells only, to see whether the buses fit. Overflow is
# accepted so that the route ends and shows where it does not fit.
global_route -allow_congestion -verbose \
  -congestion_report_file $reports/route_check.congestion.rpt
write_global_route_segments $::env(RESULTS_DIR)/route_check.segments
write_guides $::env(RESULTS_DIR)/route_check.guide

# TIMING ON ROUTED WIRES
estimate_parasitics -global_routing
report_stage route_check
