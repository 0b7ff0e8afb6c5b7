read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(PICTURE_STAGE).def

# The supply grid covers the whole die and is left out. Cells are far smaller than a pixel
# at this scale, so the placement density is shown over them.
save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Layers/M1 false} \
  -display_option {Layers/V1 false} -display_option {{Heat Maps/Placement Density} true} \
  $::env(PICTURE)
