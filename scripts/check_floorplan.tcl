# TARGETS
set bank_utilization 54.0
set bank_utilization_margin 3.0
set bank_pin_layer M5
set max_channel 12.0
set keepout_size 30.0
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}
set sync_first_stage *stage1_q*
set level_targets {
  stl_bank {
    layers {M2 M5}
    chains {0 clk_link 1 clk_link 2 clk_fabric}
  }
  simoom_tl {
    layers {M2 M7}
    chains {0 clk_link 1 clk_link 2 clk_link 3 clk_link 4 clk_link 5 clk_link 6 clk_link
      7 clk_link 8 clk_fabric}
    macro_chains {scan_in[0] clk_link scan_in[1] clk_link scan_in[2] clk_fabric}
    pin_sides {lnk_* south fab* north ahb_* west clk_* west rst_* west scan_* west}
  }
}

# RESULTS
set failed 0
set passed 0

# The body calls problem for each fault and returns the text of a pass. An error in the body
# is a failure too, so a missing setting or object never passes.
proc check {item body} {
  set ::problems {}
  if {[catch {uplevel 1 $body} result]} {
    lappend ::problems $result
  }
  if {[llength $::problems] == 0} {
    incr ::passed
    puts "PASS $item: $result"
    return
  }
  incr ::failed
  foreach text [lrange $::problems 0 9] {
    puts "FAIL $item: $text"
  }
  if {[llength $::problems] > 10} {
    puts "FAIL $item: [expr {[llength $::problems] - 10}] more like these"
  }
}

proc problem {text} {
  lappend ::problems $text
}

