source [file join [file dirname [info script]] corners.tcl]
load_stage 3_5_port_buffers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# The platform prices clock wires at the resistance of the lower layers. Trunks run on the
# upper ones.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# SRAM CLOCK PINS
# The tree builder would balance the SRAMs on a tree of their own. Their clock pins leave
# the clock net here and get an early branch of their own once the register tree stands.
set sram_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match $::env(SRAM_CLOCK_MASTERS) [$master getName]]} {
    set pin [get_pins [$inst getName]/$::env(SRAM_CLOCK_PIN)]
    dict set sram_pins [$inst getName] [get_name [get_property $pin clocks]]
    [$inst findITerm $::env(SRAM_CLOCK_PIN)] disconnect
  }
}

# TREE
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -max_skew $::env(CTS_MAX_SKEW)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The registers' mean arrival counts from here on.
set ::clock_tree_built 1

# Midway between the early and the late rising arrival at a pin, at one corner.
proc rise_arrival {pin corner} {
  tee -variable report -quiet [list report_arrival -scene $corner -digits 3 $pin]
  regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late
  expr {($early + $late) / 2}
}

# EARLY SRAM BRANCH
# Each group of SRAMs in SRAM_CLOCK_GROUPS (pattern:lead) gets a trunk buffer, and each SRAM
# a leaf buffer right at its clock pin, so that the long wire to the group carries no SRAM
# pin load. The trunk buffer taps the clock port's net or a tree net and sits beside its
# driver, so the tree keeps its loads. The tapped net is the one that brings the group
# closest to its lead ahead of the registers' mean arrival at the slow corner.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taps {}
foreach clock [all_clocks] {
  set port [lindex [get_property $clock sources] 0]
  set bterm [$block findBTerm [get_name $port]]
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - $row_height)}]
  dict lappend taps [get_name $clock] [list [$bterm getNet] $x $y [rise_arrival $port slow]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(CTS_BUFFERS)} {
    set output [get_pins [$inst getName]/Y]
    foreach clock [get_property $output clocks] {
      set net [[$inst findITerm Y] getNet]
      dict lappend taps [get_name $clock] [list $net {*}[$inst getLocation] [rise_arrival $output slow]]
    }
  }
}

set trunk_master [$db findMaster $::env(SRAM_CLOCK_TRUNK_BUFFER)]
set leaf_master [$db findMaster $::env(SRAM_CLOCK_LEAF_BUFFER)]
set leaf_width [$leaf_master getWidth]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set branch_cells {}
set group 0
foreach entry $::env(SRAM_CLOCK_GROUPS) {
  lassign [split $entry :] pattern lead
  set members [dict keys $sram_pins $pattern]
  if {![llength $members]} {
    continue
  }
  set clock [dict get $sram_pins [lindex $members 0]]
  set target [expr {[mean_clock_arrival $clock slow] - $lead}]

  # A net never shares its name with a cell, which Verilog readers refuse.
  set trunk [odb::dbInst_create $block $trunk_master sram_clock_trunk_buffer_$group]
  set trunk_net [odb::dbNet_create $block sram_clock_trunk_$group]
  [$trunk findITerm Y] connect $trunk_net
  lappend branch_cells $trunk
  foreach name $members {
    set sram [$block findInst $name]
    set leaf [odb::dbInst_create $block $leaf_master sram_clock_buffer_[string map {. _} $name]]
    set leaf_net [odb::dbNet_create $block sram_clock_[string map {. _} $name]]
    [$leaf findITerm A] connect $trunk_net
    [$leaf findITerm Y] connect $leaf_net
    set pin [$sram findITerm $::env(SRAM_CLOCK_PIN)]
    $pin connect $leaf_net

    # The leaf stands in the first free column off the SRAM's pin edge.
    set box [$sram getBBox]
    set pin_x [[$pin getBBox] xCenter]
    set pin_y [[$pin getBBox] yCenter]
    if {$pin_x > [$box xCenter]} {
      set x [expr {[$box xMax] + $halo}]
    } else {
      set x [expr {[$box xMin] - $halo - $leaf_width}]
    }
    $leaf setLocation $x $pin_y
    $leaf setPlacementStatus PLACED
    lappend branch_cells $leaf
  }
  set input [$trunk findITerm A]

  set best ""
  foreach candidate [dict get $taps $clock] {
    lassign $candidate net x y start
    if {$start > $target || $start < $target - $::env(SRAM_CLOCK_REACH)} {
      continue
    }
    $trunk setLocation $x $y
    $trunk setPlacementStatus PLACED
    $input connect $net
    estimate_parasitics -placement
    set arrival 0
    foreach name $members {
      set arrival [expr {$arrival + [rise_arrival [get_pins $name/$::env(SRAM_CLOCK_PIN)] slow]}]
    }
    set miss [expr {abs($arrival / [llength $members] - $target)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $net $x $y]
    }
    $input disconnect
  }
  lassign $best miss net x y
  $trunk setLocation $x $y
  $input connect $net
  puts "SRAM clock branch $group: [llength $members] SRAMs on [$net getName],\
    [format %.1f $miss] ps off the aim of [format %.1f $target] ps"
  incr group
}

# LEGALIZATION
# Repair leaves the branch cells as they are.
detailed_placement
foreach inst $branch_cells {
  set_dont_touch [get_cells [$inst getName]]
}
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORTS
report_clock_skew -digits 1 > $::env(REPORTS_DIR)/4_1_clock_tree.skew.txt
set file [open $::env(REPORTS_DIR)/4_1_clock_tree.latency.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach corner {slow fast} {
    set mean [mean_clock_arrival $name $corner]
    puts $file [format "%-10s %-4s registers %6.1f ps" $name $corner $mean]
  }
}
dict for {name clock} $sram_pins {
  set pin [get_pins $name/$::env(SRAM_CLOCK_PIN)]
  foreach corner {slow fast} {
    puts $file [format "%-30s %-4s %6.1f ps" $name $corner [rise_arrival $pin $corner]]
  }
}
close $file

save_stage 4_1_clock_tree
