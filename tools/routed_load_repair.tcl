# laypnr's repair on extracted parasitics once more, on wires extracted with
# ROUTED_LOAD_RULES, above sign-off's slow corner, with the test inputs still
# held; it mends only loads that it reads over their limit
# Run 29's first repair left a buf_1 that sign-off read at 303 fF against 300.
# Hold is left to the first repair on the kit's rules, since on the heavier
# wires this round padded 761 ends with 664 hold buffers in run 29.
repair_routed_timing -rounds 1 -setup_margin $::env(ROUTED_SETUP_MARGIN) -skip_hold \
  -extract_args [list -ext_model_file $::env(ROUTED_LOAD_RULES)] \
  -design_args [list -cap_margin 15 -slew_margin 10]
