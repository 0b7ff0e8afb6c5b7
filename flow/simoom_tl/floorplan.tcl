source [file join [file dirname [info script]] .. load.tcl]
source [file join [file dirname [info script]] banks.tcl]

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
# The die is as tall as the two rows of banks, the centre channel and the strips south and
# north of them. The core keeps a margin inside the die, on whole rows and sites.
set bank_master [[ord::get_db] findMaster $::env(BANK_CELL)]
set bank_height [expr {double([$bank_master getHeight]) / [[ord::get_db_block] getDefUnits]}]
set die_width [expr {double($::env(DIE_WIDTH))}]
set die_height [expr {$::env(BANK_SOUTH_EDGE) + 2 * $bank_height + $::env(BANK_CHANNEL) + $::env(NORTH_STRIP)}]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / [[ord::get_db_block] getDefUnits]}]
set row_height [expr {double([$site getHeight]) / [[ord::get_db_block] getDefUnits]}]
set margin $::env(CORE_MARGIN)
set core_right [expr {$margin + floor(($die_width - 2 * $margin) / $site_width + 1e-6) * $site_width}]
set core_top [expr {$margin + floor(($die_height - 2 * $margin) / $row_height + 1e-6) * $row_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin $core_right $core_top] -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
puts [format "die %.1f x %.1f um" $die_width $die_height]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# BANKS
# Each row holds BANK_WEST_COUNT banks west of the top logic column and the rest east of it.
# The rows turn their north bands, which hold the read data, away from each other and towards
# the strips where the read merge chains run. The south row is mirrored about the x axis and
# the north row unflipped, so the outer bands with the receive write pins face each other across
# the centre channel on the same M5 tracks.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BANK_CELL)} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
set rows [list $::env(BANK_SOUTH_ROW) $::env(BANK_NORTH_ROW)]
if {[lsort -dictionary [concat {*}$rows]] ne $banks} {
  error "the rows name [concat {*}$rows], the netlist holds $banks"
}

set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set channel $::env(BANK_CHANNEL)
set gap_width $::env(BANK_GAP)
set south_y $::env(BANK_SOUTH_EDGE)
set north_y [expr {$south_y + $bank_height + $channel}]
set west_count $::env(BANK_WEST_COUNT)
set column_west [expr {$::env(BANK_WEST_EDGE) + $west_count * ($bank_width + $gap_width) - $gap_width}]
set column_east [expr {$column_west + $::env(COLUMN_WIDTH)}]
puts [format "top logic column %.1f to %.1f um" $column_west $column_east]

foreach row $rows y [list $south_y $north_y] orientation $::env(BANK_ORIENTATIONS) {
  set x $::env(BANK_WEST_EDGE)
  foreach name $row {
    if {$x >= $column_west && $x < $column_east} {
      set x $column_east
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    set x [expr {$x + $bank_width + $gap_width}]
  }
}
if {$x - $gap_width > $die_width} {
  error "the east banks end at [expr {$x - $gap_width}] um, beyond the die"
}

# KEEP-OUT
# The thermal sensor and process monitor sit a third of the die width in from the east
# edge at mid-height. Cells, rows and wires on M1 to M7 stay out; the M8 and M9 straps may
# cross it.
set keepout_size $::env(KEEPOUT_SIZE)
set keepout_x [expr {$die_width - $die_width / 3 - $keepout_size / 2}]
set keepout_y [expr {$die_height / 2 - $keepout_size / 2}]
set keepout [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]]
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  create_obstruction -region $keepout -layer $layer
}
puts [format "keep-out %.1f %.1f %.1f %.1f" {*}$keepout]

# Rows that cross or touch the keep-out are split, so that no rail, tap or endcap enters
# it. A row that only touches it would keep a tap there whose rail the obstruction cuts.
lassign [lmap value $keepout {expr {round($value * $dbu)}}] left bottom right top
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $bottom || [$box yMin] > $top || [$box xMax] <= $left || [$box xMin] >= $right} {
    continue
  }
  set site [$row getSite]
  set site_step [$site getWidth]
  set name [$row getName]
  set origin_x [$box xMin]
  set origin_y [$box yMin]
  set orientation [$row getOrient]
  set end_x [$box xMax]
  odb::dbRow_destroy $row

  set west_sites [expr {($left - $origin_x) / $site_step}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orientation HORIZONTAL \
      $west_sites $site_step
  }
  set east_x [expr {$origin_x + int(ceil(double($right - $origin_x) / $site_step)) * $site_step}]
  set east_sites [expr {($end_x - $east_x) / $site_step}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orientation HORIZONTAL \
      $east_sites $site_step
  }
}

