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
# Pins stand on M5 in three places.
# - The band along the north edge faces the centre channel in both rows. It holds the read
#   data, the commands, configuration, clocks and scan in one row on the edge, where the top
#   reaches each pin on M5 from the channel and leaves its M7 over the bank free.
# - The write data of the fabric ports lie on the top's M6 tracks, one track a bit. A bit
#   sits at the same height in every bank of a row, so the top runs each bit straight along
#   the row on M6 and drops onto it.
# - The receive write bus lies in a band along the south edge, the outer edge of both rows,
#   which the top reaches from the south strip for the south row and from the north strip
#   for the north row.
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]
set die_width [expr {double([$die dx]) / $dbu}]
set pin_layer [[ord::get_db_tech] findLayer $::env(PIN_LAYER)]
set pin_width [expr {double([$pin_layer getWidth]) / $dbu}]
set pin_length $::env(PIN_LENGTH)

# M5 tracks clear of the supply straps. A strap pair starts PDN_M5_OFFSET from the core's
# west edge, measured to the centre of its first strap, and repeats every PDN_M5_PITCH.
set strap_width $::env(PDN_M5_WIDTH)
set pair_west [expr {-$strap_width / 2 - $::env(PIN_STRAP_CLEARANCE) - $pin_width / 2}]
set pair_east [expr {1.5 * $strap_width + $::env(PDN_M5_SPACING) + $::env(PIN_STRAP_CLEARANCE) + $pin_width / 2}]
set columns {}
foreach track [[$block findTrackGrid $pin_layer] getGridX] {
  set x [expr {double($track) / $dbu}]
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

proc group_ports {groups} {
  global placed
  set ports {}
  foreach group $groups {
    set names {}
    foreach port [get_ports $group] {
      lappend names [get_full_name $port]
    }
    foreach name [lsort -dictionary -unique $names] {
      if {![dict exists $placed $name] && [lsearch -exact $ports $name] < 0} {
        lappend ports $name
      }
    }
  }
  return $ports
}

# Ports of several buses with the bits of the buses alternating, from bit 0 up.
proc interleaved_ports {groups} {
  set bits {}
  foreach name [group_ports $groups] {
    regexp {\[([0-9]+)\]$} $name -> bit
    lappend bits [list $name $bit]
  }
  return [lmap entry [lsort -integer -index 1 $bits] {lindex $entry 0}]
}

proc columns_between {west east} {
  global columns
  set chosen {}
  foreach x $columns {
    if {$x >= $west && $x <= $east} {
      lappend chosen $x
    }
  }
  return $chosen
}

proc place_at {name x y} {
  global pin_width pin_length placed
  place_pin -pin_name $name -layer $::env(PIN_LAYER) -location [list $x $y] \
    -pin_size [list $pin_width $pin_length]
  dict set placed $name 1
}

# Pins of a band touch its edge and are spread evenly over the free columns between west and
# east, so each has a column of its own.
proc place_band {names west east y} {
  set free [columns_between $west $east]
  if {[llength $names] > [llength $free]} {
    error "[llength $names] pins need as many columns, and [llength $free] lie between $west and $east um"
  }
  set step [expr {double([llength $free]) / [llength $names]}]
  set index 0
  foreach name $names {
    place_at $name [lindex $free [expr {int($index * $step)}]] $y
    incr index
  }
}

set placed [dict create]

# CHANNEL BAND
# The read data of both directions alternate bit by bit over the whole edge, so that the
# links of the merge chains, and the wires that leave the channel between them, spread evenly
# along it. The other groups of the band stand in its middle.
set data [interleaved_ports $::env(PIN_BAND_DATA)]
set half [expr {[llength $data] / 2}]
set band [concat [lrange $data 0 $half-1] [group_ports $::env(PIN_BAND_GROUPS)] [lrange $data $half end]]
place_band $band $::env(PIN_EDGE_MARGIN) [expr {$die_width - $::env(PIN_EDGE_MARGIN)}] \
  [expr {$die_top - $pin_length / 2}]
puts "channel band: [llength $band] pins"

# OUTER BAND
set outer [group_ports $::env(PIN_OUTER_GROUPS)]
place_band $outer {*}$::env(PIN_OUTER_SPAN) [expr {$pin_length / 2}]
puts "outer band: [llength $outer] pins"

# WRITE DATA ON M6 TRACKS
# The top's M6 tracks lie every PIN_TRACK_PITCH. Its M6 supply pairs cross the bank every
# PIN_M6_PAIR_PITCH, the first PIN_M6_PAIR_OFFSET below the north edge, and no pin goes
# under them. The pins take the free tracks evenly from the bottom of the span up, and go
# round the columns of their span, so that pins in one column stand many tracks apart.
lassign $::env(PIN_TRACK_SPAN) track_bottom track_top
set tracks {}
for {set y $track_bottom} {$y <= $track_top} {set y [expr {$y + $::env(PIN_TRACK_PITCH)}]} {
  set from_pair [expr {fmod($die_top - $::env(PIN_M6_PAIR_OFFSET) - $y, $::env(PIN_M6_PAIR_PITCH))}]
  if {$from_pair > $::env(PIN_M6_PAIR_PITCH) / 2} {
    set from_pair [expr {$from_pair - $::env(PIN_M6_PAIR_PITCH)}]
  }
  if {abs($from_pair) > $::env(PIN_M6_PAIR_CLEARANCE)} {
    lappend tracks $y
  }
}
# The data bits of the two ports alternate from bit 0 up, so that each half of a line comes
# in near its own SRAM of the stack.
set spread [concat [group_ports $::env(PIN_TRACK_GROUPS)] [interleaved_ports $::env(PIN_TRACK_DATA)]]
if {[llength $spread] > [llength $tracks]} {
  error "[llength $spread] pins need as many M6 tracks, and the span has [llength $tracks]"
}
set track_columns [columns_between {*}$::env(PIN_TRACK_COLUMNS)]
set column_step [expr {max(1, [llength $track_columns] / $::env(PIN_TRACK_COLUMN_COUNT))}]
set step [expr {double([llength $tracks]) / [llength $spread]}]
set index 0
foreach name $spread {
  set column [expr {($index % $::env(PIN_TRACK_COLUMN_COUNT)) * $column_step}]
  place_at $name [lindex $track_columns $column] [lindex $tracks [expr {int($index * $step)}]]
  incr index
}
puts "M6 tracks: [llength $spread] pins on [llength $spread] of [llength $tracks] free tracks"

# Every port must have been named by a group.
set port_count [llength [get_ports *]]
if {$port_count != [dict size $placed]} {
  error "$port_count ports, [dict size $placed] placed: a port matches no pin group"
}

save_stage 2_1_floorplan
