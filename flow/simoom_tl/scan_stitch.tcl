source [file join [file dirname [info script]] .. load.tcl]
load_stage 3_2_spares

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# GUIDES
# The guide regions steer global placement only. The legalizer keeps other cells out of a
# region, and the repeaters of the buses along the centre channel need its room, so the
# guides go before repair.
foreach group [$block getGroups] {
  if {[string match guide_* [$group getName]]} {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}

# The density limit over the north strip steers global placement too, and goes with them,
# since the placement check takes the taps under it for misplaced cells.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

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
# In the netlist each scan input port drives the first chain of a bank, and each scan
# output port is driven by the last. The top's flops of the same clock go in on both sides
# of the banks, so each chain leaves its port and returns to it through flops of the top.
# Timing-driven placement may have put buffers between a port and its bank pin. They are
# taken out, because the chain is wired anew there and the bank pin, not a buffer at the
# port, is where the chain enters.
proc remove_buffers {buffers} {
  global block
  foreach buffer $buffers {
    set nets {}
    foreach iterm [$buffer getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $buffer
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}

proc buffer_output {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    error "[$inst getName] stands between a scan port and its bank"
  }
  return [[$inst findITerm Y] getNet]
}

set entries [dict create]
foreach chain $::env(SCAN_CHAINS) {
  lassign [split $chain :] clock bit

  # Bank input, found forward from the port
  set in_net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set buffers {}
  set net $in_net
  set bank_input ""
  while {$bank_input eq ""} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "scan_in\[$bit\] reaches [llength $loads] pins where one bank pin was expected"
    }
    set load [lindex $loads 0]
    if {[[[$load getInst] getMaster] isBlock]} {
      set bank_input $load
    } else {
      lappend buffers [$load getInst]
      set net [buffer_output [$load getInst]]
    }
  }
  $bank_input disconnect
  remove_buffers $buffers
  $bank_input connect $in_net

  # Bank output, found backward from the port
  set out_net [[$block findBTerm "scan_out\[$bit\]"] getNet]
  set buffers {}
  while 1 {
    set driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
      break
    }
    set buffer [$driver getInst]
    buffer_output $buffer
    lappend buffers $buffer
    set out_net [[$buffer findITerm A] getNet]
  }
  set port [$block findBTerm "scan_out\[$bit\]"]
  set port_net [$port getNet]
  if {$port_net ne $out_net} {
    $port disconnect
    remove_buffers $buffers
    $port connect $out_net
  }

  lassign [pin_location $bank_input] x y
  dict set entries $bit [list $clock $x $y $in_net [list $bank_input] $out_net]
}

# SHARES
# The flops of a clock are parted by height into one band per chain, and the chains take
# the bands in the order of their bank pins. In its band a chain runs east through the
# even columns of SCAN_COLUMN_WIDTH up to its bank, goes through the bank, runs on east
# through the even columns beyond it, and comes back west through the odd columns. The
# hops must stay short, because the scan inputs of the flops and banks are timed at the
# functional clocks too.
proc snake {members ascending} {
  set columns [dict create]
  foreach member $members {
    lassign $member column x y inst
    dict lappend columns $column $member
  }
  set order {}
  foreach column [lsort -integer {*}[expr {$ascending ? {} : {-decreasing}}] [dict keys $columns]] {
    set upward [expr {($column / 2) % 2 == 0}]
    foreach member [lsort -real {*}[expr {$upward ? {} : {-decreasing}}] -index 2 [dict get $columns $column]] {
      lappend order [lindex $member 3]
    }
  }
  return $order
}

# Whether an output reaches a hardened block through logic, up to the next registers.
proc reaches_block {iterm} {
  set nets [list [$iterm getNet]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[[$inst getMaster] isBlock]} {
        return 1
      }
      if {[$load isInputSignal] && [$inst findITerm CLK] eq "NULL"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return 0
}

set chains {}
foreach clock [dict keys $domains] {
  set bits {}
  dict for {bit entry} $entries {
    if {[lindex $entry 0] eq $clock} {
      lappend bits [list [lindex $entry 2] [lindex $entry 1] $bit]
    }
  }
  if {[llength $bits] == 0} {
    error "scan flops on $clock, which no chain takes"
  }
  set flops [lsort -real -index 1 [lsort -real -index 0 [dict get $domains $clock]]]
  set share [expr {int(ceil(double([llength $flops]) / [llength $bits]))}]
  set part 0
  foreach chain [lsort -real -index 0 [lsort -real -index 1 $bits]] {
    lassign $chain entry_y entry_x bit
    set members [lrange $flops [expr {$part * $share}] [expr {($part + 1) * $share - 1}]]
    incr part

    set before {}
    set after_out {}
    set after_back {}
    set home {}
    foreach member $members {
      lassign $member x y inst
      set column [expr {int($x / $::env(SCAN_COLUMN_WIDTH))}]
      set keyed [list $column $x $y $inst]
      if {$column % 2} {
        if {$x > $entry_x} {
          lappend after_back $keyed
        } else {
          lappend home $keyed
        }
      } elseif {$x > $entry_x} {
        lappend after_out $keyed
      } else {
        lappend before $keyed
      }
    }
    set after [concat [snake $after_out 1] [snake $after_back 0] [snake $home 0]]
    set before [snake $before 1]

    # The flop that hands over to the bank must not drive a bank pin already, also through
    # logic, since the bank's timing view cannot know that two of its pins then switch
    # together. Where no flop before the bank qualifies, the first one after it that does is
    # taken.
    set last [llength $before]
    while {$last > 0 && [reaches_block [[lindex $before $last-1] findITerm QN]]} {
      incr last -1
    }
    if {$last > 0 && $last < [llength $before]} {
      set before [concat [lreplace $before $last-1 $last-1] [list [lindex $before $last-1]]]
    } elseif {$last == 0} {
      foreach inst $after {
        if {![reaches_block [$inst findITerm QN]]} {
          set after [lsearch -all -inline -not -exact $after $inst]
          lappend before $inst
          break
        }
      }
    }

    # A chain must not end on the first stage of a synchronizer, so the last flop that is
    # none moves to the end.
    set last [llength $after]
    while {$last > 0 && [string match $::env(SCAN_NOT_LAST) [[lindex $after $last-1] getName]]} {
      incr last -1
    }
    if {$last > 0 && $last < [llength $after]} {
      set after [concat [lreplace $after $last-1 $last-1] [list [lindex $after $last-1]]]
    }
    lappend chains [list $bit $before $after]
  }
}

# STITCHING
# SDFH has only QN, so each stage passes on the inverse and the chains invert.
proc stitch {first flops} {
  global block
  set previous $first
  foreach inst $flops {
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
  return $previous
}

foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain bit before after
  lassign [dict get $entries $bit] clock x y in_net loads out_net

  # Flops in front of the bank
  foreach load $loads {
    $load disconnect
  }
  set last [stitch $in_net $before]
  foreach load $loads {
    $load connect $last
  }

  # Flops behind the bank
  set port [$block findBTerm "scan_out\[$bit\]"]
  $port disconnect
  $port connect [stitch $out_net $after]
  puts "chain $bit on $clock: [llength $before] flops of the top, the bank, then [llength $after] flops"
}

check_constraints 3_3_scan_stitch
save_stage 3_3_scan_stitch
