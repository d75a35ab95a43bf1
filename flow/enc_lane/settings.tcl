# Residue lane settings, by stage

# Design
set design enc_lane
set sdc_file constraints/enc_lane.func.sdc
set hard_blocks {}

# Synthesis
set clock_period_ps 1000
set clock_gate_min_flops 8

# Floorplan
# The south row sets the width: 8 x 16.72 um of SRAM, two 10 um staging
# channels, two 5 um edge channels, four 1 um gaps and the 26 um spine, on the
# 0.054 um site grid. The height is a multiple of 2.16 um (eight rows), so
# that both rows sit flush with the core and every SRAM's M4 pins lie on the
# 0.048 um M4 tracks. With the first synthesis (about 3,960 um2 of cells after
# the scan swap, taps included) 177.12 um gives 49% utilization.
# The narrow revision keeps this lane. A lane 3 um lower still had overflow
# after three times the passes that this one needs in global route, so the
# narrow revision's 3 um come out of the top's south strip.
set core_width 193.752
set core_height 177.12
set macro_halo 1.0
set macro_orientations {R0 MY}
set macro_grid_x 0.054
set macro_grid_y 0.048
# One entry an SRAM, so that each can be given its place in the rows
set gang_patterns {
  stage_x0 *u_stage_x_ram0.*
  stage_x1 *u_stage_x_ram1.*
  stage_x2 *u_stage_x_ram2.*
  stage_y0 *u_stage_y_ram0.*
  stage_y1 *u_stage_y_ram1.*
  stage_y2 *u_stage_y_ram2.*
  twiddle_q0 *u_twiddle_q_ram0.*
  twiddle_q1 *u_twiddle_q_ram1.*
  twiddle_q2 *u_twiddle_q_ram2.*
  twiddle_t0 *u_twiddle_t_ram0.*
  twiddle_t1 *u_twiddle_t_ram1.*
  twiddle_t2 *u_twiddle_t_ram2.*
  key0 *u_key_ram0.*
  key1 *u_key_ram1.*
  key2 *u_key_ram2.*
  key3 *u_key_ram3.*
  key4 *u_key_ram4.*
}

# Each row lists channels, gaps and SRAMs west to east, with the orientation
# of each SRAM. R0 has its pins on the west edge and MY on the east edge, so a
# pair MY, channel, R0 shares one channel of pins. The 26 um channel of the
# south row is the spine.
# A table SRAM takes its write word from a staging port: the key SRAMs from X
# ports 0 (keys 0, 2, 4) and 1 (keys 1, 3), the twiddle SRAMs of index k from
# Y port k. Every 128-bit write bus therefore runs between the SRAMs of its
# group, and the X group is kept west of the spine and the Y group east of it,
# with the SRAMs of one group on nearby channels.
set south_row {
  channel 5.0 key3 R0 gap 1.0 stage_x1 MY channel 10.0 stage_x0 R0 gap 1.0 stage_x2 MY
  channel 26.0
  stage_y0 R0 gap 1.0 stage_y1 MY channel 10.0 stage_y2 R0 gap 1.0 twiddle_t1 MY channel 5.0
}
# The centre channel of the north row takes the width that the spine forces
# on the outline. It lies over the spine, so the words of the SRAMs beside it
# run straight down to the butterflies.
set north_row {
  channel 5.0 key1 R0 gap 1.0 key0 MY channel 5.0 key2 R0 gap 1.0 key4 MY
  channel 19.272
  twiddle_q0 R0 gap 1.0 twiddle_q1 MY channel 5.0 twiddle_q2 R0 gap 1.0 twiddle_t0 MY channel 5.0 twiddle_t2 R0
}

# Pins by port, west to east along the south edge, centred on the spine
set pin_layer M5
set pin_pitch 0.144
set pin_length 0.3
set pin_centre 96.88
set pin_order {
  scan_in scan_en rst_n lane_id bc_valid bc_kind bc_hold bc_noise_valid bc_noise bc_data
  core_clk
  res_valid res_data st_busy st_done scan_out
}
set clock_pin_space 1.0

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# Row ends and clock cells stay within 1.5 um of an M5 pair, except in the
# spine, where no pair is added.
set rail_reach 1.5
set rail_inset 0.3
set m5_keep_out {84.0 110.0}
set tap_distance 25

