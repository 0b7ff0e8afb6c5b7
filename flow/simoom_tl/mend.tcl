source [file join [file dirname [info script]] .. load.tcl]
load_stage final

# BROKEN WIRING
# A router stopped in the middle of a pass can leave a net whose wiring starts from no pin.
# Extraction writes such a net without connections, and the timer then stops reading the
# parasitics. Its wiring is taken off, so that the net stays open in the layout checks and the
# rest can be timed.
set block [ord::get_db_block]
set broken {}
set report ""
while {[catch {tee -variable report -quiet odb::orderWires} message]} {
  if {![regexp {wires of net (\S+)\.} $report -> name] || [lsearch -exact $broken $name] >= 0} {
    error "wire ordering stopped: $message"
  }
  lappend broken $name
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
puts "wiring taken off [llength $broken] nets: $broken"

save_stage final_mended
write_verilog $::env(RESULTS_DIR)/final_mended.v
