# Top settings by stage

# Timing
set signal_wire_layers {M2 M3 M4 M5 M6 M7}
set clock_wire_layer M5
set derate_late 1.05
set derate_early 0.95

# Floorplan
set site asap7sc7p5t
set tile_master fex_lane
set tile_instance_pattern {u_lane([0-9]+)}
set columns 4
set channel_width 10.8
set spine_height 70.2
set west_strip 21.6
set east_strip 21.6
set south_margin 5.4
set north_margin 2.7
set core_margin 1.08
set tile_halo 1.08
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set west_ports {dec_*}
set east_ports {sch_* wb_*}
set south_ports {apb_* test_mode scan_en scan_clk* scan_in* scan_out*}
set corner_ports {clk rst_n}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M7}
set corner_pin_offset 4.0

# Scan
set scan_enable_port scan_en
set scan_in_ports scan_in*
set scan_out_ports scan_out*
set chain_count 32
set tile_chain_count 4
set scan_buffer BUFx2_ASAP7_75t_R
set scan_inverter INVx1_ASAP7_75t_R
set sync_first_stage_pattern *first_stage*
# The scan outputs are timed on the core clock, so no chain ends on an APB register
set scan_end_exclude {u_apb.* u_apb_reset_sync.*}

# Power grid
set rail_width 0.018
set rail_pitch 0.54
# The M7 straps carried most of the drop at the spine's edge rows, where the branch
# repeaters stand at the tiles' pins, so they come every 5.4 um
set m7_strap {-width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0}
# M9 has 0.4 ohm a square, so the mesh runs straps of the layers' widest 2 um, a
# pair every 6 um at the spacing that width needs, and each bump lands on every
# strap of its net under its pad
set m8_strap {-width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0}
set m9_strap {-width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0}
set m6_m7_cut_pitch {0.34 0.08}
set m7_m8_cut_pitch 0.114
set m8_m9_cut_pitch 0.114
set bump_pitch 50.0
set bump_size 16.0

# Placement
# The router's repair also buffers nets into and over hardened blocks against
# crosstalk, which no limit asks for. Sign-off times no crosstalk, so the spine's
# nets are bounded once by the project's own check instead.
set crosstalk_repair 0
# Leave the netlist alone while cells spread. Buffered there, the spine's long
# nets got chains of small inverter pairs placed before their loads settled, and
# setup swung by 100 ps between two global routes of the same placement.
set global_place_resize 0
set place_density 0.55
# The APB registers stay in the south end of the west strip, the rows nearest
# their pins
set apb_clock apb_clk
set apb_region_width 5.4
set apb_region_height 16.2
set routing_layers M2-M7

# Clock tree
set clock_port clk
set clock_mux_pattern *clock_mux.u_mux
set clock_routing_layers M5-M7
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 32
set clock_cluster_diameter 50
set clock_max_skew 30
set clock_ndr half

# Clock trunk from the port to the muxes
set clock_trunk 1
# Copy a clock gate whose registers lie far apart, near each group of them. The gate of
# an issue lane clocks registers along the whole spine (x = 77 to 370 um in run 023),
# and its far branch set the flat skew at SS to 105.4 ps. make equiv-top proves the copies
# in two links: the RTL against the netlist that the tree builder reads, and that netlist
# against the routed top with registers paired one to one
set clock_gate_copies 1
set pair_mux_pattern {g_pair*.u_pair_clock_mux.u_mux}
set core_mux_pattern u_core_clock_mux.u_mux
set trunk_buffer BUFx12_ASAP7_75t_L
set trunk_branch_buffer BUFx12_ASAP7_75t_L
set trunk_pair_buffer BUFx12_ASAP7_75t_L
set trunk_repeater_distance 110
set trunk_port_offset 3.0
set trunk_mux_offset 3.0
set trunk_ndr_width {M5:M7 *2}
set trunk_ndr_spacing {M5:M7 *2}

# Repair behind the tree. The margins keep flat timing at release 1.2's +22.4 ps
# of setup at SS and +7.2 ps of hold at FF, with a few ps to spare.
set setup_margin 25
set hold_margin 9
set hold_buffer_percent 8
# Pad only the ends that miss the margin. Kept in hand at ends that met it, the
# padding put 1,852 hold buffers on the top's global routes against 27 ends
# that missed.
set hold_missed_only 1
# Setup repair keeps the limit repair's buffers. Free to take them out, it took
# out up to 2,602 on the broadcast and write-back nets and put in twice as many,
# on nets with no failing end; kept, the tree's repair added 5 cells.
set setup_repair_options {-skip_buffer_removal}

# Routing
set routing_adjustment 0.25
set repair_design_after_global_route 1
set routed_limit_repair 1
set droute_end_iterations 64
set routed_setup_margin 25
set routed_hold_margin 9
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO
set eco_modes {func shift capture}
# The router's extracted slack reads within 1 ps of flat timing on the top's
# worst paths, and its setup about 17 ps below sign-off's
set eco_setup_margin 23
set eco_hold_margin 8
set eco_repair_setup_margin 28
set eco_repair_hold_margin 10
set eco_repair_design 1
# Repair setup again with the coupling of the spine's nets of 75 um or more
# counted twice at SS, up to this many rounds, to bound crosstalk there
set eco_crosstalk_rounds 3
set eco_crosstalk_coupling 2
set eco_crosstalk_length 75
set eco_crosstalk_repair_margin 15
# and hold again with their coupling taken out at FF, with hold buffers
set eco_crosstalk_hold_coupling 0
set eco_crosstalk_hold_margin 2
