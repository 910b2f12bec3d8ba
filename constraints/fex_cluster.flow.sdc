# Cluster top, for the flow

# Every clock of every mode
create_clock -name core_clk -period 1176 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_pclk]
create_clock -name shift_clk0 -period 4000 -waveform {0 2000} [get_ports scan_clk0]
create_clock -name shift_clk1 -period 4000 -waveform {1000 3000} [get_ports scan_clk1]
create_clock -name shift_clk2 -period 4000 -waveform {2000 4000} [get_ports scan_clk2]
create_clock -name shift_clk3 -period 4000 -waveform {3000 5000} [get_ports scan_clk3]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The pair and APB muxes pass either the functional clocks or the shift clocks, never both
set_clock_groups -logically_exclusive -group {core_clk apb_clk} -group {shift_clk0 shift_clk1 shift_clk2 shift_clk3}

# The tester stops every clock while scan_en changes, and test_mode is static, so
# the clock muxes' select pins need no gating check while both are left free here
set_disable_inferred_clock_gating [get_cells -hierarchical *clock_mux.u_mux]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Variation and port budgets. test_mode and scan_en stay free, so that the flow
# repairs hold on the scan paths too.
source constraints/fex_cluster.common.sdc
source constraints/fex_cluster.ports_at_speed.sdc
source constraints/fex_cluster.ports_shift.sdc

# Every sign-off mode holds test_mode and scan_en constant, so no path starts at
# them. They are left free here only so that both arms of the reset and scan
# muxes are timed. Timed against a core period, they drew setup and hold repair
# onto paths that no mode has.
set_false_path -from [get_ports {test_mode scan_en}]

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

# Functional inputs of each pair's tiles
set functional_inputs {in_* stall flush rst_n remote_* wb_*}
foreach pair {0 1 2 3} {
  set pins {}
  foreach lane [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    foreach name $functional_inputs {
      lappend pins u_lane$lane/$name
    }
  }
  set pair_inputs($pair) [get_pins $pins]
}

# The top's registers that take the tiles' results
set result_registers [get_pins u_sched_out.*/D]

# As in shift mode: while scan_en is high every register takes SI, so functional data that passes
# between pairs is never captured. Its paths get one core period, as in capture,
# in place of the 1 to 3 ns between the pairs' edges. Hold stays timed. No scan
# path is matched, because a chain passes between pairs only from a tile's
# scan_out to an SI pin of the top.

# Pair 0's tiles take nothing from the later pairs in shift
set_max_delay 1176 -ignore_clock_latency -from [get_clocks {shift_clk1 shift_clk2 shift_clk3}] -through $pair_inputs(0) -to [get_clocks shift_clk0]

# Pair 1's tiles take nothing from the other pairs in shift
set_max_delay 1176 -ignore_clock_latency -from [get_clocks {shift_clk0 shift_clk2 shift_clk3}] -through $pair_inputs(1) -to [get_clocks shift_clk1]

# Pair 2's tiles take nothing from the other pairs in shift
set_max_delay 1176 -ignore_clock_latency -from [get_clocks {shift_clk0 shift_clk1 shift_clk3}] -through $pair_inputs(2) -to [get_clocks shift_clk2]

# Pair 3's tiles take nothing from the other pairs in shift
set_max_delay 1176 -ignore_clock_latency -from [get_clocks {shift_clk0 shift_clk1 shift_clk2}] -through $pair_inputs(3) -to [get_clocks shift_clk3]

# The top's output and skid registers take nothing from the later pairs' results in shift
set_max_delay 1176 -ignore_clock_latency -from [get_clocks {shift_clk1 shift_clk2 shift_clk3}] -to $result_registers
