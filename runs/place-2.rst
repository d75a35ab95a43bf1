lane-place-2 and top-place-2: placement after the RTL timing changes
====================================================================

Both levels were rebuilt from a clean checkout (commit cf0068e) with
``make ci-lane`` and ``make enc_top-place`` at four threads, after three RTL
changes that the first placements called for: the multiplier's reduction
uses the k 2^13 + 1 form of every allowed modulus (5-bit products by k
instead of two 18-bit ones), the lane registers ``rst_n`` at its pin, and the
top's own reset leaves gained the matching stage.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-place-1
     - lane-place-2
     - top-place-1
     - top-place-2
   * - cells after synthesis
     - 28,906
     - 27,290
     - 6,730
     - 6,742
   * - flops
     - 3,479
     - 3,759
     - 2,380
     - 2,382
   * - utilization at floorplan (narrow)
     - 51.0% (55.0%)
     - 48.6% (52.4%)
     - -
     - -
   * - setup WNS / TNS (ps)
     - -253.9 / -174,524
     - -46.0 / -1,093
     - -130.6 / -191
     - +106.3 / 0
   * - hold WNS before the tree (ps)
     - -12.1
     - -17.6
     - -10.2
     - -9.5

The lane's remaining paths are inside the first multiplier stage (the two
18 by 9 partial products of b w) and end 34 to 42 ps late::

    gen_butterfly[0].u_butterfly.u_multiplier.m_times_k[22]$_DFF_P_/D   941.94  984.29  -42.36 (VIOLATED)
    gen_butterfly[0].u_butterfly.u_multiplier.high_product[23]$_DFF_P_/D 932.68  973.36  -40.68 (VIOLATED)

Both levels are now within 5% of the period at placement (the lane at -46 ps
against -50). The top's worst path is now a register-port crossing, bounded
by its maximum delay of one period with 219 ps to spare. The lane's floorplan
and scan check passes (four chains of about 940 flops). The lane is still
about 24% over the requirements' estimate of 22,000 cells; with one butterfly
it would be smaller but would miss the 13-cycle latency (17 cycles) and the
throughput goal (about 110,000 cycles), so two butterflies stay.

Not run: clock trees, routing, timing at FF, and the narrow revision beyond
its floorplan utilization.
