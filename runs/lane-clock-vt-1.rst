lane-clock-vt-1: Vt mix, clock tree and grid of the lane
=========================================================

The lane's first pass to GDS (``lane-route-1``) left three physical misses
that the crossbar rewrite will not remove by itself: no SLVT anywhere, a
clock tree whose gated branches drift apart once routed, and a static drop
over the lane's 0.6% share. This record gives the cause of each, the flow
change made for it, and the figures before and after on the current netlist.
The runs started from the floorplan (the grid changed) or from the placement,
with ``make`` at four threads, and the table below gives the stage each
reached.
Slack is at SS and hold is the worse of SS and FF. Clock spreads are the
earliest and latest arrival at the 3,759 register clock pins, with placement
parasitics at the clock tree and global-route parasitics after it. Clock
slew is at TT on the same pins, against the 60 ps limit.

Vt mix
------

Every stage after the floorplan reads its LEFs and Liberty in ``setup.tcl``
and then calls ``read_db``, which replaces the libraries already read (after
it, only the LVT and SRAM libraries were left). SLVT cells loaded there had
Liberty views and no masters, which fits what the earlier trials saw: the
tree builder crashed in ``Resizer::cellWireDelay`` with the views loaded
before it, and repair swapped nothing with them loaded after it. The kit
settings now list the Vt flavours, and ``setup.tcl`` reads the LEF and
Liberty of each, so the floorplan's database and every later one carry both
libraries.

A second cause hid behind the first. Timing repair takes its Vt classes from
the buffers alone and swaps no Vt when it finds a single class. With SLVT
buffers on the dont-use list, a trial still logged::

    [INFO RSZ-0100] Repair move sequence: UnbufferMove SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove

