source [file join [file dirname [info script]] load.tcl]
load_stage 3_4_detail_place

# PORT BUFFERS
# Every port that switches gets a buffer of its own between the pin and the logic, so the
# block's pins show one known load and one known driver to the level above. Clock ports get
# theirs from the tree, and ports under case analysis switch in no mode. Left to choose, the
# repair takes SLVT buffers, which count against the SLVT share.
estimate_parasitics -placement
buffer_ports -buffer_cell $::env(PORT_BUFFER)
repair_design

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_stage 3_5_port_buffers
save_stage 3_5_port_buffers
