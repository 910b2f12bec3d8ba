# Detailed routing, fill and the final database

source [file join [file dirname [info script]] common.tcl]
read_built_stage global_route
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment

# Route globally again for the guides, then in detail
global_route -congestion_report_file $build_dir/route.congestion.rpt
detailed_route -output_drc $build_dir/route.drc.rpt -droute_end_iter $droute_end_iterations -verbose 1

# Read the constraints again on extracted wires. Read before them, the APB inputs'
# budgets took a register 7.6 ps late in shift at FF for their reference.
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $extraction_rules
read_built_constraints

# Repair setup and hold on extracted wires where the router has a step for it.
# The ECO stage repairs what is left in every mode either way.
trace_start route
if {[info exists ::env(ROUTED_REPAIR)] && $::env(ROUTED_REPAIR) ne ""} {
  trace_step route routed_repair setup {source $::env(ROUTED_REPAIR)}
} else {
  puts "route: no routed repair step, so the ECO stage takes every repair"
}
detailed_route -check_only -output_drc $build_dir/route.drc.rpt
set report [open $build_dir/route.drc.rpt]
set text [read $report]
close $report
set violations [regexp -all -line {^\s*violation type} $text]
if {$violations == 0 && [string trim $text] ne ""} {
  error "route: the router's report holds markers in a form not counted here"
}
puts "route: $violations router violations"

# Check antennas by the technology LEF's rules
set antennas [check_antennas -report_file $build_dir/route.antenna.rpt]
puts "route: $antennas antenna violations"

# Fill every gap in the rows
filler_placement $filler_cells
global_connect
check_placement

# Write the database before extraction, which drops the router's patches
write_stage route

# Time the extracted layout at both corners
extract_parasitics -ext_model_file $extraction_rules
report_size route
report_corners route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/route.limits.rpt
set report [open $build_dir/route.limits.rpt]
set text [read $report]
close $report
set violations [regexp -all -line {VIOLATED} $text]
if {$violations == 0 && [regexp {[0-9]} $text]} {
  error "route: the limits report holds entries in a form not counted here"
}
puts "route: $violations slew, capacitance and fanout violations"
report_clock_spread route core_clk slow
report_clock_spread route core_clk fast
