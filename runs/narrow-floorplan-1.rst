narrow-floorplan-1: where the narrow revision's 3 um come from
================================================================

The narrow revision loses the north 3 um of the block, 1,232.712 by 187.08 um
instead of 190.08 um. The plan takes the 3 um from the lanes, which would
then be 193.752 by 174.12 um with the band between their SRAM rows 3 um
narrower. The other way keeps the base lane and moves the six lanes south
into the top's south strip. We built both as far as global route from the
current netlists (synthesis of this commit's RTL, lane ``1_synth.v`` of
06:27 and top ``1_synth.v`` of 05:48 today) and compared them before routing
either. The lane's netlist will change again later today, so the absolute
figures will move, but the comparison rests on the floorplans.

Both ways meet a detail of the row grid. A 187.08 um die holds 692 whole rows
of 0.27 um, so the top's core ends at 186.84 um, 0.24 um under the north
edge, and the lanes stand against the core. With the plan's lanes the strip
is 12.72 um (12.96 in the base revision); with the base lanes it is 9.72 um.
The narrow lane's own core likewise ends at 173.88 um, and its north SRAM row
moves down 3.264 um onto the M4 tracks, so its band shrinks from 9.12 to
5.856 um.

How the runs were made
----------------------

* Narrow lane: ``make REVISION=narrow THREADS=3 build/enc_lane-narrow/5_1_grt.odb``
  with the plan's 174.12 um lane. Its global route was stopped after 56 extra
  passes of its first route, still with overflow; the base lane's first route
  clears its overflow in 19. Both lanes were then routed once more from their
  clock-tree databases with the flow's settings and exactly 19 extra passes
  (``global_route -congestion_iterations 19 -allow_congestion``), so that
  their overflow can be compared.
* Narrow top, both ways: the flow's floorplan, place, clock tree and global
  route scripts at three threads, with the narrow revision's settings and two
  values set on top of them: the lane views and ``strip_height``. Both used
  the base lane's final timing views. The plan's way used the 174.12 um
  abstract of the placed narrow lane, since the narrow lane has no final
  views. The base top of ``top-route-1`` (eight threads) is the reference.
* Figures beyond the flow's own reports were read in OpenROAD from each
  database: the worst slack into the lanes' ``bc_*`` and ``rst_n`` pins
  (broadcast) and out of their ``res_*`` and ``st_*`` pins (merge), with
  parasitics estimated from placement or from the global route as the stage
  does; and the load on each layer over a region, taken as the length of the
  route guides on the layer along its direction, over the length of the
  layer's tracks in the region. The region of the top is the strip under the
  lanes' span; in the lane it is the band between the rows and the spine under
  it (x 83.9 to 109.9 um).

Lane
----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base lane, 177.12 um
     - plan's lane, 174.12 um
   * - band between the SRAM rows
     - 9.12 um
     - 5.856 um
   * - utilization at floorplan, placed, after the tree
     - 48.6%, 52.3%, 57.0%
     - 52.7%, 57.1%, 62.3%
   * - setup WNS / TNS placed (ps)
     - -78.0 / -2,586
     - -62.7 / -3,776
   * - setup WNS / TNS after the tree (ps)
     - -67.8 / -17,741
     - -80.2 / -9,307
   * - extra passes of the flow's first global route
     - 19, no overflow
     - 56 and still overflowing, stopped
   * - overflow after 19 passes, M2 / M4 / M5 / M6 / total
     - 0 / 0 / 0 / 0 / 0
     - 81 / 645 / 182 / 873 / 1,783
   * - band load after 19 passes, M2 / M4 / M6
     - 88.8% / 67.4% / 49.7%
     - 95.4% / 76.6% / 55.1%
   * - spine load after 19 passes, M2 / M3
     - 89.0% / 91.3%
     - 91.4% / 91.7%
   * - setup WNS / TNS after 19 passes (ps)
     - -469.3 / -58,549
     - -328.9 / -36,873

The tool's lines for the narrow lane after 19 passes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              292630        100498           34.34%             2 /  0 / 81
    M4              285000         84469           29.64%             5 /  0 / 645
    M5              615977        196758           31.94%             1 /  3 / 182
    M6              703716        348619           49.54%             3 /  0 / 873
    Total          2278268        958932           42.09%            11 /  4 / 1783

