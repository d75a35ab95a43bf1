top-gates-1: the base top's tree and global route on lane-gates-2's routed lane
==================================================================================

Question: ``top-route-4`` found the top's hold about 280 ps short from its
tree on, since ``lane-eco-3``'s views gave a clock tree path of 259.6 to
747.7 ps and the top takes the lane's insertion delay from the maximum.
With the gate copies of ``lane-gates-2``, is that miss gone?

Inputs: ``lane-gates-2``'s routed database (``5_2_route.odb``, before its
ECO), with the nets named like an instance renamed and the wires extracted
in the scratch session of ``lane-route-3``; the lane's slow, fast and
typical views written from it by ``flow/common/views.tcl`` (one corner a
session), which give a clock tree path of 255.0 to 400.6 ps (rising, slow
corner); the base top's synthesised netlist of ``top-route-4`` (the top's
netlist does not depend on the lane's clock); and the top's floorplan,
placement, tree and global route stages of commit 84ec21f, run by hand at
four threads with the Makefile's environment in a scratch build folder,
beside the lane's sign-off run and CI. The lane's ECO changes its clock
tree path little (no leaf split, 405 cells added in all, none on the clock),
but these views are not the final ones.

.. list-table::
   :header-rows: 1

   * - stage
     - ``top-route-4`` (lane of ``lane-eco-3``)
     - ``top-gates-1``
   * - regions' delay buffers at the tree (region 0 to 4)
     - 19, 21, 19, 22, 31
     - 6, 8, 6, 9, 17
   * - region 0's registers, lane 0's pin (ps)
     - 879.8, 137.5
     - 531.4, 137.7
   * - port registers at the mean (ps)
     - not recorded here
     - 246 at 725.4 against a mean of 725.8; 64 delay buffers
   * - tree: hold before its repair (ps)
     - not recorded here
     - -266.8 (-36,446 in all), on the scan input of
       ``u_broadcast.east_noise_q[0]``
   * - tree: setup / hold after repair (ps); hold buffers
     - -2.1 / -272.7; 4,505
     - -13.4 / +4.7; 5,362 (3,946 by the tree stage's repair)
   * - global route after repair: setup / hold (ps)
     - -156.9 / -291.8
     - -19.1 / -28.4 (-256 in all)
   * - stage times at four threads: floorplan, placement, tree (s)
     - 222, 276, 1,055
     - 173, 215, 567

What it shows: on these views the top's tree no longer leaves a hold miss
that its repair cannot reach. The regions' registers come about 350 ps
earlier, with a third of the delay buffers, and hold after the tree's repair
is met. The repair still pays 3,946 delay cells for a miss of 266.8 ps
before it, led by a scan input in the broadcast; which registers those
paths start from, and so whether they cross between regions, was not read.
The top's ECO and detailed route were not run on
these views; ``make`` builds the top on the lane's final views in
``top-route-5``.
