# MARKERS
proc mend_markers {} {
  finish_route
}

# SLEW AND LOAD ON THE ROUTED DESIGN
# The time limit covers every route of the repair together, not each one
proc repair_routed_limits {margin rules time_limit route_args} {
  repair_routed_timing -skip_hold -design_args [list -slew_margin $margin -cap_margin $margin] \
    -extract_args [list -ext_model_file $rules] \
    -route_args [concat $route_args [list -droute_time_limit $time_limit]]
}
