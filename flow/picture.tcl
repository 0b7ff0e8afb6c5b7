read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(PICTURE_STAGE).def

# The M1 rails would hide the cells.
save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {Layers/M1 false} \
  -display_option {Layers/V1 false} $::env(PICTURE)
