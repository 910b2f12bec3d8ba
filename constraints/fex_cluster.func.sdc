# Cluster top, functional mode

# Core and APB clocks
create_clock -name core_clk -period 1176 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Functional mode: test_mode low, so the pair muxes pass clk and the synchronizers drive the resets
set_case_analysis 0 [get_ports test_mode]

# scan_en low, so the scan flops take D and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Variation and port budgets
source constraints/fex_cluster.common.sdc
source constraints/fex_cluster.ports_at_speed.sdc

# The settings and the counter select cross as held values, which the core takes
# only after a toggle or a request has passed two synchronizer flops, so one core
# period bounds their skew
set_max_delay 1176 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]

# The synchronizers choose the capturing edge, so no hold relation exists between the clocks
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# The counter snapshot crosses the same way behind the synchronized acknowledge,
# and the core's reset state, request and acknowledge pass two-flop synchronizers
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]

# The synchronizers choose the capturing edge, so no hold relation exists between the clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# The reset pins are asynchronous, so they get a bound of one core period
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]

# No clock launches the reset pins, so no hold relation exists
set_false_path -hold -from [get_ports {rst_n apb_presetn}]
