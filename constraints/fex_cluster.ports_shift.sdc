# Cluster top, port budgets on the shift clocks

# Chain k enters tile k/4, which shifts on pair k/8
foreach pair {0 1 2 3} {
  set chain_inputs {}
  for {set chain [expr {8 * $pair}]} {$chain < 8 * $pair + 8} {incr chain} {
    lappend chain_inputs "scan_in\[$chain\]"
  }
  set pair_outside [at_mean_arrival shift_clk$pair]
  set_input_delay {*}$pair_outside -max 1000 -add_delay [get_ports $chain_inputs]
  set_input_delay {*}$pair_outside -min 0 -add_delay [get_ports $chain_inputs]
}

# Everything else meets the top's registers, which shift on pair 0
set shift_outside [at_mean_arrival shift_clk0]
set top_inputs [get_ports {dec_valid* dec_op* sch_ready sch_flush wb_valid* wb_rd* wb_tag* wb_data*
  apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set top_outputs [get_ports {dec_ready sch_valid* sch_op* sch_done* sch_taken* apb_prdata* apb_pready apb_pslverr
  scan_out*}]
set_input_delay {*}$shift_outside -max 1000 -add_delay $top_inputs
set_input_delay {*}$shift_outside -min 0 -add_delay $top_inputs
set_output_delay {*}$shift_outside -max 1000 -add_delay $top_outputs
set_output_delay {*}$shift_outside -min 0 -add_delay $top_outputs
