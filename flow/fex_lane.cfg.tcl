# Lane tile settings by stage

# Timing
set signal_wire_layers {M2 M3 M4 M5}
set clock_wire_layer M5
set derate_late 1.05
set derate_early 0.95

# Floorplan
set site asap7sc7p5t
# Outline fixed at RTL freeze: the first scan netlist at 54% of the core, aspect 1.1
set core_width 78.408
set core_height 86.400
set core_margin 1.08
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_edge top
set clock_port clk
set pin_layers_horizontal {M4}
set pin_layers_vertical {M5 M3}

# Scan
set scan_enable_port scan_en
set scan_in_ports scan_in*
set scan_out_ports scan_out*
set chain_count 4
set scan_buffer BUFx2_ASAP7_75t_R
set scan_inverter INVx1_ASAP7_75t_R
set sync_first_stage_pattern ""
set scan_end_exclude {}

# Power grid
set grid_pin_layer M6
set rail_width 0.018
set rail_pitch 0.54
# M5 straps at half the M6 pitch, and M6 straps centred on the core, keep the rails' share of
# the drop down: at 5.4 um and a 6 um gap under the pin edge the tile read 0.62% against 0.6%
set m5_strap {-width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 3.213}
# Two further M6 pairs in the 8 um under the pin edge, where the port buffers and registers
# draw 2 to 5 times the mean power and hold 2.4 times the mean share of scan flops: one over
# the two rows at the edge, one halfway between the last two regular pairs
set m6_edge_strap {-width 0.288 -spacing 0.096 -pitch 3.800 -offset 81.900 -number_of_straps 2}

# Placement
set crosstalk_repair 0
# Leave the netlist alone while cells spread, as at the top. The repair inside
# global placement left 2,808 of its repeaters in the routed tile, and without it
# the tile routed with 487 cells fewer and the same setup slack.
set global_place_resize 0
set place_density 0.62
set routing_layers M2-M6

# Clock tree
set clock_mux_pattern ""
set clock_routing_layers M4-M6
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 20
set clock_max_skew 30
set clock_ndr root_only
set clock_trunk 0

# Repair behind the tree. Hold inside the tile reads a few ps lower in flat
# timing than alone, so its margin keeps flat hold at FF over +7.2 ps.
set setup_margin 10
set hold_margin 9
set hold_buffer_percent 8
set hold_missed_only 1
set setup_repair_options {}

# Routing
set routing_adjustment 0.25
set repair_design_after_global_route 1
set routed_limit_repair 1
set droute_end_iterations 64
set routed_setup_margin 5
set routed_hold_margin 9
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO
set eco_modes {func shift capture}
# The router's extracted setup slack reads about 24 ps below sign-off's on the
# tile's outputs, since its timer takes the reference register's early clock
# arrival for output budgets, and its hold slack reads 2 ps above. A mode
# therefore fails on setup only under 0, and on hold under the routed margin.
set eco_setup_margin 0
set eco_hold_margin 9
set eco_repair_setup_margin 5
set eco_repair_hold_margin 11
set eco_repair_design 1
set eco_crosstalk_rounds 0
set eco_crosstalk_coupling 1
set eco_crosstalk_length 0
set eco_crosstalk_repair_margin 0

# The views raise each input's hold requirement to its minimum input delay plus this
# margin, at least the 5 ps that make tile-budgets keeps for the difference between the
# router's extraction and sign-off's
set view_budget_margin 5
