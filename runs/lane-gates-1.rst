lane-gates-1: the small register gates' trees built by hand, not kept
======================================================================

Question: in ``lane-route-3`` the latest clocks belong to registers behind
a gate across an SRAM pair from them, whose tree the tree builder hangs on
branch points that legalization pushes to the spine's edge. If each gate of
up to 60 registers drives one feed buffer for each group of its registers,
placed at the group's middle, and the tree builder leaves those gates alone,
does the routed spread close?

Inputs: commits 05d42bb and 774540d (``clock_gate_hand_sinks 60`` in the
lane's settings; the groups are those of the leaf split, within 15 um of
their westmost register), on the flow of ``lane-route-3``. The stages up to
the tree were first tried on ``lane-route-3``'s placement at four threads,
in a scratch folder, and then the lane was built by ``make THREADS=7
enc_lane-final`` in a work tree with an empty build folder. Its first ECO
round was stopped after a few minutes and started again by make on commit
a120bcc (the ECO's overflow guard, below). The routed clock spread comes
from the scratch extraction session of ``lane-route-3``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane-route-3``
     - ``lane-gates-1``
   * - the tree stage's own line
     - 19 leaf buffers moved, 20 leaf nets split by 21 feed buffers
     - 101 of 107 register gates with at most 60 sinks drive 130 feed
       buffers; 4 leaf buffers moved, 3 leaf nets split
   * - clock cells, hold buffers after the tree, utilization
     - 1,163; 1,929; 57.3%
     - 884; 1,468; 55.9%
   * - tree balanced at SS on estimates (ps)
     - 284.4 to 362.5, median 310.8
     - 284.1 to 342.8, median 310.4
   * - first global route: setup, hold WNS / TNS (ps)
     - -230.4 / -20,199, -139.6 / -13,932
     - -221.7 / -14,991, -106.5 / -5,535
   * - global route after repair: setup, hold (ps); utilization; stage time
     - -217.7 / -15,723, -131.7 / -4,398; 59.6%; 2,153 s
     - -73.8 / -1,628, -136.4 / -9,241; 57.1%; 1,209 s
   * - detailed route
     - clean after 21 passes, 19,468 at pass 0; 2,155 s
     - clean after 19 passes, 16,635 at pass 0; 1,855 s
   * - clock arrival at SS on routed wires (ps)
     - 336.4 to 564.9, median 365.5, 99% at 507.1
     - 327.6 to 520.8, median 349.4, 99% at 501.8
   * - the same at FF (ps)
     - 211.6 to 391.0, median 235.3, 99% at 350.4
     - 202.4 to 372.6, median 221.7, 99% at 361.5
   * - ECO round 1 before repair: setup, hold (ps)
     - -194.4 / -17,200, -97.2 / -3,196
     - -127.9 / -3,972, -129.9 / -8,004
   * - ECO round 1: cells added, nets routed again
     - 636, 2,457
     - 1,213, 3,678
   * - ECO round 1's incremental global route
     - no overflow
     - overflow 1,445 (M2 134, M3 546, M4 115, M5 476, M6 174; 14 tracks
       at most in one gcell), which stopped the round

Setup gained: at the global route after repair the lane read -73.8 ps
against -217.7 ps, with 2.5 points less utilization. Hold did not: the worst
hold at the first global route was the scan path into
``gen_staging[2].u_x_port.write_data[117]``, clocked 168 ps after its
launch flop, behind a gate at the spine's west edge whose feed buffer for
that group sits in the channel beyond the ``u_stage_x_ram0`` and
``u_stage_x_ram2`` pair. The
latest routed clocks (520.8 ps) are staging registers in the spine, whose
own gate sits beside them, but whose tree of the whole lane crosses the
same SRAM pair twice on the way: from a buffer at the spine's edge to one in
the west channel and back. The first ECO round then needed twice the hold
cells of ``lane-route-3`` and could not route them.

Not kept: commit c1993b9 takes the hand-built trees out of the flow.
``lane-gates-2`` adds a copy of the gate beside each further group.
