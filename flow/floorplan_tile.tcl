# Tile floorplan

source [file join [file dirname [info script]] common.tcl]

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_libraries
read_verilog $build_dir/synth.v
link_design $design
read_sdc $::env(SDC_FILE)

# Take the outline fixed at RTL freeze, and report the utilization it gives
set synth_area [cell_area]
set scan_area [cell_area 1]
set row_height 0.270
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: synthesized cell area %.1f um2, %.1f um2 with scan flops" $synth_area $scan_area]
puts [format "floorplan: core %.3f x %.3f um (%d rows), die %.3f x %.3f um, %.1f%% of the core after scan" \
  $core_width $core_height [expr {round($core_height / $row_height)}] $die_width $die_height \
  [expr {100 * $scan_area / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Insert well taps. The kit asks for a tap within 30 um along both wells of each
# cell, which the taps meet alone, so the rows get no end caps.
tapcell -distance $tap_distance -tapcell_master $tap_cell
puts "floorplan: taps without end caps"

# Put the clock pin at the middle of the pin edge
set pin_y [expr {$pin_edge eq "top" ? $die_height : 0}]
place_pin -pin_name $clock_port -layer [lindex $pin_layers_vertical 0] \
  -location [list [expr {$die_width / 2}] $pin_y] -pin_size {0.024 0.4} -force_to_die_boundary

# Put every other pin on the pin edge
set signal_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ne $clock_port} {
    lappend signal_ports $name
  }
}
set_io_pin_constraint -region $pin_edge:* -pin_names $signal_ports
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

puts "floorplan: [llength $signal_ports] signal pins on the $pin_edge edge"
write_stage floorplan
