source [file join [file dirname [info script]] load.tcl]
load_stage 3_2_spares

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The port that clocks a pin, through buffers, inverters and clock gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# DOMAINS
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "[$inst getName] has a scan flop on no clock port"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $inst]
}

# CHAINS
# The flops of a clock are shared west to east among its chains. Each chain then runs down
# and up columns of SCAN_COLUMN_WIDTH, starting at the north edge near the scan ports.
set chain_ports [dict create]
foreach chain $::env(SCAN_CHAINS) {
  lassign [split $chain :] clock bit
  dict lappend chain_ports $clock $bit
}

set chains {}
dict for {clock bits} $chain_ports {
  if {![dict exists $domains $clock]} {
    error "no scan flop on $clock for chains $bits"
  }
  set flops [lsort -real -index 0 [dict get $domains $clock]]
  dict unset domains $clock
  set count [llength $flops]
  set share [expr {int(ceil(double($count) / [llength $bits]))}]
  set part 0
  foreach bit $bits {
    set members [lrange $flops [expr {$part * $share}] [expr {($part + 1) * $share - 1}]]
    incr part

    set west [lindex $members 0 0]
    set keyed {}
    foreach member $members {
      lassign $member x y inst
      set column [expr {int(($x - $west) / $::env(SCAN_COLUMN_WIDTH))}]
      set height [expr {$column % 2 ? $y : -$y}]
      lappend keyed [list $column $height [$inst getName] $inst]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]] {
      lappend order [lindex $entry 3]
    }

    # A chain must not end on the first stage of a synchronizer, so the last flop that is
    # none moves to the end.
    set last [llength $order]
    while {$last > 0 && [string match $::env(SCAN_NOT_LAST) [[lindex $order $last-1] getName]]} {
      incr last -1
    }
    if {$last > 0 && $last < [llength $order]} {
      set order [concat [lreplace $order $last-1 $last-1] [list [lindex $order $last-1]]]
    }
    lappend chains [list $clock $bit $order]
  }
}
if {[dict size $domains] > 0} {
  error "scan flops on [dict keys $domains], which no chain takes"
}

# STITCHING
# SDFH has only QN, so each stage passes on the inverse and the chains invert.
foreach chain $chains {
  lassign $chain clock bit order
  set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous

    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $previous
    }
  }

  # The scan output leaves its tie cell for the last stage.
  set port [$block findBTerm "scan_out\[$bit\]"]
  set tie_net [$port getNet]
  $port disconnect
  foreach term [$tie_net getITerms] {
    if {[$term isOutputSignal] && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [$term getInst]
    }
  }
  if {[llength [$tie_net getITerms]] == 0} {
    odb::dbNet_destroy $tie_net
  }
  $port connect $previous
  puts "chain $bit on $clock: [llength $order] flops"
}

check_constraints 3_3_scan_stitch
save_stage 3_3_scan_stitch