# REGIONS
# Every port is registered at its edge, so the registers at the ports keep to a band
# along their edge: the link side under the column, the fabric ports over the column and the
# banks east of it, and the rest along the west edge. The placer keeps other cells out of a
# region, so each band is only PORT_REGION_DEPTH deep and the rest of the column stays
# open to the logic that serves the ports, such as the transmit skid buffers. The
# registers join after the scan flops are swapped in.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set depth $::env(PORT_REGION_DEPTH)
set regions [dict create \
  south [list [list $column_west $core_bottom $column_east [expr {$core_bottom + $depth}]]] \
  north [list [list $column_west [expr {$core_top - $depth}] $core_right $core_top]] \
  west [list [list $core_left [expr {$core_bottom + $depth}] [expr {$core_left + $depth}] $core_top]]]

# The register file and the fabric reset synchronizer stand in the west strip, beside their
# pins, between the west port band and the first bank column.
dict set regions guide_regs [list [list [expr {$core_left + $depth + 1}] $south_y \
  [expr {$::env(BANK_WEST_EDGE) - 1}] [expr {$north_y + $bank_height}]]]

# The column's west side holds the registers that drive the banks' inputs, each group level
# with the pins it feeds in each row, so that a bus runs straight west over its row and east
# across the column. The strip is BANK_INPUT_GUIDE_WIDTH wide. The receive write bus feeds
# both rows from the centre channel, so its registers stand just south of the channel, between
# the strip and the keep-out's east edge.
set keepout_east [expr {$keepout_x + $keepout_size}]
set keepout_north [expr {$keepout_y + $keepout_size}]
set input_east [expr {$column_west + $::env(BANK_INPUT_GUIDE_WIDTH)}]
foreach row $rows side {south north} {
  set pin_low [dict create]
  set pin_high [dict create]
  set inst [$block findInst [lindex $row [expr {$west_count - 1}]]]
  foreach iterm [$inst getITerms] {
    set group [bank_input_group [[$iterm getMTerm] getName]]
    if {$group eq "" || $group eq "receive_write" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set low [expr {double([$box yMin]) / $dbu}]
    set high [expr {double([$box yMax]) / $dbu}]
    if {![dict exists $pin_low $group] || $low < [dict get $pin_low $group]} {
      dict set pin_low $group $low
    }
    if {![dict exists $pin_high $group] || $high > [dict get $pin_high $group]} {
      dict set pin_high $group $high
    }
  }
  dict for {group low} $pin_low {
    set high [dict get $pin_high $group]
    set middle [expr {($low + $high) / 2}]
    set half [expr {max(($high - $low) / 2, $::env(BANK_INPUT_GUIDE_HEIGHT) / 2.0)}]
    dict set regions guide_input_${group}_$side [list [list $column_west [expr {$middle - $half}] \
      $input_east [expr {$middle + $half}]]]
  }
}
dict set regions guide_input_receive_write [list [list $input_east \
  [expr {$north_y - $channel - $::env(BANK_INPUT_GUIDE_HEIGHT)}] $keepout_east \
  [expr {min($north_y, $keepout_y)}]]]

# The link reset synchronizer stands in the column west of the keep-out, at mid-height, so
# that its release reaches the south edge, the north edge and the far banks in hops of about
# 330 um.
dict set regions guide_reset [list [list $input_east $keepout_y $keepout_x $keepout_north]]

# The ordering and transmit scheduling units close their one-cycle loops among their own
# registers. Left free, their descriptor files drifted to the link pins and their read
# commands to the banks, and the loops ran over 250 um. They are guided to the column east
# of the keep-out, between the link registers and the fabric ports.
set order_south [expr {$keepout_y - $::env(ORDER_GUIDE_REACH)}]
set order_north [expr {$keepout_north + $::env(ORDER_GUIDE_REACH)}]
# The guide keeps ORDER_GUIDE_EAST_MARGIN um clear of the column's east edge, where the write
# repeaters of the east banks fill their rows westward. In run i7 both shared x 600 to 640 um,
# where a third of the detailed route's violations lay after its third iteration.
dict set regions guide_order [list [list $keepout_east $order_south \
  [expr {$column_east - $::env(ORDER_GUIDE_EAST_MARGIN)}] $order_north]]

# The read merge registers of the receive direction are spread in slices of bits along the
# strips west of the column, next to the read pin bands: the first stage of the south chain
# over banks 0 to 2 in the south strip, that of the north chain over banks 5 to 7 in the north
# strip. The second stage, which joins the three chains, stands in the column east of the
# keep-out and north of the ordering units, on the way to the fabric ports, so the south
# chain passes the keep-out on its wide side.
# Left free in run r44's first try, both stages sat by the gap between the second and third
# bank columns, with the second stage in the centre channel, so 2,048 wires climbed through
# that gap in both rows, where r43 had half its detailed-route violations.
set slices $::env(MERGE_GUIDE_SLICES)
set slice_width [expr {($column_west - $::env(BANK_WEST_EDGE)) / $slices}]
set north_row_top [expr {$north_y + $bank_height}]
for {set slice 0} {$slice < $slices} {incr slice} {
  set west [expr {$::env(BANK_WEST_EDGE) + $slice * $slice_width}]
  dict set regions guide_merge_south_$slice [list [list $west [expr {$south_y - 1 - $::env(MERGE_GUIDE_DEPTH)}] \
    [expr {$west + $slice_width}] [expr {$south_y - 1}]]]
  dict set regions guide_merge_north_$slice [list [list $west [expr {$north_row_top + 1}] \
    [expr {$west + $slice_width}] [expr {$north_row_top + 1 + $::env(MERGE_GUIDE_DEPTH)}]]]
}
dict set regions guide_merge_column [list [list $keepout_east $order_north $column_east \
  [expr {$core_top - $depth - 1}]]]

# The chain of the two east banks ends in the north strip over u_bank4, under the fabric pins.
# Left free in run i6, its register stood west of the column, 560 um from u_bank3's read pins.
dict set regions guide_merge_east [list [list $column_east [expr {$north_row_top + 1}] $core_right \
  [expr {$north_row_top + 1 + $::env(MERGE_GUIDE_DEPTH)}]]]

# Regions may not overlap, since each steers its own cells.
set names [dict keys $regions]
foreach first $names {
  foreach second [lrange $names [expr {[lsearch -exact $names $first] + 1}] end] {
    foreach a [dict get $regions $first] {
      foreach b [dict get $regions $second] {
        if {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
            [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]} {
          error "regions $first and $second overlap"
        }
      }
    }
  }
}

# Regions named guide_* steer global placement only and are removed before repair.
dict for {name boxes} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
    puts [format "region %s %.1f %.1f %.1f %.1f" $name {*}$box]
  }
  odb::dbGroup_create $region $name
}

