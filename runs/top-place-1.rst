top-place-1: first placement of the top
=======================================

The top was synthesized (6,730 cells, 2,380 flops, 38 clock gates, the six
lanes as placed-lane views) and placed on a 1,224 by 196 um outline: west
region 30.24 um, lane channels 7.99 um, south strip 12.96 um.

From the placement report::

    setup worst slack -130.6 ps, total negative -191.1 ps
    hold worst slack -10.2 ps, total negative -735.2 ps

The worst paths end on the lanes' ``rst_n`` pins: the lane drove its
synchronous resets straight from the port, and the lane's own budget of
500 ps was spent on about 480 ps of reset buffering inside it. The planned fix is a
reset register at the lane's edge and one more stage on the top's other
reset leaves, so that every flop still sees reset in the same cycle.

The top's own logic is about half the estimate of 14,000 cells; its output
buffer is 8 beats deep because the hold round trip is 6 beats.

Not run: clock tree, routing, flat timing.