proc finish {} {
  puts "floorplan check: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

# SETTINGS
proc read_settings {path} {
  set settings [dict create]
  set file [open $path]
  set statement ""
  set number 0
  foreach line [split [read $file] \n] {
    incr number
    if {[string index $line end] eq "\\"} {
      append statement [string range $line 0 end-1] " "
      continue
    }
    append statement $line
    set statement [string trim [regsub {#.*$} $statement ""]]
    if {$statement eq ""} {
      continue
    }
    if {![regexp {^(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*([:?+]?=)\s*(.*)$} $statement -> \
            name operator value]} {
      close $file
      error "line $number of $path is not an assignment: $statement"
    }
    if {$operator eq "+=" && [dict exists $settings $name]} {
      set value "[dict get $settings $name] $value"
    }
    if {$operator ne "?=" || ![dict exists $settings $name]} {
      dict set settings $name $value
    }
    set statement ""
  }
  close $file
  # A variable named *_settings collects NAME=VALUE words that the flow passes to the layout
  # stages as their environment; each word counts as a setting of its own.
  dict for {name value} $settings {
    if {![string match *_settings $name]} {
      continue
    }
    foreach {-> word_name word_value} [regexp -all -inline {([A-Za-z_][A-Za-z0-9_]*)=("[^"]*"|[^\s"]*)} $value] {
      if {![dict exists $settings $word_name]} {
        dict set settings $word_name [string trim $word_value \"]
      }
    }
  }
  return $settings
}

proc setting {name} {
  if {![dict exists $::settings $name]} {
    error "$name is not set in $::env(FLOORPLAN_SETTINGS)"
  }
  set value [dict get $::settings $name]
  if {[string first {$} $value] >= 0} {
    error "$name = $value depends on make variables"
  }
  return $value
}

# GEOMETRY
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc inside {inner outer} {
  lassign $inner left bottom right top
  lassign $outer outer_left outer_bottom outer_right outer_top
  return [expr {$left >= $outer_left && $bottom >= $outer_bottom &&
                $right <= $outer_right && $top <= $outer_top}]
}

proc overlap {first second} {
  lassign $first left bottom right top
  lassign $second other_left other_bottom other_right other_top
  return [expr {min($right, $other_right) > max($left, $other_left) &&
                min($top, $other_top) > max($bottom, $other_bottom)}]
}

proc box_text {rect} {
  lassign $rect left bottom right top
  return "([um $left] [um $bottom]) ([um $right] [um $top])"
}

# The edge of outer that lies nearest to the centre of inner.
proc nearest_side {inner outer} {
  lassign $inner left bottom right top
  lassign $outer outer_left outer_bottom outer_right outer_top
  set x [expr {($left + $right) / 2.0}]
  set y [expr {($bottom + $top) / 2.0}]
  set distances [list \
    west [expr {$x - $outer_left}] east [expr {$outer_right - $x}] \
    south [expr {$y - $outer_bottom}] north [expr {$outer_top - $y}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

# CONNECTIVITY
proc signal_terms {master direction} {
  set terms {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq $direction && [$mterm getSigType] in {SIGNAL CLOCK}} {
      lappend terms [$mterm getName]
    }
  }
  return $terms
}

# Buffers and inverters have one input and one output. Repair can put them on clock, scan
# and enable nets, so the traces below pass through them.
proc is_buffer {master} {
  set name [$master getName]
  if {![dict exists $::buffer_masters $name]} {
    dict set ::buffer_masters $name [expr {![$master isBlock] &&
      [llength [signal_terms $master INPUT]] == 1 && [llength [signal_terms $master OUTPUT]] == 1}]
  }
  return [dict get $::buffer_masters $name]
}
set buffer_masters [dict create]

proc is_scan_flop {master} {
  return [expr {![$master isBlock] && [$master findMTerm SI] ne "NULL"}]
}

# The input port that drives a pin through buffers, inverters and clock gates, or "".
proc source_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set input [$inst findITerm CLK]
    } elseif {[is_buffer $master]} {
      set input [$inst findITerm [lindex [signal_terms $master INPUT] 0]]
    } else {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Scan inputs of flops and macros, and scan output ports, reached from a net through buffers.
proc scan_stops {start} {
  set stops {}
  set nets [list $start]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend stops [list port [$bterm getName] $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend stops [list macro $pin $iterm]
        }
      } elseif {[is_scan_flop $master]} {
        if {$pin eq "SI"} {
          lappend stops [list flop $pin $iterm]
        }
      } elseif {[is_buffer $master]} {
        set output [$inst findITerm [lindex [signal_terms $master OUTPUT] 0]]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $stops
}

proc stop_name {stop} {
  lassign $stop kind pin object
  if {$kind eq "port"} {
    return $pin
  }
  return "[[$object getInst] getName]/$pin"
}

# Elements of chain bit from scan_in[bit] to scan_out[bit]: {flop inst} or {macro inst pin}.
# Through a macro the chain goes on from scan_out[k] of the scan_in[k] that it entered.
proc trace_chain {bit} {
  set port [$::block findBTerm "scan_in\[$bit\]"]
  if {$port eq "NULL"} {
    error "no port scan_in\[$bit\]"
  }
  set net [$port getNet]
  set elements {}
  set last "scan_in\[$bit\]"
  set seen [dict create]
  while {true} {
    if {$net eq "NULL"} {
      error "chain $bit is open after $last"
    }
    set stops [scan_stops $net]
    if {[llength $stops] == 0} {
      error "chain $bit stops after $last and reaches no scan output"
    }
    if {[llength $stops] > 1} {
      error "chain $bit branches after $last to [join [lmap stop $stops {stop_name $stop}] {, }]"
    }
    lassign [lindex $stops 0] kind pin object
    if {$kind eq "port"} {
      if {$pin ne "scan_out\[$bit\]"} {
        error "chain $bit ends on $pin after $last"
      }
      return $elements
    }
    set inst [$object getInst]
    set last [stop_name [lindex $stops 0]]
    if {[dict exists $seen $last]} {
      error "chain $bit loops at $last"
    }
    dict set seen $last 1
    if {$kind eq "flop"} {
      lappend elements [list flop $inst]
      set output [$inst findITerm QN]
      if {$output eq "NULL"} {
        set output [$inst findITerm Q]
      }
    } else {
      lappend elements [list macro $inst $pin]
      set output [$inst findITerm [string map {scan_in scan_out} $pin]]
      if {$output eq "NULL"} {
        error "[$inst getName] has $pin and no matching scan output"
      }
    }
    set net [$output getNet]
  }
}

# INPUTS
foreach name {FLOORPLAN_DEF FLOORPLAN_SETTINGS FLOORPLAN_LEFS} {
  if {![info exists env($name)]} {
    puts "FAIL inputs: $name is not set"
    incr failed
    finish
  }
}

check "settings" {
  set settings [read_settings $env(FLOORPLAN_SETTINGS)]
  format "%d variables from %s" [dict size $settings] $env(FLOORPLAN_SETTINGS)
}
if {$failed > 0} {
  finish
}

# Reading must be clean, because a line that was skipped could hide a fault.
proc read_clean {command path} {
  set messages ""
  set status [catch {tee -quiet -variable messages [list $command $path]} result]
  set lines [regexp -all -inline -line {^\[(?:WARNING|ERROR).*$} $messages]
  foreach line $lines {
    problem "$path: $line"
  }
  if {$status != 0 && [llength $lines] == 0} {
    problem "$path: $result"
  }
}

check "design" {
  foreach lef $env(FLOORPLAN_LEFS) {
    read_clean read_lef $lef
  }
  read_clean read_def $env(FLOORPLAN_DEF)
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "no design in $env(FLOORPLAN_DEF)"
  }
  set level [$block getName]
  if {![dict exists $level_targets $level]} {
    error "no targets for design $level"
  }
  set targets [dict get $level_targets $level]
  format "%s from %s" $level $env(FLOORPLAN_DEF)
}
if {$failed > 0} {
  finish
}

set dbu [$block getDefUnits]
set die [box [$block getDieArea]]
set core [box [$block getCoreArea]]
lassign $die die_left die_bottom die_right die_top

# OUTLINE
check "die" {
  if {![dict exists $::settings DIE_AREA] && [dict exists $::settings DIE_WIDTH]} {
    # The top states its width, and its height follows from the bank rows: the south strip,
    # two banks, the centre channel and the north strip.
    set bank [[ord::get_db] findMaster [setting BANK_CELL]]
    if {$bank eq "NULL"} {
      error "BANK_CELL [setting BANK_CELL] is not in the LEFs"
    }
    set width [setting DIE_WIDTH]
    set height [expr {[setting BANK_SOUTH_EDGE] + 2.0 * [$bank getHeight] / $dbu + [setting BANK_CHANNEL] \
      + [setting NORTH_STRIP]}]
    if {abs($width * $dbu - ($die_right - $die_left)) > 1 || abs($height * $dbu - ($die_top - $die_bottom)) > 1} {
      problem [format "die %s differs from %s x %s um by DIE_WIDTH and the rows" [box_text $die] \
        [um [expr {$width * $dbu}]] [um [expr {$height * $dbu}]]]
    }
    format "%s x %s um by DIE_WIDTH and the rows" [um [expr {$die_right - $die_left}]] \
      [um [expr {$die_top - $die_bottom}]]
  } else {
    set stated [setting DIE_AREA]
    if {[llength $stated] != 4} {
      error "DIE_AREA = $stated is not four numbers"
    }
    foreach value $stated {
      if {![string is double -strict $value]} {
        error "DIE_AREA = $stated is not four numbers"
      }
    }
    foreach value $stated actual $die {
      if {abs($value * $dbu - $actual) > 1} {
        problem "die [box_text $die] differs from DIE_AREA $stated"
        break
      }
    }
    format "%s x %s um as DIE_AREA" [um [expr {$die_right - $die_left}]] [um [expr {$die_top - $die_bottom}]]
  }
}

check "routing layers" {
  lassign [dict get $targets layers] bottom_layer top_layer
  foreach {name expected} [list MIN_ROUTING_LAYER $bottom_layer MAX_ROUTING_LAYER $top_layer] {
    if {[setting $name] ne $expected} {
      problem "$name is [setting $name], not $expected"
    }
  }
  format "signals on %s to %s" [setting MIN_ROUTING_LAYER] [setting MAX_ROUTING_LAYER]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

check "macro placement" {
  if {[llength $macros] == 0} {
    error "no macros in the design"
  }
  if {[lindex $core 2] <= [lindex $core 0]} {
    error "the design has no rows, so no core"
  }
  foreach inst $macros {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
      problem "[$inst getName] is not placed"
    } elseif {![inside [box [$inst getBBox]] $core]} {
      problem "[$inst getName] at [box_text [box [$inst getBBox]]] leaves the core [box_text $core]"
    }
  }
  format "%d macros placed inside the core" [llength $macros]
}

# BANK
if {$level eq "stl_bank"} {
  check "utilization" {
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE_SPACER"} {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
      }
    }
    lassign $core left bottom right top
    set utilization [expr {100.0 * $area / (double($right - $left) * ($top - $bottom))}]
    if {abs($utilization - $bank_utilization) > $bank_utilization_margin} {
      problem [format "%.1f%% of the core, outside %.0f +- %.0f%%" \
        $utilization $bank_utilization $bank_utilization_margin]
    }
    format "%.1f%% of the core (%.0f of %.0f um2)" $utilization \
      [expr {$area / $dbu / $dbu}] [expr {($right - $left) * double($top - $bottom) / $dbu / $dbu}]
  }

  # Receive SRAMs sit west of the middle with their pins toward it, transmit SRAMs east.
  set middle [expr {($die_left + $die_right) / 2.0}]
  set directions {u_rx {west east} u_tx {east west}}

  check "sram halves" {
    set found [dict create u_rx 0 u_tx 0]
    foreach inst $macros {
      set name [$inst getName]
      lassign [box [$inst getBBox]] left bottom right top
      if {[regexp {^(u_rx|u_tx)[./]} $name -> group]} {
        dict incr found $group
      } else {
        problem "$name is in neither u_rx nor u_tx"
        continue
      }
      if {$group eq "u_rx" && $right > $middle} {
        problem "$name reaches [um $right] um, east of the middle at [um $middle] um"
      }
      if {$group eq "u_tx" && $left < $middle} {
        problem "$name starts at [um $left] um, west of the middle at [um $middle] um"
      }
    }
    dict for {group count} $found {
      if {$count == 0} {
        problem "no SRAM under $group"
      }
    }
    format "%d receive SRAMs west, %d transmit SRAMs east" [dict get $found u_rx] [dict get $found u_tx]
  }

  check "sram facing" {
    set orientations [dict create]
    foreach inst $macros {
      set name [$inst getName]
      if {![regexp {^(u_rx|u_tx)[./]} $name -> group]} {
        continue
      }
      set outline [box [$inst getBBox]]
      set sides [dict create]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        set layers {}
        foreach mpin [$mterm getMPins] {
          foreach shape [$mpin getGeometry] {
            if {[$shape getTechLayer] ne "NULL"} {
              lappend layers [[$shape getTechLayer] getName]
            }
          }
        }
        if {"M4" ni $layers} {
          continue
        }
        dict incr sides [nearest_side [box [$iterm getBBox]] $outline]
      }
      set wanted [lindex [dict get $directions $group] 1]
      if {[dict size $sides] == 0} {
        problem "$name has no M4 signal pins"
      } elseif {[dict keys $sides] ne [list $wanted]} {
        problem "$name faces [join [dict keys $sides] { and }] ([$inst getOrient]), not $wanted"
      }
      dict lappend orientations $group [$inst getOrient]
    }
    set text {}
    dict for {group list} $orientations {
      lappend text "$group faces [lindex [dict get $directions $group] 1] ([join [lsort -unique $list] {, }])"
    }
    join $text ", "
  }

  # The groups in the north band touch the north edge, which faces the strip beside its row at
  # the top. The receive write bus touches the south edge, and every bit of the transmit write buses
  # has its centre within its span, at a height of its own at least one of the top's M6
  # tracks from the next.
  check "pins" {
    set length [expr {round([setting PIN_LENGTH] * $dbu)}]
    lassign [setting PIN_TRACK_SPAN] track_bottom track_top
    set places [dict create \
      band [list [concat [setting PIN_BAND_DATA] [setting PIN_BAND_GROUPS]] "the band" \
        [list $die_left [expr {$die_top - $length}] $die_right $die_top]] \
      outer [list [setting PIN_OUTER_GROUPS] "the south edge" \
        [list $die_left $die_bottom $die_right [expr {$die_bottom + $length}]]] \
      tracks [list [concat [setting PIN_TRACK_GROUPS] [setting PIN_TRACK_DATA]] "the track span" \
        [list $die_left [expr {$die_bottom + round($track_bottom * $dbu) - $length / 2}] \
          $die_right [expr {$die_bottom + round($track_top * $dbu) + $length / 2}]]]]
    set counts [dict create band 0 outer 0 tracks 0]
    set heights {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set name [$bterm getName]
      set place ""
      dict for {key entry} $places {
        foreach pattern [lindex $entry 0] {
          if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
            set place $key
          }
        }
      }
      if {$place eq ""} {
        problem "$name is in no pin group"
        continue
      }
      dict incr counts $place
      lassign [dict get $places $place] patterns text area
      set shapes 0
      foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
          incr shapes
          set layer [[$shape getTechLayer] getName]
          if {$layer ne $bank_pin_layer} {
            problem "$name is on $layer, not $bank_pin_layer"
          }
          if {![inside [box $shape] $area]} {
            problem "$name at [box_text [box $shape]] is outside $text [box_text $area]"
          }
          if {$place eq "tracks"} {
            lappend heights [list [expr {([$shape yMin] + [$shape yMax]) / 2}] $name]
          }
        }
      }
      if {$shapes == 0} {
        problem "$name is not placed"
      }
    }
    if {[dict get $counts band] == 0} {
      error "no signal pins in the band"
    }
    set pitch [expr {round([setting PIN_TRACK_PITCH] * $dbu)}]
    set previous ""
    foreach entry [lsort -integer -index 0 $heights] {
      lassign $entry y name
      if {$previous ne "" && $y - [lindex $previous 0] < $pitch} {
        problem "[lindex $previous 1] and $name lie [um [expr {$y - [lindex $previous 0]}]] um apart, less than one M6 track"
      }
      set previous $entry
    }
    format "%d signal pins on %s in the north band, %d on the south edge, %d on M6 tracks" \
      [dict get $counts band] $bank_pin_layer [dict get $counts outer] [dict get $counts tracks]
  }
}

