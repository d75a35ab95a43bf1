lane-image-3: the lane of commit 6eacb8f from synthesis to sign-off
==================================================================

Question: does the lane close at sign-off on the RTL that reads a table word
again at the first image value after a run (commit 6eacb8f), with the ECO
repairing setup to 12 ps of margin (commit ac400ca)?

Inputs: commit 88d5b74 (RTL of commit 6eacb8f), a build folder whose lane
stamps no longer matched, so make ran every stage of the lane
(``make THREADS=7 ECO_THREADS=8 enc_lane-final``, 8,214 s), and then
``signoff run signoff/enc_lane.toml -j 4 --record`` (2,097 s).

Stages
------

Figures from the stage logs (FLW-0040 and the global router), slack at SS
with the stage's parasitics.

.. list-table::
   :header-rows: 1
   :widths: 18 22 20 40

   * - stage
     - setup / hold (ps)
     - time
     - notes
   * - synthesis
     - -
     - 20 s
     - 29,591 cells
   * - floorplan
     - -
     - 25 s
     - 4,119 um2 of cells in 8,036 um2 of rows, 51.3%
   * - placement
     - -82.1 / -14.9
     - 166 s
     -
   * - clock tree
     - -2.4 / +6.0
     - 338 s
     -
   * - global route
     - -10.2 / +1.0
     - 863 s
     - overflow 0
   * - detailed route
     - -
     - 1,480 s
     - no violation
   * - ECO round 1
     - -52.9 / -6.1, then hold +6.0
     - 912 s
     - 153 cells added, 2 resized; 1,204 nets routed again, clean in one
       session
   * - ECO round 2
     - -54.4 / +1.5, then +12.2 / +6.1
     - 1,471 s
     - 67 added, 28 resized, 80 Vt swaps; 1,300 nets; one session stopped
       on a pin without access points (266 nets again), the next clean
   * - ECO round 3
     - -24.3 / +4.6, then +12.2 / +6.0
     - 916 s
     - 15 added, 13 resized, 22 Vt swaps; 833 nets; one violation, then
       clean
   * - ECO round 4
     - -6.9 / +6.0, then +12.0 / +6.0
     - 512 s
     - 9 resized, 30 Vt swaps; 73 nets
   * - ECO round 5
     - +6.1 / +6.0, then +12.3 / +6.0
     -
     - 1 added, 19 Vt swaps; 23 nets
   * - final
     - +4.9 / +6.0
     -
     - two pins over the slew limit (below)

The final stage read setup 7.4 ps below round 5's estimate, within the 12 ps
margin. The layout picture is ``lane-image-3.png``.

Sign-off
--------

``SIGNOFF FAIL enc_lane``: 25 checks passed and three failed. Figures
written to ``runs/signoff.csv`` by ``--record``: setup +4.943 ps, hold
+6.034 ps, 29,574 cells after synthesis, 4,527.7 um2 of cell area, 462,793 um
of wire, 27.50 mW, 19,762 timed endpoints. Those figures were not committed,
since the RTL changed before the next run (below); ``runs/signoff.csv`` keeps
the figures of the last committed record.

* electrical: two pins over the 320 ps slew limit at SS in both modes,
  ``hold_mend_910521/Y`` at 339.4 ps and ``hold_mend_2910506/Y`` at
  330.3 ps, two HB4xp67 delay cells of the ECO's hold repair that drive SRAM
  pins. The ECO's electrical reports show both from round 4 on. Its slew
  step judged a net by its loads' pins alone, so it never took them up.
* ir: 4.3 mV of static drop on VDD (0.614%, where 0.6% is allowed) at
  ``clock_feed8455`` (90.2, 87.2) in the spine. In that row, four clock
  buffers of about 20 uW each (three feed buffers and the root buffer of the
  pin's tree) stood within 1.3 um of each other beside one M5 strap pair.
* gatesim: all 20 items failed, each only from the random and all-ones
  start states, with ``ciphertext beat ... with no beat expected`` at
  1.5 ns: before the core reset reached the ciphertext port, the start state
  offered a beat, and the bench took it as a ciphertext beat although the
  interface lets a transfer complete at the first two edges of a reset
  (Resets, in the interface document).

The other checks passed, among them slack (36 items), corners, routing,
drc, lvs, equiv, bench, power, coverage and mutants. Six lane mutants
survived; five are argued in the bench plan's tables, and the sixth (intake
line 184) was argued after this run.

What followed
-------------

* Commit a571bfc mends a fault of commit 6eacb8f's RTL: a key load that goes
  on at word 16r + 15 after a run or a ``LANE_*`` write lost entry 16r + 14
  and did not write entry 16r + 15. Each key SRAM now keeps its own mask of
  loaded slots. The same commit stops the bench from counting a beat at the
  first two edges of a reset outside a run.
* Commit d86f165 spreads the lane's largest clock buffers to 3 um apart
  along their rows at the clock tree stage, and the ECO's slew step now
  counts the driver's pin.
* The next lane run is ``lane-image-4``.

Tops: in the same build folder, after this lane's final stage, make took the
base and the narrow top through global route on this lane's views
(``THREADS=6``, side by side). Neither was routed further, since the lane
changed. Base: overflow 0, setup -59.7 ps, hold -35.5 ps after the global
route's repair; narrow: overflow 0, setup +2.5 ps, hold -60.0 ps.