foreach inst [$block getInsts] {
  if {[string match u_link_reset_sync.* [$inst getName]]} {
    [$block findGroup guide_reset] addInst $inst
  }
}

# TAPS
tapcell -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -distance $::env(TAP_DISTANCE) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# WRITE BUS REPEATERS
# The banks take each bit of a fabric port's write bus at one height in every bank of a
# row, so the bit runs straight along the row on M6. Its register stands on the column's west
# side, level with the row's pins. A repeater at each edge of the column starts the two
# branches: the west one drives the bank next to the column and a repeater in the gap beyond
# it, and so on to the far bank, and the east one drives the banks east of the column. Left to
# repair, such a bus took about twenty buffers a bit, scattered over the strips and the
# centre channel, and each of them pulled the bit off its row. The repeaters are therefore
# firm, and repair leaves them and their nets alone.
set db [ord::get_db]
set repeater_master [$db findMaster $::env(WRITE_REPEATER)]
set repeater_width [$repeater_master getWidth]
set tap_width [[$db findMaster $::env(TAP_CELL_NAME)] getWidth]
set column_west_dbu [expr {round(($column_west + $gap_width / 2) * $dbu)}]
set column_east_dbu [expr {round(($column_east - $gap_width / 2) * $dbu)}]

# Gaps between two banks of each row, as x in database units.
set row_gaps {}
foreach row $rows {
  set edges {}
  foreach name $row {
    set box [[$block findInst $name] getBBox]
    lappend edges [list [$box xMin] [$box xMax]]
  }
  set edges [lsort -integer -index 0 $edges]
  set gaps {}
  for {set index 1} {$index < [llength $edges]} {incr index} {
    set west_end [lindex $edges $index-1 1]
    set east_start [lindex $edges $index 0]
    if {$east_start - $west_end <= round($gap_width * $dbu)} {
      lappend gaps [expr {($west_end + $east_start) / 2}]
    }
  }
  lappend row_gaps $gaps
}

