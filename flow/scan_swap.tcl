source [file join [file dirname [info script]] load.tcl]
load_stage 2_2_power

# SCAN FLOPS
# scan_replace does not work on ASAP7, so each DFFHQN gives way to the SDFH of its size and
# threshold voltage, under the same name and on the same nets. SE joins scan_en here, and SI
# is joined when the chains are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach inst $flops {
  regsub {^DFFHQN} [[$inst getMaster] getName] SDFH scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "no scan twin $scan_name for [$inst getName]"
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
}
puts "swapped [llength $flops] flops for their scan twins"

global_connect
save_stage 2_3_scan_swap
