# Tile power grid

source [file join [file dirname [info script]] common.tcl]
read_stage scan

# Connect every cell's supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails, follow-pins and straps, with supply pins on the top strap layer
define_pdn_grid -name tile -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid tile -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 {*}$m5_strap
add_pdn_stripe -grid tile -layer M6 {*}$m6_strap
add_pdn_stripe -grid tile -layer M6 {*}$m6_edge_strap
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_stage grid
