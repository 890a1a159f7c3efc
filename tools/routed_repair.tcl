# laypnr's repair on extracted parasitics: it repairs, routes again and
# extracts again in rounds, and undoes a round that loses
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
