lane-cts-trials: first clock trees of the lane
==============================================

Two trial clock trees were built on the placed lane with scripts that are
still being written and are not part of this commit, so ``make`` cannot
repeat them yet. The tree runs on M5 and M6 from the lane's clock pin; each
SRAM's clock gate is taken off the macro tree and hung on the register tree
at a tap chosen for the SRAM to be clocked 50 ps ahead of the flops that
drive it. Timing was then repaired at SS and FF with a hold margin of 10 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - trial 1
     - trial 2
   * - setup WNS / TNS at SS (ps)
     - -79.9 / -13,137
     - -63.0 / -3,549
   * - hold WNS (ps)
     - +9.5
     - +5.8
   * - SRAM clock lead over its driving flops at SS (ps)
     - 19 to 63
     - 30 to 93
   * - smallest lead at FF (ps)
     - 4
     - 5

From trial 1's skew report::

    345.24 source latency gen_butterfly[1].u_butterfly.result_position[2]$_DFF_P_/CLK ^
   -145.03 target latency _48740_/CLK ^
    224.34 setup skew

Hold closes with the SRAM clocks ahead of their flops, as the plan expects,
but the lead is not yet held to the 40 to 60 ps window at every SRAM: in
trial 1 the key gang's macros at the ends of the north row lead by only 19 to
41 ps at SS and 4 to 25 ps at FF, and in trial 2 one SRAM leads by 93 ps. Setup
lost 20 to 35 ps against placement, mostly on flop-to-flop paths whose
launch clocks sit 200 ps or more later than their capture clocks. These
figures are from trials only; the committed flow still ends at global
placement.
