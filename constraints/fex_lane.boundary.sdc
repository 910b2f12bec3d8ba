# Lane tile boundary

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Count port delays from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $tile_clock]

# Every data input is driven by a register of the top or of another tile across
# the spine, so its minimum delay is the least that the routed tops of release
# 1.2 and of release 1.3's first candidate give, with the coupling of the top's
# wires taken out, less 5 ps (Migmatite-FEX constraints, section "Tile budgets")

# Issue register in the spine
set issue_inputs [get_ports {in_valid in_op* in_execute in_mark}]
set_input_delay {*}$outside -max 550 $issue_inputs
set_input_delay {*}$outside -min 20 $issue_inputs

# Other tiles' R1, across up to 420 um of spine
set remote_inputs [get_ports {remote_write* remote_rd* remote_data*}]
set_input_delay {*}$outside -max 700 $remote_inputs
set_input_delay {*}$outside -min 45 $remote_inputs

# Second east register, across the whole spine
set writeback_inputs [get_ports {wb_rd* wb_data*}]
set_input_delay {*}$outside -max 700 $writeback_inputs
set_input_delay {*}$outside -min 20 $writeback_inputs

# Scoreboard's accept register at the west end
set accept_inputs [get_ports wb_accept*]
set_input_delay {*}$outside -max 600 $accept_inputs
set_input_delay {*}$outside -min 55 $accept_inputs

# Stall and flush registers at the east end
set control_inputs [get_ports {stall flush}]
set_input_delay {*}$outside -max 620 $control_inputs
set_input_delay {*}$outside -min 25 $control_inputs

# Core reset, which comes straight from its pin in test mode
set reset_inputs [get_ports rst_n]
set_input_delay {*}$outside -max 620 $reset_inputs
set_input_delay {*}$outside -min 0 $reset_inputs

# R1 to the other tiles' kept stage and the east output register, with the load
# that the routed top puts on 95% of them
set result_outputs [get_ports {out_valid out_op* out_done out_taken out_write}]
set_load 50 $result_outputs
set_output_delay {*}$outside -max 941 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Scan chains, with the mode's budget
set_input_delay {*}$outside -max $scan_input_delay [get_ports scan_in*]
set_input_delay {*}$outside -min $scan_input_min_delay [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_output_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
