top-eco-6: strap ends at the pins and a fourth ECO round, both tops by make
===========================================================================

Question: release-1.0 left both tops with M5.S.2 markers at the north and
south pins, the base top with hold -1.5 ps at FF and the narrow top with
setup -9.2 ps. Do the strap-end cut and the fourth round of commit d949ff0,
with the small-buffer mend of commit 55fe107, close both tops when make
runs their ECO and final stage?

Cause of the markers, read from the routed database of release-1.0: the VDD
straps on M5 (0.12 um wide, 5.4 um apart) ended at y = 0.324 um, and the
ct_* pins under them (M5, 0.024 um wide, up to y = 0.300 um) lay on the
strap's x span: 24 nm end to end, where M5.S.2 asks 40 nm. At the north
edge the same, at y = 189.756 um against csr_rdata[13] from 189.780 um. The
floorplan cuts a strap end back from a pin by the layer's side spacing
(24 nm) alone. The ECO's first round now cuts such an end back to the
top's ``eco_pin_end_space`` (M5, 0.040 um); the floorplan is unchanged.

Inputs: the block folders of release-1.0 (its lane, signed off, and both
tops' routed databases) copied into a build folder of their own, with the
files of commit d949ff0. The lane's ECO stamp was renewed, since the commit
changes ``eco.tcl`` only where a block sets ``eco_pin_end_space``, which
the lane does not. Then ``make REVISION=base THREADS=4 enc_top-final`` and
``make REVISION=narrow THREADS=4 enc_top-final`` side by side: only the
ECO, the final stage and the GDS ran. Sign-off ran with commit 161f7eb,
which changes only the pending list and the run records.

Base top
--------

.. list-table::
   :header-rows: 1

   * - round
     - start on the extracted wires: setup / hold (ps)
     - repairs
     - estimate after (ps)
     - route
   * - 1
     - -137.2 / -38.6
     - 5 strap ends cut; 5 leaf nets split by 16 buffers; 105 port registers behind 70 delay buffers (one stays 57.4 ps from the mean); 1,654 cells added
     - -51.7 / +6.0
     - 4,450 nets, clean; 2,382 s
   * - 2
     - -47.7 / -46.3
     - 7 registers behind 8 delay buffers; 218 cells added
     - +0.9 / +6.0
     - 781 nets, clean; 1,283 s
   * - 3
     - +2.0 / -8.6
     - 21 cells added
     - +2.0 / +6.0
     - 106 nets, clean; 1,129 s
   * - 4
     - +1.4 / +5.3
     - 4 cells added
     - +1.4 / +6.0
     - 21 nets, clean; 1,122 s

Rounds 2 and 3 started where those of ``top-eco-5`` did, to the last digit:
the cut strap ends changed no routed wire that timing sees. Final stage
(532 s): setup +1.4 ps, hold +5.3 ps.

Narrow top
----------

.. list-table::
   :header-rows: 1

   * - round
     - start on the extracted wires: setup / hold (ps)
     - repairs
     - estimate after (ps)
     - route
   * - 1
     - -102.8 / -48.9
     - 5 strap ends cut; 2 leaf nets split by 6 buffers; 105 port registers behind 47 delay buffers; 1,550 cells added
     - -50.8 / +6.0
     - 4,749 nets, clean; 2,521 s
   * - 2
     - -48.9 / -44.6
     - 6 of 12 failing registers behind 7 delay buffers; 83 cells added
     - +0.3 / +4.3, 1 endpoint short
     - 401 nets, clean; 1,231 s
   * - 3
     - -26.3 / -3.9
     - 1 register behind 1 delay buffer; 24 cells added
     - +2.8 / +3.7, 1 endpoint short
     - 138 nets, clean; 1,133 s
   * - 4
     - -9.6 / +1.0
     - the failing end is a lane pin, whose clock no register moves; 1 cell sized up, 1 Vt swap, 1 cell added
     - +2.7 / +3.9, 1 endpoint short
     - 14 nets, clean; 1,079 s

Final stage (480 s): setup +1.0 ps, hold +3.9 ps.

Sign-off
--------

Each top ran ``signoff run`` whole, with ``--record``, at four cores, the
narrow one half an hour after the base one.

* ``enc_top``: SIGNOFF FAIL, 27 passed, failed levels and goals. Setup
  +1.4 ps, hold +5.3 ps. DRC passes: no marker of a judged rule in its
  496 windows, M5.S.2 among them (6,942 s).
* ``enc_top-narrow``: SIGNOFF FAIL, 28 passed ([frozen] among them),
  failed levels and goals. Setup +1.0 ps, hold +4.8 ps. DRC passes in
  its 472 windows (6,874 s).
* levels failed with "no run of its own has judged this GDS" at
  ``enc_lane``, and goals on ``macro_power_mw`` 0, which follows from it.
  The lane's GDS in this folder had been written again by the base top's
  make, after the renewed ECO stamp had made its final stage's outputs look
  newer: 948 bytes differ from the file that the lane's sign-off judged,
  all in the GDS date fields. With that run's file copied back (the
  judged file, byte for byte), ``--only levels,goals,power,ir --record``
  passed levels, power and ir at both tops, and macro_power_mw among the
  goals; the other goals had no figure in a partial run. Power is then
  168.09 mW (base) and 168.16 mW (narrow); drop 0.721% on VSS and 0.426%
  on VDD (base), 0.971% and 0.421% (narrow), against 1.4%. The whole
  runs' IR figures (0.598% and 0.843%) had counted the lanes at 0 mW.
* The mutants check passed on its kill rates at both tops; its survivor
  proofs were killed by the system (yosys exited with -9) at the base top,
  as in release-1.0.
* ``runs/signoff.csv`` holds the whole runs' figures of both tops, with
  power_mw from the partial runs.

No run of sign-off, whole, has passed either top. What stands between
them and SIGNOFF PASS on these databases is a whole run with the lane's
judged GDS in place.

Project checks on these databases
---------------------------------

Run by make in the same folder at commit 161f7eb:

* ``make flat-timing`` fails in both revisions. Base: setup -22.1 ps at SS
  at ``u_lane0/beat_data[2]``, hold -0.7 ps at SS at
  ``u_merge.data_q[48]`` (from ``u_lane2/res_data[12]``) and -6.0 ps at FF
  at ``u_lane2/beat_data[54]``. Narrow: setup -32.0 ps at
  ``u_lane0/beat_data[26]``, hold -1.6 ps at SS and -5.9 ps at FF. The
  cause of the misses behind the lane pins is in ``lane-view-ocv-1``.
* ``make targets`` fails in both revisions at ``power_layers`` alone (the
  top's grid has M6 and M7 straps); the chains, latency (13 cycles at the
  worst port), channels, utilization and Vt share pass.
* ``make scan-shift`` passes in both revisions, and ``make pins`` passes.

Layout pictures: ``runs/top-eco-6.png`` (base) and
``runs/top-eco-6-narrow.png``.
