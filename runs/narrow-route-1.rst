narrow-route-1: the narrow top routed, with the base revision's scan order
=============================================================================

The narrow top (1,232.712 by 187.08 um, lanes 3.24 um south over a 9.72 um
strip, as decided in ``narrow-floorplan-1``) went from floorplan to GDS with
``make REVISION=narrow THREADS=3 enc_top-grt`` and then ``enc_top-final``. It
stands on the lane of ``lane-route-2`` (``build/enc_lane``, its final views
and GDS) and on the top netlist synthesized from this commit's RTL, which is
newer than the netlist of ``top-route-2``. The ECO stage passed the routed
database through. Slack is at SS with 5% OCV and the clock uncertainty.

Scan order
----------

The narrow sign-off configuration holds the narrow top to the base revision's
logic (its ``[frozen]`` table, with ``logic``, ``ports`` and ``pin_order``).
The flow stitched each revision's chains by its own placement, so the narrow
top came out with the same chains in another order, and the frozen check of
``narrow-floorplan-1`` counted 2,291 of 2,382 flops whose scan input differed.
The narrow revision now reads the chains of the base placement
(``build/enc_top/3_place.odb``), traces each from ``scan_in`` to ``scan_out``
through buffers and inverters, and stitches its own flops in that order. It
stops if the two blocks' flop sets differ. The base revision still stitches by
location, and make places the base top before the narrow one::

    [INFO FLW-0004] Scan: chain order taken from build/enc_top/3_place.odb.
    [INFO FLW-0003] core_clk chain 24: 776 flops
    [INFO FLW-0003] core_clk chain 25: 776 flops
    [INFO FLW-0003] core_clk chain 26: 774 flops
    [INFO FLW-0003] reg_clk chain 27: 56 flops

The price is wire. The sum of the distances between neighbours in a chain,
taken between cell origins after placement, is 6,467 um in the base top
(longest link 84.7 um) and 24,887 um in the narrow top with the base order
(longest 149.6 um), because the two placements differ in detail. The links
route in the strip without overflow (below), and in function they only see
hold checks.

The base final database in this build folder was older than the netlist, so
the base top was built again from the same netlist to its final stage (below).
``signoff run signoff/enc_top-narrow.toml --only frozen`` against it then
passes::

    PASS  frozen       3 of 3 items passed, 80 s

Logic, ports and pin order show 0 changes. The 2,655 cells added, 2,123
removed and 573 resized are the two tops' own tree, hold and repair
buffers. Before that, the same check on a copy of the configuration whose
``start`` named the base placement also passed with 0 changes.

Floorplan check
---------------

The floorplan check held the top's strip to the plan's 12 um in both
revisions, so the narrow top failed it by design. The target is now given per
revision, 12.0 um for the base and 9.72 um for the narrow revision, and the
check reads the revision from ``FLOW_REVISION`` (the lane's settings have no
revision, and the target check stopped on that too). On the placed narrow top
the strip passes at 9.720 um. ``make floorplan-bad`` moves lane 3 of the
placed narrow top two rows south and fails as it must::

    FAIL macro_keepout          276 cells inside a macro halo place3154 place3153 place3159
    FAIL south_strip            9.180 um in the narrow revision, at least 9.72

Both runs also fail ``power_layers``, because the top's grid has had M6 and
M7 straps since ``top-grid-1`` and the check allows M1, M2, M5, M8 and M9.
That is the base revision's open item and was left as it is.

Placement to global route
-------------------------

The base top was built from the same netlist on the same lane at the same
thread count (placement for the chain order, then on to the final stage for
the frozen check), so the two floorplans can be compared stage by stage:

.. list-table::
   :header-rows: 1

   * - stage
     - base, 12.96 um strip
     - narrow, 9.72 um strip
   * - placement, setup WNS / TNS (ps), hold (ps)
     - +10.7 / 0, -0.8
     - -80.9 / -211, -0.9 (``u_slot_intake.word_q[12]``)
   * - clock tree, setup, hold, hold buffers
     - -1.6 / -2, -107.4, 3,429
     - -19.9 / -50, +5.1, 3,908
   * - global route after repair, setup, hold
     - -287.5 / -1,292, -101.8
     - -50.9 / -252, -40.5
   * - global route overflow, usage of M2 / M4 / M6
     - 0, 19.8% / 17.3% / 10.3%
     - 0, 23.5% / 20.1% / 13.6%
   * - detailed route: violations at the first and last pass, passes
     - 4,346 and 0, 19
     - 5,547 and 0, 18
   * - final stage, extracted: setup, hold
     - -281.2 / -1,655, -102.0
     - -112.1 / -2,909, -48.3

In both tops the worst setup at global route is into ``u_lane0/bc_*`` and the
worst hold is at the host ports (``slot_data`` into ``u_slot_intake``), which
meet hold once extracted in the narrow top's sign-off run. After global route
the cells take 10.2% of the narrow top's free area (2,173 um2 in 21,294 um2)
and 8.5% of the base top's (2,160 um2 in 25,288 um2).

The narrow top's global route ended without overflow, at these usages over
the whole block::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              793301        186058           23.45%             0 /  0 /  0
    M4              734054        147431           20.08%             0 /  0 /  0
    M6              513271         69798           13.60%             0 /  0 /  0
    Total          4140873        474421           11.46%             0 /  0 /  0

