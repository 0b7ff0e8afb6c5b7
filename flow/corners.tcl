source [file join [file dirname [info script]] load.tcl]

# Stages from the clock tree on time setup at the slow corner and hold at the fast one in one
# session. The SRAMs' typical view serves both corners.
proc read_libraries {} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }

  # The fast RVT library gives XOR and XNOR cells a non-unate arc beside the unate ones that
  # the slow library has. The timer passes the extra arc by and times the unate ones.
  suppress_message STA 1122
}

# The worst setup (max) or hold (min) slack over the corners.
proc worst_slack {side} {
  tcl::mathfunc::min {*}[lmap end [find_timing_paths -path_delay $side] {get_property $end slack}]
}

# Worst slack and total negative slack of setup and hold at each corner.
proc report_corners {name} {
  set file [open $::env(REPORTS_DIR)/$name.corners.txt w]
  foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -path_delay $side -scene $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
      set paths [find_timing_paths -path_delay $side -scene $corner]
      set worst [tcl::mathfunc::min {*}[lmap end $paths {get_property $end slack}]]
      set total 0
      foreach end $ends {
        set total [expr {$total + [get_property $end slack]}]
      }
      puts $file [format "%-4s %-5s worst %8.1f ps  total %10.1f ps  failing %5d" \
        $corner $check $worst $total [llength $ends]]
    }
  }
  close $file
}