# TOP
if {$level eq "simoom_tl"} {
  set banks {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "stl_bank"} {
      lappend banks $inst
    }
  }
  set middle [expr {($die_bottom + $die_top) / 2.0}]

  check "bank orientation" {
    if {[llength $banks] != 8} {
      problem "[llength $banks] stl_bank instances, not 8"
    }
    set rows [dict create south {} north {}]
    foreach inst $banks {
      lassign [box [$inst getBBox]] left bottom right top
      if {($bottom + $top) / 2.0 < $middle} {
        set row south
        set wanted MX
      } else {
        set row north
        set wanted R0
      }
      dict lappend rows $row [$inst getName]
      if {[$inst getOrient] ne $wanted} {
        problem "[$inst getName] in the $row row is [$inst getOrient], not $wanted"
      }
    }
    format "%d banks south in MX, %d north in R0" \
      [llength [dict get $rows south]] [llength [dict get $rows north]]
  }

  # A neighbour is the nearest bank east or north that shares part of a row or column.
  check "channels" {
    set widest 0
    set columns {}
    foreach inst $banks {
      lassign [box [$inst getBBox]] left bottom right top
      set east ""
      set north ""
      foreach other $banks {
        if {$other eq $inst} {
          continue
        }
        lassign [box [$other getBBox]] other_left other_bottom other_right other_top
        if {[overlap [box [$inst getBBox]] [box [$other getBBox]]]} {
          problem "[$inst getName] overlaps [$other getName]"
        }
        if {min($top, $other_top) > max($bottom, $other_bottom) && $other_left >= $right} {
          set gap [expr {$other_left - $right}]
          if {$east eq "" || $gap < [lindex $east 0]} {
            set east [list $gap [$other getName]]
          }
        }
        if {min($right, $other_right) > max($left, $other_left) && $other_bottom >= $top} {
          set gap [expr {$other_bottom - $top}]
          if {$north eq "" || $gap < [lindex $north 0]} {
            set north [list $gap [$other getName]]
          }
        }
      }
      foreach neighbour [list $east $north] {
        if {$neighbour eq ""} {
          continue
        }
        lassign $neighbour gap name
        # The top's logic column lies between the banks of a row and is no channel.
        if {$neighbour eq $east && [dict exists $::settings COLUMN_WIDTH] &&
            abs($gap - [setting COLUMN_WIDTH] * $dbu) <= 1} {
          lappend columns "[$inst getName] and $name"
          continue
        }
        set widest [expr {max($widest, $gap)}]
        if {$gap > $max_channel * $dbu} {
          problem "[um $gap] um between [$inst getName] and $name, over [format %g $max_channel] um"
        }
      }
    }
    set text [format "widest channel %s um" [um $widest]]
    if {[llength $columns] > 0} {
      append text [format ", column of %s um between %s" [um [expr {round([setting COLUMN_WIDTH] * $dbu)}]] \
        [join $columns ", "]]
    }
    set text
  }

  # The keep-out is centred a third of the width in from the east edge, at mid-height.
  set keepout_x [expr {$die_right - ($die_right - $die_left) / 3.0}]
  set keepout_y $middle

  check "keep-out" {
    set keepout ""
    foreach blockage [$block getBlockages] {
      lassign [box [$blockage getBBox]] left bottom right top
      if {abs(($left + $right) / 2.0 - $keepout_x) <= $dbu && abs(($bottom + $top) / 2.0 - $keepout_y) <= $dbu &&
          abs($right - $left - $keepout_size * $dbu) <= $dbu / 2 &&
          abs($top - $bottom - $keepout_size * $dbu) <= $dbu / 2} {
        set keepout [list $left $bottom $right $top]
      }
    }
    if {$keepout eq ""} {
      error [format "no %g x %g um placement blockage centred at (%s %s)" $keepout_size $keepout_size \
        [um $keepout_x] [um $keepout_y]]
    }

    foreach layer $keepout_layers {
      set covered 0
      foreach obstruction [$block getObstructions] {
        set shape [$obstruction getBBox]
        if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq $layer &&
            [inside $keepout [box $shape]]} {
          set covered 1
        }
      }
      if {!$covered} {
        problem "no routing blockage on $layer covers the keep-out [box_text $keepout]"
      }
    }

    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ni {NONE UNPLACED} && [overlap [box [$inst getBBox]] $keepout]} {
        problem "[$inst getName] is placed inside the keep-out [box_text $keepout]"
      }
    }
    # Pins on the blocked layers may not enter it; supply pins above them may, like the straps.
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
          if {[[$shape getTechLayer] getName] in $keepout_layers && [overlap [box $shape] $keepout]} {
            problem "pin [$bterm getName] lies inside the keep-out"
          }
        }
      }
    }

    # Supply straps above the blocked layers may cross it.
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getBlockVia]
            }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          } else {
            set layers [list [[$shape getTechLayer] getName]]
          }
          foreach layer $layers {
            if {$layer in $keepout_layers && [overlap [box $shape] $keepout]} {
              problem "[$net getName] has a shape on $layer inside the keep-out"
              break
            }
          }
        }
      }
    }
    format "%s, blocked on %s to %s, nothing inside" [box_text $keepout] \
      [lindex $keepout_layers 0] [lindex $keepout_layers end]
  }

  check "pin sides" {
    set counts [dict create]
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set name [$bterm getName]
      set wanted ""
      foreach {pattern side} [dict get $targets pin_sides] {
        if {[string match $pattern $name]} {
          set wanted $side
          break
        }
      }
      if {$wanted eq ""} {
        problem "no side is stated for $name"
        continue
      }
      set shapes 0
      foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
          incr shapes
          set side [nearest_side [box $shape] $die]
          if {$side ne $wanted} {
            problem "$name is on the $side edge, not $wanted"
          }
        }
      }
      if {$shapes == 0} {
        problem "$name is not placed"
      }
      dict incr counts $wanted
    }
    if {[dict size $counts] == 0} {
      error "no signal pins"
    }
    set text {}
    dict for {side count} $counts {
      lappend text "$count $side"
    }
    join $text ", "
  }
}

