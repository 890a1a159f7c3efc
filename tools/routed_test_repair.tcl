# laypnr's repair on extracted parasitics for slew and load alone, with the
# test inputs set free; setup is met by then and hold is left as it stands
# It extracts with ROUTED_LOAD_RULES, above sign-off's slow corner: on the
# kit's own rules and on sign-off's it left a buf_1 of run 29 that sign-off
# read at 303 fF against its limit of 300.
repair_routed_timing -rounds 1 -skip_hold -setup_margin 0 \
  -extract_args [list -ext_model_file $::env(ROUTED_LOAD_RULES)] \
  -design_args [list -cap_margin 15 -slew_margin 10]
