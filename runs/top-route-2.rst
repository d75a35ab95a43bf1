top-route-2: the top's second pass, on the first pass's lane
============================================================

The top went from synthesis to its final stage at five threads on the flow of
this round: the grid and bump feed of ``top-grid-1``, a tie cell at each
constant port, the clock trunk along the south strip, both Vt libraries, and
SLVT fillers. Its stages were run one by one, outside make, against the views
and GDS of the lane of ``lane-route-1``, because the second lane was still
being routed; the lane's LEF outline and pins are the same in both passes. A
top on the second lane's views has not been built.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold WNS (ps)
     - notes
   * - clock tree
     - +0.3 / 0
     - +5.1
     - 3,206 hold buffers; 246 port registers at 775.0 ps against a mean of 778.2 ps
   * - global route, after repair
     - -159.5 / -594
     - -68.1
     - no overflow
   * - detailed route
     - -
     - -
     - 3,904 violations at the first pass, 0 at the last
   * - final, extracted
     - -215.1 / -1,125
     - -47.2
     - 8.2% utilization

``signoff run signoff/enc_top.toml -j 5`` on this database::

    fail setup/func/SS: -0.21506 ns (at least 0), bc_noise[2]$_DFFE_PP_/QN to u_lane0/bc_noise[2]; 22 of 5220 endpoints miss
    fail hold/func/FF: -0.021765 ns (at least 0), u_merge.data_q[116]$_DFF_P_/QN to u_merge.entry_q[656]$_DFF_P_/D; 167 of 5199 endpoints miss
    fail slew/func/TT: 98.04 ps (at most 60), u_slot_intake.reduced_index_q[8]$_SDFF_PP0_/CLK; 30 of 2382 pins over
    fail port_skew/func/FF/core_clk: 0.054791 ns (at most 0.05), entropy_word[23]$_DFF_P_/CLK at 0.4222, mean 0.477; 64 of 245 port registers over
    fail slew/func/SS: 1 pins over; worst place2666/Y 0.359 ns (at most 0.32)

Design, equivalence, crossings (with the reset gates of the handshake
outputs), structure, placement, grid, power, macros, parasitics, corners,
constraints, exceptions, SDC, RTL, bench and coverage passed. Setup misses
into lane 0 as in ``top-grid-1``: the broadcast registers that feed lanes 0
and 1 sit in the centre region and are clocked after lane 0's registers,
since the trunk assigns registers to the nearest lane pin. The fix is to
assign a register to the region of the lanes it drives or captures from.
Hold at the host ports is met; what is left is inside the merge at FF, with
no hold repair on the routed wires.

Routing, LVS, DRC, IR, gatesim, mutants and the level checks had not
finished when this record was written; their rows in the pending list still
give the figures of ``top-grid-1`` and ``top-route-1``.
