# setup repair on the routed design with the kit's magic-derived rules:
# cells on paths that would fall below the target with those rules are
# sized up and their nets routed again; hold and limits stay with the
# flow's own repair on the pattern rules
repair_routed_timing -rounds 2 -setup_margin $::env(MAGIC_SETUP_TARGET) -skip_hold -skip_design \
  -extract_args [list -ext_model_file $::env(MAGIC_RULES)] \
  -repair_args {-few_cells -skip_pin_swap -skip_gate_cloning}
