source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
load_stage 4_2_clock_repair
set_propagated_clock [all_clocks]
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# LAYERS
# M1 carries the rails and the cells' own pins only. Clock trunks keep to the upper layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
adjust_gap_capacity

# GLOBAL ROUTE
# A level that still overflows may be taken on to detailed routing with ALLOW_CONGESTION = 1,
# so that its remaining shorts and spacing faults are counted there; the overflow stays in
# the report.
set reports $::env(REPORTS_DIR)
set congestion {}
if {[info exists ::env(ALLOW_CONGESTION)] && $::env(ALLOW_CONGESTION)} {
  set congestion -allow_congestion
}
global_route -congestion_report_file $reports/5_1_global_route.congestion.rpt -verbose {*}$congestion

# ANTENNAS
# The kit states no antenna rules today, so this finds nothing, but a kit that does gets its
# repair here, ahead of timing repair.
if {[check_antennas -report_file $reports/5_1_global_route.antenna.txt] > 0} {
  if {[info exists ::env(DIODE_CELL)]} {
    repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  } else {
    repair_antennas -jumper_only -ratio_margin $::env(ANTENNA_MARGIN)
  }
  check_antennas -report_file $reports/5_1_global_route.antenna.txt
}

# REPAIR ON ROUTED ESTIMATES
# Repair moves and adds cells, so the routes of the nets it touches are redone at its end.
# Nets rerouted round crowded places come out longer than the repair assumed, so the
# repair is run again on the new routes while setup or hold still fails. Each round is a
# trial, and a round that leaves setup worse than it found it is taken back with its wiring.
# New buffers are what crowds the routes, so such a round is tried once more with sizing
# alone, and the rounds end when that fails too. GLOBAL_ROUTE_REPAIRS names what the rounds
# repair (design rules, setup, hold), all three by default.
set repairs {design setup hold}
if {[info exists ::env(GLOBAL_ROUTE_REPAIRS)]} {
  set repairs $::env(GLOBAL_ROUTE_REPAIRS)
}
proc repair_round {repairs buffering} {
  global_route -start_incremental
  if {"design" in $repairs} {
    repair_design
  }
  if {"setup" in $repairs} {
    if {$buffering} {
      repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    } else {
      repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffering
    }
  }
  if {"hold" in $repairs} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

estimate_parasitics -global_routing
set buffering 1
for {set round 0} {$round < $::env(GLOBAL_ROUTE_REPAIR_ROUNDS)} {incr round} {
  set setup_done [expr {[worst_slack max] >= 0 || "setup" ni $repairs}]
  set hold_done [expr {[worst_slack min] >= 0 || "hold" ni $repairs}]
  if {$setup_done && $hold_done} {
    break
  }
  set setup_before [worst_slack max]
  puts [format "repair round %d: setup %.1f ps, hold %.1f ps" $round $setup_before \
    [worst_slack min]]
  begin_trial
  repair_round $repairs $buffering
  if {[worst_slack max] >= $setup_before} {
    end_trial -keep
    continue
  }
  puts [format "repair round %d taken back: setup went from %.1f to %.1f ps" $round \
    $setup_before [worst_slack max]]
  end_trial -undo
  if {!$buffering} {
    break
  }
  set buffering 0
  begin_trial
  repair_round $repairs $buffering
  if {[worst_slack max] < $setup_before} {
    puts [format "repair round %d without buffering taken back: setup went from %.1f to %.1f ps" \
      $round $setup_before [worst_slack max]]
    end_trial -undo
    break
  }
  puts [format "repair round %d without buffering: setup %.1f ps" $round [worst_slack max]]
  end_trial -keep
}

check_placement -verbose
global_connect
check_supplies

# REPORTS
check_constraints 5_1_global_route
report_stage 5_1_global_route
report_corners 5_1_global_route
report_wire_length -summary -global_route > $reports/5_1_global_route.wire.txt

save_stage 5_1_global_route
write_guides $::env(RESULTS_DIR)/5_1_global_route.guide
