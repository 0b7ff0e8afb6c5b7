source [file join [file dirname [info script]] load.tcl]
load_stage 3_1_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# CELL AREA
set cell_area 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [$inst getBBox]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# CLUSTER
# A cluster holds one of each spare gate, a scan flop for each clock and a low tie cell for
# their inputs.
set cluster_masters {}
foreach name [concat $::env(SPARE_GATES) TIELOx1_ASAP7_75t_R] {
  lappend cluster_masters [$db findMaster $name]
}
foreach clock $::env(SPARE_CLOCKS) {
  lappend cluster_masters [$db findMaster $::env(SPARE_FLOP)]
}
set cluster_area 0
set cluster_width 0
foreach master $cluster_masters {
  set cluster_area [expr {$cluster_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cluster_width [expr {$cluster_width + double([$master getWidth]) / $dbu}]
}
set clusters [expr {int(ceil($::env(SPARE_SHARE) * $cell_area / $cluster_area))}]

# GRID
# The first pitch follows from the room beside the SRAMs. Points that fall on an SRAM or its
# halo are dropped, and the pitch shrinks until the grid holds all clusters.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

set free_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
foreach box $macros {
  set free_area [expr {$free_area - double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}
set pitch [expr {sqrt($free_area / $clusters)}]

set points {}
while {[llength $points] < $clusters} {
  set points {}
  for {set y [expr {$core_bottom + $pitch / 2}]} {$y < $core_top} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$core_left + $pitch / 2}]} {$x + $cluster_width < $core_right} {set x [expr {$x + $pitch}]} {
      set clear 1
      foreach box $macros {
        if {$x + $cluster_width > double([$box xMin]) / $dbu - $halo_x && $x < double([$box xMax]) / $dbu + $halo_x &&
            $y > double([$box yMin]) / $dbu - $halo_y && $y < double([$box yMax]) / $dbu + $halo_y} {
          set clear 0
        }
      }
      if {$clear} {
        lappend points [list $x $y]
      }
    }
  }
  set pitch [expr {$pitch * 0.98}]
}
set grid $points
set points {}
for {set i 0} {$i < $clusters} {incr i} {
  lappend points [lindex $grid [expr {int(double($i) * [llength $grid] / $clusters)}]]
}

# SPARE CELLS
# Gates and tie cells are dont_touch, so repair leaves them alone. The flops stay free, since
# the tree builder stops at a dont_touch flop. They hold a tied D, and their SI waits for
# the chain of their clock.
set scan_enable [$block findNet scan_en]
set index 0
foreach point $points {
  lassign $point x y
  set tie_net [odb::dbNet_create $block spare_${index}_low]
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${index}_tie]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]

  foreach name $::env(SPARE_GATES) {
    set master [$db findMaster $name]
    regsub {_ASAP7_75t_.*$} $name {} kind
    set gate [odb::dbInst_create $block $master spare_${index}_[string tolower $kind]]
    foreach iterm [$gate getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        $iterm connect $tie_net
      }
    }
    lappend cells $gate
  }
  set gates [lmap cell $cells {$cell getName}]

  foreach clock $::env(SPARE_CLOCKS) {
    regsub {^clk_} $clock {} domain
    set flop [odb::dbInst_create $block [$db findMaster $::env(SPARE_FLOP)] spare_${index}_flop_$domain]
    [$flop findITerm D] connect $tie_net
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm CLK] connect [[$block findBTerm $clock] getNet]
    lappend cells $flop
  }
  set_dont_touch [get_cells $gates]
  set_dont_touch [get_nets spare_${index}_low]

  foreach cell $cells {
    $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $cell setPlacementStatus PLACED
    set x [expr {$x + double([[$cell getMaster] getWidth]) / $dbu}]
  }
  incr index
}
puts [format "%d spare clusters of %.1f um2 for %.0f um2 of cells, %.1f um apart" \
  $index $cluster_area $cell_area [expr {$pitch / 0.98}]]

global_connect
save_stage 3_2_spares