# Free x in the cell row at a station. Stations on the west side of a space fill their row
# from its west end, after the tap, and stations on the east side from its east end.
set next_free [dict create]
proc repeater_site {x y fill} {
  global block dbu next_free tap_width repeater_width
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x && $x < [$box xMax]} {
      set key "[$box xMin] [$box yMin] $fill"
      set site [[$row getSite] getWidth]
      if {![dict exists $next_free $key]} {
        if {$fill eq "east"} {
          dict set next_free $key [expr {[$box xMin] + $tap_width}]
        } else {
          dict set next_free $key [expr {[$box xMax] - $tap_width - $repeater_width}]
        }
      }
      set site_x [dict get $next_free $key]
      if {$fill eq "east"} {
        dict set next_free $key [expr {$site_x + $repeater_width + $site}]
      } else {
        dict set next_free $key [expr {$site_x - $repeater_width - $site}]
      }
      if {$site_x < [$box xMin] + $tap_width || $site_x + $repeater_width > [$box xMax] - $tap_width} {
        error "no room for a write bus repeater at [expr {double($x) / $dbu}]\
          [expr {double($y) / $dbu}] um"
      }
      return [list $site_x [$box yMin] [$row getOrient]]
    }
  }
  error "no cell row at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] um"
}

# Stations of a row, each as x, the side it fills from and the banks it drives: the column's
# west edge and the gaps westwards, each driving the bank west of it, and the column's east
# edge and the gaps eastwards, each driving the bank east of it.
proc row_stations {row gaps} {
  global block column_west_dbu column_east_dbu dbu
  set west_stations [list $column_west_dbu]
  set east_stations [list $column_east_dbu]
  foreach gap [lsort -integer -decreasing $gaps] {
    if {$gap < $column_west_dbu} {
      lappend west_stations $gap
    }
  }
  foreach gap [lsort -integer -increasing $gaps] {
    if {$gap > $column_east_dbu} {
      lappend east_stations $gap
    }
  }
  set branches {}
  foreach stations [list $west_stations $east_stations] direction {west east} {
    set branch {}
    foreach station $stations next [concat [lrange $stations 1 end] [list {}]] {
      set driven {}
      foreach name $row {
        set box [[$block findInst $name] getBBox]
        set middle [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$direction eq "west" && $middle < $station && ($next eq "" || $middle > $next)} {
          lappend driven $name
        } elseif {$direction eq "east" && $middle > $station && ($next eq "" || $middle < $next)} {
          lappend driven $name
        }
      }
      set fill [expr {$station == $column_east_dbu ? "west" : "east"}]
      lappend branch [list $station $fill $driven]
    }
    if {[llength [lindex $branch 0 2]] > 0} {
      lappend branches $branch
    }
  }
  return $branches
}

