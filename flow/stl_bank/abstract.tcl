source [file join [file dirname [info script]] .. load.tcl]

# A routed stage has its extracted parasitics beside it and a clock tree, whose latency the
# views carry. The port budgets then count from the registers' mean arrival.
set out $::env(RESULTS_DIR)
set spef $out/$::env(ABSTRACT_STAGE).spef
set ::clock_tree_built [file exists $spef]
load_stage $::env(ABSTRACT_STAGE)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# PHYSICAL VIEW
# Every layer that the bank uses, M1 to M5, is covered by one obstruction over the whole
# outline, the M5 pin band included. The top reaches the pins from M6 and crosses the bank
# on M6 and M7.
if {$::env(ABSTRACT_VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
  exit
}

# TIMING VIEW
# Only this view's corner is loaded. With several loaded, each view gets the slow corner's
# clock-to-output, which hides hold misses at the top.
set corner $::env(ABSTRACT_VIEW)
if {$::clock_tree_built} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $out/$::env(DESIGN_NAME)_$corner.lib
