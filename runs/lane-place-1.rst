lane-place-1: first placement of the lane
=========================================

The lane was synthesized from the full RTL (two butterflies) and placed on the
designed floorplan: 193.752 by 177.12 um, 17 SRAMs in two rows of facing
pairs, 10 um staging channels, 5 um table channels and a 26 um spine. Scan
flops were swapped in after the floorplan and stitched into four chains of
about 870 flops after global placement.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 28,906 (3,479 flops, 123 clock gates, 17 SRAMs)
   * - utilization at floorplan, base
     - 51.0%
   * - utilization at floorplan, narrow outline
     - 55.0% (limit 56%)
   * - utilization after placement
     - 56.9% (timing-driven growth +10%)
   * - setup WNS / TNS
     - -253.9 ps / -174,524 ps
   * - hold WNS before the tree
     - -12.1 ps

From the placement report::

    setup worst slack -253.9 ps, total negative -174523.5 ps
    gen_staging[1].u_x_port.write_data[14]$_DFF_P_/D  939.38 1193.26 -253.88 (VIOLATED)
    gen_staging[2].u_y_port.write_data[52]$_DFF_P_/D  946.42 1192.95 -246.53 (VIOLATED)

The worst paths start at the controller's command register, fan out through
about 230 ps of buffers to the butterfly's final add and correction, and end
on the staging write words. A trial of repair_timing with LVT cells recovered
about 50 ps. The RTL change planned for it: register the command decode per
butterfly, and give the correction and the crossbar into the write word their
own stage, which the one spare cycle of the 13-cycle budget allows.

The lane is 31% over the requirements' estimate of 22,000 cells, mostly in the
staging word registers and the crossbar; the narrow revision leaves only 1% of
headroom at floorplan. Both are open.

Not run: clock tree, routing, and timing at FF.
