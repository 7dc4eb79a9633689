# ------------------------------------------------------------------------------
# route_repair.tcl : laypnr's repair of a routed, extracted design
# ------------------------------------------------------------------------------

repair_routed_timing -rounds $::env(ECO_ROUNDS) -skip_hold \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
