foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(LOOP_STAGE).odb

# The functional constraints tie scan_en, which the banks' models note as a warning.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -signal -layers $::env(SIGNAL_WIRE_LAYERS)
estimate_parasitics -placement

set failed 0
foreach unit $::env(LOOP_UNITS) {
  set registers [get_cells -quiet -filter "is_sequential == true" $unit.*]
  if {[llength $registers] == 0} {
    puts "FAIL loop margin: no registers in $unit"
    set failed 1
    continue
  }
  set paths [find_timing_paths -from $registers -to $registers -path_delay max \
    -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "FAIL loop margin: no path inside $unit"
    set failed 1
    continue
  }
  foreach path $paths {
    set slack [expr {[get_property $path slack]}]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "%s %.1f ps %s" $unit $slack $end]
  }
  set worst [expr {[get_property [lindex $paths 0] slack]}]
  set verdict [expr {$worst >= $::env(LOOP_MARGIN) ? "PASS" : "FAIL"}]
  puts [format "%s loop margin: %s worst %.1f ps against %s ps" $verdict $unit $worst $::env(LOOP_MARGIN)]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
}
exit $failed
