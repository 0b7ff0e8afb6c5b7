read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(PICTURE_STAGE).def

# The supply grid covers the whole die and is left out. Cells are far smaller than a pixel
# at this scale, so a placed stage shows the placement density over them, and a routed one
# its signal wires on M2 to M7.
set density [expr {![info exists ::env(PICTURE_WIRES)] || !$::env(PICTURE_WIRES)}]
save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Layers/M1 false} \
  -display_option {Layers/V1 false} \
  -display_option [list {Heat Maps/Placement Density} [expr {$density ? "true" : "false"}]] \
  $::env(PICTURE)
