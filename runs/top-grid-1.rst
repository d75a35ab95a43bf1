top-grid-1: the top's power grid, tie cells and clock tree
=========================================================

This run rebuilt the top from synthesis to GDS at four threads, on the same
lane views and GDS as ``top-route-1``, to mend the physical misses of that
pass. It changed the power grid and its bumps, the tie cells of the constant
ports and the clock tree. The lane was not rebuilt.

Power grid
----------

The first pass read a static drop of 4.46% on VDD and 4.58% on VSS against
the top's 1.4%, with each lane counted at 0 mW. Sign-off takes a hardened
block at the power of its own run only where that run judged the same GDS.
The lane's GDS was written again at 07:18, after the lane's run of 07:02, so
no lane run matched and the top counted the lanes by their Liberty alone. A
lane run that does not read the GDS (``--only power``) is not taken either:
the top took the lanes at 28.13 mW each once the lane's run held ``lvs`` as
well. The top's configuration now has a goal of at least 51 mW on
``macro_power_mw`` (six lanes of 17 SRAMs at 0.5 mW), so that a run which
drops the lanes fails.

The configuration gave no supply sources, so sign-off fed each net over all
124 of its M9 straps end to end. It now feeds each net at points on the M9
straps under 16 um bumps on a 50 um grid, VDD and VSS alternating, as the
specification's Power section says. ``flow/enc_top/bumps.py`` prints the
points from the M9 straps in the settings.

The block draws about 176 mW, 251 mA at 0.7 V, so each of the 50 bumps of a
net carries about 5 mA, and each lane 40 mA down through the grid into its
M6 pins. The grid was sized for that current.

