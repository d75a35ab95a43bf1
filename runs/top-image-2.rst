top-image-2: both top levels on the ECO of commit e758ecb
=========================================================

Question: with the top's ECO timing TT as well as SS and FF, mending port
paths to 20 ps of hold and splitting clock leaf nets from 64 ps at SS
(commit e758ecb), do both top levels of the RTL of commit a571bfc pass a
whole sign-off run, where ``top-image-1``'s narrow top failed hold at two
input ports and clock slew at two pins?

Inputs: commit e758ecb's flow and the RTL of commit a571bfc, built by make
from synthesis in one new build folder: ``make THREADS=7 ECO_THREADS=8
enc_lane-final`` (started 15:33, ended 18:28), then
``make REVISION=base THREADS=6 enc_top-final`` (5,520 s) and, once the base
top was placed, ``make REVISION=narrow THREADS=6 enc_top-final`` beside it
(6,060 s from the base's start). The lane repeated ``lane-image-4``'s
figures at every stage that its logs report (29,988 cells after synthesis;
placement -99.2 / -14.8 ps; clock tree -1.2 / +5.9 ps with 1,147 hold
buffers; global route -272.7 / -151.5 ps, then -105.5 / +1.2 ps; ECO round
1 with 90 cells added and 995 nets routed again; final +2.1 / +6.1 ps), and
had no sign-off run in this build folder before the tops' runs. After
them, ``signoff run signoff/enc_lane.toml -j 8 --record --out
build/signoff/enc_lane`` gave ``SIGNOFF PASS`` with 28 checks and wrote the
same 13 figures as ``lane-image-4`` (setup +2.06 ps, hold +6.09 ps, 27.835
mW); the tops were not run again after it, for time.

Stages
------

Figures from the stage logs (FLW-0040), base / narrow. The ECO's sessions
and the final stage time SS, TT and FF; the stages before them SS and FF.
Slack is the worst over the loaded corners.

.. list-table::
   :header-rows: 1
   :widths: 18 30 30 22

   * - stage
     - base setup / hold (ps)
     - narrow setup / hold (ps)
     - notes
   * - placement
     - +82.7 / -0.9
     - +67.2 / +0.6
     - 205 s / 202 s
   * - clock tree
     - +5.8 / +6.0
     - -1.3 / +5.6
     - 604 s / 568 s
   * - global route
     - -59.2 / -28.3, then -33.4 / -27.8
     - -83.1 / -49.2, then -34.5 / -27.1
     - overflow 0 in both routes of both
   * - detailed route
     - -
     - -
     - no violation in either; 841 s / 964 s
   * - ECO round 1
     - -207.2 / -50.7, then -44.7 (endpoint report) / +6.0
     - -200.2 / -43.6, then hold +6.0
     - 5 clock leaf nets split by 16 / 18 buffers (all over 64 ps at SS);
       1,713 / 1,557 cells added; 4,555 / 4,472 nets routed again, clean
   * - ECO round 2
     - -46.5 / -13.3, then +10.2 / +6.0
     - -37.1 / -47.0, then +11.0 (before the hold mend) / +6.0
     - 113 / 167 cells added; clean
   * - ECO round 3
     - +10.1 / +3.9, then +10.1 / +6.1
     - -20.7 / +4.4, then +11.2 / +6.0
     - 8 / 4 cells added; clean
   * - ECO round 4
     - +10.1 / +5.6, then +10.1 / +6.0
     - +11.2 / +6.0, nothing to repair
     - 2 / 0 cells added; clean
   * - final
     - +13.2 / +5.2
     - +11.2 / +6.0
     - 2,453 um2 of cells (9.7% of the top's rows) / 2,509 um2 (11.8%)

After each round's repairs, the ECO's setup figure of round 1 (both tops)
and round 2 (narrow) read about -2,300 ps, where the round's endpoint
report, written in the same session, lists -44.7 ps at worst (base, round
1), and a fresh session on the round's database read -72.9 ps on placement
estimates. The figure is left out of the table; its cause was not looked
into. The next round, in a session of its own, reads the routed wires.

The layout pictures are ``top-image-2.png`` and ``top-image-2-narrow.png``.

Checks
------

``signoff run signoff/enc_top.toml -j 6 --record`` and the same on
``signoff/enc_top-narrow.toml``, side by side, each from the top's final
stage, while the lane of this build folder had had no sign-off run of its
own.

* Base top: ``SIGNOFF FAIL`` with 27 checks passed, among them slack (30 of
  30 items; setup +13.2 ps, hold +5.2 ps in sign-off's record), clocks (16 of 16), electrical,
  routing, drc (3 of 3, on 496 of the die's 2,480 windows; the narrow top 472 of 2,356), lvs, ir,
  gatesim, bench (55,964 cycles a ciphertext), coverage, mutants, equiv and
  crossings. Two checks fail:

  * levels: ``enc_lane: no run of its own has judged this GDS``. The check
    wants a lane run that says PASS on the same GDS under ``build/signoff``;
    ``lane-image-4``'s run was in another build folder, on another machine.
  * goals: ``macro_power_mw: 0 (at least 51)``. Sign-off takes each lane's
    power from the lane's own run, which it did not find, so the recorded
    power (4.595 mW) and the ir check, which passed, leave the six lanes
    out. Neither figure stands for the block.

* Narrow top: ``SIGNOFF FAIL`` with 27 checks passed, slack among them
  (setup +12.7 ps, hold +6.0 ps in sign-off's record), with drc, lvs, ir,
  gatesim, bench, coverage and mutants. Three checks fail: levels and goals
  as in the base top, and clocks (14 of 16 items): clock slew 66.2 ps at TT
  at ``u_merge.busy_q[0]/CLK`` and one more pin (2 of 2,391), where 60 ps is
  allowed, in both modes (below).

Both runs wrote their figures to ``runs/signoff.csv`` (``--record``): base
setup +13.2 ps, hold +5.2 ps, 2,178.2 um2 of cells, 271,676 um of wire;
narrow +12.7 ps, +6.0 ps, 2,243.5 um2, 294,746 um. Their power figures
(4.595 and 4.690 mW) leave the lanes out, as above.

Mutants at the top: both tops pass the check (2 of 2 items), with seven
survivors, whose proofs did not run (Yosys ended with signal 9). Five have
an argument or a catching test in the testbench plan (``enc_lane_multiplier.sv``
line 35, ``enc_lane_crossbar.sv`` line 192, ``enc_lane_table_port.sv``
line 27, ``enc_lane_control.sv`` line 238, ``enc_lane_intake.sv`` line 127).
Two have none yet and are open: ``enc_lane_staging_port.sv`` line 67
(``address[0]`` of one X staging port inverted, in ``u_lane3``) and
``enc_sequencer.sv`` line 153 (bit 2 of the phase after ``inputs_ready``
stuck at 0).

The project's own checks, on this build folder, each passed in both
revisions:

* ``make flat-timing`` (``THREADS=2``): base setup +1.0 ps at SS at
  ``u_lane5/gen_staging[0].u_x_port.write_data[88]``, hold +11.3 ps at SS
  and +5.2 ps at FF (``u_slot_intake.low_q[3]``, scan input); narrow setup
  +2.1 ps at the same register of ``u_lane2``, hold +11.5 ps at SS and
  +6.0 ps at FF. The port path that ``top-image-1``'s narrow top failed at
  FF no longer bounds it.
* ``make scan-shift``: 28 chains, 25,395 flops, the longest 959, all
  flushed, in both revisions.
* ``make targets``: SLVT 112 of 15,948 cells (0.7%) in the base top and 121
  of 16,358 (0.7%) in the narrow one, routed layers up to M7 at the top and
  M6 in the lane, staging latency 13 cycles at the worst port.
* ``make pins`` and ``make four-state`` pass.

The narrow top's clock slew miss
--------------------------------

``u_merge.busy_q[0]``, the pin that sign-off names, and ``u_merge.done_q[0]``
hang from
``clonenet_1_clock_reach_0_net``, which a BUFx12f at x = 476 um drives to 14
loads from x = 420 to 531 um: twelve registers and the clock gate
``_10258_``. The ECO's leaf split takes only nets whose loads are all
registers, so it passed this net over at both thresholds, and its far
register step, which also needs such a net, did too. The two registers lie
about 55 um west of the driver; the second pin over the limit was not named
by sign-off and was not looked up. A mend is to let the far register step split off
the far registers of a net that also drives clock gates, leaving the gates
on the old net; it was not made or run, for time.