so SLVT buffers stay usable. Repair still inserts its buffers, hold buffers
among them, in the least leaky class, which is LVT. Registers, clock gates,
ties, taps and fill stay LVT through the dont-use list, and the clock tree
takes its own LVT buffer list. With both fixed::

    [INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove
    [INFO RSZ-0051] Resized 326 instances: 64 up, 0 up match, 0 down, 262 VT

Setup at the clock tree went from -67.8 ps to -2.3 ps. At global route, in
run 2 below, it was -323.6 ps against -301.0 ps with a quarter of the total
negative slack. That worst path is a butterfly register pair whose capture
clock arrives 138 ps before its launch clock, so much of the miss is clock
skew. SLVT was 2.1% of the cells after global route, far under the 25%
limit, so the flow sets no cap of its own.

Clock tree
----------

The baseline tree had the gated branches start 209.8 to 410.9 ps apart at
SS, and the flow's balance then added 371 delay buffers. Part of that spread
came from where the gates stood: placement leaves a gate next to the logic of
its enable, and 27 of the 107 register gates stood more than 20 um (x plus
y) from the centre of their registers, the farthest 57 um. At global route
the leaves grew: the tree builder clusters only nets of many registers, so
the gated net of the ``e1_value`` registers, 36 of them over 50 um, got two
leaves of 18, and that leaf reached 181 ps of slew.

Two trial trees were built and routed:

* Run 1 moved each register gate to the centre of its registers, had the
  tree builder cluster at most 12 registers within 20 um, split every leaf
  wider than 20 um with a buffer for each part, balanced the branches on
  their error averaged over SS and FF, and let the tree builder balance the
  gates by the delay of their own trees (``-no_insertion_delay`` dropped).
* Run 2 kept the gates as plain sinks, split the wide leaves by copies of
  their driver instead (same depth, so no skew inside a branch), and moved
  branches that were early by more than a feed buffer down the tree instead
  of delaying them.

Both were better at the clock tree and worse once routed. Run 1's tree
builder put the 107 gates on a tree of their own::

    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 168.0 um.

whose wires reached 462 ps of slew at the first global route, with hold at
-167.4 ps, so it was stopped there. Run 2 reached global route with 118 delay
buffers and 1,219 hold buffers at the tree, but its root nets, and the
parent nets of the leaf copies, took long detours through the spine::

    clkbuf_leaf_50_core_clk_pin10808/A    320.00  391.14  -71.14 (VIOLATED)
    clock_feed10829/A                     320.00  391.03  -71.03 (VIOLATED)

and the hold miss moved to the crossbar's middle registers, 216 ps apart::

    Startpoint: u_crossbar.middle[218]$_DFF_P_
    Endpoint: u_crossbar.middle[2]$_DFF_P_
                          298.6  298.6   clock network delay (propagated)
                          514.6  514.6   clock network delay (propagated)
                                -143.0   slack (VIOLATED)

Neither tree is kept. The flow builds the baseline's tree again and keeps
two things from the trials: the clock cells held near the power straps (see
below), and a report of the spread at both corners before and after the
balance (``FLW-0050`` and ``FLW-0056``). The SRAM clocks of run 2 led the
mean of their driving flops by 36.9 to 62.8 ps at SS (baseline 32.1 to
63.3).

Power grid
----------

The sign-off drop was worst at clock buffers at the east ends of channel
rows (``clkbuf_4_11_0_core_clk_pin10808`` at 47.8, 9.5 um, 5.0 mV on VDD and
5.4 mV on VSS). A row segment is fed only where an M5 pair crosses it, and
the channel rows ended up to 5 um past the last pair, where the rows meet an
SRAM's halo. The lane draws 28.1 mW, 40 mA at 0.7 V, little for the 36 M5 and 33
M6 straps of each supply. What sets the drop is the last few um of rail: the
18 nm M1 and M2 rails carry about 28 ohm/um in parallel, so a clock buffer
5 um out drops several mV on its own.

``pdn.tcl`` now adds an M5 pair at each row end farther than 1.5 um from a
pair, eight pairs in all, and none in the spine (x 84 to 110 um), whose M5
pins also sit between the regular pairs. The one such row end in the spine,
the east end of the north centre channel, is left to the clock tree: clock
cells past the last pair of their row segment move to within 1.5 um of it
(37 of 1,126 in run 5). No M6 strap was added.

To judge the grid before routing we ran ``analyze_power_grid`` at TT on the
placed lane with placement parasitics and a data activity of 1%, which brings
the power to sign-off's mix (clock power from the clock, little from data).
On the baseline's clock-tree database it gave 4.98 mV (VDD) and 5.43 mV (VSS)
at ``clkbuf_4_11_0_core_clk_pin10808``, within 0.02 mV of sign-off's figures
on the routed lane and at the same cell. The same database with the new grid gave 2.78 and 3.21 mV, and
run 5's clock-tree database, the committed flow's, 2.91 and 2.71 mV (0.42%
and 0.39%).

Results
-------

The baseline is the flow before this record, on the databases of
``lane-route-1``. Run 2 is the second trial tree, which is not kept. Run 5 is
the flow as committed here, on the same placement, up to the clock tree only.
Runs 3 and 4 differed from it only in when the clock cells move to the
straps: run 3 moved them after the SRAM gates were hung (it was stopped at
the start of its global route), and run 4 before the tree's buffers were
legalized, which left the guide's worst VSS spot at
``clkbuf_4_4__f__25228_`` (96.6, 137.7 um), the east end of the north centre
channel (3.30 mV VDD, 3.27 mV VSS). Run 5 moves them once legalized and
before the balance.

.. list-table::
   :header-rows: 1

   * - figure
     - baseline
     - run 2 (trial tree)
     - run 5 (committed)
   * - gated branches before the balance, SS (ps)
     - 209.8 to 410.9
     - 194.4 to 403.9
     - 209.8 to 411.1
   * - delay buffers, registers and SRAMs
     - 371 and 6
     - 118 and 6
     - 372 and 6
   * - register clock pins at the tree, SS / FF (ps)
     - 303.3 to 344.6 / 191.2 to 219.6
     - 285.8 to 343.8 / 180.0 to 214.5
     - 303.9 to 347.2 / 191.7 to 221.6
   * - hold buffers at the tree
     - 1,318
     - 1,219
     - 1,209
   * - setup WNS / TNS at the tree (ps)
     - -67.8 / -17,741
     - -3.5 / -7.9
     - -2.4 / -5.7
   * - SLVT cells at the tree
     - 0
     - 280 (0.9%)
     - 343 (1.1%)
   * - SRAM lead over the driving flops' mean, SS (ps), and SRAMs within 40 to 60 ps
     - 32.1 to 63.3, 15 of 17
     - 36.9 to 62.8, 14 of 17
     - 33.3 to 63.7, 10 of 17
   * - smallest lead of one driving flop, FF (ps)
     - 10.5
     - 12.7
     - 14.4
   * - register clock pins at global route, SS / FF (ps)
     - 330.4 to 488.6 / 209.8 to 345.1
     - 321.4 to 514.9 / 199.0 to 366.2
     - not run
   * - worst clock pin slew at global route, TT (ps), pins over 60 ps
     - 181.0, 13
     - 206.8, 21
     - not run
   * - setup WNS / TNS at global route (ps)
     - -301.0 / -55,316
     - -323.6 / -13,429
     - not run
   * - hold WNS at global route (ps)
     - -115.3
     - -143.0
     - not run
   * - hold buffers after global route
     - 2,272
     - 2,195
     - not run
   * - SLVT share after global route
     - 0%
     - 2.1%
     - not run
   * - static drop at TT, flow's estimate at the tree, VDD / VSS (mV)
     - 4.98 / 5.43
     - 2.64 / 3.26
     - 2.91 / 2.71

The sign-off figures of the baseline's final lane were setup -337.6 ps at
SS, hold -125.5 ps at FF, 13 clock pins up to 194.6 ps of slew,
``res_data[13]`` 53.7 ps from the port registers' mean, and a drop of 0.71%
(VDD) and 0.78% (VSS). None of these was measured again, since no run here
went past global route.

Not done
--------

* The clock tree's misses stand: hold between gated branches once routed,
  clock slew over 60 ps at a few leaves, and the port-register skew at FF.
  Both trial trees showed that the tree is lost at global route rather than
  at the tree, on root and gate-tree nets that detour through the spine.
  Routing the clock nets first, or repairing them after global route, is
  the next thing to try, together with the crossbar rewrite that frees the
  spine. The balance of branches at FF was tried only as an average with SS.
* The sign-off drop, slack, slew and skew were not measured on a final
  lane, and the flow's drop estimate is a guide only. It matched sign-off on
  the baseline at one database.
* The SLVT share has no cap in the flow. ``make targets`` checks it on the
  final netlist.
* GDS: the Makefile streams the LVT cell layouts and LEF only, so a lane with
  SLVT cells fails ``gds.py`` (``has no layout``) until ``gds_lefs`` and
  ``gds_cells`` also list ``asap7sc7p5t_28_SL_1x_220121a.lef`` and
  ``asap7sc7p5t_28_SL_220121a.gds``. This was not run.
* The SRAM clocks are not held to 40 to 60 ps ahead of their flops. The
  balance accepts an SRAM branch within one delay step (18 ps) of its 50 ps
  target, so any lead from 32 to 68 ps passes, and which SRAMs land inside
  the window follows small changes upstream: 15 of 17 in the baseline, 14 in
  run 2, 9 in run 3, 7 in run 4 (smallest single lead at FF 3.3 ps) and 10
  in run 5. Hold at the SRAM inputs is then left to repair. The SRAM
  branches need a finer step (a weaker delay buffer, or a tap search on the
  lead itself).
