lane-image-1: the lane with the image write merge, to its first ECO round
=========================================================================

Question: does the lane with the image loads of commit 15faecc (each table
word read at its first value and written back with the old values of the
slots not loaded) still close at its outline?

Inputs: a clean build folder, ``make THREADS=7 ECO_THREADS=8 enc_lane-final``
on commit 15faecc. Synthesis, floorplan, placement, tree, global and detailed
route ran as make runs them. The first ECO round was stopped by hand in its
route's fifth attempt.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - stage
     - ``lane-route-4`` (previous RTL)
     - ``lane-image-1``
   * - cells after synthesis
     - 27,736
     - 28,908
   * - utilization at the floorplan
     - 49.1%
     - 50.5% (4,058 um2 in 8,036 um2)
   * - placement: setup, hold
     - -
     - -77.2 ps, -17.3 ps
   * - tree: setup, hold
     - -
     - -2.1 ps, +5.8 ps
   * - global route: setup, hold; overflow
     - -
     - -17.0 ps, -0.3 ps; 0
   * - detailed route
     - clean after 25 passes
     - clean (0 violations), 2,607 s
   * - first ECO round before repair: setup, hold
     - -73.5 ps, +5.5 ps (final stage of that run)
     - -65.8 ps, -15.2 ps
   * - first ECO round's route
     - clean, 1,146 s
     - not clean: 3,643 violations after attempt 1, 3,635 after attempt 3 and 5,209 after attempt 5, stopped

The first round added 91 cells and resized 3, which met hold (+6.1 ps), and
routed 1,132 nets again after an ECO global route without overflow. The
detailed route then started at 11,263 violations, fell to 3,643 by its fifth
pass and stayed there to its twentieth, and each later attempt routed more
nets again and ended higher::

    [WARNING FLW-0094] No access to u_crossbar.collect_value\[139\]$_DFF_P_/SE: 282 nets within 2 um are routed again.
    [WARNING FLW-0094] No access to gen_staging\[2\].u_y_port.input_row\[7\]$_DFF_P_/SE: 245 nets within 2 um are routed again.
    [WARNING FLW-0084] Attempt 3 of the route left 3635 violations after 20 passes: their 1795 signal nets are routed again.
    [WARNING FLW-0084] Attempt 5 of the route left 5209 violations after 20 passes: their 2276 signal nets are routed again.

Most of the fifth attempt's markers are M2 and M3 shorts in two areas, near
x = 90 to 100 um at y = 0 to 60 um and near x = 130 to 140 um at y = 80 to
90 um. The cause was not traced. In the third attempt's database, the 10 by 10 um
box at x = 90 to 100 um, y = 0 to 10 um (the south edge, where the lane's pins
are, between ``u_stage_x_ram2`` and ``u_stage_y_ram0``) holds 223 BUFx2 cells,
174 of them hold buffers, and the box at x = 130 to 140 um, y = 80 to 90 um
holds 14 hold buffers among 24 kinds of cell. The first round added 91 cells (69 BUFx2, 15 BUFx6f,
4 BUFx24, 3 BUFx12), 17 of them near x = 90 um, y = 170 um at the north
edge and at most 8 in any other 10 um square, so few stand where the markers
are, and the 1,132 nets routed again are the likelier cause. The route was not compared with ``lane-eco-5``'s, whose first
round routed clean on the previous RTL. The main route of this run is clean, so the
difference lies in what the ECO places and routes again.

Not run: the ECO's second and third rounds, the final stage, views and the
lane's sign-off, and every stage of both top levels on this RTL. The picture
``lane-image-1.png`` is the lane's placement.

Stage times at seven threads: synthesis 45 s, floorplan 53 s, placement
325 s, tree 521 s, global route 1,205 s, detailed route 2,607 s. Other
simulations shared the machine, so these are slower than ``lane-route-4``'s.
