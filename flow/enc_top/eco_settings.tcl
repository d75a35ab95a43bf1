# ECO settings of the top, read by the ECO stage alone

# Clock leaf nets whose registers see more than 64 ps of slew at the worst
# corner, SS (60 ps at TT is the limit), are split into groups of loads 15 um
# across. In top-route-5 one BUFx4 delay buffer drove a leaf net of six
# registers spread over 195 um, from u_merge.valid_q[0] to bc_noise[1],
# and 8 clock pins saw up to 152.9 ps at TT. A clock pin's slew at TT is
# about 0.9 of that at SS (constant_value[13] in top-grid-2: 72.0 and
# 80.0 ps), and in top-image-1 (narrow), with the split at 75 ps, sign-off
# read 65.7 ps at TT at u_merge.busy_q[0]/CLK and one more pin. The split
# takes the registers of a net that also drives clock gates too, and leaves
# the gates on it (flow/common/eco.tcl): in top-image-2 (narrow), with the
# split at 64 ps, sign-off read 66.2 ps at TT at u_merge.busy_q[0]/CLK, on a
# net of twelve registers and the clock gate _10258_ that the split then
# passed over.
set eco_clock_slew 64
set eco_leaf_reach 15

# Registers further than 40 um from their leaf buffer that see more than
# 60 ps at SS get a buffer of their own: in top-grid-2 (base) sign-off read
# 73.4 ps at TT at constant_value[13], 89 um from its leaf buffer, on a leaf
# that the rule above had kept whole.
set eco_far_reach 40
set eco_far_slew 60

# The port registers' delay buffers may spend up to 60 ps of setup slack,
# which the second round wins back with Vt swaps, larger cells and pin swaps.
set eco_port_allowance 60
set eco_setup_moves "vt_swap,sizeup,swap"

# A third round, on the second round's wires. In top-route-6 the second
# round estimated setup +0.8 ps on its own repairs and sign-off read
# -45.8 ps on its wires, and the hold misses that its route left (FF -8.2 ps
# at u_merge.entry_q[449], from u_merge.data_q[125]) had no round after it.
#
# A fourth round, on the third round's wires. In narrow-eco-1 the narrow
# top's third round estimated setup +1.1 ps and sign-off read -9.2 ps into
# u_lane0/bc_noise[2]; a fourth round by hand (narrow-eco-2) took it to
# -1.2 ps. Both revisions take four.
set eco_rounds 4

# In the later rounds, registers that end failing setup paths get later
# clocks, as in the lane. In top-route-6 the failing ends were the intake's
# word counter and reduced_high_q, which the west region clocks at 430 ps
# against a mean of 724 ps; u_slot_intake.word_q[12], at -45.8 ps, had
# 68.2 ps to spare on the paths that it starts and 141.7 ps of hold at its
# data input.
set eco_capture_buffers 4

# Hold mend buffers at endpoints without a setup check in function: the
# scan inputs from the scan_in ports.
set eco_mend_unconstrained 1

# Hold mend at output ports, at the input of the buffer that drives each:
# in top-grid-2 (base) scan_out[0] kept hold -5.3 ps at FF through the four
# rounds.
set eco_mend_ports 1

# Hold mend at endpoints with 20 to 40 ps of setup slack, by the smallest
# buffer, which adds about 18 ps at SS.
set eco_mend_small_setup 20

# Strap ends at the north and south pins, at the deck's M5 end-to-end
# spacing (M5.S.2, 40 nm): in release-1.0 the VDD straps ended 24 nm from
# the pins beneath them.
set eco_pin_end_space {M5 0.040}

# The lanes in the ECO's timing: at SS and FF, each corner's maximum and
# minimum ECO views
# (flow/common/eco_views.tcl), read over the hand-off views, whose scalar
# input checks from an ideal step and latest clock-to-output arcs flat timing
# read as optimistic on top-ocv-1: setup -6.9 ps into u_lane0/beat_data[54]
# (base) and hold -5.0 ps at u_merge.data_q[59] (narrow), where the top read
# +0.9 and +8.8 ps. At TT, which the top's ECO also times (stage_corners
# beside this file), the lanes have their hand-off view alone, as in sign-off.
foreach eco_view_corner {slow fast} {
  foreach eco_view_kind {max min} {
    read_liberty -corner $eco_view_corner -$eco_view_kind \
      $hard_block_dir/eco/enc_lane_${eco_view_corner}_$eco_view_kind.lib
  }
}

# Port registers later than 40 ps after the mean in the last round move to
# their clock buffer's input: in top-eco-views-1 sign-off read
# u_merge.return_q[1] 55.1 ps after the mean, against its limit of 50.
set eco_port_late 40

# Setup is repaired to 10 ps of margin. In top-grid-2 (base) flat timing read
# -1.5 ps into u_lane0's beat register behind u_lane0/bc_data, where the
# top's final stage read +6.7 ps at that pin on the lane's ECO views.
set setup_margin 10

# Hold at port paths is mended to 20 ps, where other paths take the block's
# hold_margin of 6 ps (flow/common/eco.tcl, at eco_port_hold_margin): in
# top-image-1 (narrow) sign-off read -0.99 ps at FF from ct_tready and
# -0.40 ps at TT from ent_data[63], where the final stage read +6.1 ps at
# its worst. The TT miss came from a corner that the ECO did not time then;
# the FF one is 7 ps that the flow's two-corner session and sign-off's
# one-corner sessions read apart on the same wires (flat timing, one corner
# a session on the flow's parasitics, read -1.1 ps), whose cause is not
# found. As at other endpoints, a mend is made only where the setup slack
# pays for it.
set eco_port_hold_margin 20
