foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FLAT_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
