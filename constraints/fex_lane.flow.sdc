# Lane tile, for the flow

# Core clock, which also covers shift at a quarter of its period
create_clock -name core_clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Drivers and loads. An output drives the top's wire up to its first repeater,
# at most about 75 um or 14 fF, and that repeater's input. The result outputs get
# the load that the routed top gives them in the boundary file.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 15 [all_outputs]

# scan_en stays free, so that the flow repairs hold on the scan paths
# too. scan_out keeps the shift mode's 465 ps inside the tile.
set tile_clock core_clk
set scan_input_delay 400
# As in shift, where the routed tops gave scan_in as little as -43.6 ps
set scan_input_min_delay -50
set scan_output_delay 676
source constraints/fex_lane.boundary.sdc

# Every sign-off mode holds scan_en constant, so no path starts at it. Timed
# against the core clock, it drew setup and hold repair onto paths that no mode has.
set_false_path -from [get_ports scan_en]
