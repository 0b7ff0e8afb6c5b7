source [file join [file dirname [info script]] .. load.tcl]

read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# A0'S LAYOUT
# The placement and the M1 wiring of every net are taken before the edits and compared after
# the route, so that a moved cell or a changed M1 shape stops the stage here and not at the XOR.
proc placement {} {
  global block
  set places {}
  foreach inst [$block getInsts] {
    lappend places "[$inst getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
  }
  return [lsort $places]
}

proc m1_wiring {} {
  global block
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isSegment] && [[$shape getTechLayer] getName] eq "M1"} {
        lappend shapes "[$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
  return [lsort $shapes]
}

set placement_before [placement]
set m1_before [m1_wiring]
puts "a0: [llength $placement_before] cells, [llength $m1_before] M1 wire shapes"

# The incremental global route takes note of the database before the edits, with the gap
# capacity of A0's own global route.
adjust_gap_capacity
global_route -start_incremental -allow_congestion

# QUERIES
# A register is found by its RTL name, which synthesis extends by the kind of flop. The
# database keeps the brackets of a name escaped.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc register {name} {
  global block
  set name [escaped $name]
  set found {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {$inst_name eq $name || [string first "$name\$" $inst_name] == 0} {
      lappend found $inst
    }
  }

  # Repair may clone a register, giving the copy a number after the synthesized name. Both
  # copies hold the same value, and the original is taken.
  if {[llength $found] > 1} {
    set originals {}
    foreach inst $found {
      if {![regexp {__[0-9]+$} [$inst getName]]} {
        lappend originals $inst
      }
    }
    set found $originals
  }
  if {[llength $found] != 1} {
    error "register $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin has no net"
  }
  return $net
}

# An input port's net behind its input buffer, where the block's own logic reads it.
proc input_net {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [pin_net $buffer Y]
    }
  }
  return $net
}

