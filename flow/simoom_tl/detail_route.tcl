source [file join [file dirname [info script]] .. corners.tcl]

set ::clock_tree_built 1
load_stage 5_1_global_route
set_propagated_clock [all_clocks]
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_guides $::env(RESULTS_DIR)/5_1_global_route.guide

# DETAILED ROUTE
# Each call gets DETAIL_ROUTE_TIME_LIMIT seconds and starts from the wiring that the last one
# left, up to DETAIL_ROUTE_CALLS calls, with the router's further options in DETAIL_ROUTE_OPTIONS.
# A call that the time limit stops ends in the middle of a pass, with wiring that may start from
# no pin, so the stage fails if the last call was stopped, and keeps that wiring under another
# name for diagnosis only. A last call that ends by itself leaves whole wiring. Its violations
# and antenna violations are counted in a file beside the stage, and the database is saved with
# them, so that the final layout, B0 and the sign-off go on from the best route.
set reports $::env(REPORTS_DIR)
set calls 0
while 1 {
  incr calls
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $reports/5_2_detail_route.drc.rpt -verbose 1 \
    -droute_time_limit $::env(DETAIL_ROUTE_TIME_LIMIT) {*}$::env(DETAIL_ROUTE_OPTIONS)
  set violations [detailed_route_num_drvs]
  set stopped [detailed_route_stopped]
  puts "detailed route call $calls: $violations violations, stopped by the limit: $stopped"
  if {$violations == 0 && !$stopped} {
    break
  }
  if {$calls >= $::env(DETAIL_ROUTE_CALLS)} {
    if {$stopped} {
      write_db $::env(RESULTS_DIR)/5_2_detail_route.unfinished.odb
      error "detailed route: $violations violations after $calls calls, the last stopped by the limit"
    }
    puts "detailed route: $violations violations left after $calls calls"
    break
  }
}
set antennas [check_antennas -report_file $reports/5_2_detail_route.antenna.txt]
set file [open $reports/5_2_detail_route.violations w]
puts $file "$violations $antennas"
close $file

save_stage 5_2_detail_route