The band is where the spine's buses turn east and west to the staging and
table channels, and over the SRAMs only M5 and M6 are left. The base lane's
band already runs its M2 at 89% and its spine's M2 and M3 at 89 and 91%, and
the base lane's detailed route leaves 5,094 violations in the spine
(``lane-route-1``). A band 36% narrower puts the overflow on the horizontal
layers that the band offers, M4 and M6, and the lane's utilization after the
tree reaches 62%. The narrow lane's slack after this route is better than the
base lane's, but it is read on a route with 1,783 overflow, whose detours the
estimate does not see.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - base, 12.96 um strip
     - plan's lanes, 12.72 um strip
     - base lanes, 9.72 um strip
   * - setup WNS placed (ps)
     - +98.9
     - +66.1
     - +53.8
   * - broadcast / merge worst setup placed (ps)
     - +229.0 / +528.4
     - +214.7 / +539.1
     - +201.5 / +540.6
   * - setup WNS / TNS after the tree (ps)
     - -57.2 / -393
     - -41.8 / -107
     - -36.0 / -106
   * - hold WNS after the tree (ps)
     - -92.2
     - -109.0
     - -93.2
   * - extra global route passes, first and second route
     - 1 and 1
     - 1 and 1
     - 5 and 3
   * - overflow after global route
     - 0
     - 0
     - 0
   * - setup WNS / TNS after global route (ps)
     - -114.4 / -720
     - -127.4 / -815
     - -258.6 / -1,782
   * - broadcast: worst, endpoints failing of 420, median (ps)
     - -114.4, 18, 197.8
     - -127.4, 17, 189.8
     - -258.6, 21, 198.0
   * - merge worst setup / hold (ps)
     - +472.6 / -121.2
     - +481.0 / -85.5
     - +396.2 / -61.1
   * - strip cells after global route
     - 11.9% of its rows
     - 11.8%
     - 15.7%
   * - strip load, M2 / M4 / M6
     - 29.9% / 25.7% / 14.9%
     - 31.0% / 26.1% / 14.3%
     - 38.8% / 36.4% / 20.0%

The strip keeps ample room at 9.72 um: its rows hold cells over 15.7% of their
area and its horizontal layers stay under 40%, and the top's global route
clears its overflow in a few passes. The broadcast is the top's worst path
in every case, and its tail is set by a few long east-branch nets that one
register drives to three lanes' pins. With the base lanes the worst of them,
``bc_data[199]`` to ``u_lane5/bc_data[7]``, has no buffer and about 400 um of
its route on M2, behind one ``INVx13`` (626 ps of wire, 1,884 ps slew). In
the base top and in the plan's way the same net has a buffer from placement
and runs on M6::

    3   88.6   44.0   51.2 1606.8 ^ _09006_/Y (INVx13_ASAP7_75t_L)
             1884.3  626.4 2233.2 ^ u_lane5/bc_data[7] (enc_lane)
                           2233.2   data arrival time
                           -258.6   slack (VIOLATED)

The median broadcast slack is the same in all three (190 to 198 ps), so the
shorter strip costs the top a few nets that repair must buffer, not its
structure. The lanes' pins keep their places inside the lane, and the top's
pins are the same in both ways (``make pins`` passes on the floorplan of the
base lanes' way against the base floorplan).

Decision
--------

The narrow revision keeps the base lane and moves the lanes 3.24 um south,
over a 9.72 um strip. The lane is the hard level of the block: its base
layout already misses setup by 338 ps and leaves its routing violations in
the spine, and 3 um less band leaves 1,783 overflow after the passes that the
base lane needs to clear its own. The top pays with a narrower strip that is
still lightly loaded, and with broadcast nets that need buffering, which its
repair and, if needed, placement of the east branch's registers can give.
One lane then serves both revisions, so the lane's closure work is done once.

The settings carry this as narrow values: the lane's narrow height is the
base height, and the top's strip is 9.72 um in the narrow revision. The
narrow lane is built under its own name from the same settings, so it is the
base lane again at the same thread count.

Open after this run
-------------------

* The floorplan check holds the strip to the plan's 12 um, so it fails on the
  narrow top's 9.72 um until that target is given for each revision. The
  specification's narrow floorplan, which narrows the lanes, must follow the
  decision, and being a change of the plan it needs the design review's
  treatment.
* The frozen check of the narrow sign-off configurations compares the final
  netlist with the base revision's. The flow stitches scan chains by
  placement, so a re-placed level comes out with its flops in another chain
  order: against the base lane's final netlist, the placed narrow lane showed
  3,550 flops whose scan input differs, and the narrow top of this run
  2,291 of its 2,382 (``signoff run --only frozen`` on copies of the
  configurations that name these databases). Ports and pin order passed on
  the top. The check fails until the narrow chains are stitched in the base
  revision's order.
* Nothing was detail-routed, and no timing was read at FF. The top's figures
  rest on the lane's views, whose SRAM paths are estimates (typical view
  only).
