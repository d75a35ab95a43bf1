top-eco-views-1: the top's ECO on ECO views of the lane
=======================================================

Question: flat timing of ``top-ocv-1`` read setup -6.9 ps into the lanes and
hold -5.0 ps out of them, where the tops' own timing on the hand-off views
read +0.9 and +8.8 ps. Do ECO views that time the lane from the slews at its
pins and from its earliest clock-to-output close flat timing, with the ECO
alone?

Inputs: ``top-ocv-1``'s build folder copied (its lane is release-1.0's,
signed off, with the GDS that the lane's run judged put back), with the
ECO views of ``flow/common/eco_views.tcl`` and the top's
``eco_settings.tcl`` that reads them. make wrote the lane's four ECO views
(two sessions, 43 and 45 s) and ran the tops' four ECO rounds, final stage
and GDS: ``make REVISION=base THREADS=4 enc_top-final`` and the narrow one
side by side. Nothing before the ECO ran again. Since only the ECO
changed, a build from a clean checkout should make the same databases;
none was run.

The ECO views
-------------

Each corner (SS, FF) has two views, read by the ECO as the corner's maximum
and minimum libraries over the hand-off views:

* the input checks become tables over the slew at the pin (1 to 200 ps) and
  at the clock pin (1 to 100 ps), each the model's check plus the slack that
  the lane loses from its nominal timing at ideal steps to its derated
  timing at those slews (FLW-0105: 320 check arcs at each corner);
* in the minimum view, each output's delay tables move to the lane's
  earliest arrival, with derates at 1.0 and the SDC's 10 fF load (FLW-0106:
  50 tables).

Read on ``top-ocv-1``'s final databases at SS, they give the flat figures
within a few ps:

.. list-table::
   :header-rows: 1

   * - endpoint
     - hand-off views
     - ECO views
     - flat timing
   * - setup, u_lane0/bc_data[54] (base)
     - +0.9
     - -6.6
     - -6.9 at u_lane0/beat_data[54]
   * - hold, u_merge.data_q[59] (base)
     - -
     - -5.2
     - +1.5
   * - hold, u_merge.data_q[59] (narrow)
     - +8.8
     - -10.1
     - -5.0

At u_lane0/bc_data[54] the check is 7.9 ps tighter at 100 ps of slew on the
pin and 50 ps on the clock than at ideal steps. The outputs are timed from
an ideal clock step, and the top's tree brings 22 to 51 ps of slew to the
lanes' clock pins, so the minimum view is 5 to 7 ps pessimistic on hold.

ECO rounds
----------

Each round starts on the previous round's extracted wires (SS setup / hold
in ps on the ECO views; the final stage reads the hand-off views):

.. list-table::
   :header-rows: 1

   * - round
     - base: start; cells; estimate after
     - narrow: start; cells; estimate after
   * - 1
     - -250.0 / -27.4; 1,608 added; -49.7 / +6.0
     - -154.3 / -31.7; 1,466 added; -36.1 / +6.0
   * - 2
     - -49.9 / -3.8; 74; +2.3 / +6.0
     - -81.9 / -41.9; 50; +0.7 / +6.0
   * - 3
     - -18.1 / +3.7; 12; +1.7 / +6.0
     - -33.4 / +5.6; 11; +0.1 / +6.1
   * - 4
     - +1.9 / +5.9; 2; +1.9 / +6.0
     - -9.1 / +6.1; 2 resized; +0.1 / +6.1
   * - final stage
     - +3.7 / +5.7
     - +1.4 / +6.1

Every ECO route ended with no violation. The rounds took 77 minutes (base)
and 77 minutes (narrow) at four threads each; the first round starts far
worse than on the hand-off views (-250.0 against -134.2 ps), since the
routed top brought up to 235 ps of slew to some lane pins before its slew
repair.

Flat timing
-----------

``make flat-timing``, both revisions:

.. list-table::
   :header-rows: 1

   * - check
     - base
     - narrow
   * - setup, SS
     - -1.2 ps at u_lane4/gen_staging[2].u_y_port.write_data[48], 4 endpoints, -2.8 ps in all (FAIL)
     - -1.2 ps at u_lane5/gen_staging[2].u_y_port.write_data[48], -3.1 ps in all (FAIL)
   * - hold, SS
     - +6.4 ps
     - +10.1 ps
   * - hold, FF
     - +5.7 ps
     - +4.7 ps
   * - shift
     - passes
     - passes