set first_bank [$block findInst [lindex $banks 0]]
set count 0
set kept {}
foreach iterm [$first_bank getITerms] {
  set pin [[$iterm getMTerm] getName]
  set repeat 0
  foreach pattern $::env(WRITE_REPEATED_PINS) {
    if {[string match $pattern $pin]} {
      set repeat 1
    }
  }
  if {!$repeat || [$iterm getNet] eq "NULL"} {
    continue
  }

  foreach row $rows gaps $row_gaps {
    set loads [lmap name $row {[$block findInst $name] findITerm $pin}]
    set source [[lindex $loads 0] getNet]
    foreach load $loads {
      if {[$load getNet] ne $source} {
        error "$pin of the banks [join $row {, }] has more than one net"
      }
    }
    set box [[lindex $loads 0] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach branch [row_stations $row $gaps] {
      set input $source
      foreach station $branch {
        lassign $station x fill driven
        set repeater [odb::dbInst_create $block $repeater_master write_repeater_$count]
        set output [odb::dbNet_create $block write_bus_$count]
        incr count
        lassign [repeater_site $x $y $fill] site_x row_y orientation
        $repeater setOrient $orientation
        $repeater setLocation $site_x $row_y
        $repeater setPlacementStatus FIRM
        [$repeater findITerm A] connect $input
        [$repeater findITerm Y] connect $output
        lappend kept $repeater $output
        foreach name $driven {
          set load [[$block findInst $name] findITerm $pin]
          $load disconnect
          $load connect $output
        }
        set input $output
      }
    }
  }
}
foreach object $kept {
  $object setDoNotTouch 1
}
puts "write bus repeaters: $count"

# Nothing else is placed in the gaps, so that no other cell there pulls its wires across the
# buses' tracks or takes the room of the repeaters' ways up to M6. In run r43 the gaps held
# read merge registers and their gates, whose wires then climbed through the gap, and half
# the detailed-route violations lay at two gaps. Each cell row of a gap is blocked on its own,
# from its last repeater or its west tap to its east tap, since the legality check rejects
# fixed cells under a blockage.
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    lappend taps [$inst getBBox]
  }
}
set gap_dbu [expr {round($gap_width * $dbu)}]
set blocked 0
foreach bank_row $rows gaps $row_gaps {
  set bank_box [[$block findInst [lindex $bank_row 0]] getBBox]
  foreach gap $gaps {
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] >= $gap + $gap_dbu / 2 || [$box xMax] <= $gap - $gap_dbu / 2 ||
          [$box yMin] < [$bank_box yMin] || [$box yMax] > [$bank_box yMax]} {
        continue
      }
      set west [expr {max([$box xMin], $gap - $gap_dbu / 2)}]
      set east [expr {min([$box xMax], $gap + $gap_dbu / 2)}]
      set key "[$box xMin] [$box yMin] east"
      if {[dict exists $next_free $key]} {
        set west [expr {max($west, [dict get $next_free $key])}]
      }
      set middle [expr {($west + $east) / 2}]
      foreach tap $taps {
        if {[$tap yMin] != [$box yMin] || [$tap xMax] <= $west || [$tap xMin] >= $east} {
          continue
        }
        if {[$tap xMin] + [$tap xMax] < 2 * $middle} {
          set west [expr {max($west, [$tap xMax])}]
        } else {
          set east [expr {min($east, [$tap xMin])}]
        }
      }
      if {$east > $west} {
        create_blockage -region [lmap value [list $west [$box yMin] $east [$box yMax]] \
          {expr {double($value) / $dbu}}]
        incr blocked
      }
    }
  }
}
puts "gap rows blocked: $blocked"

# PINS
# Pins of an edge are spread evenly over a stretch of it, in the order given, each on the
# nearest free track of its layer. Layers alternate from one pin to the next.
set pin_depth 0.288
set placed {}

