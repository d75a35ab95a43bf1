eco-1: the ECO stage on the routed databases, and the flat port reference
==========================================================================

The ECO stage (``flow/common/eco.tcl``, ``5_3_eco.odb``) ran on the routed
databases of ``top-route-1`` and ``lane-route-1`` at three threads, outside
make so that the lane's views were not rebuilt first. Slack is at SS with 5%
OCV and the clock uncertainty; hold is the worse of SS and FF, with the
flow's scan controls free as in the other repair stages. The "before" figures
are on freshly extracted parasitics of the routed database, the "after
repair" figures on the same parasitics with placement estimates for the nets
that the repair changed.

What the stage does
-------------------

A first session reads ``5_2_route.odb`` and extracts its wires to a SPEF.
A second session reads the same database and that SPEF for each corner,
repairs slew and capacitance (``repair_design``) and then hold, mends the
hold endpoints that the repair left, legalizes the new and resized cells with
every other cell locked, destroys the wires of every net on a cell that was
added, resized or moved, and routes those nets again: ``global_route
-start_incremental`` ahead of the repair and ``-end_incremental`` after it,
then ``detailed_route`` with the block's own pass limit. When the router
stops on a pin without access points (DRT-1231), the wires of every net
within 2 um of that pin's cell go as well and the route starts again, four
times at most. The stage counts the router's violations against those of
``5_2_route.drc.rpt`` and warns when there are more. The final stage now
reads ``5_3_eco.odb`` and fills it as before.

Why hold repair was slow at the top
-----------------------------------

On a routed design ``repair_timing`` switches the parasitics of the nets
that it changes to the router's (``est::set_parasitics_src
detailed_routing``), and that source runs an incremental global route
before every endpoint that it repairs. The global route stage, whose repair
used ``estimate_parasitics -global_routing``, took the same path. We sampled
the repair on the routed top with ``perf`` for 40 s: 74% of the samples sat
in ``grt::FastRouteCore::run``, nearly all of it clearing and paging in
arrays that cover the whole 1,233 by 190 um die (memset, page faults and
``munmap``), whatever the size of the change::

    73.95%  openroad.bin  grt::FastRouteCore::run
    73.86%  libc.so.6     __memset_avx512_unaligned_erms
    65.85%  [kernel]      asm_exc_page_fault

It repaired 300 of the 992 endpoints in 3.8 minutes, 0.77 s an endpoint, so
one pass over the 2,062 hold endpoints that the clock tree stage found needs
about 26 minutes, and the repair makes several passes, which fits the 40
minutes seen without an end. The host ports and the lanes' arcs are not the
cause: the time goes per endpoint, into the router. The stage calls the hold
repair below the command (``rsz::repair_hold``) after setting the source to
placement estimates, and the whole repair then takes 20 s at the top and
33 s in the lane.

Two more traps came up on the way:

* The hold repair leaves endpoints short of the margin (RSZ-0064), 29 of
  the lane's 251. It undoes any buffer that raises its
  driver's slew at all, which stops chains such as the lane's scan paths
  between flops 156 ps apart on the tree. The stage gives each such endpoint
  one ``BUFx2`` beside its pin a round (``insert_buffer -load_pins``) while
  its setup slack exceeds 40 ps, two buffers at SS.
* ``extract_parasitics`` drops the router's patches from the database, as
  the final stage already notes. With the extraction in the ECO's own
  session, the ECO route counted 349,000 violations 60% into its first pass
  (341 at 10% without it), so the extraction now runs in a session of its
  own.

Top
---

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
     - notes
   * - routed, extracted
     - -30.7 / -198.4
     - -129.9 / -24,573
     - 992 endpoints under the 6 ps margin
   * - after repair
     - -30.7 / -134.4
     - -111.0 / -5,696
     - 40 slew misses: 15 cells resized, 16 buffers; 2,897 hold buffers, 208 of them mended
   * - final stage on the ECO's database, extracted
     - -29.5 / -279.6
     - -108.5 / -4,003
     - scan controls held as in sign-off; 10.2% of the free area (9.4% before)

The stage took 40 minutes (``enc_top eco: 2398.96 s, 5789128 kB``, with
16 s for the extraction session). The repair moved only the 2,928 new and
resized cells (22 um at most), and 5,325 nets were routed again. The first
detailed route stopped in its third pass on a scan-enable pin next to new
hold buffers, whose own net had been rerouted::

    [ERROR DRT-1231] Pin u_merge.entry_q\[659\]$_DFF_P_/SE does not have access point

