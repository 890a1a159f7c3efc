# laypnr's repair on extracted parasitics: it repairs, routes again and
# extracts again in rounds, and undoes a round that loses
# Loads keep 15% under their limit, since sign-off extracts 12% more capacitance.
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -design_args [list -cap_margin 15 -slew_margin 10]
