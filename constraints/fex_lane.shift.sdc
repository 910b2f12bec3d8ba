# Lane tile, shift mode

# Shift clock of the tile's pair
create_clock -name shift_clk -period 4000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks shift_clk]
set_clock_uncertainty -hold 8 [get_clocks shift_clk]

# Shift mode: scan_en high, so the scan flops take SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads. An output drives the top's wire up to its first repeater,
# at most about 75 um or 14 fF, and that repeater's input. The result outputs get
# the load that the routed top gives them in the boundary file.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 15 [all_outputs]

# Budgets on the shift clock. scan_in gets the pin's 1,000 ps and 300 ps of wire.
# scan_out leaves 465 ps in the tile, because pair 3 reaches the top's pair-0 edge
# only 1 ns after its own.
set tile_clock shift_clk
set scan_input_delay 1300
# The routed tops gave scan_in as little as -43.6 ps in shift, coupling taken
# out, less the 5 ps that every minimum delay keeps
set scan_input_min_delay -50
set scan_output_delay 3500
source constraints/fex_lane.boundary.sdc
