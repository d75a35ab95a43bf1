top-grid-2: the top's grid without M6 and M7 straps, on the lane of lane-eco-5
==============================================================================

Question: the floorplan check of ``make targets`` fails ``power_layers`` at
the top, whose grid has straps on M6 and M7 besides M1, M2, M5, M8 and M9.
Can the top reach its cells and the lanes' M6 pins from M8 and M9 by stacked
vias alone, and what does that give at placement, routing and sign-off? The
tops were built on the lane of ``lane-eco-5``, which also tests whether that
lane's 5 ps of setup margin closes flat timing.

Inputs: ``lane-eco-5``'s build folder. make built both tops from synthesis
(``make REVISION=base THREADS=4 enc_top-place``, then ``enc_top-final`` of
both revisions side by side) with the grid of commits a2bc6bc and f209300.

The grid
--------

pdngen sizes a stack's lowest via to the whole crossing of its two layers, so
a stack from M9 to a lane pin had M7 pads 1.6 um wide, which would close 64%
of the vertical M7 tracks on which the top crosses a lane (tried on
``top-eco-views-1``'s floorplan, 7,590 pads of 1.6 by 0.288 um a net).
``flow/enc_top/pdn.tcl`` therefore lets pdngen build the M1 and M2 rails, the
M5, M8 and M9 straps and the stacks from M5 to M8, and puts one stack of 2 by
2 cuts from M6 to M9 at each crossing of an M9 strap with a lane pin of its
net, with 0.168 um square pads on M7 and M8. The M8 straps run parallel to
the lanes' pins, so their offset is set from the pins: each lane pin pair
lies in the middle of the 1.8 um gap between two pairs of M8 straps. Every
stack is checked clear of the other net's M8 straps; on an offset taken from
the strap's edge instead of its centre line the check stopped the stage, as
it must (``a VDD stack at (223.596, 186.657) um meets an M8 strap of the
other net``).

::

   [INFO FLW-0026] M8 straps from 4.565 um at a 5.4 um pitch, lane pin pairs 0.672 um tall in the gaps.
   [INFO FLW-0027] 7722 stacks from M9 to the lanes' VDD pins.
   [INFO FLW-0027] 7689 stacks from M9 to the lanes' VSS pins.

The narrow revision's floorplan, tried on ``top-eco-views-1``'s, sets the M8
offset to 1.325 um with the same stack counts. Outside the stacks' pads the
supply wiring is on M1, M2, M5, M8 and M9 alone (the pads that pdngen adds on
M3 and M6 are DRCFILL shapes, which the check passes over).

Results, base revision
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-ocv-1`` and ``top-eco-views-1`` (old grid)
     - ``top-grid-2``
   * - M6 / M7 resource at global route
     - 599,486 / 507,197
     - 667,571 / 664,127
   * - overflow, wire length at global route
     - 0, 282,995 um
     - 0, 283,823 um
   * - floorplan, place, tree, global route, route (s)
     - 338, 517, 932, 532, 2,106
     - 209, 220, 651, 297, 1,335
   * - ECO rounds 1 to 4 (s)
     - 1,928, 980, 942, 773
     - 1,268, 638, 588, 601
   * - final stage: setup / hold (ps)
     - +3.7 / +5.7
     - +6.7 / -5.3

The route ended with no violations. The ECO's rounds went from setup -275.8
ps on the routed top to +0.1 ps, but hold stayed at -15.2 ps (estimated) on
three endpoints that the hold mend passes over: the mend works on pins, and
these are output ports (``scan_out[0]`` behind ``u_lane0``).

A sign-off run of the final base top (``signoff run signoff/enc_top.toml``,
its log read in full after this record was first written) ran all its
checks in 2,695 s: 28 passed, among them DRC (258 rules of the deck), LVS,
IR drop, mutants, gate-level runs, levels, goals and record, and these two
failed:

::

   FAIL  slack  output_hold/func/FF: -0.005285 ns (at least 0), u_lane0/scan_out[0] to scan_out[0]; 2 of 183 endpoints miss
   FAIL  clocks slew/func/TT: 73.41 ps (at most 60), constant_value[13]$_DFF_P_/CLK; 1 of 2382 pins over
   PASS  ir     drop/VSS: 0.54543 % (at most 1.4), 3.82 mV at u_lane5 (1135.84, 99.873)
   PASS  ir     drop/VDD: 0.49871 % (at most 1.4), 3.49 mV at output3752 (618.651, 0.27)
   PASS  mutants all: 93.333 % (at least 85), 28 of 30 caught

An earlier version of this record said that the run had been stopped after
20 checks and that DRC, IR drop, mutants and the gate-level runs had not run
on this grid; that was wrong.

``constant_value[13]`` stands in the south strip at (61.8, 11.6) um, 89 um
from its leaf buffer in the west region, whose other 15 registers stand
within 27 um of it. The first ECO round's split of slow clock leaves (75 ps
at SS) had not caught it. On the final wires its clock pin reads 80.0 ps at
SS and 72.0 ps at TT (a session on ``6_final.odb`` and ``6_final.spef``):
the slew of a long wire falls little from SS to TT.

Flat timing of the base top on this lane (``make REVISION=base
flat-timing``):

::

   SLACK func  slow  setup core_clk       -1.5 ps at u_lane0/beat_data[10]$_DFF_P_/D
   SLACK func  fast  hold  core_clk       -9.5 ps at scan_out[0]

In shift mode, setup passes and hold reads the same -9.5 ps at FF at
``scan_out[0]`` (two endpoints, -18.8 ps in all). The lane-internal miss of
``top-eco-views-1`` (-1.2 ps at
``gen_staging[2].u_y_port.write_data[48]``) is gone. What is left is a path
across a lane pin, into ``u_lane0``'s beat register, 1.5 ps short, and the
output port above.

A fifth ECO round
-----------------

Commit 385b498 gave the top a fifth round, on the fourth round's wires, that
split slow clock leaves again and mended an output port at the input of the
buffer that drives it alone. Run by hand on a copy of the base top's
database, it split the one slow leaf (FLW-0099: 4 buffers), which took hold
from -35.4 to -57.7 ps in all, and the mend then put 16 delay cells in: at
``scan_out[0]``, ``scan_out[1]`` and ``scan_out[2]``, and at the scan and
data inputs of registers such as ``constant_lanes[1]`` and
``u_merge.entry_q[557]``, each with at least 664 ps of setup slack. Hold then
read +6.0 ps and no endpoint was left short. The round's summary then read
setup -921.0 ps (total -1,813.4 ps) from the timer's worst slack, while the
endpoint report of the same state, by path group, read +0.68 ps at worst
(``u_lane0/rst_n``). In a session on the same state, ``report_checks -path_delay max
-slack_max 0`` found no path at all, so the -921 ps looks like a stale
figure of the timer rather than a path. The first run was stopped before its
route and commit ff8fd2a reverts the change. A second run of the round went
through its route (no antenna violations) but stopped at its end on a report
of the fourth round that the copy made by hand for it lacked, so no database
of the round exists. Both misses above stand.

The narrow revision
-------------------

The narrow top's runs ended in its second ECO round, together with every
other run of the session, when the command shell was restarted. It reached
global route with no overflow (setup -0.2 ps, hold -203.9 ps before the ECO)
and routed; no figure after that exists.