proc edge_pins {edge from to layers names} {
  global block dbu pin_depth placed
  set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
  set step [expr {double($to - $from) / [llength $names]}]
  set tracks [dict create]
  foreach layer $layers {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set coordinates [expr {$edge eq "west" ? [$grid getGridY] : [$grid getGridX]}]
    dict set tracks $layer [list [expr {double([lindex $coordinates 0]) / $dbu}] \
      [expr {double([lindex $coordinates 1] - [lindex $coordinates 0]) / $dbu}]]
  }

  set used [dict create]
  set position [expr {$from + $step / 2}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [dict get $tracks $layer] offset pitch
    set track [expr {round(($position - $offset) / $pitch)}]
    while {[dict exists $used $layer $track]} {
      incr track
    }
    dict set used $layer $track 1
    set along [expr {$offset + $track * $pitch}]
    set width [expr {$pitch / 2}]
    switch $edge {
      south {set location [list $along [expr {$pin_depth / 2}]]; set size [list $width $pin_depth]}
      north {set location [list $along [expr {$die_top - $pin_depth / 2}]]; set size [list $width $pin_depth]}
      west  {set location [list [expr {$pin_depth / 2}] $along]; set size [list $pin_depth $width]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    lappend placed $name
    set position [expr {$position + $step}]
    incr index
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# South: the link layer, segment by segment from west to east, the receive pins of a
# segment next to its transmit pins. Data bit b belongs to segment b / SEGMENT_BITS. The
# control pins of each direction sit amid its data pins, because lnk_tx_ready loads every
# transmit data flop of its segment.
set south {}
for {set segment 0} {$segment < $::env(LINK_SEGMENTS)} {incr segment} {
  foreach prefix {lnk_rx_ lnk_up lnk_tx_} {
    set data {}
    set control {}
    foreach name [port_names ${prefix}*] {
      regexp {\[([0-9]+)\]$} $name -> bit
      if {[string match *_data* $name]} {
        if {$bit / $::env(SEGMENT_BITS) == $segment} {
          lappend data $name
        }
      } elseif {[string match *_credit* $name]} {
        # Bit 3l + c is class c of link l, whose first segment is l.
        if {$bit / 3 == $segment} {
          lappend control $name
        }
      } elseif {$bit == $segment} {
        lappend control $name
      }
    }
    set half [expr {[llength $data] / 2}]
    lappend south {*}[lrange $data 0 [expr {$half - 1}]] {*}$control {*}[lrange $data $half end]
  }
}
edge_pins south {*}$::env(PIN_SOUTH_SPAN) $::env(PIN_SOUTH_LAYERS) $south

# North: the fabric ports above the top logic region, port 0 west of port 1.
set north {}
foreach pattern $::env(PIN_NORTH_GROUPS) {
  lappend north {*}[port_names $pattern]
}
edge_pins north {*}$::env(PIN_NORTH_SPAN) $::env(PIN_NORTH_LAYERS) $north

# West, from the south up: scan, resets, clocks and AHB-Lite.
set west {}
foreach pattern $::env(PIN_WEST_GROUPS) {
  lappend west {*}[port_names $pattern]
}
edge_pins west {*}$::env(PIN_WEST_SPAN) $::env(PIN_WEST_LAYERS) $west

puts "pins: [llength $south] south, [llength $north] north, [llength $west] west"
set port_count [llength [get_ports *]]
if {$port_count != [llength [lsort -unique $placed]]} {
  error "$port_count ports, [llength [lsort -unique $placed]] placed: a port matches no edge"
}

# CHANNEL MOUTH
# The receive write bus leaves the column into the centre channel at the column's west edge,
# where the column's north-south wires west of the keep-out cross it. Cells that repair placed
# there took the pin-access tracks of M2 and M3 at that crossing, and the detailed route kept
# its M3 spacing faults there. No further cell stands in the column's first
# CHANNEL_MOUTH_WIDTH um at the channel's height and CHANNEL_MOUTH_MARGIN um either side: each
# row there gets placement blockages between the taps, endcaps and firm repeaters that it
# already holds.
set mouth_left [expr {round($column_west * $dbu)}]
set mouth_right [expr {round(($column_west + $::env(CHANNEL_MOUTH_WIDTH)) * $dbu)}]
set mouth_bottom [expr {round(($north_y - $channel - $::env(CHANNEL_MOUTH_MARGIN)) * $dbu)}]
set mouth_top [expr {round(($north_y + $::env(CHANNEL_MOUTH_MARGIN)) * $dbu)}]
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box xMax] > $mouth_left && [$box xMin] < $mouth_right &&
        [$box yMax] > $mouth_bottom && [$box yMin] < $mouth_top} {
      lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set mouth_pieces 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set bottom [$box yMin]
  set top [$box yMax]
  if {$bottom < $mouth_bottom || $top > $mouth_top} {
    continue
  }
  set left [expr {max($mouth_left, [$box xMin])}]
  set right [expr {min($mouth_right, [$box xMax])}]
  if {$left >= $right} {
    continue
  }
  set taken {}
  foreach cell $fixed {
    lassign $cell cell_left cell_bottom cell_right cell_top
    if {$cell_top > $bottom && $cell_bottom < $top} {
      lappend taken [list $cell_left $cell_right]
    }
  }
  set x $left
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span cell_left cell_right
    if {$cell_left > $x} {
      odb::dbBlockage_create $block $x $bottom [expr {min($cell_left, $right)}] $top
      incr mouth_pieces
    }
    set x [expr {max($x, $cell_right)}]
  }
  if {$x < $right} {
    odb::dbBlockage_create $block $x $bottom $right $top
    incr mouth_pieces
  }
}
puts [format "channel mouth %.1f %.1f %.1f %.1f: %d blockages beside %d fixed cells" \
  [expr {$mouth_left / double($dbu)}] [expr {$mouth_bottom / double($dbu)}] \
  [expr {$mouth_right / double($dbu)}] [expr {$mouth_top / double($dbu)}] $mouth_pieces [llength $fixed]]

save_stage 2_1_floorplan
