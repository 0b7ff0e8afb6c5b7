# A fault ends the session with exit 1, so a run that could not read its inputs never passes.
# The program's own messages follow as notes.
proc fail {text {details ""}} {
  puts "FAIL flat timing: $text"
  foreach line [split [string trim $details] \n] {
    puts "NOTE flat timing: $line"
  }
  exit 1
}

foreach name {FLAT_CORNER FLAT_SDC FLAT_TOP FLAT_TOP_NETLIST FLAT_BANK FLAT_BANK_NETLIST
              FLAT_PARASITICS FLAT_CLOCKS FLAT_REPORT} {
  if {![info exists env($name)] || $env($name) eq ""} {
    fail "$name is not set"
  }
}
# One mode at one corner: setup at the slow corner, hold at the fast one.
set corner $env(FLAT_CORNER)
set mode [file rootname [file tail $env(FLAT_SDC)]]
switch $corner {
  slow {set side max}
  fast {set side min}
  default {fail "corner $corner is neither slow nor fast"}
}
set libraries FLAT_[string toupper $corner]_LIBS
if {![info exists env($libraries)] || $env($libraries) eq ""} {
  fail "$libraries is not set"
}
if {$env(FLAT_CLOCKS) ni {propagated ideal}} {
  fail "FLAT_CLOCKS is $env(FLAT_CLOCKS), not propagated or ideal"
}
set parasitics $env(FLAT_PARASITICS)
if {$parasitics ni {spef none}} {
  fail "FLAT_PARASITICS is $parasitics, not spef or none"
}
set inputs {FLAT_TOP_NETLIST FLAT_BANK_NETLIST FLAT_SDC}
if {$parasitics eq "spef"} {
  lappend inputs FLAT_TOP_SPEF FLAT_BANK_SPEF
}
foreach name $inputs {
  if {![info exists env($name)] || $env($name) eq ""} {
    fail "$name is not set"
  }
  if {![file readable $env($name)]} {
    fail "$name $env($name) is missing"
  }
}

# NETLISTS
# The bank's Liberty stays out, so its instances link to its own netlist.
if {[catch {
  foreach lib $env($libraries) {
    read_liberty $lib
  }
  read_verilog $env(FLAT_BANK_NETLIST)
  read_verilog $env(FLAT_TOP_NETLIST)
} message]} {
  fail "the libraries or netlists cannot be read" $message
}
if {[catch {link_design $env(FLAT_TOP) -no_black_boxes} linked]} {
  fail "the netlists do not link to the libraries" $linked
}
if {!$linked} {
  fail "the netlists do not link to the libraries"
}

set banks [get_cells -quiet -filter "ref_name == $env(FLAT_BANK)" *]
if {[llength $banks] == 0} {
  fail "no instance of $env(FLAT_BANK) in $env(FLAT_TOP)"
}

# PARASITICS
# A SPEF of the top and one of the bank, read under every bank instance. With
# FLAT_PARASITICS=none the nets carry only pin loads.
set annotation "parasitics: none"
if {$parasitics eq "spef"} {
  if {[catch {
    read_spef $env(FLAT_TOP_SPEF)
    foreach bank $banks {
      read_spef -path [get_full_name $bank] $env(FLAT_BANK_SPEF)
    }
  } message]} {
    fail "the parasitics cannot be read" $message
  }
  tee -quiet -variable unannotated {report_parasitic_annotation -report_unannotated}
  set annotation [join [regexp -all -inline -line {^Found .*$} $unannotated] \n]
}

