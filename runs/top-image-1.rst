top-image-1: both top levels on the lane of lane-image-4
========================================================

Question: do the base and the narrow top close on the RTL of commit a571bfc,
with the lane of ``lane-image-4``, and does the narrow top now route clean
at the M5 strap ends under the lanes' south pins (commit 7066f3c)?

Inputs: commit 9a04588's flow and RTL, the lane and its views of
``lane-image-4`` in the same build folder. After the lane's final stage,
``make REVISION=base THREADS=6 enc_top-final`` (4,697 s), and once the base
top was placed, ``make REVISION=narrow THREADS=6 enc_top-final`` beside it
(5,235 s from the base's start). The top's synthesis ran before, on the
placed lane's views (8 s, 6,922 cells).

Stages
------

Figures from the stage logs (FLW-0040 and the global router), slack at SS
with the stage's parasitics, base / narrow.

.. list-table::
   :header-rows: 1
   :widths: 18 30 30 22

   * - stage
     - base setup / hold (ps)
     - narrow setup / hold (ps)
     - notes
   * - floorplan
     - -
     - -
     - 165 s / 182 s
   * - placement
     - +82.7 / -0.9
     - +67.2 / +0.6
     - 161 s / 204 s
   * - clock tree
     - +5.8 / +6.0
     - -1.3 / +5.6
     - 666 s / 596 s
   * - global route
     - -59.2 / -28.3, then -33.4 / -27.8
     - -83.1 / -49.2, then -34.5 / -27.1
     - overflow 0 in both routes of both; 250 s / 242 s
   * - detailed route
     - -
     - -
     - no violation in either; 938 s / 1,072 s
   * - ECO round 1
     - -207.2 / -50.7, then -44.7 / +6.0
     - -200.2 / -43.6, then -18.8 / +6.0
     - 1,492 / 1,434 cells added; 4,070 / 4,141 nets routed again, clean
   * - ECO round 2
     - -28.6 / -14.6, then +15.2 / +6.0
     - -51.4 / -50.4, then +11.9 / +6.0
     - 53 / 120 cells added; clean
   * - ECO round 3
     - +9.5 / +3.6, then +10.8 / +6.0
     - -18.3 / +0.6, then +10.9 / +6.0
     - 8 / 15 cells added; clean
   * - ECO round 4
     - +10.8 / +6.0, nothing to repair
     - +9.5 / +5.9, then +11.6 / +6.0
     - 0 / 1 cells added; clean
   * - final
     - +15.3 / +6.0
     - +11.6 / +6.1
     - 2,430 um2 of cells (9.6% of the top's rows) / 2,495 um2 (11.7%)

The narrow top's main route and every ECO route were clean: the 28 M5
spacing violations of ``top-eco-7``'s narrow top, at the VDD strap ends under
the lanes' south pins, did not occur with the strap ends of commit 7066f3c.
The layout pictures are ``top-image-1.png`` and ``top-image-1-narrow.png``.

Checks
------

No whole sign-off run was made on either top, for time. What ran, each in
its own folder:

* ``signoff run signoff/enc_top.toml -j 3 --only timing,clocks,routing``:
  ``SIGNOFF PARTIAL``, 9 checks passed (slack 30 of 30 items, corners,
  parasitics, electrical, clocks 16 of 16, constrained, sdc, exceptions,
  routing).
* The same on ``signoff/enc_top-narrow.toml``: ``SIGNOFF FAIL``.

  * slack: hold -0.40 ps at TT from ``ent_data[63]`` to
    ``entropy_word[63]`` and -0.99 ps at FF from ``ct_tready`` to
    ``u_merge.read_pointer_q[1]``, one endpoint each, in both modes. The
    ECO's last round had read hold +6.0 ps on its own extraction.
  * clocks: clock slew 65.7 ps at TT at ``u_merge.busy_q[0]/CLK`` and one
    more pin, where 60 ps is allowed (2 of 2,391 clock pins).
  * routing: its only miss was the pending row of the 28 M5 violations of
    ``top-eco-7``, under which nothing failed any more; the row is gone.

* ``make flat-timing`` (``THREADS=2``), the top with its six lane netlists:
  base passes in function and shift (setup +1.0 ps at SS at
  ``u_lane1/gen_staging[0].u_x_port.write_data[88]``, hold +6.5 ps at SS and
  +5.3 ps at FF); narrow fails hold at FF in both modes, -1.1 ps at
  ``u_merge.read_pointer_q[1]`` (TNS -1.2 ps), with setup +0.9 ps and hold
  +0.6 ps at SS.
* ``make targets`` passes in both revisions (floorplan check, routed layers
  up to M7 at the top and M6 in the lane, SLVT 0.7% of the base top's cells
  and 1.0% of the narrow top's, staging latency 13 cycles), and ``make pins``
  passes (193 west and 131 south pins with their base shapes, 82 north pins
  3.0 um lower at their x and in order).
* ``make four-state`` passes: no control output unknown after reset.

Not run at either top on this RTL: lock, design, bench, coverage, mutants,
gatesim, equiv, rtl, structure, crossings, frozen, placement, macros, grid,
power, ir, drc, lvs, levels and goals of sign-off, and ``make scan-shift``.
``runs/signoff.csv`` keeps the top figures of its last record, which are of
earlier RTL.
