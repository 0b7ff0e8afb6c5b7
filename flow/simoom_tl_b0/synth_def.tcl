# B0's synthesized netlist as an unplaced DEF, for the sign-off's netlist checks ahead of the ECO

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
write_def $::env(RESULTS_DIR)/1_synth.def