proc location {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# SIGNALS
# Flops give QN only, so a register's net holds its complement. In functional mode the fabric
# reset that the register file takes is the synchronizer's second flop, and its QN is high in
# reset. The scan bypass behind it has no net of its own.
set signals [dict create]
dict set signals in_reset [pin_net [register u_fabric_reset_sync.stage2_q] QN]
dict set signals state0_n [pin_net [register {u_regs.state_q[0]}] QN]
dict set signals state1_n [pin_net [register {u_regs.state_q[1]}] QN]
dict set signals write_n [pin_net [register u_regs.access_write_q] QN]
dict set signals hreadyout_n [pin_net [register u_regs.hreadyout_q] QN]
for {set bit 0} {$bit < 3} {incr bit} {
  dict set signals index${bit}_n [pin_net [register "u_regs.access_index_q\[$bit\]"] QN]
}
for {set bit 0} {$bit < 6} {incr bit} {
  dict set signals added${bit}_n [pin_net [register "u_regs.g_counter\[1\].count_added_q\[$bit\]"] QN]
}
foreach {name port} {hsel ahb_hsel htrans1 ahb_htrans[1] hready ahb_hready hwdata8 ahb_hwdata[8]
                     haddr2 ahb_haddr[2] haddr3 ahb_haddr[3] haddr4 ahb_haddr[4]} {
  dict set signals $name [input_net $port]
}
set read_register [register {u_regs.hrdata_q[8]}]
dict set signals read_old [pin_net $read_register D]

set reserve_tie [$block findInst [escaped {u_reserve.u_tie[1].g_low.u_cell}]]
if {$reserve_tie eq "NULL"} {
  error "the reserve tie u_reserve.u_tie\[1\] is not in the database"
}
set reserve_net [pin_net $reserve_tie L]

# PATCH
# RX_UNCORR_SEEN in spare gates, each row a gate: kind, use, output and inputs in pin order.
# An AO22 with its B inputs left on their tie is an AND2. The two flops are the registered
# transfer and the bit itself; their QN nets stay on the scan chain and are read from there.
# The transfer is the register file's: an address phase taken with the bus side free, that is
# in IDLE (state 0) or in an ERROR (state 3) with hreadyout low, where hready high shows that
# the data phase is another slave's.
set patch {
  NAND2 "fabric state not IDLE"        idle_n      {state0_n state1_n}
  NOR2  "fabric state ERROR"           error_state {state0_n state1_n}
  AO22  "bus side free"                bus_free    {state0_n state1_n error_state hreadyout_n}
  AO22  "AHB request"                  request     {hsel htrans1}
  AO22  "request with the side free"   requested   {request bus_free}
  AO22  "transfer"                     transfer    {requested hready}
  FLOP  "transfer in the data phase"   transfer_q  {transfer}
  NOR2  "haddr[4:3] = 0"               high_zero   {haddr4 haddr3}
  NOR2  "bit out of reset"             seen_live   {seen_n in_reset}
  AO22  "STATUS read, address"         read_address {transfer high_zero}
  AO22  "STATUS read, bit"             read_bit    {haddr2 seen_live}
  AO22  "read data bit 8"              read_new    {read_old read_old read_address read_bit}
  NOR2  "write in the data phase"      written     {transfer_q_n write_n}
  NAND2 "haddr[4:3] of the write"      index_high  {index2_n index1_n}
  NOR2  "index 1 in IDLE, high bits"   index_idle  {index_high idle_n}
  INV   "hwdata[8] inverted"           hwdata8_n   {hwdata8}
  NOR2  "index bit 0 and hwdata[8]"    index_data  {index0_n hwdata8_n}
  AO22  "STATUS write in IDLE"         status_write {written index_idle}
  AO22  "clear"                        clear       {status_write index_data}
  NOR2  "hold"                         hold        {seen_n clear}
  NAND2 "count added, bits 0 and 1"    added01     {added0_n added1_n}
  NAND2 "count added, bits 2 and 3"    added23     {added2_n added3_n}
  NAND2 "count added, bits 4 and 5"    added45     {added4_n added5_n}
  NOR2  "no count added, bits 0 to 3"  none03      {added01 added23}
  NOR2  "no count, bits 4, 5, no hold" none45      {added45 hold}
  AO22  "neither set nor hold"         idle_bit    {none03 none45}
  NOR2  "next state"                   seen_next   {in_reset idle_bit}
  FLOP  "RX_UNCORR_SEEN"               seen        {seen_next}
}
set kinds {
  NAND2 {^NAND2x[12]_} NOR2 {^NOR2x[12]_} INV {^INVx[12]_} AO22 {^AO22x1_} FLOP {^SDFHx} TIEHI {^TIEHIx1_}
}
set outputs {NAND2 Y NOR2 Y INV Y AO22 Y FLOP D}
set inputs {NAND2 {A B} NOR2 {A B} INV A AO22 {A1 A2 B1 B2}}

# SPARE MAP
# Candidates come from the spare map of A0: cell, place and, for a flop, its domain.
set candidates {}
set file [open $::env(SPARE_MAP) r]
gets $file header
while {[gets $file line] >= 0} {
  lassign [split $line \t] level cluster name cell x y domain chain use
  if {$level eq [$block getName]} {
    lappend candidates [list $name $cell $x $y $domain]
  }
}
close $file
set taken [dict create]

proc nearest {kind x y} {
  global candidates taken kinds block
  set best ""
  set best_distance 1e30
  foreach candidate $candidates {
    lassign $candidate name cell spare_x spare_y domain
    if {[dict exists $taken $name] || ![regexp [dict get $kinds $kind] $cell]} {
      continue
    }
    if {$kind eq "FLOP" && $domain ne "fabric"} {
      continue
    }
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no spare $kind is left"
  }
  dict set taken $best 1
  return [$block findInst $best]
}

# Each gate is taken near the drivers of the nets it reads, spares already chosen included.
proc reference {names} {
  global signals chosen
  set points {}
  foreach name $names {
    if {[dict exists $chosen $name]} {
      lappend points [location [dict get $chosen $name]]
    } elseif {[dict exists $signals $name]} {
      foreach iterm [[dict get $signals $name] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend points [location [$iterm getInst]]
        }
      }
    }
  }
  return $points
}

