Runs
====

One row a run that decided something. Slack is at SS (0.63 V, 100 C) with
5% OCV, the clock uncertainty and ideal clocks until a clock tree is built.
Area is standard-cell area without macros. DRC is the detailed router's
count of violations; the deck's own findings are in each run's record. A dash
is a figure that the stage does not give.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 10 12 10 10 8 12

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - ``lane-place-1``
     - enc_lane
     - global placement
     - -253.9
     - -174,524
     - -12.1
     - -
     - -
     - 4,750
   * - ``top-place-1``
     - enc_top
     - global placement
     - -130.6
     - -191
     - -10.2
     - -
     - -
     - -
   * - ``lane-place-2``
     - enc_lane
     - global placement
     - -46.0
     - -1,093
     - -17.6
     - -
     - -
     - 4,335
   * - ``top-place-2``
     - enc_top
     - global placement
     - +106.3
     - 0
     - -9.5
     - -
     - -
     - 1,597
   * - ``function-1``
     - enc_top
     - bench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``lane-cts-trials``
     - enc_lane
     - clock tree (trial, scripts not committed)
     - -63.0
     - -3,549
     - +5.8
     - -
     - -
     - -
   * - ``clock-trees-2``
     - both
     - clock tree (trials)
     - lane -67.8, top +6.6
     - lane -17,741
     - lane +5.5, top -92.4
     - -
     - -
     - -
   * - ``lane-route-1``
     - enc_lane
     - GDS and sign-off run
     - -337.6
     - -73,742
     - -128.8
     - 0
     - 5,094
     - 4,560
   * - ``top-route-1``
     - enc_top
     - GDS and sign-off run
     - -37.8
     - -274
     - -102.4
     - 0
     - 0
     - 2,092
   * - ``lane-clock-vt-1``
     - enc_lane
     - clock tree, committed flow (run 5)
     - -2.4
     - -5.7
     - +4.9
     - -
     - -
     - 4,549
   * - ``lane-clock-vt-1``
     - enc_lane
     - global route, trial tree (run 2)
     - -323.6
     - -13,429
     - -143.0
     - -
     - -
     - 4,654
   * - ``lane-congestion-1``
     - enc_lane
     - global route at 0.25, first arrangement (placed, no repair)
     - -78.0
     - -
     - -
     - 4,283
     - -
     - -
   * - ``lane-congestion-1``
     - enc_lane
     - global route at 0.25, grouped SRAMs and picks (placed, no repair)
     - -54.8
     - -704
     - -17.3
     - 3
     - -
     - 4,197
   * - ``eco-1``
     - enc_top
     - ECO on the routed database of ``top-route-1``
     - -29.5
     - -280
     - -108.5
     - -
     - 655
     - -
   * - ``top-grid-1``
     - enc_top
     - sign-off run on the rebuilt grid and clock trunk
     - -114.6
     - -
     - -17.4
     - 0
     - 0
     - -
   * - ``narrow-floorplan-1``
     - both, narrow
     - global route (comparison)
     - lane -328.9 (174.12 um lane), top -258.6 (base lanes south)
     - lane -36,873, top -1,782
     - lane -211.0, top -104.9
     - lane 1,783, top 0
     - -
     - -
   * - ``lane-route-2``
     - enc_lane
     - GDS and sign-off run, grouped SRAMs and picks, SLVT
     - -227.1
     - -11,012
     - -159.5
     - 0
     - 0
     - 4,759
   * - ``top-route-2``
     - enc_top
     - final stage and sign-off run, on the first pass's lane
     - -215.1
     - -1,125
     - -47.2
     - 0
     - 0
     - 2,074
   * - ``narrow-route-1``
     - enc_top, narrow
     - final stage and sign-off run, base scan order, on the lane of ``lane-route-2``
     - -112.1
     - -2,909
     - -48.3
     - 0
     - 0
     - 2,173
   * - ``lane-clock-3`` (trial B, not adopted)
     - enc_lane
     - global route, bounded leaf nets
     - -417.9
     - -21,954
     - -163.2
     - 0
     - -
     - 4,799
   * - ``lane-eco-1``
     - enc_lane
     - ECO stage and final stage on ``lane-route-2``
     - -210.7
     - -11,626
     - -153.7
     - 0
     - 0
     - 4,823
   * - ``top-route-3``
     - enc_top
     - final stage and sign-off run, ECO on, on the lane of ``lane-route-2``
     - -10.8
     - -15
     - -46.5
     - 0
     - 0
     - 2,459
   * - ``lane-eco-2``
     - enc_lane
     - second ECO round (hold mend) on ``lane-eco-1``, sign-off
     - -213.2
     - -12,335
     - +6.0
     - 0
     - 0
     - 4,837
   * - ``top-eco-2``
     - enc_top
     - second ECO round (Vt swap, hold mend) on ``top-route-3``, sign-off timing
     - +6.6
     - 0
     - +1.4
     - 0
     - 0
     - 2,475
   * - ``release-1.0-run-1``
     - enc_lane
     - ``make signoff`` from a clean checkout, stopped in the second ECO round's route (figures before that route)
     - -92.6
     - -551
     - +2.0
     - -
     - 1
     - -
   * - ``lane-margin-1``
     - enc_lane
     - setup repair after the tree at a 120 ps margin; stopped in the first ECO round's route (figures at the first global route; the ECO's route at 5,219 violations after pass 6)
     - -117.3
     - -1,277
     - -124.9
     - 0
     - -
     - 4,761
   * - ``lane-eco-3``
     - enc_lane
     - second ECO round of ``release-1.0-run-1``'s lane in route attempts, final stage; whole sign-off run OPEN (routing, ir, slack, clocks, electrical)
     - -241.3
     - -2,275
     - +4.9
     - -
     - 4
     - 4,659
   * - ``lane-eco-4``
     - enc_lane
     - the same round routing only nets whose pins changed; not kept (figures before its route)
     - -92.6
     - -551
     - +2.0
     - -
     - 12 after the first attempt
     - -
   * - ``top-route-4``
     - enc_top
     - both tops on the lane of ``lane-eco-3``; base stopped in its first ECO round (GRT-0703), narrow in its route (base figures before the ECO)
     - -172.9
     - -4,451
     - -279.0
     - 0
     - 0
     - 2,256
   * - ``lane-route-3``
     - enc_lane
     - leaf buffers back at their registers; figures at the first ECO round before repair; its second round stopped with GRT-0116, run again with the overflow guard, stopped in its route when superseded
     - -194.4
     - -17,200
     - -97.2
     - 0
     - 0
     - 4,793
   * - ``lane-gates-1``
     - enc_lane
     - small register gates' trees by hand; not kept (figures at global route after repair; the first ECO round's global route overflowed by 1,445)
     - -73.8
     - -1,628
     - -136.4
     - 0
     - -
     - 4,586
   * - ``lane-gates-2``
     - enc_lane
     - a copy of each small gate beside its further registers, both ECO rounds, final stage; whole sign-off run OPEN (slack, electrical)
     - -73.5
     - -569
     - +5.5
     - 0
     - 0
     - 4,647
   * - ``top-gates-1``
     - enc_top
     - tree and global route by hand on views of ``lane-gates-2``'s routed lane (figures at global route after repair)
     - -19.1
     - -19
     - -28.4
     - 0
     - -
     - 2,228
   * - ``top-route-5``
     - enc_top
     - base top by make on the lane of ``lane-gates-2``, both ECO rounds, final stage; sign-off timing: slack passes, clocks open
     - +0.6
     - 0
     - +0.6
     - 0
     - 0
     - 2,453
   * - ``lane-detour-1``
     - enc_lane
     - ECO on ``lane-gates-2``'s route with a buffer at the driver of each long, critical net; not kept (stopped in the second round; figures at its start, on the extracted wires)
     - -339.7
     - -10,746
     - -24.9
     - 0
     - 0
     - -
   * - ``lane-slew-1``
     - enc_lane
     - ECO on ``lane-gates-2``'s route: no adjustment over the SRAMs, slow nets' drivers sized up, larger cells in the second round; sign-off timing: 8 slew pins, setup open
     - -71.3
     - -626
     - +5.8
     - 0
     - 0
     - 4,651
   * - ``lane-slew-2``
     - enc_lane
     - as ``lane-slew-1``, with buffers where no size is left and later clocks for failing registers; sign-off timing: 1 slew pin, setup open
     - -70.3
     - -553
     - +3.2
     - 0
     - 0
     - 4,667
   * - ``top-eco-3``
     - enc_top
     - ECO again on ``top-route-5``'s route, with the leaf split and a 60 ps allowance for the port registers; sign-off timing: clocks pass, setup open
     - -31.3
     - -35
     - +0.2
     - 0
     - 0
     - 2,458
   * - ``lane-route-4``
     - enc_lane
     - the critical nets' claim on tracks with their resistance weighed in the second global route, three ECO rounds, final stage; whole sign-off run SIGNOFF PASS
     - +0.0
     - 0
     - +6.0
     - 0
     - 0
     - 4,631
   * - ``top-route-6``
     - enc_top
     - base top by make on the lane of ``lane-route-4``, with the leaf split and the port allowance; sign-off timing: clocks, electrical and levels pass, slack open
     - -45.8
     - -75
     - -35.8
     - 0
     - 0
     - 2,445
   * - ``narrow-route-2``
     - enc_top (narrow)
     - narrow top by make on the lane of ``lane-route-4``; sign-off timing: clocks, electrical and levels pass, slack open
     - -41.1
     - -78
     - -4.4
     - 0
     - 0
     - 2,413
   * - ``top-eco-4``
     - enc_top
     - three ECO rounds on ``top-route-6``'s routed database, later clocks for failing registers, mend at scan inputs; sign-off timing: clocks, electrical pass, slack open
     - +1.3
     - 0
     - -1.5
     - 0
     - 0
     - 2,451
   * - ``narrow-eco-1``
     - enc_top (narrow)
     - the same ECO on ``narrow-route-2``'s routed database, at three threads; sign-off timing: clocks, electrical pass, slack open
     - -9.2
     - -10
     - +1.0
     - 0
     - 0
     - 2,415
   * - ``top-eco-5``
     - enc_top
     - ``top-eco-4``'s second and third rounds again, with hold mend by the smallest buffer; sign-off timing: every check met
     - +1.4
     - 0
     - +5.3
     - 0
     - 0
     - 2,451
   * - ``narrow-eco-2``
     - enc_top (narrow)
     - a fourth ECO round by hand on ``narrow-eco-1``'s four-thread database; sign-off timing: clocks, electrical pass, slack open
     - -1.2
     - -1
     - +5.1
     - 0
     - 0
     - 2,416
   * - ``release-1.0``
     - enc_lane
     - make signoff, whole, from a clean checkout at edfad92: SIGNOFF PASS, the figures of ``lane-route-4``
     - +0.044
     - 0
     - +6.0
     - 0
     - 0
     - 4,443
   * - ``release-1.0``
     - enc_top
     - the same run: SIGNOFF FAIL, slack and DRC open, gatesim (stale pending row) and record failed
     - +1.3
     - 0
     - -1.5
     - 0
     - 0
     - 2,176
   * - ``release-1.0``
     - enc_top (narrow)
     - the same run: SIGNOFF FAIL, slack and DRC open, record failed
     - -9.2
     - -10
     - +1.0
     - 0
     - 0
     - 2,150
   * - ``top-eco-6``
     - enc_top
     - ECO (strap ends cut at the pins, four rounds) and final stage by make on release-1.0's routed database; sign-off whole: SIGNOFF FAIL at levels and goals alone (the lane's GDS rewritten with new dates), DRC passes
     - +1.4
     - 0
     - +5.3
     - 0
     - 0
     - 2,176
   * - ``top-eco-6``
     - enc_top (narrow)
     - the same on the narrow top: SIGNOFF FAIL at levels and goals alone, slack and DRC pass
     - +1.0
     - 0
     - +4.8
     - 0
     - 0
     - 2,150
   * - ``top-ocv-1``
     - enc_top
     - both tops from synthesis on lane views with the lane's OCV (469c852), to the final stage; flat timing fails: setup -6.9 ps into u_lane0 (slew at the lane pins), hold -5.0 ps narrow (the views' latest clock-to-output)
     - +0.9
     - 0
     - +3.5
     - 0
     - -
     - -
   * - ``top-ocv-1``
     - enc_top (narrow)
     - the same on the narrow top
     - +3.1
     - 0
     - +5.8
     - 0
     - -
     - -
   * - ``top-eco-views-1``
     - enc_top
     - the ECO on ECO views of the lane (75a164d) and a late port register moved (348ac16), on top-ocv-1's routed top; whole sign-off before the move failed clocks alone (port skew 55.1 ps), and after it 27 checks pass in a partial run; flat timing -1.2 ps inside u_lane4
     - +3.7
     - 0
     - +5.7
     - 0
     - 0
     - 2,166
   * - ``top-eco-views-1``
     - enc_top (narrow)
     - the same on the narrow top (no port register moved); 29 checks pass in a partial run, DRC among them; flat timing -1.2 ps inside u_lane5
     - +1.5
     - 0
     - +5.2
     - 0
     - 0
     - 2,121
   * - ``lane-eco-5``
     - enc_lane
     - the ECO with 5 ps of setup margin (118ec02) and the later rounds' slew buffer on re-read parasitics (5922beb), on lane-route-4's routed lane; whole sign-off SIGNOFF PASS, 29 checks
     - +2.2
     - 0
     - +6.0
     - 0
     - 0
     - 4,444
   * - ``top-grid-2``
     - enc_top
     - the top grid without M6 and M7 straps (a2bc6bc, f209300) on lane-eco-5's lane, built from synthesis; whole sign-off failed slack (scan_out[0] hold -5.3 ps at FF) and clocks (73.4 ps at TT), 28 checks passed, DRC and IR among them; flat timing -1.5 ps into u_lane0, -9.5 ps hold at scan_out[0]
     - +6.7
     - 0
     - -5.3
     - 0
     - 0
     - -
   * - ``top-eco-7``
     - enc_top
     - the ECO's far clock registers, output-port hold mend and 10 ps of setup margin (8eea8c4), and the mend at a lane pin placed by the pin (947dba3), on top-grid-2's routed top; whole sign-off SIGNOFF PASS, 29 checks; flat timing passes (+2.2 / +1.7 ps)
     - +10.9
     - 0
     - +1.8
     - 0
     - 0
     - 2,183
   * - ``top-eco-7``
     - enc_top (narrow)
     - the same ECO on top-grid-2's routed narrow top, whose main route kept 28 M5 spacing violations at VDD strap ends under the lanes' south pins; rounds 1 and 2 kept them, stopped in round 2 for time
     - -
     - -
     - -
     - 0
     - 28
     - -
   * - ``lane-image-1``
     - enc_lane
     - first ECO round on the RTL of commit 15faecc (image write merge); main route clean, the ECO's route stuck at 3,643 violations and stopped in its fifth attempt at 5,209
     - -65.8
     - -2,566.5
     - +6.1
     - 0
     - 5,209
     - -
   * - ``lane-image-2``
     - enc_lane
     - sign-off after five ECO rounds on lane-image-1's routed lane, each round's route in sessions of one attempt; SIGNOFF not passed (setup); other check results not kept
     - -2.8
     - -
     - +6.1
     - -
     - -
     - 4,486
   * - ``lane-image-3``
     - enc_lane
     - sign-off of the lane of commit 6eacb8f from synthesis, ECO to 12 ps of margin in five rounds; SIGNOFF FAIL (electrical: two hold mend cells over the slew limit; ir: 0.614% at a cluster of clock buffers; gatesim: the bench took a beat from a random start state)
     - +4.9
     - 0
     - +6.0
     - 0
     - 0
     - 4,528
   * - ``lane-image-4``
     - enc_lane
     - sign-off of the lane of commit a571bfc from synthesis on a new machine, clock cells spread, ECO to 12 ps of margin in five rounds; SIGNOFF PASS, 28 checks (drop 0.404%)
     - +2.1
     - 0
     - +6.1
     - 0
     - 0
     - 4,674
   * - ``top-image-1``
     - enc_top (base)
     - final stage on the lane of lane-image-4 (RTL of commit a571bfc), four ECO rounds; sign-off's timing, clocks and routing pass; no whole sign-off run
     - +15.3
     - 0
     - +6.0
     - 0
     - 0
     - 2,430
   * - ``top-image-1``
     - enc_top (narrow)
     - the same, narrow revision; routed with no violation; sign-off's slack fails hold by 0.4 and 1.0 ps at two input ports, clocks fails slew at 2 clock pins (65.7 ps against 60)
     - +11.6
     - 0
     - +6.1
     - 0
     - 0
     - 2,495
   * - ``top-image-2``
     - enc_top (base)
     - lane and tops from synthesis in a new build folder, flow of commit e758ecb (the top's ECO times TT, mends port paths to 20 ps of hold, splits clock leaves from 64 ps); whole sign-off: SIGNOFF FAIL, 27 checks passed, levels and goals fail for want of a lane run in that folder
     - +13.2
     - 0
     - +5.2
     - 0
     - 0
     - 2,453
   * - ``top-image-2``
     - enc_top (narrow)
     - the same, narrow revision; whole sign-off: SIGNOFF FAIL, slack passes, clocks fails slew at 2 clock pins (66.2 ps against 60, on a clock net that also drives a clock gate), levels and goals as in the base top
     - +11.2
     - 0
     - +6.0
     - 0
     - 0
     - 2,509
   * - ``top-image-3``
     - enc_lane
     - lane from synthesis in a new build folder with the flow of commit f2ebe4f (the top's ECO splits clock nets that also drive clock gates); every stage repeated lane-image-4; its run in make signoff ahead of the tops': SIGNOFF PASS, 28 checks; the tops stopped in detailed route, before the ECO
     - +2.1
     - 0
     - +6.1
     - 0
     - 0
     - 4,674
