source [file join [file dirname [info script]] .. load.tcl]
load_stage $::env(ABSTRACT_STAGE)

set out $::env(RESULTS_DIR)

# PHYSICAL VIEW
# Every layer that the bank uses, M1 to M5, is blocked over the whole outline, and only
# the pins are left open. The top then reaches the pin band from M6 and crosses the bank
# on M6 and M7.
if {$::env(ABSTRACT_VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
  exit
}

# TIMING VIEW
# One corner is loaded in this session. With several, every view took the slow corner's
# clock-to-output, which hides hold misses at the top.
set corner $::env(ABSTRACT_VIEW)
set spef $out/$::env(ABSTRACT_STAGE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $out/$::env(DESIGN_NAME)_$corner.lib
