source [file join [file dirname [info script]] .. load.tcl]
load_stage 2_1_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M5 straps are the bank's supply pins, which the top feeds from M6, and they reach the
# rails through stacked vias. M3 straps halfway between every other M5 pair tie the rails
# of neighbouring rows together. They stay off the M5 straps, since pdngen joins parallel
# straps with a via array that lays M4 across every horizontal track.
# Each M1 rail has an M2 rail over it. Without it the V1 cuts of the via stacks had M2 pads
# shorter than the 5 nm end cap, and signal V1 cuts beside them broke the kit's 30 nm
# corner spacing (V1.S.3), which the router does not know.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M3 -width $::env(PDN_M3_WIDTH) -spacing $::env(PDN_M3_SPACING) \
  -pitch $::env(PDN_M3_PITCH) -offset $::env(PDN_M3_OFFSET)
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
  -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM GRID
# The core's M5 straps cross each SRAM and drop onto its M4 supply pins.
define_pdn_grid -name sram -macro -cells {fakeram7_.*} -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_supplies

save_stage 2_2_power