Every path across a lane pin now passes, in both directions. The
endpoints that fail lie inside one lane: the base top's four in u_lane4,
the worst from u_lane4/gen_butterfly[0].u_butterfly.product[2] to a
staging port's write data, and the narrow top's in u_lane5. The lane alone reads +0.044 ps there, its worst endpoint, and its
sign-off's figure; with the clock pin's slew raised from an ideal step to
150 ps, +0.039 to -0.027 ps. The slew at the lane's clock pin is therefore
not the cause. Read side by side, the data path is the same in both runs
(890.3 ps alone, 890.2 ps flat); the clocks differ. Below the lane's first
clock buffer, core_clk_pin9289, where the two branches part, launch minus
capture is 60.8 ps alone and 62.1 ps flat, after the reconvergence credit
(5.8 ps alone at that buffer, 87.8 ps flat with the top's tree). Why the
flat run spreads the lane's own clock branches by 1.3 ps more was not
found. The lane's sign-off leaves no margin on that path.

Sign-off of the base top
------------------------

``signoff run signoff/enc_top.toml --record`` ran whole on the base top
(four cores, 4,859 s of DRC): SIGNOFF FAIL, 28 checks passed and one
failed, ``clocks``: port skew 55.1 ps at u_merge.return_q[1] (mean
678.6 ps, limit 50 ps; 1 of 245 port registers). Setup +3.7 ps, hold
+5.7 ps, 168.08 mW; DRC passed on its 496 windows, and levels, goals, IR,
LVS, gate-level runs and mutants passed.

The register hangs from an ECO leaf buffer at the end of a chain of nine
delay buffers that the tree built, on the late side of the mean, where the
ECO's port window (which only adds delay) cannot reach it. The same branch
stands in ``top-ocv-1``'s database (790.6 ps there against 778.3 ps here,
late corner), so it comes from the tree, not from the ECO views.

Last round again: the late port register
----------------------------------------

Commit 348ac16 moves, in the ECO's last round, each port register more than
``eco_port_late`` (40 ps at the top) after the mean to its clock buffer's
input, where its slacks allow. The fourth round ran again on the third
round's database, with the make stages' commands by hand (the ECO stamp
counts all four rounds), in a copy of the build folder: then the final
stage, the GDS and the layout picture. The first try moved the pin ahead of
the round's repairs and stopped in the hold repair with EST-0104
(inconsistent parasitics state), by odb and again through the timing
network; the move now comes after the repairs.

* Base: u_merge.return_q[1] moved onto clock_delay4445_net, 54.6 ps from
  the mean before and 10.7 ps after by the ECO's estimate; 2 cells added,
  17 nets routed again, no violation. Final stage +3.7 / +5.7 ps.
* Narrow: no late port register; 2 cells resized. Final stage
  +1.4 / +6.1 ps.

These databases should be those that the committed flow makes: rounds 1
to 3 ran with the ECO views as committed, and the new step acts only in the
last round. No build from a clean checkout has shown it. The layout pictures are ``runs/top-eco-views-1.png`` and
``runs/top-eco-views-1-narrow.png``.

Checks on these databases (``signoff run --only`` with every check but
mutants, and DRC in a run of its own for the base top, at three to eight
cores; ``--record`` wrote the figures to ``runs/signoff.csv``):

* Base: 27 checks passed, ``clocks`` among them; setup +3.67 ps, hold
  +5.74 ps, 168.07 mW, 2,165.8 um2 of cells, 264,943 um of wire.
  DRC passed on its 496 windows (3,916 s at four cores).
* Narrow: 29 checks passed, ``frozen``, ``clocks`` and DRC among them (472
  windows, 2,295 s at eight cores); setup +1.55 ps, hold +5.16 ps,
  168.11 mW, 2,121.3 um2 of cells, 280,879 um of wire.
* Flat timing: as above in both revisions (base setup -1.2 ps at
  u_lane4/gen_staging[2].u_y_port.write_data[48], hold +6.4 ps at SS and
  +5.7 ps at FF; narrow -1.2 ps at u_lane5, hold +10.1 ps at SS and
  +4.7 ps at FF; shift passes in both).
* ``make targets``: fails only ``power_layers`` in both revisions (VDD
  and VSS on M6 and M7); SLVT 3.1% of the lane's cells and 0.7% of the
  top's, routing within M6 and M7. ``make scan-shift`` passes in both
  (28 chains and 24,984 flops at the top), and ``make pins`` passes.
* Mutants did not run on these databases; the RTL is that of the whole run
  above, where they passed.

Mutants passed on their kill rates, and this time their survivors' proofs
ran (no other sign-off's mutants ran beside it). Four survivors are left, all in the
lane's RTL, which no test of the bench kills:

* ``enc_lane_multiplier.sv`` line 35, bit 7 of a constant inverted in the
  Montgomery sum ``t_plus_mq``;
* ``enc_lane_crossbar.sv`` line 192, ``result_position[1]`` stuck at 1 in
  the crossbar's collect compare;
* ``enc_lane_control.sv`` line 238, ``gang_enabled`` stuck at 1 in the
  staging read enable (control);
* ``enc_lane_intake.sv`` line 118, ``e1_insert`` stuck at 1 in the intake's
  ``insert_pending`` (control).

No better test for them was written in this run.