In ``narrow-floorplan-1`` the same floorplan reached -258.6 ps at global
route, on ``bc_data[199]`` to ``u_lane5`` behind an unbuffered 400 um M2
route. With this round's trunk and repair that net no longer shows, and the
narrow top's worst paths are those of the base top (``top-route-2``). In the
placement picture the strip's cells are densest at its west end and around
the output buffer under the centre, as in the base revision, and the channels
between the lanes stay almost empty. ``narrow-route-1.png`` is the routed
layout.

Detailed route and final stage
------------------------------

The router started at 5,547 violations and reached 0 after 18 passes in
21 minutes at three threads (``FLW-0070 No routing violations``). The final
stage read setup -112.1 ps (TNS -2,909 ps) and hold -48.3 ps at FF.

Sign-off
--------

``signoff run signoff/enc_top-narrow.toml --only timing,clocks,electrical,routing,lvs,ir -j 3``
on this database::

    fail setup/func/SS: -0.11215 ns (at least 0), bc_noise[1]$_DFFE_PP_/QN to u_lane0/bc_noise[1]; 67 of 5220 endpoints miss, by 2.934 ns in all
    fail hold/func/SS: -0.025531 ns (at least 0), u_lane5/res_data[2] to u_merge.data_q[92]$_DFF_P_/D; 33 of 5199 endpoints miss
    fail hold/func/FF: -0.024447 ns (at least 0), u_merge.data_q[120]$_DFF_P_/QN to u_merge.entry_q[660]$_DFF_P_/D; 197 of 5199 endpoints miss
    fail output_hold/func/FF: -0.018924 ns (at least 0), u_lane0/scan_out[2] to scan_out[2]; 4 of 183 endpoints miss
    fail slew/func/TT: 101.88 ps (at most 60), u_slot_intake.reduced_low_q[17]$_SDFF_PP0_/CLK; 16 of 2382 pins over
    fail port_skew/func/FF/core_clk: 0.056375 ns (at most 0.05), entropy_word[24]$_DFF_P_/CLK at 0.4792, mean 0.5355; 64 of 245 port registers over
    fail slew/func/SS: 8 pins over; worst place3158/Y 0.3936 ns (at most 0.32), place3220/Y 0.3531 ns (at most 0.32)

Routing, LVS, parasitics, corners, exceptions, constraints and SDC pass.
The LVS short that the base top had at two lane pins (``top-grid-1``) is not
there on the lane of ``lane-route-2``. The static drop passes at 1.108% on
VSS and 0.350% on VDD (at most 1.4%), but the power run counted the six lanes
at 0 mW, since no sign-off run of the lane lies in this build folder, so
the drop leaves out the lanes' current and is not a sign-off figure.

The misses are those of the base top and have the same causes. The setup
paths start at broadcast registers of the centre regions, clocked at 964 ps,
and end at lane 0, whose pin sees the clock at 104 ps. The trunk assigns a
register to the nearest lane, not to the lanes it drives. Hold fails in the
merge and on 23 of the 33 SS endpoints at scan inputs, on routed wires that
get no hold repair after the global route. Clock slew and port skew are the
base top's. The eight pins over the slew limit are ``BUFx3`` outputs of the
east branch that drive the same ``bc_*`` pin of both ``u_lane4`` and
``u_lane5`` (``place3158`` drives their ``bc_hold``), where the base top of
the same netlist has two such pins in its final report. Repair's 30% slew
margin at global route did not cover the extracted wires of these nets. The
setup miss is 103 ps smaller than the base top's in ``top-route-2``
(-215.1 ps, 22 endpoints, on an older netlist and lane).

.. list-table::
   :header-rows: 1

   * - figure
     - ``narrow-floorplan-1`` (global route)
     - this run, final
   * - setup WNS / endpoints
     - -258.6 ps
     - -112.1 ps, 67 of 5,220
   * - hold WNS at FF / endpoints
     - -
     - -24.4 ps, 197 of 5,199
   * - frozen logic
     - 2,291 flops changed
     - 0 changes
   * - router violations, LVS
     - not routed
     - 0, pass

Project checks
--------------

``make REVISION=narrow pins`` on the two final databases passes: 193 west and
131 south pins with their base shapes, none east, and 82 north pins 3 um lower
at their base x and in their order. ``make REVISION=narrow targets`` meets
every target but the top's ``power_layers`` (see Floorplan check). The
narrow outline is 1,232.712 by 187.080 um (6.59 to 1), the strip 9.720 um and
the channels 7.99 um, the routes reach M7 at most, and 221 of 13,276 cells
(1.7%) are SLVT. The lane starts at 49.1% (at most 56%), and its staging
latency is 13 cycles.

``make REVISION=narrow scan-shift`` flushed all 28 chains of the narrow top
with the lane (24,984 flops, the longest 942) and passed in 95 s, so the
copied chains are whole. ``make REVISION=narrow flat-timing`` fails in all
four sessions, on the lane's own paths first: setup -227.1 ps at SS inside
``u_lane0`` (the butterfly's operand register, the lane's own figure in
``lane-route-2``) and hold -141.4 ps at SS and -159.5 ps at FF at
``u_lane0/gen_staging[2].u_x_port.write_data[72]``. In shift, hold is
-131.8 ps at SS and -81.7 ps at FF at ``u_merge.valid_q[0]``. Shift setup
passes (+3.6 ps at ``ct_tvalid``).

Not run or left open
--------------------

* DRC was started (``signoff run ... --only drc -j 3``) and stopped after 22
  of its 472 windows, at about 2.3 windows a minute, so there is no verdict.
* Gate-level simulation, equivalence, crossings, power, goals and the level
  checks were not run. The static drop was read without the lanes' power.
* The views and ``make handoff`` of the narrow revision were not built.
