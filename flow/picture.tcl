read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(BUILD_DIR)/$::env(PICTURE_STAGE).def

# cells, macros, pins and signal wires, with the supply grid left out
save_image -width 640 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(BUILD_DIR)/$::env(PICTURE_STAGE).png