# Scan: four chains on core_clk
set scan_chains {
  core_clk {0 1 2 3}
}
set scan_chain_limit 1500
set scan_column_width 4.0

# Placement
set held_ports {scan_en}
set place_density 0.70
set cell_padding 0
set slew_margin 10
set cap_margin 10
set legalize_displacement {27 27}

# Clock tree
# SRAM clock gates are hung on the tree so that each SRAM clock comes 50 ps
# ahead of the registers that drive it, the middle of the 40 to 60 ps window.
set clock_ports {core_clk}
set clock_tree_balance branches
set clock_pin_buffer BUFx16f_ASAP7_75t_L
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_feed_buffer BUFx8_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_L
set register_gate_cell ICGx4_ASAP7_75t_L
set sram_clock_buffer BUFx8_ASAP7_75t_L
# The largest clock buffers stand at least 3 um apart along a row, so that a
# row segment between two M5 strap pairs seldom feeds more than one.
set clock_spread_cells {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_spread_gap 3.0
set clock_delay_step 18
set clock_tap_reach 30
set sram_clock_lead 50
# A leaf buffer more than 10 um from the middle of its registers goes to them,
# or, where its registers lie in more than one place, each place farther from
# it gets a feed buffer of its own, the registers in groups 15 um apart at
# most from the westmost of each.
set clock_leaf_reach 10
set clock_leaf_group 15
# Register gates of up to 60 registers get one feed buffer a group of them
# instead of a tree from the tree builder.
set clock_gate_hand_sinks 60
# Each further group of such a gate's registers gets a copy of the gate.
set clock_gate_clone 1

# Timing repair
set setup_margin 0
# Hold inside a hardened block reads a few ps worse in flat timing with the
# top than alone, so the block keeps that much in hand.
set hold_margin 6
set hold_buffer_percent 20
set route_hold_repair 1

# Routing
set signal_layers {M2 M6}
set clock_layers {M4 M6}
# The SRAMs block M1 to M4, so over two thirds of the lane only M5 and M6
# are left. With the SRAMs placed by write group and the table values picked
# beside their SRAMs, the placed lane routed globally at the kit's 0.25 on
# every layer with an overflow of 3 (4,283 before). After the clock tree and
# its 1,965 hold buffers it overflowed by 1,552 after three extra passes and
# had not cleared after 27, nearly all on M4 to M6 over the SRAM pairs beside
# the spine, a track or two a gcell. M4 to M6 therefore keep 0.15, and the
# detailed route is the judge of it.
set route_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.15}
set route_congestion_iterations 50
# The tenth of the nets with least slack have the first claim on tracks in
# the second global route, which weighs their wires' resistance.
set route_critical_nets 10
set route_end_iteration 64

# ECO
# Clock leaf nets whose registers see more than 75 ps at the worst corner
# (60 ps at TT is the limit) are split into groups of loads 15 um across.
set eco_repair 1
set eco_clock_slew 75
set eco_leaf_reach 15
# The first round's new clock buffers are placed beside their registers, but
# the nets that feed them are routed round the SRAMs, and some registers'
# clocks come up to 250 ps later than estimated. A second round mends the
# hold misses that those routed wires give, with HB4xp67 delay cells, which
# the kit's dont-use list otherwise keeps out.
set eco_rounds 2
set eco_mend_cell HB4xp67_ASAP7_75t_L
# The second round also swaps cells on failing setup paths for their SLVT
# twins, on the extracted wires, before it mends hold.
set eco_vt_swap 1
# The ECO's route runs in attempts of 20 passes, with the nets at what an
# attempt leaves routed again, three attempts at most. The second round's
# route in release-1.0-run-1 kept one M2 short from pass 32 to pass 53, where
# it was stopped, and its violations stood at 4 from pass 16 on; the first
# round reached zero by pass 14, which the cap leaves as it was.
set eco_route_passes 20
set eco_route_attempts 3

# Fill
# The placer fills beside each Vt with fillers of that Vt.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
