lane-route-2: the lane's second pass to GDS
===========================================

The base lane went from synthesis to GDS with ``make enc_lane-final`` at
eight threads, on the RTL and flow of this round: the SRAMs by write group
and the table picks (``lane-congestion-1``), the handshake outputs in reset,
both Vt libraries in every stage and the clock cells by the straps
(``lane-clock-vt-1``). The ECO stage passed the routed database through.
Slack is at SS with 5% OCV and the clock uncertainty.

Global route
------------

With the clock tree and its 1,965 hold buffers, global route at the kit's
0.25 on every layer overflowed by 1,552 after three extra passes and had not
cleared after 27, almost all of it on M4 to M6 over the SRAM pairs beside the
spine, one to three tracks a gcell. A region adjustment of 0.1 over the SRAMs
was tried on the same database and read nonsense resources (5.8 million M6
tracks, overflow 10,827 after three passes), so it was dropped. At 0.15 on M4
to M6 and 0.25 on M2 and M3 the overflow was 351 after three passes, and the
flow's first route cleared it after 18. The detailed route then bore the
setting out.

Detailed route
--------------

The router ran to zero violations in 22 passes and 32 minutes, against
35,158 at the first pass and 5,094 after nine in ``lane-route-1``:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 9
     - 12
     - 21
   * - violations
     - 19,771
     - 6,222
     - 5,564
     - 977
     - 402
     - 200
     - 107
     - 88
     - 16
     - 3
     - 0

Timing
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold WNS (ps)
     - utilization
   * - placement
     - -63.2 / -5,072
     - -17.4
     - 52.3%
   * - clock tree (1,965 hold buffers, 452 SLVT cells)
     - -0.5 / -0.5
     - +5.8
     - 57.3%
   * - second global route, after repair (504 Vt swaps, 68 hold buffers)
     - -268.0 / -6,655
     - -184.2
     - 59.2%
   * - final, extracted
     - -227.1 / -11,012
     - -159.5
     - 59.2%

The repair at global route stopped short of hold (``RSZ-0064 Unable to repair
all hold checks within margin``), and with the ECO stage off nothing repairs
hold on the routed wires. The worst setup path no longer runs from the
butterfly into the output-phase rows. It starts at ``u_control.log_stride[1]``,
forms the B operand's position and selects the operand into
``gen_butterfly[1].u_butterfly.b_1[0]``::

    371.6  371.6   clock network delay (propagated)
    ...
     3   31.3  349.5  134.4  779.7 ^ _43703_/Y (AO32x1_ASAP7_75t_SL)
    ...
    309.8 1309.8   clock network delay (propagated)

The launching register is clocked 62 ps after the capturing one, and one
AO32x1 drives 31 fF at 350 ps of slew. Next come the staging write words of
X port 1, whose SRAM now faces the 10 um channel west of the spine.

Sign-off
--------

``signoff run signoff/enc_lane.toml -j 6`` on this database. Routing and LVS
pass (114 shorts in ``lane-route-1``), the deck's DRC passes on the 72 of 360
windows it draws, and gatesim passes from random, all-ones and zero starts
with the reset gates of the handshake outputs. Design, equivalence,
structure, placement, grid, power, macros, crossings, parasitics, corners,
constraints, exceptions, SDC, RTL, bench and coverage pass as well. Open,
in the tool's words::

    fail setup/func/SS: -0.22712 ns (at least 0), u_control.log_stride[1]$_DFF_P_/QN to gen_butterfly[1].u_butterfly.b_1[0]$_DFF_P_/D; 235 of 9716 endpoints miss
    fail hold/func/FF: -0.15949 ns (at least 0), u_intake.e_buffer[40]$_DFFE_PP_/QN to gen_staging[2].u_x_port.write_data[72]$_DFF_P_/D; 168 of 9716 endpoints miss
    fail slew/func/TT: 395.1 ps (at most 60), gen_staging[2].u_x_port.write_data[77]$_DFF_P_/CLK; 42 of 3767 pins over
    fail slew/func/SS: 179 pins over; worst _26448_/A 0.7433 ns (at most 0.32)
    fail capacitance/func/SS: 1 pins over; worst gen_staging[2].u_x_port.write_data[78]$_DFF_P_/QN 47.44 fF (at most 46.08)
    fail drop/VDD: 0.65443 % (at most 0.6), 4.58 mV at clock_feed9171 (85.374, 31.59)
    fail drop/VSS: 0.66014 % (at most 0.6), 4.62 mV at clock_feed9169 (85.374, 31.86)

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane-route-1``
     - ``lane-route-2``
   * - router violations
     - 5,094 (stopped after nine passes)
     - 0 (22 passes)
   * - LVS shorts
     - 114
     - 0
   * - setup WNS at SS / failing endpoints
     - -337.6 ps / 1,237
     - -227.1 ps / 235
   * - hold WNS (worse of SS and FF)
     - -128.8 ps
     - -159.5 ps
   * - clock pins over 60 ps slew at TT, worst
     - 13, 194.6 ps
     - 42, 395.1 ps
   * - data pins over 320 ps slew at SS
     - 262
     - 179
   * - static drop VDD / VSS
     - 0.71% / 0.78%
     - 0.654% / 0.660%

Hold and slew are worse because nothing repairs them on the routed wires:
the repair at global route stopped short of hold, and the ECO stage that
would repair both is off (``eco-1``). The worst clock slew is on the clock
net of X port 2's write word, in the 10 um channel west of the spine, and
the drop is at the clock buffers on the spine's west edge, which the strap
pairs added at the channel row ends do not reach.
