set top $::env(DESIGN_NAME)
set out $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first file sets the units, so the standard cells come before the SRAMs. RVT leads, and
# LVT and SLVT follow.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}

# The flow swaps DFFHQN for its scan twin SDFH, and DFFHQx4 has none.
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# DESIGN
# Hardened partitions below the top stay instances.
set boxes {}
foreach box [split [string trim $::env(SYNTH_BLACKBOXES)]] {
  lappend boxes -blackbox $box
}
read_rtl -top $top -unit_per_file {*}$boxes {*}$::env(VERILOG_FILES)

# The read merge chains keep their links as modules, so that each link is placed by its bank
# and no cut between two banks carries more than one bus of each tree. The pattern only warns
# where a level has no such module.
set_keep_hierarchy stl_line_merge*

# Registers keep their names and polarity, so the layout can be held against the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SLVT is held to a quarter of the cells, so it counts as larger than its twins.
set_layout_estimate -figures [list leak_price $::env(SYNTH_SLVT_PRICE)]

read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(SDC_FILE)

# The eco tie cells carry constants that a metal-only change rewires later.
set ties [get_cells -quiet -hierarchical *u_tie*u_cell]
if {[llength $ties] > 0} {
  set_dont_touch $ties
}

# BUILD
synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 4 > $out/paths.txt
write_netlist $out/netlist.v
