# Clock tree and timing repair

source [file join [file dirname [info script]] common.tcl]
read_corners
read_db $build_dir/place.odb
read_sdc $::env(SDC_FILE)
set_timing_settings
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
apply_router_settings

# Move each clock mux on the clock port's net to the middle of its loads, so
# that a pair's mux sits on the spine between its two tiles' clock pins
set block [ord::get_db_block]
set clock_net [[$block findBTerm $clock_port] getNet]
foreach iterm [$clock_net getITerms] {
  set mux [$iterm getInst]
  if {![string match $clock_mux_pattern [$mux getName]]} {
    continue
  }
  set x 0
  set y 0
  set loads 0
  foreach output [$mux getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        set box [$load getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr loads
      }
    }
  }
  if {$loads > 0} {
    $mux setLocation [expr {$x / $loads}] [expr {$y / $loads}]
    puts [format "cts: %s at %.1f %.1f um, the middle of %d loads" [$mux getName] \
      [expr {$x / $loads / 1000.0}] [expr {$y / $loads / 1000.0}] $loads]
  }
}
detailed_placement

# Build the top's trunk first. The tree builder then leaves its held nets alone
# and balances the trees behind the muxes and clock gates against the tiles' pins.
trace_start cts
if {$clock_trunk} {
  trace_step cts clock_trunk none {source $flow_dir/clock_trunk.tcl}
}

# Build the tree from LVT clock cells, with clock wires priced on M5
estimate_parasitics -placement
trace_step cts clock_tree none {
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew -apply_ndr $clock_ndr {*}[expr {[info exists clock_max_slew] ? [list -max_slew $clock_max_slew] : {}}] \
    {*}[expr {[info exists ::clock_tree_options] ? $::clock_tree_options : {}}]
}

# Count the buffers that the tree put on the enables of copied clock gates
set enable_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkgate_enable* [$inst getName]]} {
    incr enable_buffers
  }
}
puts "cts: $enable_buffers buffers on the enables of copied clock gates"

# Read the constraints again behind the tree, once the wires are estimated,
# because the port budgets take their reference register from clock arrivals
estimate_parasitics -placement
read_built_constraints
estimate_parasitics -placement
report_size cts_tree
report_corners cts_tree
report_clock_spread cts_tree core_clk slow
report_clock_spread cts_tree core_clk fast

# Repair setup, then hold, at both corners
trace_step cts setup_repair setup {repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options}
set area_before_hold [report_size cts_setup]
trace_step cts hold_repair hold {
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0 \
    -max_buffer_percent $hold_buffer_percent -warn_on_max_buffer_count {*}[hold_repair_options]
}
detailed_placement
optimize_mirroring
check_placement

# Report the repaired design
estimate_parasitics -placement
set area [report_size cts]
puts [format "cts: hold repair added %.1f um2, %.2f%% of the cell area" [expr {$area - $area_before_hold}] \
  [expr {100 * ($area - $area_before_hold) / $area}]]
report_corners cts
report_clock_spread cts core_clk slow
report_clock_spread cts core_clk fast
write_stage cts
