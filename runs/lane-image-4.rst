lane-image-4: the lane of commit a571bfc from synthesis to sign-off
==================================================================

Question: does the lane close at sign-off on the RTL in which each key SRAM
keeps its own mask of loaded slots (commit a571bfc), with its largest clock
buffers spread along their rows and the ECO's slew step reading the driver's
pin (commit d86f165)?

Inputs: commit 9a04588, an empty build folder on a new machine, so make ran
every stage of the lane (``make THREADS=7 ECO_THREADS=8 enc_lane-final``,
8,715 s), and then ``signoff run signoff/enc_lane.toml -j 4 --record``
(2,251 s).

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
     - 23 s
     - 29,988 cells
   * - floorplan
     - -
     - 34 s
     - 4,155 um2 of cells in 8,036 um2 of rows, 51.7%
   * - placement
     - -99.2 / -14.8
     - 211 s
     -
   * - clock tree
     - -1.2 / +5.9
     - 333 s
     - 45 of 562 large clock cells spread to 3.0 um apart; 1,147 hold
       buffers
   * - global route
     - -272.7 / -151.5, then -105.5 / +1.2
     - 1,655 s
     - overflow 0 in both routes (below)
   * - detailed route
     - -
     - 2,296 s
     - one M2 spacing marker left, at pin ``read_data[23]`` of
       ``u_twiddle_q_ram1``
   * - ECO round 1
     - -124.9 / -3.8, then hold +6.0
     - 1,266 s
     - 90 cells added, 4 resized; 995 nets routed again, clean in one
       session, the main route's marker gone with them
   * - ECO round 2
     - -124.0 / +3.6, then +12.3 / +6.0
     - 764 s
     - 88 added, 10 resized, 53 Vt swaps; 649 nets; clean
   * - ECO round 3
     - -15.6 / +6.0, then +12.2 / +6.0
     - 605 s
     - 7 added, 6 resized, 14 Vt swaps; 341 nets; clean
   * - ECO round 4
     - -15.8 / +6.0, then +12.8 / +6.0
     - 693 s
     - 2 added, 2 resized, 16 Vt swaps; 27 nets; clean
   * - ECO round 5
     - -2.5 / +6.0, then +12.1 / +6.0
     - 604 s
     - 1 added, 4 resized, 23 Vt swaps; 27 nets; clean
   * - final
     - +2.1 / +6.1
     - 91 s
     - 4,861 um2 of cells in 8,036 um2, 60.5%

Global route. The first route read setup -272.7 ps and hold -151.5 ps,
where the clock tree stage had read -1.2 and +5.9 ps on placement
parasitics. On that route the clock arrived up to about 150 ps later at some
registers than on the placement estimate: ``u_control.log_stride[1]``, for
one, at 514.6 ps against 360.9 ps. The repair on it took setup to -67.3 ps
and added 3 hold buffers. On the second route the clock arrived as on the
placement estimate (314.1 ps at the same register, read again by hand on the
saved database), and setup stood at -105.5 ps on five endpoints of the
control's table picks (``twiddle_copy``), the worst of them behind seven
BUFx2 hold buffers. The ECO's later rounds took them up (below). The first route's clock was not looked into further.

The final stage read setup 10.0 ps below round 5's estimate, within the
12 ps margin. The layout picture is ``lane-image-4.png``.

Sign-off
--------

``SIGNOFF PASS enc_lane``: 28 checks passed; frozen, antenna, rebuilt,
levels, faults and record had nothing to judge. Figures written to
``runs/signoff.csv`` by ``--record``: setup +2.06 ps, hold +6.09 ps, 29,971
cells after synthesis, 4,673.6 um2 of cell area, 472,446 um of wire,
27.84 mW, 19,796 timed endpoints, 55,964 cycles a ciphertext.

* electrical (13 items) and ir (2 items) passed: the two misses of
  lane-image-3 (two hold mend cells over the slew limit, 0.614% of drop at a
  cluster of clock buffers) are gone. Static drop 0.404% on VSS (2.82 mV at
  ``clkbuf_4_14_0_core_clk_pin8891``, 127.0, 91.8) and 0.357% on VDD
  (2.5 mV), against 0.6%.
* gatesim passed 20 of 20 items, from random and all-ones start states.
* drc passed on the 72 of 360 windows that sign-off drew; lvs traced the
  metal to the cells' pins (the kit has no LVS deck).
* mutants passed with six lane survivors, the same six that the bench plan
  argues (Mutants that the top bench cannot catch, and Survivor of the
  closing of table words): ``enc_lane.sv`` line 341, ``enc_lane_intake.sv``
  lines 184 and 378, ``enc_lane_crossbar.sv`` line 256 and
  ``enc_lane_control.sv`` lines 238 and 272.
* rtl: 106 of 14,041 compare points rest on 20,000 random cycles, not on a
  proof (the multipliers' high products).

The top levels were built on this lane's views in the same build folder
after its final stage (``top-image-1``).
