# Top level settings, by stage

# Design
set design enc_top
set sdc_file constraints/enc_top.func.sdc
set hard_blocks {enc_lane}
set hard_block_dir build/enc_lane/views

# Synthesis
set clock_period_ps 1000
set clock_gate_min_flops 8

# Floorplan
# West to east: the 30.24 um west region, then six lanes of 193.752 um at a
# pitch of 201.744 um, which leaves 7.992 um channels; the pitch is a multiple
# of 0.432 um, so every lane's M5 pins sit on the top's M5 tracks and its
# rows on the top's sites. South to north: the 12.96 um strip, then the
# 177.12 um lanes flush with the north edge.
set core_width 1232.712
set core_height 190.08
set macro_halo 1.0
set west_region_width 30.24
set lane_pitch 201.744
set strip_height 12.96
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
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m8_strap {width 1.6 spacing 0.4 pitch 10.8 offset 2.0}
set m9_strap {width 1.6 spacing 0.4 pitch 10.0 offset 2.0}
set tap_distance 25

# Scan: the lanes' chains pass through, and the top's own run between
# scan_in[27:24] and scan_out[27:24], one chain on reg_clk.
set scan_chains {
  core_clk {24 25 26}
  reg_clk {27}
}
set scan_chain_limit 1500
set scan_column_width 4.0

# Placement
set place_density 0.60
set cell_padding 0
set slew_margin 10
set cap_margin 10
# Cells that the placer leaves over a lane have to reach the strip or a
# channel, up to the lane's own height away.
set legalize_displacement {200 150}

# Routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
