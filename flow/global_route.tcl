# Global routing and repair on its estimates

source [file join [file dirname [info script]] common.tcl]
read_built_stage cts
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment

# Route, and judge the overflow before any detailed routing
global_route -congestion_report_file $build_dir/global_route.congestion.rpt
estimate_parasitics -global_routing
read_built_constraints
estimate_parasitics -global_routing
report_corners global_route_first

# Repair what the routes cost, then route again from the legal placement
trace_start global_route
if {$repair_design_after_global_route} {
  trace_step global_route limit_repair limits {repair_design}
}
trace_step global_route setup_repair setup {repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options}
trace_step global_route hold_repair hold {
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0 \
    -max_buffer_percent $hold_buffer_percent -warn_on_max_buffer_count {*}[hold_repair_options]
}
detailed_placement
check_placement
global_route -congestion_report_file $build_dir/global_route.congestion.rpt
estimate_parasitics -global_routing
read_built_constraints
estimate_parasitics -global_routing

report_size global_route
report_corners global_route
report_clock_spread global_route core_clk slow
report_clock_spread global_route core_clk fast
write_stage global_route
