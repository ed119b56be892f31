# Slew and capacitance repair of the routed layout by laypnr's own command,
# which extracts at the slow corner's rules, repairs, and routes and
# extracts again after each round. Hold is left to the global-route stage,
# since one set of rules here would time the fast corner on maximum RC.
repair_routed_timing -skip_hold \
  -extract_args [list -ext_model_file $::env(RCX_RULES_SLOW)] \
  -design_args [list -slew_margin $::env(SLEW_MARGIN)]