which cost about 15 minutes. The stage then took the wires of the 281 nets
within 2 um of that flop as well, and the second route ran to the top's
limit of 64 passes: 6,620 violations after the first pass, 1,318, 1,167 and
696 after the next three, and 673 from the fifth pass on, 655 at the end.
The top's own route had none. They are not spread over the die: 370 are M2
shorts, many against the VDD and VSS rails, and 612 of the 655 lie in the
13 um south strip, 376 of them between x = 540 and 700 um. That stretch of
the strip holds 945 of the merge's cells and 3,451 hold buffers of all
stages, so the ECO's buffers went into a strip that was already full. The
stage does not yet leave the top routable, and ``5_3_eco.drc.rpt`` has the
list. The stage warns (FLW-0096) when it adds
violations but does not stop.

Slew and capacitance: the 40 misses that ``repair_design`` found are gone
from the final report, except the 11 constant ``csr_rdata`` bits, which one
tie cell still drives across the north edge (4.7 ns at the buffers' inputs).
``repair_design`` leaves nets driven by a tie cell alone; they need
``repair_tie_fanout``.

What hold repair cannot mend at the top is the host and DMA interfaces. Their
registers in the west region are clocked up to 250 ps after the mean clock
arrival that the port budgets start from, so the same buffers that hold the
data long enough at FF cost twice their delay at SS, where the 500 ps input
budget leaves these paths about 120 ps of setup slack. ``ct_tlast`` (-111 ps
of hold at SS with -30.7 ps of setup) and ``ent_data`` into ``entropy_word``
(-63 ps at FF after 13 buffers) are of that kind. They need the west
registers clocked nearer the mean, not more buffers.

Lane
----

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
     - notes
   * - routed, extracted
     - -337.6 / -73,742
     - -128.8 / -4,448
     - 251 endpoints under the 6 ps margin
   * - after repair
     - -337.3 / -68,569
     - -27.8 / -123
     - 130 slew and 3 capacitance misses: 5 cells resized, 85 buffers; 733 hold buffers, 13 endpoints left short

The repair took 33 s, of which the mending of 29 endpoints that
``repair_timing`` left took 5 s (in a trial session it moved the lane's
hold from -96.0 to -27.8 ps with 76 buffers). The 13 endpoints left have less
than 40 ps of setup slack. 1,413 nets were to be routed again.

The lane's incremental global route of those nets took about 20 minutes,
where the top's took seconds: ``perf`` found it in the router's maze passes
(``mazeRouteMSMD``), as over the SRAMs only M5 and M6 are left. The detailed
route then counted no violations in the first 20% of its first pass and
28,486 at 30%. We stopped it there, 43
minutes into the stage, to keep within the time we had, so the lane has no
ECO database yet and whether the ECO leaves the lane's 5,094 violations no
worse is not known. Its 733 hold buffers go into a lane at 59% of its free
area, and we have not looked at where the first pass's violations lie.

Flat timing and the port reference
----------------------------------

The flat check (``make flat-timing``) read hold at the host ports 136 ps
worse than the top's sign-off (-238.5 ps in ``top-route-1`` against
-102.4 ps). The SDC takes the port budgets from ``at_mean_arrival``, which
leaves out the registers of any macro. In the top's sign-off each lane is a
macro, so the mean is over the top's 2,326 registers on ``core_clk``. Flat,
the lanes' 22,656 registers joined it, and since they are clocked 158 ps
ahead of the top's on average at SS, the mean moved 143 ps earlier::

    PORT core_clk: mean arrival 1542.3 ps over the top's 2326 registers (1398.9 ps over all 24982)

The flat session now reads a copy of the SDC whose budgets take the mean and
the reference register over the top's own registers, as sign-off does. On
the same final databases (``make flat-timing``, three threads):

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS (ps)
     - hold WNS (ps)
     - host ports, hold at ``ent_data[30]`` (ps)
   * - func, SS
     - -337.8 (``u_lane5`` crossbar)
     - -128.8 (``u_lane0`` crossbar, scan input)
     - -102.8 (sign-off: -102.4)
   * - func, FF
     - -
     - -125.4 (``u_lane0`` crossbar, scan input)
     - -99.7
   * - shift, SS
     - +734.5
     - -100.3 (``ct_tlast``)
     - -
   * - shift, FF
     - -
     - -89.4 (``u_merge.busy_q[2]``)
     - -

Every session still fails, on the lane's own setup and hold and on the west
registers above. ``make flat-timing-bad`` still fails as it must (setup
-1,237.8 ps with ``core_clk`` at 100 ps).

Not run or not checked
----------------------

* The lane's ECO route (above), and so its final stage, its views and the
  top on them.
* Sign-off on the ECO's databases. The figures here are the flow's own, with
  both corners in one session. In ``top-route-1`` the flow read hold at the
  host ports 27 ps worse than sign-off did (-129.9 against -102.4 ps), a
  difference that we have not traced.
* ``make`` from a clean tree: the stage ran outside make, and ``make -n``
  showed the order synth to route, ECO, final. The ECO stage does not rerun
  views or anything before routing.
* The narrow revision.
* ``repair_tie_fanout`` for the constant ``csr_rdata`` bits, and any change
  that would make the south strip of the top routable after the ECO.
