top-eco-7: far clock registers, output-port hold and 10 ps of setup margin in the top's ECO
==========================================================================================

Question: ``top-grid-2``'s base top failed two sign-off checks, clock slew
at ``constant_value[13]`` (73.4 ps at TT, at most 60) and output hold at
``scan_out[0]`` (-5.3 ps at FF), and flat timing read setup -1.5 ps into
``u_lane0``'s beat register behind ``u_lane0/bc_data``. Do the three ECO
changes below close them, and does the narrow top of this flow close too?

* Commit 8eea8c4. A register further than ``eco_far_reach`` (40 um) from its
  leaf buffer that sees more than ``eco_far_slew`` (60 ps at SS) gets a
  buffer of its own in the first round; only such registers are split off.
  The first round's split of whole leaves over 75 ps had kept
  ``constant_value[13]``'s leaf whole. On ``top-grid-2``'s final wires that
  register's clock pin reads 80.0 ps at SS and 72.0 ps at TT, so the slew of
  its 89 um wire falls little from SS to TT.
* Commit 8eea8c4. A block that sets ``eco_mend_ports`` has its hold mend
  take an output port at the input of the single-input cell that drives it
  alone. The mend had passed over ports, since it takes pins.
* Commit 8eea8c4. The top's ECO repairs setup to 10 ps of margin
  (``setup_margin`` in ``flow/enc_top/eco_settings.tcl``). Flat timing was
  8.2 ps short of the top's own figure at ``u_lane0/bc_data``.
* Commit 947dba3, after the first run below. A hold mend at a hard block's
  pin stands at the pin instead of at the block's south-west corner.

Inputs: ``top-grid-2``'s build folder, whose lane is ``lane-eco-5``. make
ran the ECO's four rounds and the final stage of both tops from their
routed databases (``make REVISION=base THREADS=4 enc_top-final``, the same
for narrow, side by side). The lane's ECO was kept out of the make with
``-o build/enc_lane/5_3_eco.odb``, since its input ``flow/common/eco.tcl``
changed. Every new step is switched on by a setting that only the top's
``eco_settings.tcl`` gives, so the lane's rounds run the same code as
before. A clean build runs the lane's ECO again; that was not run here.

First run, base (commit 8eea8c4)
--------------------------------

.. list-table::
   :header-rows: 1

   * - round
     - setup before / after repair (ps, estimate)
     - hold before / after (ps, estimate)
     - cells added
     - routing violations after
   * - 1, on the routed top
     - -275.8 / -46.8
     - -38.8 / +6.0
     - 1,749
     - 0
   * - 2
     - -59.6 / +10.8
     - -15.9 / +6.0
     - 226
     - 85
   * - 3
     - -27.9 / +10.3
     - -3.4 / +6.0
     - 56
     - 0
   * - 4
     - +8.0 / +10.0
     - +1.3 / +6.0
     - 8
     - 0
   * - final stage
     - +1.2
     - +5.6
     -
     -

The first round split seven leaves with 13 buffers: two whole leaves over
75 ps, and five leaves with far registers, ``constant_value[13]``'s among
them (FLW-0109). The second round's detailed route stopped at 85 violations
in the south strip from its fourth pass to its 64th (shorts, end-of-line
spacing and rechecks at y = 2 to 12 um, several on new mend nets); the third
round's route took them to 0. After the mend in round 2, the summary again
read a worst setup of -892.9 ps (total the same, so one endpoint) where the
endpoint report of the same state read +10.8 ps at worst, as in
``top-grid-2``'s fifth round; no path was found behind it, and the next
round's figures, from a fresh session, are normal.

The final stage's worst setup endpoint is ``u_slot_intake.word_q[11]``
(+1.16 ps), inside the top; every lane input pin has at least +14.5 ps
(``u_lane0/bc_data[0]``), where ``top-grid-2`` had +6.7 ps.

A sign-off run (``signoff run signoff/enc_top.toml -j 6 --record``) was
stopped after its first 14 checks, once the cause of the electrical miss
was found:

