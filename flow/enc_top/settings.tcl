# Top level settings, by stage

# Design
set design enc_top
set sdc_file flow/enc_top/flow.sdc
set hard_blocks {enc_lane}
set revision [expr {[info exists ::env(FLOW_REVISION)] ? $::env(FLOW_REVISION) : "base"}]
set hard_block_dir build/enc_lane/views

# Synthesis
# The lane's placed views serve synthesis, which needs only its ports and a
# first estimate of its timing.
set hard_block_synth_dir build/enc_lane/views/placed
set clock_period_ps 1000
set clock_gate_min_flops 8

# Floorplan
# West to east: the 30.24 um west region, then six lanes of 193.752 um at a
# pitch of 201.744 um, which leaves 7.992 um channels; the pitch is a multiple
# of 0.432 um, so every lane's M5 pins sit on the top's M5 tracks and its
# rows on the top's sites. South to north: the 12.96 um strip, then the
# 177.12 um lanes flush with the north edge. The narrow revision is 3 um
# lower with the same lanes. Its 187.08 um die holds 692 whole rows, so the
# core and the lanes end 0.24 um under the north edge, over a 9.72 um strip.
set core_width 1232.712
set core_height [dict get {base 190.08 narrow 187.08} $revision]
set macro_halo 1.0
set west_region_width 30.24
set lane_pitch 201.744
set strip_height [dict get {base 12.96 narrow 9.72} $revision]
set macro_orientations {R0}

# Pins by port and edge. Each group runs from its start in the given order at
# the given pitch; a start of "centre" centres the group on its edge.
set pin_groups {
  west M4 4.0 0.384 {
    scan_out scan_in scan_mode scan_en core_rst_n core_clk
    slot_valid slot_ready slot_last slot_data ent_valid ent_ready ent_data
  }
  south M5 centre 0.192 {ct_tvalid ct_tready ct_tlast ct_tdata}
  north M5 3.0 0.24 {
    reg_clk reg_rst_n csr_req csr_ack csr_we csr_addr csr_wdata csr_rdata done_irq
  }
}
set pin_length 0.3

# Power grid
# M8 and M9 carry the bumps' current across the block, and stacked vias take
# it down to the M5 straps under the cells and to the lanes' M6 pins. The
# first M5 straps stand clear of the west pins, which are 0.3 um long, so no
# via pad of theirs meets a pin. The M8 offset is set by pdn.tcl from the
# lanes' pins. Each via array keeps the deck's cut spacing: a stack takes the
# largest pitch among its cut layers.
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 1.5}
set m8_strap {width 1.6 spacing 0.4 pitch 5.4 offset 0}
set m9_strap {width 1.6 spacing 0.4 pitch 5.0 offset 2.0}
set cut_pitches {M5_M8 {0.078 0.078} M8 {0.114 0.114} M6_M9 {0.114 0.114}}
set m5_m8_rows 2
set stack_cuts 2
set tap_distance 25

# Scan: the lanes' chains pass through, and the top's own run between
# scan_in[27:24] and scan_out[27:24], one chain on reg_clk.
set scan_chains {
  core_clk {24 25 26}
  reg_clk {27}
}
set scan_chain_limit 1500
set scan_column_width 4.0
# Sign-off holds the narrow revision to the base revision's logic, scan
# inputs included, so its chains copy those of the base placement flop by
# flop instead of following its own placement.
set scan_order_db [dict get {base {} narrow build/enc_top/3_place.odb} $revision]

# Placement
set held_ports {scan_en scan_mode}
set place_density 0.60
set cell_padding 0
# The strip's long broadcast nets came out of extraction up to 40% slower
# than global routing had estimated them, so repair keeps wider margins here.
set slew_margin 30
set cap_margin 20
set tie_each_load 1
set tie_separation 0.5
# Cells that the placer leaves over a lane have to reach the strip or a
# channel, up to the lane's own height away.
set legalize_displacement {200 150}

# Clock tree
# A trunk of buffers runs along the south strip from the root, one under each
# lane's clock pin, and drives that pin and the root of a region: the
# registers and clock gates nearest that lane, whose tree the tree builder
# builds. The flow balances each region's branches, delays the region's head
# or its lanes' pins until its registers meet the lanes' registers one lane
# insertion delay (from the lane's Liberty) after the pins, and then brings
# the port registers' branches to the mean arrival of all registers.
set clock_ports {core_clk reg_clk}
set clock_tree_balance trunk
set clock_trunk_height 5.94
set port_clocked_ports {slot_* ent_* ct_*}
set clock_pin_buffer BUFx16f_ASAP7_75t_L
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_feed_buffer BUFx8_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_L
set register_gate_cell ICGx4_ASAP7_75t_L
set clock_delay_step 18
set clock_tap_reach 30
set clock_leaf_reach 10

# Timing repair
set setup_margin 0
set hold_margin 6
# The first tree's hold repair ran out at the default 20% of the cells.
set hold_buffer_percent 60
# Hold repair on the routed parasitics of the first global route ran for over
# 40 minutes at the top without finishing its first pass, so the top keeps
# the tree's hold repair alone.
set route_hold_repair 0

# Routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set route_adjustments {M2 0.1 M3 0.1 M4 0.1 M5 0.1 M6 0.1 M7 0.1}
set route_congestion_iterations 100
set route_end_iteration 64

# ECO
# The ECO's hold buffers go into the crowded south strip, where an
# incremental route left 655 violations, so the top routes every net again
# from the guides after the repair.
set eco_repair 1
set eco_reroute_all 1
set eco_port_window 30
set eco_max_wire_length 150
set eco_setup_repair 1
# A second round on the first round's routed wires mends the hold misses
# that they leave with HB4xp67 delay cells, which the kit's dont-use list
# otherwise keeps out, after swapping cells on failing setup paths for their
# SLVT twins.
set eco_rounds 2
set eco_mend_cell HB4xp67_ASAP7_75t_L
set eco_vt_swap 1

# Fill
# The placer fills beside each Vt with fillers of that Vt.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
