source [file join [file dirname [info script]] .. load.tcl]
load_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CENTRE CHANNEL
# One M6 pair runs along the middle of the centre channel. The banks' write pins keep clear of the
# pairs that the pitch then puts over both rows, since the rows lie the same distance from it. The
# offset places a strap's centre line, so the pair's middle lies half a width and half a gap above
# the first.
set south_top 1e9
set north_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_CELL)} {
    continue
  }
  set box [$inst getBBox]
  set south_top [expr {min($south_top, double([$box yMax]) / $dbu)}]
  set north_bottom [expr {max($north_bottom, double([$box yMin]) / $dbu)}]
}
set channel_middle [expr {($south_top + $north_bottom) / 2}]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set pair_middle [expr {($::env(PDN_M6_WIDTH) + $::env(PDN_M6_SPACING)) / 2}]
set m6_offset [expr {fmod($channel_middle - $pair_middle - $core_bottom, $::env(PDN_M6_PITCH))}]

# CORE GRID
# Rails on M1 reach M3 and M5 straps by stacked vias, as in the bank. M6 and M7 straps
# carry the supply over the banks, and the M8 and M9 straps above them feed the whole die
# from the M9 pins. Nothing below M8 enters the keep-out, whose obstructions cut the straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M3 -width $::env(PDN_M3_WIDTH) -spacing $::env(PDN_M3_SPACING) \
  -pitch $::env(PDN_M3_PITCH) -offset $::env(PDN_M3_OFFSET)
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
  -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing $::env(PDN_M6_SPACING) \
  -pitch $::env(PDN_M6_PITCH) -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH) -spacing $::env(PDN_M7_SPACING) \
  -pitch $::env(PDN_M7_PITCH) -offset $::env(PDN_M7_OFFSET)
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_M8_WIDTH) -spacing $::env(PDN_M8_SPACING) \
  -pitch $::env(PDN_M8_PITCH) -offset $::env(PDN_M8_OFFSET)
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_M9_WIDTH) -spacing $::env(PDN_M9_SPACING) \
  -pitch $::env(PDN_M9_PITCH) -offset $::env(PDN_M9_OFFSET)
add_pdn_connect -grid core -layers {M1 M3}
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The cut pitch is given between M6 and M7 and between M8 and M9, because the default via
# arrays there put their cuts closer than the spacing rules allow.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(PDN_M6_M7_CUT_PITCH)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(PDN_M8_M9_CUT_PITCH)

# BANK GRID
# The banks' M5 straps are their supply pins. The core grid's M6 straps cross them.
define_pdn_grid -name bank -macro -cells $::env(BANK_CELL) -halo {0 0 0 0}
add_pdn_connect -grid bank -layers {M5 M6}

pdngen

save_stage 2_2_power