# The flops come first, since the gates read their outputs.
set chosen [dict create]
set centre {}
foreach name {state0_n write_n index0_n added0_n read_old} {
  lappend centre {*}[reference $name]
}
proc mean {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
lassign [mean $centre] centre_x centre_y
foreach {kind use output ins} $patch {
  if {$kind eq "FLOP"} {
    set flop [nearest FLOP $centre_x $centre_y]
    dict set chosen $output $flop
    dict set signals ${output}_n [pin_net $flop QN]
  }
}
foreach {kind use output ins} $patch {
  if {$kind eq "FLOP"} {
    continue
  }
  set points [reference $ins]
  if {[llength $points] == 0} {
    set points [list [list $centre_x $centre_y]]
  }
  lassign [mean $points] x y
  set gate [nearest $kind $x $y]
  dict set chosen $output $gate
  set net [odb::dbNet_create $block b0_$output]
  dict set signals $output $net
}

# REWIRING
# Spares and their ties are dont_touch, which also bars a new connection, so the flag is lifted
# for the edit and set again.
set touched [dict create]
proc reconnect {iterm net} {
  global touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] $net
}

proc edit_spare {inst use} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
    }
  }
  odb::dbStringProperty_create $inst eco_use $use
}

foreach {kind use output ins} $patch {
  set inst [dict get $chosen $output]
  edit_spare $inst $use
  if {$kind eq "FLOP"} {
    reconnect [$inst findITerm D] [dict get $signals [lindex $ins 0]]
    continue
  }
  foreach pin [dict get $inputs $kind] name $ins {
    if {$name ne ""} {
      reconnect [$inst findITerm $pin] [dict get $signals $name]
    }
  }
  reconnect [$inst findITerm [dict get $outputs $kind]] [dict get $signals $output]
}
reconnect [$read_register findITerm D] [dict get $signals read_new]

# Completion reserve: R[1] moves from its TIELO to the spare TIEHI nearest to it.
lassign [location $reserve_tie] x y
set high [nearest TIEHI $x $y]
edit_spare $high "completion reserve bit 1"
$reserve_tie setDoNotTouch 0
$reserve_net setDoNotTouch 0
[$reserve_tie findITerm L] disconnect
$reserve_tie setDoNotTouch 1
reconnect [$high findITerm H] $reserve_net
$reserve_net setDoNotTouch 1
dict set chosen reserve $high

foreach inst [dict values $chosen] {
  $inst setDoNotTouch 1
}

# ROUTING
# Every net whose pins changed loses its wiring and is routed anew on M2 to M7, around the
# wiring that stays. Vias into M1 pins stay inside the pins, so M1 keeps A0's shapes.
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion

