lane-clock-3: bounded leaf nets in the lane's tree (not adopted)
=================================================================

The lane of ``lane-route-2`` failed hold by 159.5 ps at FF and clock slew by
395 ps at TT, both on the 17 registers of one leaf net,
``clknet_2_0__leaf__25060_``, below the clock gate of staging X port 2's
write word. Its registers sit in the channel west of an SRAM (x = 44 to
47 um), and its gate's other registers at the spine's west edge. The tree
builder's H-tree put both branch buffers of that gate inside the SRAM, where
legalization moved them to the spine (x = 85 um), so the leaf net had to reach
40 um back round the SRAM. The global router keeps only the clock nets that
clock no register on the clock layers (M4 to M6), so the leaf net was routed
like a signal::

    [INFO GRT-0240] Net clknet_2_0__leaf__25060_ detailed route wire length: 178.95um
        Layer M2   : 62.16um
        Layer M3   : 91.22um
        Layer M4   : 25.57um

That is 133 ps of wire at FF, against the few picoseconds that the clock
tree stage estimated from placement. A survey of the clock tree stage's
database found 31 leaf nets reaching farther than 15 um from their driver,
and the balance's feed buffers driving up to 165 um of wire into a clock
gate, which the router also counts as a leaf.

Trials
------

Both trials started from the lane's synthesis and ran to global route
(their flow is on the branch ``exp/lane-clock-3``, outside main). Both
split every leaf net whose loads lie farther than 15 um from its driver,
after the tree builder and ahead of the balance, with a buffer beside each
group of loads within 15 um of each other (93 buffers), and added an M5
strap pair at each edge of the spine for the drop. Trial A also gave each
feed of the balance a second buffer beside its branch, so that the long wire
drives a buffer alone and is routed on the clock layers. Trial B left the
feeds as they were. Both ran the global route stage's repairs on placement
estimates for the nets that they change, which took the stage from 43 to
19 minutes.

.. list-table::
   :header-rows: 1

   * - run
     - tree spread at SS (ps)
     - first global route: setup / hold (ps)
     - after repair and second route: setup / hold (ps)
   * - ``lane-route-2``
     - 293.6 to 336.0
     - -229.2 / -137.1
     - -268.0 / -184.2
   * - trial A
     - 293.5 to 364.6
     - -388.9 / -268.3
     - stopped
   * - trial B
     - 294.9 to 366.4
     - -297.3 / -212.8
     - -417.9 / -163.2

Both were worse at global route than the tree that they were meant to mend.
In trial A, a register of the crossbar was clocked at 760.5 ps at SS after
global route, against 361.6 ps estimated at the clock tree. Its branch runs
from a 139 um feed (189 ps, and 204 ps more to the buffer at its end) into a
clock gate at x = 146.6 um, whose own H-tree zig-zags across the SRAM beside
it: its first buffer stands at x = 107.8 um, the next two at 145.5 um and a
leaf buffer at 106.2 um. The nets that drive buffers alone are held to M4 to
M6, which over the SRAMs leaves M5 and M6 at 0.15 of their tracks, so those
nets detour. The bound on leaf nets mends the one net that failed in
``lane-route-2``, but the tree's long nets above the leaves are the larger
error, and the balance sees none of it at the clock tree stage.

Neither trial was adopted, and the flow builds the lane's tree as in
``lane-route-2``. The slow leaf nets of that lane are split on the routed
database by the ECO stage instead (``lane-eco-1``). A tree whose gated
branches are built from their own sink clusters, without an H-tree across an
SRAM, and a balance judged on routed clock nets are still to be tried.
