# laypnr's repair on extracted parasitics for slew and load alone, with the
# test inputs set free; setup is met by then and hold is left as it stands
repair_routed_timing -rounds 1 -skip_hold -setup_margin 0 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -design_args [list -cap_margin 15 -slew_margin 10]