::

   FAIL  electrical  slew/func/SS: 1 pins over; worst hold_mend_3111459/Y 0.3615 ns (at most 0.32)
   FAIL  slack       pending/*: nothing fails under the pending row enc_top:slack: remove the row
   FAIL  clocks      pending/*: nothing fails under the pending row enc_top:clocks: remove the row

So slack and clocks pass, and their pending rows had to go.
``hold_mend_3111459``, an HB4xp67 delay cell of round 2, drives
``u_lane2/bc_data[36]``, whose pin is at x = 530.4 um, from x = 432.2 um: the
mend put it at the lane's south-west corner, since it took the location of
the pin's instance. Commit 947dba3 puts a mend at a hard block's pin at the
pin's own box.

On this first run's databases, ``make REVISION=base flat-timing`` passed:
setup +0.9 ps at ``u_slot_intake.word_q[11]`` and hold +5.5 ps at FF at
``bc_noise[29]`` in function, the same in shift, and ``scan_out[0]`` no longer
among the misses. ``make targets`` and ``make scan-shift`` passed (SLVT 148
of 15,952 cells, 0.9%; 28 chains, 24,984 flops).

The narrow top's first round routed for over an hour and stood at 28
violations from about its 20th pass; it was stopped at the fix above.

Second run, both tops (commit 947dba3)
--------------------------------------

make ran the four rounds and the final stage again from the routed
databases. The base top's first round repeated the first run's to the
figure (1,749 cells added, the same 13 clock buffers); its second round's
route again stood at 85 violations, and the third took them to 0.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-grid-2``
     - ``top-eco-7``, first run
     - ``top-eco-7``, second run
   * - final stage: setup / hold (ps)
     - +6.7 / -5.3
     - +1.2 / +5.6
     - +10.9 / +1.8
   * - ECO rounds 1 to 4 (s)
     - 1,268, 638, 588, 601
     - 1,371, 1,261, 832, 727
     - 1,604, 1,488, 731, 661
   * - sign-off
     - FAIL: slack, clocks
     - FAIL: electrical (stopped)
     - SIGNOFF PASS, 29 checks
   * - flat timing: setup / hold at FF (ps)
     - -1.5 / -9.5
     - +0.9 / +5.5
     - +2.2 / +1.7

The second run's rounds ran beside a local CI run and the narrow top, which
is why they took longer. Sign-off of the second run's base top, whole
(``signoff run signoff/enc_top.toml -j 6 --record``), after the pending rows
``enc_top:slack`` and ``enc_top:clocks`` were removed:

::

   SIGNOFF PASS enc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: cell_area_um2=2183.4 wire_length_um=2.6668e+05 power_mw=168.06 period_ns=1
            setup_slack_ns=0.010926 hold_slack_ns=0.001775 timed_endpoints=10804
   PASS  ir       drop/VSS: 0.54543 % (at most 1.4); drop/VDD: 0.49957 %
   PASS  drc      ran 258 rules on 496 of the die's 2480 windows (3,210 s into the run)
   PASS  mutants  all: 93.333 % (28 of 30 caught); control: 90 % (18 of 20)

The run took 3,210 s. Its four mutant survivors (``enc_lane_multiplier.sv``
line 35, ``enc_lane_crossbar.sv`` line 192, ``enc_lane_control.sv`` line 238,
``enc_lane_intake.sv`` line 118) each stand in the testbench plan with an
argument; the run's own equivalence proofs of them did not run, since Yosys
ended with signal 9 (the narrow top's ECO was running beside it). With
``--record`` the run wrote the base top's figures to ``runs/signoff.csv``.

Flat timing (``make REVISION=base flat-timing``) passes in all four
sessions: function setup +2.2 ps at SS at
``u_lane3/gen_butterfly[1].u_butterfly.w_1[0]``, the lane's own worst
endpoint, and hold +1.7 ps at FF at ``u_merge.entry_q[333]``; shift setup
+14.9 ps at ``ct_tvalid``. ``make targets`` and ``make scan-shift`` pass.
The layout picture is ``top-eco-7.png``.

The narrow revision
-------------------

The narrow top's routed database (``5_2_route.odb``, built in
``top-grid-2``) keeps 28 violations from its main route, all M5 spacing:
each lies between a VDD strap end at y = 9.525 um, 0.195 um under a lane's
south edge, and a signal wire on the track beside it that runs up to a lane
pin at y = 9.72 um (at x = 120.41 um, by ``u_lane0/bc_noise[1]``, for
instance). The base top has its strap ends the same 0.195 um under the lanes
(y = 12.765 um) and routed clean, so the wires there reach the pins another
way; the cause in the narrow strip was not traced further. The first ECO
round, which routes every net again from its guides, stood at 28 from about
its 20th pass to its 64th (setup -197.2 to -47.4 ps and hold -212.5 to
+0.6 ps, estimated; 2,697 cells added). The second round's estimate read
setup +10.3 ps and hold +5.8 ps, and its route stood at 28 again; the run
was stopped there, since the two later rounds would not have ended in this
session. The narrow top has no final database, so its sign-off, flat
timing, targets and pins were not run. A strap end further from the lanes'
south edge in the narrow floorplan is the likely fix; it needs the narrow
top built again from its floorplan (about three and a half hours at four
threads).
