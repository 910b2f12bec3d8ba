# Cluster top, shift mode

# Shift clocks, one a tile pair, a quarter period apart
create_clock -name shift_clk0 -period 4000 -waveform {0 2000} [get_ports scan_clk0]
create_clock -name shift_clk1 -period 4000 -waveform {1000 3000} [get_ports scan_clk1]
create_clock -name shift_clk2 -period 4000 -waveform {2000 4000} [get_ports scan_clk2]
create_clock -name shift_clk3 -period 4000 -waveform {3000 5000} [get_ports scan_clk3]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift mode: test_mode high, so the pins drive the resets
set_case_analysis 1 [get_ports test_mode]

# Shift mode: scan_en high, so the pair muxes pass the shift clocks, the scan flops take SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Variation and port budgets
source constraints/fex_cluster.common.sdc
source constraints/fex_cluster.ports_shift.sdc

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

# While scan_en is high every register takes SI, so functional data that passes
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

# Pair 3's tiles need no bound of their own: every other pair's edge comes 1 to 3 ns
# before theirs, and their paths meet that window
# The top's output and skid registers take nothing from the later pairs' results in shift
set_max_delay 1176 -ignore_clock_latency -from [get_clocks {shift_clk1 shift_clk2 shift_clk3}] -to $result_registers

# The reset pins are asynchronous, so they get a bound of one core period
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]

# No clock launches the reset pins, so no hold relation exists
set_false_path -hold -from [get_ports {rst_n apb_presetn}]
