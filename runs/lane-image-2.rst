lane-image-2: the lane's ECO with its route in a session per attempt
===================================================================

Question: ``lane-image-1``'s first ECO round did not converge. Is the cause
in the wires or in the router, and does the lane of commit 15faecc close
once it is mended?

Inputs: ``lane-image-1``'s build folder, whose lane is routed clean (the
lane's RTL has not changed since commit 15faecc). make ran the ECO, final
stage, GDS and views (``make THREADS=7 ECO_THREADS=8 enc_lane-final``) from
the routed database; nothing before the ECO ran again.

Cause
-----

In ``lane-image-1`` the router stopped twice on a pin without access points
(DRT-1231) and the stage called it again in the same session. The third
call held 3,643 violations from its fifth pass to its twentieth, with passes
of under ten seconds, so the router was no longer working on them. A fresh
OpenROAD session that read that attempt's database and ran
``detailed_route`` on it counted no violation at all. The markers came from
the router's state after the stopped calls, not from the wires.

Commit 7066f3c moves the ECO's detailed route to ``flow/common/eco_route.tcl``,
one attempt a session. An attempt that stops on DRT-1231, or leaves
violations, writes the database with the nets concerned unrouted and exits
with code 3, and ``eco_route.sh`` starts the next session.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - round
     - setup / hold before and after repair (ps, estimates)
     - cells and nets
     - route
   * - 1
     - -65.8 / -15.2, then -65.8 / +6.1
     - 91 added, 3 resized; 1,132 nets
     - two sessions stopped on DRT-1231 (282 and 245 nets near the pins
       routed again), the third clean; 2,562 s
   * - 2
     - -66.6 / +3.9, then +5.1 / +6.0
     - 95 added, 16 resized, 32 Vt swaps; 859 nets
     - two sessions stopped on DRT-1231 (251 and 398 nets), the third
       clean; 3,902 s
   * - 3
     - -19.6 / +5.1, then +5.0 / +6.0
     - 7 added, 6 resized, 8 Vt swaps; 594 nets
     - clean in one session, 1,548 s
   * - 4
     - -9.6 / +5.7, then +5.1 / +6.0
     - 5 added, 2 resized, 16 Vt swaps; 307 nets
     - clean in one session, 1,091 s
   * - 5
     - -6.4 / +5.9 (final stage of round 4), then hold +6.0; the setup
       estimate was not kept
     - 1 added, 2 Vt swaps; 11 nets
     - ended, and make went on to the final stage

The third round first stopped with EST-0104 in its setup repair: its slew
step had sized one driver and buffered no net, so the parasitics were not
estimated anew. Commit 4bf6265 re-estimates them after any size step. Rounds
1 and 2 do not reach the changed condition (round 1 never, round 2 had a net
to buffer), so the third round ran by hand with make's commands and make
went on from it. The final stage then read setup -9.6 ps on 5 endpoints, the
worst at ``gen_staging[1].u_x_port.write_data[72]``, which the image merge
feeds. Commit 5512c6f gives the lane a fourth round; round 3's products were
renamed as a non-final round writes them, and the fourth round ran by hand
with make's commands, after which make went on.

The final stage after round 4 read setup -6.4 ps (TNS -6.5 ps) at
``gen_butterfly[1].u_butterfly.b_1[10]``, a path with 51 ps of negative
clock skew, and -0.06 ps at ``b_1[0]``; hold +5.9 ps. Commit f2e9993 gives
the lane a fifth round, run by hand in the same way. It added one cell and
swapped two Vt, and make then ran the final stage, GDS and views.

The lane's sign-off (``signoff run signoff/enc_lane.toml --record``) on the
fifth round's lane wrote these figures to ``runs/signoff.csv``: setup
-2.781 ps, hold +6.05 ps, 28,891 cells after synthesis, 4,486.4 um2 of cell
area, 449,930 um of wire and 27.42 mW. The lane is not signed off on this
RTL: setup misses by 2.8 ps. The other checks' results, the sign-off log and
the build folder were lost with the machine that held them before they were
read, so no other figure of the run is known, and the layout picture was
not kept.

The margin that the ECO repairs to was 5 ps. The final stage read setup 11
to 15 ps below the estimates that rounds 3 and 4 ended at, and sign-off 8 ps
below round 5's. The next lane run repairs to 12 ps (``lane-image-3``).

While the fourth round ran, the two top makes of a trial started the lane's
first round again, since its ECO settings had changed, and were stopped
within five minutes. They rewrote the first round's logs (``eco.log``,
``eco_extract.log``, ``eco_route.log``) before they were stopped, so the
figures of round 1 above come from the logs as they stood before. The first
round's database was not touched.
