# ECO settings of the lane, read by the ECO stage alone

# The ECO's incremental route takes no adjustment on M5 and M6, which cross
# the SRAMs and carry no cell pin; M2 to M4 keep the main route's.
set eco_route_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0 M6 0}

# Drivers of nets with a pin above 288 ps of slew on the extracted wires
# (the 320 ps limit less the 10% slew margin) are sized up. Nets that stay
# over it, or whose driver is over its capacitance limit, get a BUFx12f
# beside the driver.
set eco_slew_target 288
set eco_slew_buffer BUFx12f_ASAP7_75t_L

# The second round's setup repair swaps Vt, sizes up and swaps pins.
set eco_setup_moves "vt_swap,sizeup,swap"

# In the second round, registers that end failing setup paths get up to
# four delay buffers ahead of their clock pins, where the paths that they
# start and the hold at their inputs can pay for them.
set eco_capture_buffers 4

# Later rounds, each on the wires of the one before, repeat the second
# round's repairs: in lane-route-4 the second round ended at -2.3 ps on 3
# endpoints, and in lane-image-2 the third ended at -9.6 ps on 5, four of
# them on the staging write word that the image merge feeds. There the
# fourth round ended at -6.4 ps on 2 butterfly endpoints, and sign-off read
# -2.8 ps after the fifth.
set eco_rounds 5

# The ECO repairs setup to 12 ps of margin, where the earlier stages repair
# to none. In flat timing with the top (top-eco-views-1) the lane's clock
# branches spread 1.3 ps more than alone, and a staging write path that the
# lane's own sign-off read at +0.044 ps failed by 1.2 ps. In lane-image-2,
# with a margin of 5 ps, the final stage read setup 11 to 15 ps below the
# estimate that rounds 3 and 4 ended at (+5.0 to -9.6, +5.1 to -6.4 ps), and
# sign-off read -2.8 ps after round 5.
set setup_margin 12