# On a routed block the router can stop on a pin without an access point, on nets that the patch
# did not touch. Its message for that is ROUTE_ACCESS_MESSAGE. The nets that those messages name
# lose their wiring too, and the route runs again, three times at most. ECO_ROUTE_OPTIONS holds the
# router's own options for the time bound and for antenna repair without cells.
set reports $::env(REPORTS_DIR)
set attempts 0
while 1 {
  incr attempts
  set route_log ""
  set failed [catch {
    tee -variable route_log [list detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
      -top_routing_layer $::env(MAX_ROUTING_LAYER) -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
      -output_drc $reports/eco.drc.rpt -verbose 1 {*}$::env(ECO_ROUTE_OPTIONS)]
  } message]

  set blocked [dict create]
  foreach line [split "$route_log\n$message" \n] {
    if {[string first $::env(ROUTE_ACCESS_MESSAGE) $line] < 0} {
      continue
    }
    foreach word [split $line] {
      set word [string trimright [string trim $word {'"(),:;}] .]
      set net [$block findNet $word]
      if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
          set net [[$inst findITerm $pin] getNet]
        }
      }
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set blocked [$net getName] $net
      }
    }
  }

  if {[dict size $blocked] == 0} {
    if {$failed} {
      error "eco route: $message"
    }
    break
  }
  if {$attempts >= 3} {
    error "eco route: pins without access on [dict size $blocked] nets after $attempts attempts"
  }
  puts "eco route attempt $attempts: pins without access on [dict size $blocked] nets: [dict keys $blocked]"
  dict for {name net} $blocked {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set touched $name $net
  }
}

# A route that the time bound stopped leaves wiring that may start from no pin. A0's own route
# may leave violations and antenna violations (A0_VIOLATIONS). The router takes A0's wires with
# violations for unsound and routes them again, so the total moves on its own around the patch.
# The patch must leave no violation on a net that it rewired, and no more antenna violations
# than A0; the total stands beside A0's in eco.violations. Every violation of the router's report
# is read, and a report that does not list them all stops the stage.
set violations [detailed_route_num_drvs]
set stopped [detailed_route_stopped]
set antennas [check_antennas -report_file $reports/eco.antenna.txt]
lassign $::env(A0_VIOLATIONS) a0_violations a0_antennas

set listed 0
set on_patch {}
set report [open $reports/eco.drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr listed
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.+)$} $source -> name] && [dict exists $touched $name]} {
        lappend on_patch $name
        break
      }
    }
  }
}
close $report
set file [open $reports/eco.violations w]
puts $file "$violations $antennas [llength $on_patch]"
close $file
puts "eco route: $violations violations and $antennas antenna violations after $attempts attempts\
  (A0: $a0_violations and $a0_antennas), [llength $on_patch] on rewired nets, stopped by the limit: $stopped"
if {$listed != $violations} {
  error "eco route: the router's report lists $listed violations of $violations"
}
if {$stopped || [llength $on_patch] > 0 || $antennas > $a0_antennas} {
  write_db $::env(RESULTS_DIR)/5_2_detail_route.unfinished.odb
  error "eco route: [llength $on_patch] violations on rewired nets ([lsort -unique $on_patch]),\
    $antennas antenna violations, stopped by the limit: $stopped"
}

# CHECKS AGAINST A0
# A difference is written out in full and stops the stage.
proc compare {what before after report} {
  foreach item $before {
    set in_before($item) 1
  }
  foreach item $after {
    set in_after($item) 1
  }
  set removed {}
  foreach item $before {
    if {![info exists in_after($item)]} {
      lappend removed "- $item"
    }
  }
  set added {}
  foreach item $after {
    if {![info exists in_before($item)]} {
      lappend added "+ $item"
    }
  }
  set file [open $report w]
  puts $file [join [concat $removed $added] \n]
  close $file
  if {[llength $removed] + [llength $added] > 0} {
    error "eco: $what differs from A0, [llength $removed] removed and [llength $added] added, see $report"
  }
}
compare placement $placement_before [placement] $reports/eco.placement.diff
compare "M1 wiring" $m1_before [m1_wiring] $reports/eco.m1.diff

# FIGURES
set file [open $reports/eco.spares.txt w]
foreach {output inst} $chosen {
  set property [odb::dbStringProperty_find $inst eco_use]
  puts $file [format "%-22s %-24s %s" [$inst getName] [[$inst getMaster] getName] [$property getValue]]
}
puts $file "spares used: [dict size $chosen]"
puts $file "nets rerouted: [dict size $touched]"
close $file
puts "b0 spares used: [dict size $chosen], nets rerouted: [dict size $touched]"

save_stage 5_2_detail_route
