# Any fault of the netlist ends the run with exit 1.
proc fail {text} {
  puts "FAIL scan chains: $text"
  exit 1
}

foreach name {SCAN_TOP SCAN_NETLISTS SCAN_LEFS SCAN_CLOCKS SCAN_HOLD SCAN_DIR} {
  if {![info exists env($name)] || $env($name) eq ""} {
    fail "$name is not set"
  }
}

# NETLIST
# A partition's netlist is read beside the top's, so the top links flat through it.
foreach path [concat $env(SCAN_LEFS) $env(SCAN_NETLISTS)] {
  if {![file readable $path]} {
    fail "$path is missing"
  }
}
if {[catch {
  foreach lef $env(SCAN_LEFS) {
    read_lef $lef
  }
  foreach netlist $env(SCAN_NETLISTS) {
    read_verilog $netlist
  }
  link_design $env(SCAN_TOP)
} message]} {
  fail $message
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design $env(SCAN_TOP)"
}

# CELLS ON A CHAIN
# Scan flops pass SI to QN inverted. Buffers, delay cells and inverters may stand between
# them. Other cells on a chain's nets are functional loads and are not followed.
proc signal_terms {master direction} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq $direction && [$mterm getSigType] in {SIGNAL CLOCK}} {
      lappend names [$mterm getName]
    }
  }
  return $names
}

proc is_scan_flop {master} {
  return [expr {[$master findMTerm SI] ne "NULL"}]
}

# Kind of a one-input cell: buffer, inverter or "" for anything else.
proc repeater_kind {master} {
  set name [$master getName]
  if {[llength [signal_terms $master INPUT]] != 1 || [llength [signal_terms $master OUTPUT]] != 1} {
    return ""
  }
  if {[string match INV* $name]} {
    return inverter
  }
  if {[string match BUF* $name] || [string match HB* $name]} {
    return buffer
  }
  return ""
}

# Scan inputs and scan output ports reached from a net through repeaters, each with the
# number of inverters on the way: {flop inst inversions} or {port name inversions}.
proc chain_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_scan_flop $master]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst $inversions]
        }
        continue
      }
      set kind [repeater_kind $master]
      if {$kind eq ""} {
        continue
      }
      set output [$inst findITerm [lindex [signal_terms $master OUTPUT] 0]]
      if {[$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] [expr {$inversions + ($kind eq "inverter")}]]
      }
    }
  }
  return $found
}

proc load_name {load} {
  lassign $load kind object
  if {$kind eq "port"} {
    return $object
  }
  return [$object getName]
}

# Length and inversions of chain bit, from scan_in[bit] to scan_out[bit].
proc trace_chain {bit} {
  global block
  set port [$block findBTerm "scan_in\[$bit\]"]
  if {$port eq "NULL"} {
    error "no port scan_in\[$bit\]"
  }
  set net [$port getNet]
  set last "scan_in\[$bit\]"
  set length 0
  set inversions 0
  while {true} {
    if {$net eq "NULL"} {
      error "chain $bit is open after $last"
    }
    set loads [chain_loads $net]
    if {[llength $loads] == 0} {
      error "chain $bit reaches no scan input or output after $last"
    }
    if {[llength $loads] > 1} {
      error "chain $bit branches after $last to [join [lmap load $loads {load_name $load}] {, }]"
    }
    lassign [lindex $loads 0] kind object path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$bit\]"} {
        error "chain $bit ends on $object"
      }
      return [list $length $inversions $last]
    }
    if {[dict exists $::chained [$object getName]]} {
      error "chain $bit reaches [$object getName] again, which is on chain [dict get $::chained [$object getName]]"
    }
    dict set ::chained [$object getName] $bit
    incr length
    set output [$object findITerm QN]
    if {$output ne "NULL"} {
      incr inversions
    } else {
      set output [$object findITerm Q]
    }
    if {$output eq "NULL"} {
      error "[$object getName] has neither QN nor Q"
    }
    set last [$object getName]
    set net [$output getNet]
  }
}

# CHAINS
set bits {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    lappend bits $bit
  }
}
set bits [lsort -integer $bits]
if {[llength $bits] == 0} {
  fail "$env(SCAN_TOP) has no scan_in port"
}
for {set bit 0} {$bit < [llength $bits]} {incr bit} {
  if {[lindex $bits $bit] != $bit} {
    fail "scan inputs $bits are not numbered from 0"
  }
}

set chained [dict create]
set lengths {}
set inversions {}
foreach bit $bits {
  if {[catch {trace_chain $bit} result]} {
    fail $result
  }
  lassign $result length count last
  if {$length == 0} {
    fail "chain $bit holds no scan flop"
  }
  lappend lengths $length
  lappend inversions [expr {$count % 2}]
  puts "chain $bit: $length flops, $count inversions, last $last"
}

# Every scan flop sits on exactly one chain, so the chains together shift all of them.
set flops 0
set loose {}
foreach inst [$block getInsts] {
  if {[is_scan_flop [$inst getMaster]]} {
    incr flops
    if {![dict exists $chained [$inst getName]]} {
      lappend loose [$inst getName]
    }
  }
}
if {[llength $loose] > 0} {
  fail "[llength $loose] of $flops scan flops are on no chain, such as [join [lrange $loose 0 4] {, }]"
}
puts "chains: [llength $bits] chains hold all $flops scan flops"

# TESTBENCH PARAMETERS
set file [open $env(SCAN_DIR)/scan_chains.svh w]
puts $file "localparam int CHAINS = [llength $bits];"
puts $file "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $file "localparam bit INVERT \[CHAINS\] = '{[join $inversions {, }]};"
close $file

# DESIGN INSTANCE
# Clocks run at the shift rate, the scan ports belong to the testbench, the held ports take
# their values and every other input is 0.
set directions [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  regexp {^(.*)\[\d+\]$} $name -> name
  dict set directions $name [string tolower [$bterm getIoType]]
}
set hold [dict create {*}[string map {: " "} $env(SCAN_HOLD)]]

set connections {}
foreach name [lsort [dict keys $directions]] {
  if {$name in {scan_in scan_out}} {
    set value $name
  } elseif {$name in $env(SCAN_CLOCKS)} {
    set value clock
  } elseif {[dict exists $hold $name]} {
    set value [dict get $hold $name]
  } elseif {[dict get $directions $name] eq "input"} {
    set value "'0"
  } else {
    set value ""
  }
  lappend connections "    .$name ($value)"
}
foreach clock $env(SCAN_CLOCKS) {
  if {![dict exists $directions $clock]} {
    fail "$env(SCAN_TOP) has no clock port $clock"
  }
}
set file [open $env(SCAN_DIR)/scan_design.svh w]
puts $file "  $env(SCAN_TOP) dut ("
puts $file [join $connections ",\n"]
puts $file "  );"
close $file
