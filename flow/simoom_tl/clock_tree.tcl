source [file join [file dirname [info script]] .. corners.tcl]
load_stage 3_5_port_buffers

set block [ord::get_db_block]

# The platform prices clock wires at the resistance of the lower layers. Trunks run on the
# upper ones.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# TREE
# The banks' timing views state the insertion delay of their own trees, and the tree builder
# balances each bank's clock pin that much earlier than the top's registers. The registers
# that talk to the banks then see the same edge as the banks' own registers.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -max_skew $::env(CTS_MAX_SKEW)
set_propagated_clock [all_clocks]

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

set ::clock_tree_built 1
source $::env(SIGNOFF_DIR)/sdc.tcl

# Midway between the early and the late rising arrival at a pin, at one corner.
proc rise_arrival {pin corner} {
  tee -variable report -quiet [list report_arrival -scene $corner -digits 3 $pin]
  regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late
  expr {($early + $late) / 2}
}

# The late insertion delay that the bank's view of a corner states for a clock pin, at the
# sharpest edge of its table.
proc insertion_delay {corner pin} {
  set file [open $::env(BANK_VIEWS)/stl_bank_$corner.lib]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set end [string first "pin(" $text [expr {$start + 1}]]
  set section [string range $text $start $end]
  if {![regexp {max_clock_tree_path;\s*cell_rise\(\S+\)\s*\{\s*values\("([-0-9.]+)} \
        $section -> delay]} {
    error "the $corner view of the bank states no insertion delay for $pin"
  }
  return $delay
}

# REPORTS
# Each bank's registers are clocked at its pin's arrival plus the insertion delay of its
# view. They are set against the mean arrival at the top's registers.
report_clock_skew -digits 1 > $::env(REPORTS_DIR)/4_1_clock_tree.skew.txt
set file [open $::env(REPORTS_DIR)/4_1_clock_tree.latency.txt w]
foreach corner {slow fast} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set mean [mean_clock_arrival $name $corner]
    puts $file [format "%-10s %-4s top registers %6.1f ps" $name $corner $mean]
    set inside [insertion_delay $corner $name]
    foreach bank [get_cells -filter "ref_name == $::env(BANK_CELL)"] {
      set pin_arrival [rise_arrival [get_pins [get_name $bank]/$name] $corner]
      set registers [expr {$pin_arrival + $inside}]
      puts $file [format "%-10s %-4s %-8s pin %6.1f + view %6.1f = %6.1f ps, %+6.1f ps from the top" \
        $name $corner [get_name $bank] $pin_arrival $inside $registers [expr {$registers - $mean}]]
    }
  }
}
close $file

save_stage 4_1_clock_tree
