source [file join [file dirname [info script]] .. load.tcl]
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

# The midpoint of a pin's shapes in um.
proc pin_location {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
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

# BANK ENTRIES
# In the netlist each scan input port drives the first chain of a bank. The top's flops
# of the same clock are put in front of that bank pin, so each chain runs from its port
# through a share of the top and then through the bank.
set entries [dict create]
foreach chain $::env(SCAN_CHAINS) {
  lassign [split $chain :] clock bit
  set port_net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set loads [$port_net getITerms]
  if {[llength $loads] == 0} {
    error "scan_in\[$bit\] drives nothing"
  }
  set x 0
  foreach load $loads {
    set x [expr {$x + [lindex [pin_location $load] 0] / [llength $loads]}]
  }
  dict set entries $bit [list $clock $x $port_net $loads]
}

# SHARES
# The flops of a clock are shared west to east among its chains, which take the shares in
# the order of their bank pins from west to east. Each share runs up and down columns of
# SCAN_COLUMN_WIDTH from its west end.
set chains {}
foreach clock [dict keys $domains] {
  set bits {}
  dict for {bit entry} $entries {
    if {[lindex $entry 0] eq $clock} {
      lappend bits [list [lindex $entry 1] $bit]
    }
  }
  if {[llength $bits] == 0} {
    error "scan flops on $clock, which no chain takes"
  }
  set flops [lsort -real -index 0 [dict get $domains $clock]]
  set share [expr {int(ceil(double([llength $flops]) / [llength $bits]))}]
  set part 0
  foreach pair [lsort -real -index 0 $bits] {
    set bit [lindex $pair 1]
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

    # The share must not hand over to the bank from the first stage of a synchronizer, so
    # the last flop that is none moves to its end.
    set last [llength $order]
    while {$last > 0 && [string match $::env(SCAN_NOT_LAST) [[lindex $order $last-1] getName]]} {
      incr last -1
    }
    if {$last > 0 && $last < [llength $order]} {
      set order [concat [lreplace $order $last-1 $last-1] [list [lindex $order $last-1]]]
    }
    lappend chains [list $bit $order]
  }
}

# STITCHING
# SDFH has only QN, so each stage passes on the inverse and the chains invert.
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain bit order
  lassign [dict get $entries $bit] clock x port_net loads
  foreach load $loads {
    $load disconnect
  }

  set previous $port_net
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
  foreach load $loads {
    $load connect $previous
  }
  set names [lmap load $loads {concat [[$load getInst] getName]/[[$load getMTerm] getName]}]
  puts "chain $bit on $clock: [llength $order] flops of the top, then $names"
}

check_constraints 3_3_scan_stitch
save_stage 3_3_scan_stitch
