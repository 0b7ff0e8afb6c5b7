source [file join [file dirname [info script]] corners.tcl]

# Extracted timing, cells, limits and a first look at the supply drop of the final database.
# Extraction refuses a layout whose wires short or break, and this stage then fails.
set ::clock_tree_built 1
load_stage final
set_propagated_clock [all_clocks]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# EXTRACTED TIMING
# One set of extraction rules serves every corner.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef

report_stage final
report_corners final
check_constraints final

# CELLS
# Cells of each threshold voltage, with fill, taps and SRAMs left out.
set counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $::env(FILL_CELLS)} {
    continue
  }
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" &&
      [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set file [open $reports/final.cells.txt w]
dict for {vt count} $counts {
  puts $file [format "%-3s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
puts $file [format "all %6d cells" $cells]
close $file
report_clock_skew -digits 1 > $reports/final.skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final.limits.txt

# SUPPLY DROP
# A first look at the static drop, fed over the M5 straps that are the bank's supply pins,
# with one activity for every net. Sign-off measures it with the workload's activity.
set_power_activity -global -activity $::env(DROP_ACTIVITY)
report_power -scene slow > $reports/final.power.txt
foreach {net volts} [list VDD $::env(DROP_SUPPLY) VSS 0] {
  set_pdnsim_net_voltage -net $net -voltage $volts -corner slow
  tee -file $reports/final.drop_$net.txt -quiet \
    [list analyze_power_grid -net $net -corner slow -source_type STRAPS]
}
