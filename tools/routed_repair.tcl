# Routed repair of setup and hold in the router

set options {}
if {!$routed_limit_repair} {
  lappend options -skip_design
}
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $extraction_rules] \
  -route_args [list -droute_end_iter $droute_end_iterations] \
  -hold_args [list -max_buffer_percent $hold_buffer_percent -warn_on_max_buffer_count {*}[hold_repair_options]] {*}$options
