lane-route-3: the lane with its leaf buffers back at their registers
====================================================================

Question: in ``lane-eco-3`` the registers behind one of the tree's leaf
buffers were clocked at 698 ps against a median of 310 ps, and the lane's
views gave the top a clock tree path of 259.6 to 747.7 ps. The tree
builder's branch points for the lane's gated nets fall on SRAMs, and
legalization had left 19 leaf buffers more than 20 um from their registers,
most at the spine's edge with their registers in a channel beyond an SRAM
pair. Does putting every leaf buffer back beside its registers, with a feed
buffer of its own for each further group of them, close that spread?

Inputs: commit 0db19ad (the leaf move and split in ``flow/common/cts.tcl``,
``clock_leaf_reach 10`` and ``clock_leaf_group 15`` in the lane's settings),
with commit 42e0079 (the ECO's setup repair without buffer removal, a code
path that only the top takes) in place from the ECO stage on. The lane was
built by ``make THREADS=8 enc_lane-final`` in a work tree of those commits
with an empty build folder. Its synthesis, floorplan and placement repeat
``release-1.0-run-1``'s to the figure. The clock spread on routed wires
below comes from a scratch session (not committed) that renames the nets
named like an instance, as the ECO and the final stage do, extracts the
routed database with the kit's rules and reads the clock arrival at every
register's clock pin, with the same SDC; it was run on this lane's and on
``release-1.0-run-1``'s ``5_2_route.odb``. A first pass of it without the
renaming lost the parasitics of about 400 clock nets (STA-1652) and read
every spread too small; those figures were thrown away.

The tree
--------

The stage's own lines::

    [INFO FLW-0062] 19 leaf buffers moved back to their registers, the farthest now 1.7 um from them.
    [INFO FLW-0064] 20 leaf nets split by 21 feed buffers, their registers in groups within 15 um.
    [INFO FLW-0056] core_clk tree balanced at slow: clock pins from 284.4 to 362.5 ps, median 310.8 ps.
    [INFO FLW-0053] 1929 hold buffers. Utilization 57.3%: 4603 um2 of cells in 8036 um2.

A scratch count on the tree database gives one leaf buffer more than 10 um
from the middle of its registers (10.0 um) and none beyond 20 um, against 40
and 19 in ``release-1.0-run-1``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``release-1.0-run-1``
     - ``lane-route-3``
   * - tree balanced at SS on estimates (ps)
     - 293.6 to 336.0, median 312.0
     - 284.4 to 362.5, median 310.8
   * - hold buffers after the tree, utilization
     - 1,965, 57.3%
     - 1,929, 57.3%
   * - first global route: setup WNS / TNS, hold WNS / TNS (ps)
     - -229.2 / -16,315, -137.1 / -13,335
     - -230.4 / -20,199, -139.6 / -13,932
   * - global route after repair: setup, hold (ps); utilization
     - -268.0 / -6,655, -184.2 / -8,468; 59.2%
     - -217.7 / -15,723, -131.7 / -4,398; 59.6%
   * - detailed route
     - clean
     - clean after 21 passes (19,468 at pass 0), 2,155 s
   * - clock arrival at SS on routed wires, before the ECO (ps)
     - 343.3 to 591.1, median 370.5, 1% and 99% at 347.2 and 514.7
     - 336.4 to 564.9, median 365.5, 1% and 99% at 337.0 and 507.1
   * - the same at FF (ps)
     - 218.5 to 443.7, median 241.4, 99% at 357.7
     - 211.6 to 391.0, median 235.3, 99% at 350.4
   * - ECO round 1 before repair: setup, hold (ps)
     - -227.1 / -11,012, -159.5 / -6,502
     - -194.4 / -17,200, -97.2 / -3,196
   * - ECO round 1: leaf nets split, buffers
     - 6, 12
     - 3, 8

What it shows: the leaf move took 26 ps off the latest routed clock and 62
ps off the hold miss that the first ECO round found, but at the first global
route the lane reads as before. The latest clocks are still those of gated
registers beyond an SRAM pair: at the first global route
``u_crossbar.middle[54]`` was clocked 229 ps after the register that drives
it (hold -139.6 ps on its scan input), and the scratch trace of its clock on
the tree database shows why. Its gate sits in the channel east of the spine,
fed from the spine; the tree builder's two buffers under the gate sit at the
spine's edge; and the new leaf buffer is back in the channel, so that the
clock crosses the 34 um SRAM pair three times. ``lane-gates-1`` builds such
gates' trees by hand.

The second ECO round
--------------------

The first round ended clean (2,457 nets routed again, no violations before
or after, 1,797 s), with hold +6.0 ps and setup -185.1 ps. The second round
read setup -224.5 ps before its Vt swaps and -133.0 ps (-1,307 in all)
after 645 of them, mended hold with 42 delay cells, and then stopped after
190 s in its incremental global route::

    [INFO FLW-0093] 473 nets to route again.
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Run again on a copy of the first round's database, with the round's script
changed in a scratch copy to pass ``-allow_congestion -verbose`` and to stop
after the global route, the router rerouted 81 nets and reported a total
overflow of 1 (one horizontal track over, in one gcell). Commit a120bcc lets
the ECO's incremental global route go on with up to ``eco_grt_overflow``
tracks over (10 by default) and logs the figure (FLW-0100). That guard was
seen to stop the same round on the same copy when the limit was set to 0 in
a scratch settings file::

    [INFO FLW-0100] ECO global route: overflow 1 (at most 0).
    Error: eco.tcl, 445 ECO global route: overflow 1 over the block's limit of 0

With that commit make ran the lane's ECO again from its first round. The
flag changed the first round too: its incremental global route now left 9
tracks over (``FLW-0100``) where, without the flag, the router's own rip-up
of the nets through an overflowed gcell had left none, and its detailed
route stood at 998 violations after 9 passes, when it was stopped. Commit
3c8df06 keeps the router's own loop in the first round and the flag and the
limit in later rounds only. Run again by make, the first round was clean
(overflow 0, 1,638 s), the second reached its detailed route with an
overflow of 1 (12,927 violations at pass 0, 109 at pass 7), and was stopped
there when ``lane-gates-2`` had read far better at global route and its
build needed the cores. This lane has no final stage.