M5 to M8 stacks and the stacks from M9 down to the lanes' M6 pins had drawn
M6 and M7 shapes 1.6 um across, as wide as the M8 and M9 straps, which broke
``M6.W.2`` and ``M7.W.2`` (at most 0.64 um across the layer's direction).
Every layer from M5 up now has straps of its own, and each via array joins
two neighbouring layers only, at the deck's cut spacing:

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch of a pair (um)
     - joined to the layer above with a cut pitch of (um)
   * - M1, M2
     - 0.018
     - 0.54 (rails)
     - M2 to M5, stacked
   * - M5
     - 0.12
     - 5.4
     - 0.072
   * - M6
     - 0.288
     - 5.4
     - 0.078
   * - M7
     - 0.544
     - 5.0
     - 0.078
   * - M8
     - 1.6
     - 5.4
     - 0.114
   * - M9
     - 1.6
     - 5.0
     - pins

The lanes join the grid by V6 arrays from their M6 pins to the M7 straps.
M8 and M9 carry no signal at the top, so their pitch was halved from the
first pass, which took the drop at the lanes' pins from 4.0 to 2.8 mV on the
first pass's netlist.

The M5 strap at offset 0.3 um had put the M4 landing pads of its vias on the
west pins, which are 0.3 um long (27 shorts). The first M5 strap now stands
at 1.5 um. The M5 straps also ended on the outermost rails, 53 nm inside the
north and south M5 pins, so the floorplan cuts back any strap end within
spacing of a pin, removes the vias there (six of each here), and stops on
any other supply shape at a pin.

Tie cells and capacitance
-------------------------

Synthesis maps every constant to one tie cell, which drove the buffers of
the eleven constant ``csr_rdata`` bits along the north edge (4.84 ns slew).
Placement now gives each load of a tie cell one of its own beside it with
``repair_tie_fanout`` (76 low, 7 high), after the port buffers.

The one net over its capacitance limit (``place3070``, 95.1 fF against 92.2)
and the strip's other slew misses of up to 405 ps were broadcast nets
from a buffer at x = 494 um to the pins of lanes 0 and 1. Extraction read
them up to 40% slower than global routing had estimated, past the 10%
margins, so the top's repair now keeps 30% on slew and 20% on capacitance.

Clock tree
----------

The first pass's tree builder clocked the top's registers about 1.55 ns
after the root at SS, with long chains of delay buffers to match the lanes'
insertion, and 5% derating on that latency alone cost the host ports'
hold about 150 ps. The plan's tree is built now: a trunk of buffers runs
east along the south strip from the root, one under each lane's clock pin,
and each trunk buffer drives its lane's pin and the root of a region, the
registers and clock gates nearest that lane. The tree builder builds each
region's tree. The flow then balances each region's branches to the
region's mean, delays each region's head or its lanes' pins until the
region's registers meet the lanes' registers one insertion delay (482 ps at
SS, from the lane's Liberty) after the pins, and brings the port registers'
branches to the mean arrival of all registers. A port branch that its
region's tree cannot bring early enough hangs on the region's trunk buffer,
behind delay buffers of its own. Lane 5 has no register nearest to it and
shares region 4.

Flow
----

Synthesis gave the same netlist as before. The stages ran one by one with
the Makefile's environment at four threads (``openroad -threads 4`` on each
stage script), since ``make`` would have rebuilt the lane from its clock
tree on, whose scripts the top's tree shares. GDS was written by
``flow/common/gds.py`` with the lane's unchanged GDS.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
     - notes
   * - placement
     - +98.9 / 0
     - +0.8
     - 6.6% of the free area; 76 low and 7 high tie cells
   * - clock tree
     - -56.4 / -182
     - +5.2 / 0
     - registers at a mean of 815 ps at SS; 3,299 hold buffers
   * - global route, after repair and a second route
     - -82.3 / -609
     - -48.0 / -4,477
     - no overflow; no hold repair at this stage
   * - detailed route
     - -
     - -
     - 4,233, 541, 281 and 14 violations in the first passes, none after 19
   * - final, extracted
     - -114.6 / -763
     - -40.8 / -2,903
     - 8.5% of the free area

The clock tree stage's own lines::

    [INFO FLW-0057] clock_region_0: 9 delay buffers; registers at 626.9 ps, lanes' pins u_lane0/core_clk at 128.4 ps.
    [INFO FLW-0057] clock_region_2: 10 delay buffers; registers at 875.7 ps, lanes' pins u_lane2/core_clk at 376.2 ps.
    [INFO FLW-0057] clock_region_4: 21 delay buffers; registers at 1205.8 ps, lanes' pins u_lane4/core_clk, u_lane5/core_clk at 738.0, 745.0 ps.
    [INFO FLW-0058] 246 port registers brought to the mean of 809.0 ps: 12 moves up the tree, 53 delay buffers; they are now at 818.1 ps, all registers at 815.1 ps.

The 246 port registers of that line count one clock gate's pin as well,
which is no register; the 245 registers sat within 9 ps of the mean at SS
and 27 ps at FF on the tree stage's estimate.

Sign-off
--------

``signoff run signoff/enc_top.toml --only grid,routing,lvs,power,ir,electrical,clocks,slack,goals -j 4 --out build/signoff/top-grid-1``,
with the lane taken from its own run of ``power`` and ``lvs`` on its
current GDS (``signoff run signoff/enc_lane.toml --only power,lvs``):

.. list-table::
   :header-rows: 1

   * - check
     - ``top-route-1``
     - ``top-grid-1``
   * - power (block)
     - 7.37 mW, the lanes at 0 mW
     - 172.87 mW, the lanes at 28.13 mW each; the top's own 4.07 mW, 2.45 of them clock
   * - ir, VDD / VSS (at most 1.4%)
     - 4.46% / 4.58%, fed over whole M9 straps
     - 0.40% / 1.16%, fed at the bumps
   * - grid
     - pass
     - pass
   * - routing
     - 27 shorts at the west pins
     - pass: no router marker, short or open
   * - lvs
     - one short, VDD to VSS to ``bc_data[105]`` to ``bc_data[134]``
     - one short, VDD to VSS to ``bc_data[198]`` to ``bc_data[233]``
   * - electrical
     - 52 slew misses, worst 4.84 ns; one capacitance miss, 95.1 fF
     - 3 slew misses, worst 354 ps; no capacitance miss
   * - port skew, ``core_clk`` (at most 50 ps)
     - 22.6 / 25.4 / 28.6 ps at SS / TT / FF, mean 1.542 ns at SS
     - 23.0 / 30.3 / 35.7 ps, mean 0.760 ns at SS
   * - setup at SS
     - -37.8 ps, 22 endpoints
     - -114.6 ps, 22 endpoints
   * - hold at SS / FF
     - -102.4 / -100.4 ps at the host ports, 446 / 783 endpoints
     - -15.8 / -17.4 ps into scan inputs, 15 / 58 endpoints
   * - clock slew at TT (at most 60 ps)
     - 69.3 ps on 6 pins
     - 68.6 ps on 15 pins
   * - goal ``macro_power_mw`` (at least 51)
     - -
     - 168.8

The tool's lines for what stays open::

    fail setup/func/SS: -0.11456 ns (at least 0), bc_noise[5]$_DFFE_PP_/QN to u_lane0/bc_noise[5]; 22 of 5220 endpoints miss, by 0.7845 ns in all
    fail hold/func/FF: -0.017369 ns (at least 0), intake_data[27]$_SDFF_PP0_/QN to u_broadcast.trunk_beat_q[49]$_SDFF_PN0_/SI; 58 of 5199 endpoints miss, by 0.3561 ns in all
    fail slew/func/SS: 3 pins over; worst rebuffer4501/A 0.354 ns (at most 0.32), place2933/Y 0.3304 ns (at most 0.32)
    fail slew/func/TT: 68.598 ps (at most 60), u_slot_intake.reduced_lanes_q[4]$_DFF_P_/CLK; 15 of 2382 pins over
    fail shorts: 1 shorts: VDD to VSS to bc_data[198] to bc_data[233]
    pass drop/VDD 0.40271 % (at most 1.4), 2.82 mV at output3896 (619.461, 0.27)
    pass drop/VSS 1.1646 % (at most 1.4), 8.15 mV at clkbuf_leaf_25_clock_region_0_net (128.196, 11.88)

The five worst hold paths at each corner run between registers into scan
inputs, and no host port is among them; the report lists no more than five.
The worst VSS drop is local, at the clock buffers at the head of region 0 in
the strip; the lanes' pins see 2.8 mV.

What stays open
---------------

* Setup into lane 0. Regions follow the nearest lane pin, so the broadcast
  registers that drive lanes 0 and 1 from the middle of the strip belong to
  region 2 and are clocked about 300 ps after lane 0's registers. Regions
  should follow the data instead: a register that drives a lane's pins, or
  takes its outputs, belongs to that lane's region. This was not tried.
* Hold, 58 endpoints at FF, the worst of them into ``SI`` pins between
  regions: the top does no hold repair after global routing.
* The LVS short follows the two lane pins ``bc_data[6]`` and
  ``bc_data[41]`` (lane x 92.0 and 97.4 um on M5), on ``u_lane2`` in the
  first pass and ``u_lane3`` here, and did not change with the grid. It lies
  at the lane's spine, where the lane's own route left shorts, one of them
  from VDD to VSS; it was not traced further.
* DRC was not run on this grid, for lack of time. The via pads on M6 and M7
  are at most 0.288 and 0.544 um across by construction (the database's via
  definitions), and every array between two layers has the cut pitch of the
  table above.
* A lane's power reaches the top only from a lane run that read its GDS,
  and the lane's GDS must not be written again after that run.
