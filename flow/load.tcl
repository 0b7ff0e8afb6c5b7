proc read_libraries {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# A constraint that matches nothing stops the flow.
proc read_constraints {} {
  tee -variable messages [list read_sdc $::env(SDC_FILE)]
  if {[regexp -line {^\[(WARNING|ERROR).*} $messages first]} {
    error "constraints: $first"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::env(SIGNAL_WIRE_LAYERS)]} {
    set_wire_rc -signal -layers $::env(SIGNAL_WIRE_LAYERS)
  }
  set_dont_use $::env(DONT_USE_CELLS)
}

proc load_stage {name} {
  read_libraries
  read_db $::env(RESULTS_DIR)/$name.odb
  read_constraints
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
}

# An unconstrained endpoint, an unclocked register or a loop stops the flow.
proc check_constraints {name} {
  set report $::env(REPORTS_DIR)/$name.setup.txt
  tee -file $report -quiet [list check_setup -verbose]
  if {[file size $report] > 0} {
    error "constraints: check_setup found gaps, see $report"
  }
}

# A supply pin or shape off the grid stops the flow.
proc check_supplies {} {
  foreach net {VDD VSS} {
    tee -variable messages [list check_power_grid -net $net]
    if {[regexp -line {^\[(WARNING|ERROR).*} $messages first]} {
      error "power grid: $first"
    }
  }
}

proc report_stage {name} {
  set reports $::env(REPORTS_DIR)
  report_design_area > $reports/$name.area.txt

  # Cells of each threshold voltage, taps and SRAMs aside.
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" &&
        [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  set file [open $reports/$name.area.txt a]
  dict for {vt count} $counts {
    puts $file [format "%-3s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
  }
  close $file
  report_worst_slack -max -digits 1 > $reports/$name.slack.txt
  report_tns -max -digits 1 >> $reports/$name.slack.txt
  report_worst_slack -min -digits 1 >> $reports/$name.slack.txt
  report_checks -path_delay max -group_path_count 20 -format end > $reports/$name.ends.txt
  report_checks -path_delay max -group_path_count 5 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > $reports/$name.paths.txt
}

# Global routing capacity in the gaps between neighbouring blocks of a row, cut by
# GAP_ROUTING_ADJUSTMENT (pairs of layer and share). The router counts a gap's tracks as
# free, but the repeaters there need ways from M1 up to the buses' layer across them.
proc adjust_gap_capacity {} {
  if {![info exists ::env(GAP_ROUTING_ADJUSTMENT)] || $::env(GAP_ROUTING_ADJUSTMENT) eq ""} {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(BANK_CELL)} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set boxes [lsort -integer -index 0 $boxes]
  set limit [expr {2 * $::env(BANK_GAP) * $dbu}]
  set count 0
  foreach west $boxes {
    foreach east $boxes {
      lassign $west - west_low west_right west_high
      lassign $east east_left east_low - east_high
      if {$east_low != $west_low || $east_left <= $west_right || $east_left - $west_right > $limit} {
        continue
      }
      set region [lmap value [list $west_right $west_low $east_left $west_high] \
        {expr {double($value) / $dbu}}]
      foreach {layer share} $::env(GAP_ROUTING_ADJUSTMENT) {
        set_global_routing_region_adjustment $region -layer $layer -adjustment $share
      }
      incr count
    }
  }
  puts "gap routing capacity cut in $count gaps: $::env(GAP_ROUTING_ADJUSTMENT)"
}
