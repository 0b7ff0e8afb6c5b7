source [file join [file dirname [info script]] .. load.tcl]

# NETLIST
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_libraries
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
read_constraints

# OUTLINE
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# SRAMS
# Each direction stacks its data SRAMs (low half, then high half) and the check SRAM from
# the south edge up. Receive sits on the west side, mirrored so that its M4 pins face east.
# Transmit sits on the east side unmirrored, so its pins face west. The data SRAMs' pin
# edges line up. The narrow check SRAM goes on top against the die edge, so the room beside
# it opens onto the logic to the north and to the middle. Placed flush with the data SRAMs'
# pin edge, it closed that room off, and the syndrome logic placed there was reached only
# by wires around it.
set row_height 0.27
set site_width 0.054
set stack_gap [expr {2 * $row_height}]

# The SRAMs' pins are M4 stubs on their edge, which the router enters only along a track.
# Each SRAM rises from its row to the first row at which its pins lie on M4 tracks.
set sram_pin_layer [[ord::get_db_tech] findLayer $::env(SRAM_PIN_LAYER)]
set pin_tracks [[$block findTrackGrid $sram_pin_layer] getGridY]

foreach direction {rx tx} {
  set stack {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match "u_$direction.*" [$inst getName]]} {
      continue
    }
    lappend stack [list [$master getHeight] [$inst getName] $inst]
  }

  set y $core_bottom
  foreach entry [lsort -integer -decreasing -index 0 [lsort -decreasing -index 1 $stack]] {
    set inst [lindex $entry 2]
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {$direction eq "rx"} {
      set x $core_left
      set orientation MY
    } else {
      set x [expr {$core_right - $width}]
      set orientation R0
    }
    set x [expr {floor($x / $site_width + 1e-6) * $site_width}]

    set pin_offset ""
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {$pin_offset eq "" && [$shape getTechLayer] ne "NULL" &&
              [[$shape getTechLayer] getName] eq $::env(SRAM_PIN_LAYER)} {
            set pin_offset [expr {([$shape yMin] + [$shape yMax]) / 2}]
          }
        }
      }
    }
    set pin_y [expr {round($y * $dbu) + $pin_offset}]
    while {[lsearch -exact -integer -sorted $pin_tracks $pin_y] < 0} {
      set y [expr {$y + $row_height}]
      set pin_y [expr {round($y * $dbu) + $pin_offset}]
    }

    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set y [expr {ceil(($y + $height + $stack_gap) / $row_height - 1e-6) * $row_height}]
  }
}

# TAPS
tapcell -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -distance $::env(TAP_DISTANCE) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# PINS
# About 2,600 pins do not fit along one edge at two tracks each, so they stand in a band of
# PIN_ROWS rows along the north edge, a bus at a time, in columns that keep clear of the
# M5 supply straps. The top reaches them from M6 and M7.
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]
set die_width [expr {double([$die dx]) / $dbu}]
set pin_layer [[ord::get_db_tech] findLayer $::env(PIN_LAYER)]
set pin_width [expr {double([$pin_layer getWidth]) / $dbu}]
set pin_length $::env(PIN_LENGTH)
set tracks [[$block findTrackGrid $pin_layer] getGridX]
set track_step [expr {round($::env(PIN_COLUMN_PITCH) * $dbu / ([lindex $tracks 1] - [lindex $tracks 0]))}]

# A strap pair starts PDN_M5_OFFSET from the core's west edge, measured to the centre of its
# first strap, and repeats every PDN_M5_PITCH.
set strap_width $::env(PDN_M5_WIDTH)
set pair_west [expr {-$strap_width / 2 - $::env(PIN_STRAP_CLEARANCE) - $pin_width / 2}]
set pair_east [expr {1.5 * $strap_width + $::env(PDN_M5_SPACING) + $::env(PIN_STRAP_CLEARANCE) + $pin_width / 2}]
set columns {}
for {set track 0} {$track < [llength $tracks]} {incr track $track_step} {
  set x [expr {double([lindex $tracks $track]) / $dbu}]
  if {$x < $::env(PIN_EDGE_MARGIN) || $x > $die_width - $::env(PIN_EDGE_MARGIN)} {
    continue
  }
  set from_pair [expr {fmod($x - $core_left - $::env(PDN_M5_OFFSET), $::env(PDN_M5_PITCH))}]
  if {$from_pair > $::env(PDN_M5_PITCH) / 2} {
    set from_pair [expr {$from_pair - $::env(PDN_M5_PITCH)}]
  } elseif {$from_pair < -$::env(PDN_M5_PITCH) / 2} {
    set from_pair [expr {$from_pair + $::env(PDN_M5_PITCH)}]
  }
  if {$from_pair < $pair_west || $from_pair > $pair_east} {
    lappend columns $x
  }
}

set ports {}
foreach group $::env(PIN_GROUPS) {
  set names {}
  foreach port [get_ports $group] {
    lappend names [get_full_name $port]
  }
  foreach name [lsort -dictionary -unique $names] {
    if {[lsearch -exact $ports $name] < 0} {
      lappend ports $name
    }
  }
}
set rows $::env(PIN_ROWS)
set needed [expr {int(ceil(double([llength $ports]) / $rows))}]
if {$needed > [llength $columns]} {
  error "[llength $ports] pins need $needed columns, and the band has [llength $columns]"
}
set first [expr {([llength $columns] - $needed) / 2}]

set slot 0
foreach name $ports {
  set x [lindex $columns [expr {$first + $slot / $rows}]]
  set y [expr {$die_top - $::env(PIN_TOP_MARGIN) - $pin_length / 2 - ($slot % $rows) * $::env(PIN_ROW_PITCH)}]
  place_pin -pin_name $name -layer $::env(PIN_LAYER) -location [list $x $y] \
    -pin_size [list $pin_width $pin_length]
  incr slot
}
puts "placed [llength $ports] pins in $needed of [llength $columns] columns, $rows rows deep"

# Every port must have been named by a group.
set port_count [llength [get_ports *]]
if {$port_count != [llength $ports]} {
  error "$port_count ports, [llength $ports] placed: a port matches no group in PIN_GROUPS"
}

save_stage 2_1_floorplan
