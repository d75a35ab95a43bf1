lane-congestion-1: the lane's routing demand, and the SRAMs by write group
==========================================================================

The lane of ``lane-route-1`` routed globally only after the layer
adjustments had been lowered to 0.05 and 0.1, and its detailed route stopped
with 5,094 violations around the spine. Global route of its placed design at
the kit's 0.25 on M2 to M6 (30 extra passes, no repair, four threads) shows
where the demand lies::

    M4              268753        106277           39.54%             2 /  0 / 962
    M6              555334        298690           53.79%             2 /  0 / 3115
    Total          1947811        934548           47.98%             8 /  3 / 4283

Nearly all of it is M6 over the two SRAM pairs beside the spine in the south
row and over the inner pair of the north-west row
(``enc_lane_congestion_first.png``). Over an SRAM only M5 and M6 are free,
and M6 is the one horizontal layer there. Counting nets across those SRAMs
(``scripts/routing_budget.tcl``) gave the cause: 885 nets across the south-west
pair, 657 across the south-east pair, 612 across the north-west inner pair and
1,134 across the north row's centre channel. Besides the read words, the
write buses crossed the lane, because each table SRAM takes its write word
from a staging port and the tables stood at both ends of both rows: keys 0, 2
and 4 (X port 0) at the north-west and north-east corners, twiddle_q0 and
twiddle_t0 (Y port 0) at the south-west and south-east corners.

Fix
---

Two changes, each judged at placement before the next:

* SRAMs by write group (floorplan only): keys west of the spine with staging
  X, twiddles east with staging Y, members of a group on nearby channels, and
  the three residue twiddle SRAMs beside the centre channel. Placed setup
  -75.6 ps (-78.0 before).
* Key and plaintext twiddle values picked beside their SRAMs, with one
  position register an SRAM loaded from the control's look-ahead entry. A
  first version that decoded ``op_position`` and ``op_twiddle`` at the SRAMs
  placed at -139.3 ps, since the select made a round trip from the control;
  with the register copies it placed at -54.8 ps (TNS -704 ps, from -4,463).
  ``make lane-equiv`` proves the RTL equal to the previous one cycle for
  cycle.

.. list-table::
   :header-rows: 1

   * - figure
     - first arrangement
     - grouped, with picks
   * - nets across the south pairs beside the spine (west, east)
     - 885, 657
     - 715, 465
   * - nets across the north-west inner pair, centre channel
     - 612, 1,134
     - 191, 367
   * - global route at 0.25: overflow (30 extra passes)
     - 4,283
     - 3
   * - global route wire length
     - 640,132 um
     - 509,092 um
   * - M6 usage
     - 53.8%
     - 35.2%
   * - placed setup WNS / TNS
     - -78.0 / - ps
     - -54.8 / -704 ps
   * - utilization placed
     - 52.3%
     - 52.2%

``enc_lane_congestion_grouped.png`` shows the three gcells left, and
``enc_lane_place_grouped.png`` the placement. The flow now routes the lane at
the kit's 0.25 on every layer and lets the detailed router run its 64
passes.
