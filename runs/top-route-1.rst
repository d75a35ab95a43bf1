top-route-1: the top's first pass to GDS
========================================

The base top went from synthesis to GDS with ``make enc_top-final`` at eight
threads, on the routed lane's views of ``lane-route-1`` (its clock tree
latency at SS is 482 ps in the slow view). Slack is at SS with 5% OCV and
the clock uncertainty; hold is the worse of SS and FF.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
     - notes
   * - placement
     - +98.9 / 0
     - +0.8
     - 6.6% of the free area; 2,382 flops swapped for scan, 38 clock gates on ``scan_en``
   * - clock tree
     - -57.2 / -393
     - -92.2 / -16,425
     - registers at 1,437 to 1,785 ps before the flow's balance, median 1,557; 177 delay buffers, 5,065 hold buffers
   * - global route, after repair and a second route
     - -114.4 / -720
     - -125.9 / -16,427
     - no overflow after one extra pass; no hold repair at this stage
   * - detailed route
     - -
     - -
     - 4,434, 627, 381 and 33 violations in the first passes, none after 21
   * - final, extracted
     - -30.7 / -198
     - -129.9 / -24,384
     - 9.4% of the free area

The worst setup paths end at a lane's input pins, for example
``bc_data[49]`` into ``u_lane0`` (-30.7 ps), and at the output register of
``ct_tdata`` from the merge's read pointer (-15.8 ps). The worst hold paths
start at the host ports, whose budget counts from the registers' mean clock
arrival (1,413.9 ps at SS) while the west region's registers are clocked up
to 250 ps later::

                     1413.9 1413.9   clock network delay (propagated)
                        0.0 1413.9 ^ input external delay
                 ...
                            1531.5   data arrival time
                     1662.5 1662.5   clock network delay (propagated)
                            1670.5 ^ entropy_word[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

At the tree stage the flow's balance brought every branch but two to within
9 ps of the median, with placement parasitics at SS; the routed clock nets
and the fast corner spread them far wider. The hold buffers that repair strings on
the host inputs (seven BUFx2 on ``ent_data[30]``) cannot close 250 ps.

Sign-off and the project's checks
---------------------------------

``signoff run signoff/enc_top.toml -j 8``, with the lane by its views:

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, design, bench, coverage, mutants, size, equiv, rtl, placement,
       macros, grid, antenna, power, corners, parasitics, sdc, constrained,
       exceptions
   * - open
     - slack, clocks, electrical, routing, drc, lvs, ir, gatesim, record,
       levels (the lane has no passing run)
   * - fixed after the run and then passed alone
     - structure (unread register, slot and beat bits listed with their
       reasons; constant read-data bits likewise) and crossings (the
       register port's synchronisers, its held request and read data as
       qualified crossings, the two reset synchronisers, and the scan inputs
       as static in function)

The tool's lines for what stays open::

    fail setup/func/SS: -0.037781 ns (at least 0), ct_tready to ct_tlast$_SDFFE_PN0P_/D; 22 of 5220 endpoints miss
    fail hold/func/SS: -0.10238 ns (at least 0), ent_data[30] to entropy_word[30]$_DFF_P_/D; 446 of 5199 endpoints miss
    fail slew/func/TT: 69.32 ps (at most 60), u_slot_intake.reduced_lanes_q[4]$_DFF_P_/CLK; 6 of 2382 pins over
    fail slew/func/SS: 52 pins over; worst _10077_/A 4.842 ns (at most 0.32), _10078_/A 4.842 ns (at most 0.32)
    fail shorts: 27 shorts: VSS to scan_in[1] on M4 at 0.274 15.126 um, VSS to scan_in[8] on M4 at 0.274 17.820 um, ...
    fail drop/VDD: 4.4619 % (at most 1.4), 31.2 mV at delaybuf_400_core_clk (432.108, 53.73)
    fail shorts: 1 shorts: VDD to VSS to bc_data[105] to bc_data[134]
    fail synth/test=workload,seed=1: fails from seed1, seed2, seed3, ones: %Error: enc_lane_staging_port.sv:155: Assertion failed in enc_top_tb.dut.u_u_lane1.gen_staging[0].u_x_port: staging row 54 written 0 cycles after its read, limit 13

What we read in them:

* The 27 shorts sit where the west pins (M4, 0.3 um long from the edge) meet
  the M4 landing pads of the vias from the M2 rails up to the first M5
  strap, whose offset is 0.3 um. The strap offset, or the pins' length, has
  to change.
* The 4.84 ns slew is on the buffers that drive the eleven constant
  ``csr_rdata`` bits from one tie cell across the north edge. A tie cell for
  each (``repair_tie_fanout``) would end it.
* The drop peaks at the clock delay buffers that the tree builder put in the
  8 um channels between lanes. Why the grid there is so weak is not yet
  understood. This run counted the lanes at 0 mW, since the lane had no
  recorded run yet; a later ``--only bench,power,slack --record`` run counted
  each lane at its recorded 28.1 mW and the block at 176.2 mW against 7.4,
  so the real drop is larger still.
* DRC (496 of the die's 2,480 windows, 44 minutes) finds M6 and M7 shapes
  wider than 0.64 um where the grid stacks vias from the M5 straps to the
  1.6 um M8 straps (``M7.W.2``, 1,487; ``M6.W.2``, 356), M4 bends and spacing
  at the west pins (the same spots as the shorts), and M4 and M5 spacing and
  via spacing in a few clusters. The grid needs M7 straps of its own, or
  narrower via stacks, between M5 and M8.
* Hold at the host ports is the clock spread of the previous section.

The project's own checks on these databases (``doc/checks.rst``): flat timing
failed in all four sessions (``func`` at SS: setup -337.8 ps inside the lanes,
hold -238.5 ps at the host ports), the targets were all met, the scan shift
simulation passed through all 28 chains, and the four-state run passed
(no cycle with an unknown control output after reset).
