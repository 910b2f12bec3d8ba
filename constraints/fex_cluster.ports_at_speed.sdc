# Cluster top, port budgets on the core and APB clocks

set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# Decode, west edge
set decode_inputs [get_ports {dec_valid* dec_op*}]
set_input_delay {*}$core_outside -max 530 -add_delay $decode_inputs
set_input_delay {*}$core_outside -min 0 -add_delay $decode_inputs
set_output_delay {*}$core_outside -max 590 -add_delay [get_ports dec_ready]
set_output_delay {*}$core_outside -min 0 -add_delay [get_ports dec_ready]

# Scheduler, east edge
set scheduler_inputs [get_ports {sch_ready sch_flush}]
set scheduler_outputs [get_ports {sch_valid* sch_op* sch_done* sch_taken*}]
set_input_delay {*}$core_outside -max 650 -add_delay $scheduler_inputs
set_input_delay {*}$core_outside -min 0 -add_delay $scheduler_inputs
set_output_delay {*}$core_outside -max 590 -add_delay $scheduler_outputs
set_output_delay {*}$core_outside -min 0 -add_delay $scheduler_outputs

# Write-back, east edge
set writeback_inputs [get_ports {wb_valid* wb_rd* wb_tag* wb_data*}]
set_input_delay {*}$core_outside -max 650 -add_delay $writeback_inputs
set_input_delay {*}$core_outside -min 0 -add_delay $writeback_inputs

# APB3, south edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 -add_delay $apb_inputs
set_input_delay {*}$apb_outside -min 0 -add_delay $apb_inputs
set_output_delay {*}$apb_outside -max 4000 -add_delay $apb_outputs
set_output_delay {*}$apb_outside -min 0 -add_delay $apb_outputs

# Scan ports carry nothing while scan_en is low, and a token budget keeps them timed
set_input_delay {*}$core_outside -max 100 -add_delay [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 -add_delay [get_ports scan_in*]
set_output_delay {*}$core_outside -max 100 -add_delay [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 -add_delay [get_ports scan_out*]
