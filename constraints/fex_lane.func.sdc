# Lane tile, functional mode

# Core clock
create_clock -name core_clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Functional mode: scan_en low, so the scan flops take D and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads. An output drives the top's wire up to its first repeater,
# at most about 75 um or 14 fF, and that repeater's input. The result outputs get
# the load that the routed top gives them in the boundary file.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 15 [all_outputs]

# Budgets on the core clock. The scan ports carry nothing while scan_en is low,
# and the top pin's token 100 ps and 300 ps of wire keep them timed.
set tile_clock core_clk
set scan_input_delay 400
set scan_input_min_delay 0
set scan_output_delay 400
source constraints/fex_lane.boundary.sdc
