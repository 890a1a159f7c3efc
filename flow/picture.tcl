read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(BUILD_DIR)/3_place.def

# cells, macros and pins, with the supply grid left out
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(BUILD_DIR)/3_place.png