# SCAN
set chain_clocks [dict get $targets chains]
set macro_clocks {}
if {[dict exists $targets macro_chains]} {
  set macro_clocks [dict get $targets macro_chains]
}

check "scan ports" {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
      lappend ports $bit
    }
  }
  set expected [lsort -integer [dict keys $chain_clocks]]
  if {[lsort -integer $ports] ne $expected} {
    problem "scan inputs [lsort -integer $ports], expected $expected"
  }
  format "scan_in and scan_out %d to %d" [lindex $expected 0] [lindex $expected end]
}

set owners [dict create]
dict for {bit clock} $chain_clocks {
  check "scan chain $bit" {
    set elements [trace_chain $bit]
    set flops 0
    set entries 0
    foreach element $elements {
      lassign $element kind inst pin
      if {$kind eq "flop"} {
        set key [$inst getName]
        incr flops
        set source [source_port [$inst findITerm CLK]]
        if {$source ne $clock} {
          problem "$key is clocked by [expr {$source eq {} ? {no port} : $source}], not $clock"
        }
      } else {
        set key "[$inst getName]/$pin"
        incr entries
        if {![dict exists $macro_clocks $pin]} {
          problem "the chain enters $key, which is no scan input of a partition"
        } elseif {[dict get $macro_clocks $pin] ne $clock} {
          problem "the chain enters $key, a [dict get $macro_clocks $pin] chain"
        }
      }
      dict lappend owners $key $bit
    }
    set last [lindex $elements end]
    if {[lindex $last 0] eq "flop" && [string match $sync_first_stage [[lindex $last 1] getName]]} {
      problem "the chain ends on [[lindex $last 1] getName], the first stage of a synchronizer"
    }
    if {[llength $elements] == 0} {
      problem "the chain holds nothing"
    }
    set text "$flops flops on $clock"
    if {$entries > 0} {
      append text " and $entries partition chains"
    }
    set text
  }
}

check "scan coverage" {
  set flops 0
  set entries 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set keys {}
    if {[is_scan_flop $master]} {
      incr flops
      lappend keys [$inst getName]
    } elseif {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[string match scan_in* $pin]} {
          incr entries
          lappend keys "[$inst getName]/$pin"
        }
      }
    }
    foreach key $keys {
      if {![dict exists $owners $key]} {
        problem "$key is on no chain"
      } elseif {[llength [dict get $owners $key]] > 1} {
        problem "$key is on chains [join [dict get $owners $key] { and }]"
      }
    }
  }
  if {$flops + $entries == 0} {
    error "no scan flops"
  }
  set text "$flops scan flops"
  if {$entries > 0} {
    append text " and $entries partition chains"
  }
  append text " each on exactly one chain"
}

check "scan enable" {
  set count 0
  foreach inst [$block getInsts] {
    if {![is_scan_flop [$inst getMaster]]} {
      continue
    }
    incr count
    set source [source_port [$inst findITerm SE]]
    if {$source ne "scan_en"} {
      problem "[$inst getName] takes SE from [expr {$source eq {} ? {no port} : $source}]"
    }
  }
  if {$count == 0} {
    error "no scan flops"
  }
  format "%d scan flops take SE from scan_en" $count
}

finish
