# Global placement

source [file join [file dirname [info script]] common.tcl]
read_stage grid

set_routing_layers -signal $routing_layers
source $flow_dir/apb_place.tcl
trace_start global_place
trace_step global_place placement_repair none {
  global_placement -timing_driven -density $place_density -keep_resize_below_overflow $global_place_resize
}

estimate_parasitics -placement
report_stage_timing global_place
write_stage global_place
