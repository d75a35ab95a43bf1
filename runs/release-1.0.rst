release-1.0: make signoff, whole, from a clean checkout
======================================================

``make -j 4 signoff SIGNOFF_CORES=4`` ran on a fresh clone of commit edfad92
in an empty build folder. The lane was built at seven threads up to its
detailed route and at eight from its ECO on, and each top level at four, as
the Makefile sets them. It started at 23:29:53 UTC on 2026-12-27 and
ended at 04:44:06 UTC on 2026-12-28, after 18,853 s (5 h 14 min). Release 1.0 is commit edfad92.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - configuration
     - verdict
     - what failed
   * - ``enc_lane``
     - SIGNOFF PASS
     - nothing: 28 checks passed; its figures equal ``runs/signoff.csv`` (the record check, 15 of 15 items)
   * - ``enc_top``
     - SIGNOFF FAIL
     - 25 checks passed. Failed: gatesim, only on its pending row, which had nothing left under it, and record, since ``runs/signoff.csv`` holds the figures of ``top-route-1``. Open: slack (hold -1.5 ps at FF) and DRC (8 markers of M5.S.2)
   * - ``enc_top-narrow``
     - SIGNOFF FAIL
     - 27 checks passed, [frozen] among them. Failed: record, since ``runs/signoff.csv`` has no row for this configuration. Open: slack (setup -9.2 ps) and DRC (10 markers of M5.S.2)

The lock check reads "not applicable" in all three: the clone stood in a
folder with no lock beside it. Run in the work tree, ``signoff lock`` and
the lock check pass.

The project's own steps (``build/signoff/failed-steps``: flat-timing-base, targets-base, flat-timing-narrow and targets-narrow, and the configurations enc_top and enc_top-narrow):

* ``make four-state``: passed (0 cycles with an unknown control output).
* ``make scan-shift``, both revisions: passed, 28 chains and 24,984 flops at
  the top (the longest 942), and 4 chains and 3,767 flops in the lane.
* ``make pins``: passed. West (193), south (131) and east (0) pins keep
  their base shapes, and the 82 north pins are 3.0 um lower at their base x
  and in their base order.
* ``make targets``, both revisions: failed in the floorplan check, on two
  counts.
  - The top's grid has straps on M6 and M7 as well as M5, M8 and M9
    (``power_layers``), as in every run since ``top-grid-1``.
  - The chain trace read chains broken at the ECO's HB4xp67 mend cells. In
    the base revision the lane read 1,770 flops in no chain and the top
    2,303, although the scan shift simulation flushed every chain. The
    check now traces through the kit's delay cells (commit 1ad6ff5). On
    this run's final databases it then passes the chains of both levels, and
    only ``power_layers`` is left at the top.
  - The other targets pass. The staging latency is 13 cycles at the worst
    port; SLVT is 3.1% of the lane's cells and 0.5% of the top's
    (0.7% narrow). Routing stays within M6 in the lane and M7 at the top. The
    aspect ratio is 6.49 to 1 (6.59 narrow), and every lane channel is
    7.99 um.
* ``make flat-timing``, both revisions: failed, with the figures below.

Figures
-------

Lane: setup +0.044 ps and hold +6.0 ps over 19,540 endpoints, with 4,443.2
um2 of cells, 426,440 um of wire and 27.26 mW. These are the figures of
``lane-route-4``. Every stage's log repeated that run's figures, from
placement to the third ECO round.

Base top: every stage repeated ``top-eco-4``.

* Sign-off timing gives setup +1.3 ps at SS and hold -1.5 ps at FF. The one
  miss runs from ``ct_tready`` to ``ct_tlast$_SDFFE_PN0P_/D``, under the
  pending row ``enc_top:slack``.
* Clocks, electrical, equivalence, LVS, grid, IR drop, power, routing,
  crossings, bench (14 runs), coverage, mutants and the gate-level runs
  passed. Each lane counts with its own run's 27.26 mW.
* The gate-level check failed only on its pending row
  (``enc_top:gatesim``), which nothing failed under.
* DRC ran on 496 of the die's 2,480 windows in 5,585 s. One judged rule
  fails: M5.S.2, the 40 nm vertical spacing of M5, with 8 markers at y 0.30
  to 0.32 um on the south edge, near x 617 to 623 um. The 741,725 markers in
  19 rules that stock blocks break too are not judged. The markers lie
  within the span of the south pins (``ct_*`` on M5, x 603.9 to 628.9 um),
  5.4 um apart, which is the pitch of the top's M5 straps. So the straps'
  south ends are likely too close to the pins' M5 shapes or their wires.
  That was read from the marker positions alone; the layout was not
  inspected.
* IR drop is 0.722% on VSS and 0.429% on VDD against 1.4%. Power is
  168.1 mW, and clock slew 49.3 ps.

Narrow top: every stage repeated ``narrow-eco-1`` (its four-thread run).

* Sign-off timing gives setup -9.2 ps at SS, ``bc_noise[2]$_DFFE_PP_`` to
  ``u_lane0/bc_noise[2]``, and hold +1.0 ps.
