# laypnr's repair on extracted parasitics, for an ECO round
# Sizing and buffering only: no pin swaps and no cloned gates, so the logic of
# the frozen netlist stays as it is.
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -fill_share $::env(ECO_FILL_SHARE) -rounds $::env(ECO_REPAIR_ROUNDS) \
  -extract_args [list -ext_model_file $::env(ECO_RCX_RULES)] \
  -repair_args [list -skip_pin_swap -skip_gate_cloning] \
  -design_args [list -cap_margin 15 -slew_margin 10]