# A driver with nothing else on its net is left out: an unused spare gate output, an unused
# adder carry or an input port that nothing reads. The router never routes such a net, so the
# extraction writes no entry for it and no timed path starts there. Any other driver without
# parasitics has wire that the SPEFs miss, and fails the check.
set missing {}
set unloaded 0
if {$parasitics eq "spef"} {
  set section ""
  foreach line [split $unannotated \n] {
    if {[string match "Found *" $line]} {
      set section [lindex $line 2]
      continue
    }
    if {$section ne "unannotated" || [string trim $line] eq ""} {
      continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
      lappend missing "unread line '$line'"
      continue
    }
    if {[string first / $name] < 0} {
      set driver [get_ports -quiet $name]
    } else {
      set driver [get_pins -quiet $name]
    }
    if {[llength $driver] != 1} {
      lappend missing "$name (not found)"
      continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
      incr unloaded
      continue
    }

    # A net inside a bank that carries one of its ports goes on outside through the bank's pin
    # of the same name.
    set outside [get_pins -quiet [get_full_name $net]]
    if {[llength $outside] == 0 && [llength [get_pins -quiet -of_objects $net]] \
          + [llength [get_ports -quiet -of_objects $net]] == 1} {
      incr unloaded
    } else {
      lappend missing "$name (net [get_full_name $net])"
    }
  }
  append annotation "\n$unloaded of them drive nothing and have no wire."
  if {[llength $missing] > 0} {
    append annotation "\nDrivers without parasitics:\n[join $missing \n]"
  }
}

# CONSTRAINTS
# The top's constraints of the mode, with propagated clocks once the trees are built. Before
# that the clocks stay ideal, and the port budgets count from the clock edge. A constraint
# that matches nothing means that netlist and constraints are out of step: the slack is
# still reported, and the check fails.
if {$env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
if {[catch {tee -quiet -variable messages [list read_sdc $env(FLAT_SDC)]} message]} {
  fail "the constraints cannot be read" $message
}
set constraint_messages [regexp -all -inline -line {^\[(?:WARNING|ERROR).*$} $messages]
if {$env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# The SRAMs inside the banks have only a typical view, so their delays get 10% either way,
# as in the bank's own constraints.
set srams [get_lib_cells -quiet {*/fakeram7_*}]
if {[llength $srams] > 0} {
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late 1.10 -cell_delay $srams
}

# SLACK
set worst [worst_slack -$side]
set total [total_negative_slack -$side]
if {![string is double -strict $worst] || ![string is double -strict $total]} {
  fail "no slack for $mode at $corner" "$worst $total"
}

set report [open $env(FLAT_REPORT) w]
puts $report "flat timing of $env(FLAT_TOP), mode $mode, corner $corner, parasitics $parasitics,\
  clocks $env(FLAT_CLOCKS)"
puts $report $annotation
puts $report [join $constraint_messages \n]
close $report
report_checks -path_delay $side -group_path_count 20 -format end >> $env(FLAT_REPORT)
report_checks -path_delay $side -group_path_count 3 -fields {slew capacitance fanout} \
  -digits 1 >> $env(FLAT_REPORT)

# Paths across the bank edges, where the budgets of the two levels meet.
foreach direction {input output} {
  set report [open $env(FLAT_REPORT) a]
  puts $report "\nTHROUGH THE BANKS' [string toupper $direction]S"
  close $report
  report_checks -path_delay $side -through [get_pins -of_objects $banks -filter "direction == $direction"] \
    -group_path_count 3 -digits 1 >> $env(FLAT_REPORT)
}

set kind [expr {$side eq "max" ? "setup" : "hold"}]
set line [format "%s %s %s: WNS %.1f ps, TNS %.1f ps" $mode $corner $kind $worst $total]
if {[llength $constraint_messages] > 0} {
  puts "FAIL flat timing: [llength $constraint_messages] messages while reading the constraints of $mode"
  foreach message $constraint_messages {
    puts "NOTE flat timing: $message"
  }
}
if {[llength $missing] > 0} {
  puts "FAIL flat timing: [llength $missing] drivers without parasitics in $mode $corner"
  foreach driver [lrange $missing 0 4] {
    puts "NOTE flat timing: no parasitics on $driver"
  }
}
if {$worst < 0 || [llength $constraint_messages] > 0 || [llength $missing] > 0} {
  puts "FAIL flat timing: $line"
  exit 1
}
puts "PASS flat timing: $line"
