top-route-5: the base top on the lane of lane-gates-2
======================================================

Question: built by make on ``lane-gates-2``'s final views, does the base top
keep what ``top-gates-1`` showed on that lane's routed views, and how far do
its ECO rounds take it?

Inputs: ``make THREADS=4 REVISION=base enc_top-route`` and then
``enc_top-final`` in the work tree of ``lane-gates-2`` (commit 84ec21f),
whose build folder held that lane; make built the lane's placed views and
the top from its synthesis on, and left the lane as it was. The lane's
whole sign-off run and CI ran beside it.

.. list-table::
   :header-rows: 1

   * - stage
     - ``top-route-4`` (lane of ``lane-eco-3``)
     - ``top-gates-1`` (routed views, by hand)
     - ``top-route-5``
   * - placement: setup / hold (ps)
     - +14.8 / -0.8
     - not recorded
     - -10.4 / -2.2
   * - tree: regions' delay buffers (region 0 to 4)
     - 19, 21, 19, 22, 31
     - 6, 8, 6, 9, 17
     - 7, 8, 6, 9, 17
   * - tree: hold before its repair (ps)
     - not recorded
     - -266.8
     - -288.6 (-36,502 in all), on the scan input of
       ``u_broadcast.west_beat_q[56]``
   * - tree: setup / hold after repair (ps); hold buffers
     - -2.1 / -272.7; 4,505
     - -13.4 / +4.7; 5,362
     - -2.7 / +2.9; 5,361
   * - first global route: setup / hold (ps)
     - not recorded here
     - -32.9 / -26.5
     - -54.9 / -21.2
   * - global route after repair: setup / hold (ps)
     - -156.9 / -291.8
     - -19.1 / -28.4
     - -101.2 / -21.0 (-233 and -584 in all)
   * - detailed route
     - clean (1,640 s)
     - -
     - clean after 19 passes, 4,464 at pass 0 (1,091 s)
   * - stage times at four threads: floorplan, placement, tree, global route (s)
     - 222, 276, 1,055, 353
     - 173, 215, 567, -
     - 174, 208, 569, 257
   * - ECO round 1 before repair: setup / hold (ps)
     - -172.9 / -279.0
     - -
     - -115.7 / -27.5 (-279 and -1,356 in all)
   * - ECO round 1
     - stopped with GRT-0703 in the setup repair
     - -
     - 104 port registers behind 50 delay buffers; 1,506 cells added, 47
       resized; global route overflow 0; all 16,065 nets routed again from
       their guides, clean (937 s)
   * - ECO round 2 before repair: setup / hold (ps)
     - -
     - -
     - -42.4 / -3.9; after 8 Vt swaps +0.5 on estimates; 85 delay cells,
       387 nets routed again, overflow 0, clean (497 s)
   * - final stage: setup / hold (ps); utilization
     - -
     - -
     - +0.6 / +0.6; 9.7%

The first ECO round's setup repair, which now removes no buffers, ended
where ``top-route-4``'s had stopped, and both rounds routed clean. On the
final stage's own parasitics the top meets setup and hold, which no top
built through make had done before.

Sign-off timing
---------------

``signoff run signoff/enc_top.toml --only timing`` in the work tree, on
this build (four cores)::

    figures: period_ns=1 setup_slack_ns=0.000579 hold_slack_ns=0.000595 timed_endpoints=10804 exceptions=20 excepted_endpoints=470 max_delays_ns=6
    SIGNOFF FAIL enc_top (not signed off): 6 passed; failed: slack; open: clocks; ...

Slack and electrical pass: setup +0.6 ps and hold +0.6 ps over 10,804
endpoints. ``slack`` failed only because the pending row ``enc_top:slack``
had nothing left under it, and the row is gone. ``clocks`` stays open: the
port register ``u_slot_intake.valid_q`` is 89.9 ps before the mean at SS
(75.1 ps at FF, at most 50; the first ECO round's port step left one
register farther than 30 ps, since a later clock would cost setup on its
paths), and 8 clock pins see up to 152.9 ps of slew at TT, the worst at
``u_merge.valid_q[0]``. No whole sign-off run of this top was made: its DRC
deck alone takes longer than was left. Layout picture:
``runs/top-route-5.png``.
