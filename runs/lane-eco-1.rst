lane-eco-1: the ECO stage on the lane of lane-route-2
=====================================================

The ECO stage (``flow/common/eco.tcl``, ``5_3_eco``) ran on the routed
database of ``lane-route-2`` at eight threads. It was switched on for the
lane in this run, with one step more than in ``eco-1``: clock leaf nets whose
registers see more than 75 ps at the worst corner (sign-off allows 60 ps at
TT) are split, with a ``BUFx8`` beside each group of loads within 15 um of
each other. Slack is at SS with 5% OCV and the clock uncertainty; "after
repair" is on the extracted wires with placement estimates for the nets that
the repair changed.

What it did
-----------

::

    [INFO FLW-0099] 6 clock leaf nets over 75 ps at their loads split by 12 buffers.
    [INFO RSZ-0034] Found 83 slew violations.
    [INFO RSZ-0032] Inserted 754 hold buffers.
    [INFO FLW-0091] Hold repair took 15 s, 0 endpoints left short.
    [INFO FLW-0093] 1341 nets to route again.
    [INFO FLW-0095] Routing violations: 0 before the ECO, 0 after it.
    [INFO FLW-0097] Utilization 60.0%: 4823 um2 of cells in 8036 um2. ECO took 2826 s.

The incremental global route of the 1,341 nets took about two minutes. The
detailed route counted 10,608 violations after its first pass, 2,367 after
the second and 0 after its nineteenth, in 43 minutes.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
     - notes
   * - routed, extracted (``lane-route-2``)
     - -227.1 / -11,012
     - -159.5 / -6,502
     - clock slew 395 ps on 42 pins, 179 slew pins
   * - after repair
     - -219.6 / -10,426
     - +6.0 / 0
     - 12 clock buffers, 37 slew buffers, 754 hold buffers
   * - final stage, extracted
     - -210.7 / -11,626
     - -153.7 / -2,630
     - 23 hold endpoints at SS, 30 at FF

The whole sign-off run on the final database (``signoff run
signoff/enc_lane.toml``, 17 minutes at eight jobs) ends::

    SIGNOFF OPEN enc_lane (not signed off): 25 passed; open: ir, slack, clocks, electrical

Routing, DRC (72 of 360 windows), LVS, the gate-level runs from every start,
equivalence, bench, coverage and mutants pass. It reads setup -210.7 ps on
295 endpoints, hold -153.7 ps at SS and -139.8 ps at FF, clock slew 67.3 ps
at TT on 5 pins (395.1 ps on 42 before), 125 slew pins at SS (179 before),
and a drop of 0.655% on VDD and 0.654% on VSS (0.654% and 0.660% before),
still at the clock buffers by the spine's west edge.

What it did not mend
--------------------

The hold repair met its margin on placement estimates, but the nets that the
clock split created are long, and the estimates misjudged them. The buffer
for the staging X port's registers west of the SRAM is driven from the
spine, 40 um away, and the net between them drives buffers alone, so the
global router keeps it on M4 to M6, where over the SRAMs M5 and M6 are
crowded. It took 145 ps once routed, so those registers are now clocked at
462 ps at FF instead of 443 ps. The worst hold path ends at a crossbar
register whose new leaf buffer is fed through 51.6 fF of wire, 212 ps::

     2   51.55   23.22   34.08  368.89 ^ clkbuf_1_0__f__24998_/Y (BUFx12f_ASAP7_75t_L)
     3    3.99   31.94  211.58  580.47 ^ clock_leaf13487/Y (BUFx8_ASAP7_75t_L)
                 31.95    0.62  581.09 ^ u_crossbar.middle[117]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

A second round of the stage on these wires found 54 hold endpoints and put
in 406 hold buffers on extracted parasitics. Its detailed route counted
20,565 and 8,393 violations after two passes, stopped in the third on a scan
input without access points (DRT-1231), took the wires of the 211 nets
within 2 um of that flop as well and started again at 29,112, and stood at
14,237 after four more passes, when we stopped it. The flow keeps one round.

The cause is the same as in ``lane-clock-3``: the lane's tree has long nets
above its leaves that cross or skirt an SRAM, and neither the tree's balance
nor the ECO's repair sees their routed delay. A tree built per clock gate
from its own clusters of registers, balanced on routed clock nets, is the
next step.

Not run or not judged: the second round's route, and the top on this lane's
views (the top of this round was built on the views of ``lane-route-2``).
