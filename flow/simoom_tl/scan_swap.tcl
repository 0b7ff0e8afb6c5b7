source [file join [file dirname [info script]] .. scan_swap.tcl]
source [file join [file dirname [info script]] banks.tcl]

# PORT REGISTERS
# The register behind each port, the one whose D or QN it reaches, joins the region of the
# port's edge. It is found through buffers and inverters, which synthesis may have put
# between them.
set block [ord::get_db_block]
set die [$block getDieArea]
set counts [dict create]

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } else {
    set edge west
  }

  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [dict exists $seen $inst]} {
        continue
      }
      dict set seen $inst 1
      if {[string match SDFH* [$master getName]]} {
        if {[lsearch -exact {D QN} [[$iterm getMTerm] getName]] >= 0 && [$inst getGroup] eq "NULL"} {
          [$block findGroup $edge] addInst $inst
          dict incr counts $edge
        }
      } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
        foreach other [$inst getITerms] {
          if {$other ne $iterm && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
}
dict for {edge count} $counts {
  puts "region $edge: $count port registers"
}

# BANK INPUT REGISTERS
# The register that drives a bank input, through buffers, inverters and the write bus
# repeaters, joins the guide of its pin group and row on the column's west side, and so do
# the inverters and buffers between it and the first repeater. Left out in run i5, the
# register's output inverter found no room in the full guide and stood 89 um south of it.
proc driving_register {net} {
  set ::input_path {}
  set seen [dict create]
  while {$net ne "NULL" && ![dict exists $seen $net]} {
    dict set seen $net 1
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend ::input_path $inst
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

set counts [dict create]
foreach row [list $::env(BANK_SOUTH_ROW) $::env(BANK_NORTH_ROW)] side {south north} {
  foreach name $row {
    foreach iterm [[$block findInst $name] getITerms] {
      set group [bank_input_group [[$iterm getMTerm] getName]]
      if {$group eq ""} {
        continue
      }
      set register [driving_register [$iterm getNet]]
      if {$register eq "" || [$register getGroup] ne "NULL"} {
        continue
      }
      set region [expr {$group eq "receive_write" ? "guide_input_$group" : "guide_input_${group}_$side"}]
      [$block findGroup $region] addInst $register
      dict incr counts $region
      foreach cell $::input_path {
        if {[$cell getGroup] eq "NULL"} {
          [$block findGroup $region] addInst $cell
        }
      }
    }
  }
}
dict for {region count} $counts {
  puts "region $region: $count registers"
}

# ORDERING REGISTERS
set count 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  foreach unit $::env(ORDER_GUIDE_UNITS) {
    if {[string match $unit.* [$inst getName]]} {
      [$block findGroup guide_order] addInst $inst
      incr count
    }
  }
}
puts "region guide_order: $count registers of $::env(ORDER_GUIDE_UNITS)"

# REGISTER FILE
set count 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] eq "NULL" && [string match SDFH* [[$inst getMaster] getName]] &&
      [string match u_regs.* [$inst getName]]} {
    [$block findGroup guide_regs] addInst $inst
    incr count
  }
}
puts "region guide_regs: $count registers of u_regs"

# READ MERGE REGISTERS
# Bit b of a first-stage chain register goes to slice b * slices / line bits. The first stage
# holds the chains one after the other, that of banks 0 to 2 first, then that of the two east
# banks, and that of banks 5 to 7 last. The second stage goes to the column.
set slices $::env(MERGE_GUIDE_SLICES)
set line_bits 512
set counts [dict create]
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" ||
      ![regexp {^u_fabric_out[01]\.stage([12])_data_q\\?\[([0-9]+)\\?\]} [$inst getName] -> stage index]} {
    continue
  }
  set chain [expr {$index / $line_bits}]
  set slice [expr {($index % $line_bits) * $slices / $line_bits}]
  if {$stage == 2} {
    set region guide_merge_column
  } elseif {$chain == 0} {
    set region guide_merge_south_$slice
  } elseif {$chain == 1} {
    set region guide_merge_east
  } else {
    set region guide_merge_north_$slice
  }
  [$block findGroup $region] addInst $inst
  dict incr counts $region
}
dict for {region count} $counts {
  puts "region $region: $count registers"
}

save_stage 2_3_scan_swap