* Every other check passed: [frozen] (the base netlist's logic, ports and
  pin order), clocks, electrical, equivalence, LVS, IR drop (0.971% on VSS,
  0.421% on VDD), power (168.2 mW), the gate-level runs and mutants.
* DRC ran on 472 of 2,356 windows in 5,316 s, and the same rule failed:
  M5.S.2, 10 markers on the south edge near x 617 to 629 um.

Flat timing (``make flat-timing``, the committed script of edfad92):

.. list-table::
   :header-rows: 1

   * - session
     - base
     - narrow
   * - function, SS: setup
     - -22.1 ps at ``u_lane0/beat_data[2]``
     - -43.3 ps at ``u_lane0/noise[2]``
   * - function, SS: hold
     - -0.5 ps at ``u_merge.data_q[48]``
     - -1.6 ps at ``u_merge.data_q[21]``
   * - function, FF: hold
     - -6.0 ps at ``u_lane2/beat_data[54]``
     - -5.9 ps at ``u_lane2/beat_data[37]``
   * - shift, SS: hold
     - -88.7 ps at ``u_sequencer.ent_valid_q``
     - -61.7 ps at ``u_slot_intake.valid_q``
   * - shift, FF: hold
     - -65.8 ps
     - -57.4 ps

The shift figures are wrong, a fault of the flat-timing script. The kit's
ICG passes no clock edge in OpenSTA once scan_en holds its SE at 1, so the
port reference took 350 of the top's 2,326 registers. Commit ae32eb7 holds
the scan flops' SE pins instead. On ``top-eco-5``'s top, shift then reads
what function reads: -0.7 ps at SS and -6.0 ps at FF. The function misses
are open.

* The setup misses run from the top's broadcast registers through about 15
  of the top's hold buffers and the lane's own input hold buffers into the
  lane's intake registers. The lane's timing view gives these pins a setup
  time that the top meets, while the flat netlist misses it by 22 to 43 ps.
* The FF hold misses lie inside the lanes at the same intake registers,
  about 12 ps worse than in the lane's own run.

Run time
--------

The lane took 107 minutes, slower than ``lane-route-4``'s 82 minutes, since
the trials below ran beside it. Its stages: placement 222 s, tree 363 s,
global route 1,284 s, detailed route 1,662 s, ECO rounds 1,387, 711 and
602 s, final 113 s.

The top levels ran side by side at four threads each.

.. list-table::
   :header-rows: 1

   * - stage
     - base
     - narrow
   * - floorplan and placement
     - 274 s and 285 s (the narrow top's scan order comes from this placement)
     - 192 s and 262 s
   * - tree
     - 698 s
     - 629 s
   * - global route
     - 285 s
     - 313 s
   * - detailed route
     - 1,269 s
     - 1,359 s
   * - ECO rounds
     - 1,242, 950 and 892 s
     - 1,437, 947 and 895 s
   * - final stage
     - 394 s
     - 352 s

Sign-off took 2,501 s for the lane, and about 5,600 and 5,300 s for the base and narrow tops. At the tops most of
that was DRC, in 496 windows for the base top and 472 for the narrow one.

Weaknesses of this run
----------------------

* The base and narrow tops' makes both wrote the lane's views again at the
  same time, beside the lane's sign-off run. As four targets of one pattern
  rule behind a stamp, GNU make 4.4 remade them in every make that reached
  them from the top. The content was the same, since the tops' stamps, which
  hash it, did not change. Commit 8694134 puts the four behind the typical
  Liberty.
* The kernel's OOM killer ended five yosys processes of 14 to 16 GB between
  03:17 and 03:33 UTC, while both tops' sign-off runs ran side by side. They
  were the mutants check's proofs on its survivors: "survivors were not
  tried for equivalence" and "... for differences that no output uses:
  yosys exited with -9". The check passed on its kill rates, but its
  survivors were not tried by proof.
* Trials ran beside the release on the same machine: ``top-eco-4``,
  ``top-eco-5``, ``narrow-eco-1``, ``narrow-eco-2`` and CI. They changed its
  run times, not its results, since every stage repeated its figures.

Hand-off views
--------------

After ``make signoff``, ``make handoff-all THREADS=4`` ran in the same build
folder. It took about 10 minutes and gave the 18 files of each revision in
``build/handoff/base`` and ``build/handoff/narrow``: GDS, LEF, Liberty at
SS, TT and FF, the final netlist, SPEF, and the SDC of each mode, for both
levels. Its sub-makes wrote the lane's views again, for the reason that
commit 8694134 mends; the lane's GDS was copied, not written.

After the release
-----------------

Commits after edfad92 change the flow. They have not been through a whole
``make signoff``.

* 55fe107: hold mend by the smallest buffer (``top-eco-5``). The base top
  meets every timing check of sign-off: +1.4 ps and +5.3 ps.
* ae32eb7: flat timing in shift, above.
* 8694134: the views' rules.
* 1ad6ff5: the chain trace of the floorplan check.
