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
