clock-trees-2: the clock tree of each level
===========================================

These trials chose the tree that the flow now builds at each level. Each ran
the flow's clock-tree stage (``flow/common/cts.tcl``) on the placed database
of its level at four threads. Figures are at SS with placement parasitics,
and hold at both corners, unless a line says otherwise. The top ran on the
lane's views from its clock-tree stage, since the routed lane was not ready.

Lane
----

The lane keeps the tree of the first trials (``lane-cts-trials``): the tree
builder balances the register tree with every clock gate as a plain sink
(``-no_insertion_delay``), and the flow then moves each gate's branch up the
tree or delays it to the median arrival. We tried the tree builder's own
balance in its place.

.. list-table::
   :header-rows: 1

   * - figure
     - flow's balance (kept)
     - tree builder's balance
   * - clock pins before balancing (ps)
     - 209.8 to 410.9, median 309.7
     - 321.5 to 439.3, median 371.9
   * - setup WNS / TNS after repair (ps)
     - -67.8 / -17,741
     - -140.5 / -44,975
   * - hold WNS (ps), hold buffers
     - +5.5, 1,318
     - +4.7, 1,895
   * - at the first global route: setup, hold, skew (ps)
     - -469.3, -92.5, 262 (earlier trial)
     - -307.0, -162.9, 463

The flow's balance adds 371 delay buffers at the root of early branches, which
is a sign of how far apart the gated branches start. At global route the
spread grows: the leaf wires of a gate's tree are longer than the placement
estimate, as in this clock path of ``e1_value[11]``, whose last buffer alone
takes 174 ps::

     6   24.3   39.5  174.4  458.2 ^ clkbuf_2_1__f__25214_/Y (BUFx12f_ASAP7_75t_L)
                85.1   25.3  483.5 ^ e1_value[11]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)

The SRAM clock gates hang on the register tree with a mean lead over their
driving flops of 34 to 65 ps at SS (the smallest single lead 23 ps), and 13 to
37 ps as the smallest lead at FF. Hold at the SRAM inputs is met by repair.

We also loaded the SLVT cells to let repair swap critical cells. Loaded
before the tree, the tree builder stopped with a segmentation fault in
``Resizer::cellWireDelay``; loaded after it, repair swapped no cell
(``RSZ-0051 Resized 315 instances: 315 up, 0 up match, 0 down, 0 VT``), and
the slack was unchanged. The flow stays in LVT.

Top
---

.. list-table::
   :header-rows: 1

   * - figure
     - flow's balance, lanes on a tree of their own
     - tree builder's balance
     - tree builder, then the flow's balance (kept)
   * - register clock pins (ps)
     - 166 to 1,059, median 890
     - 606 to 1,381, about 2,000 at 1,150 to 1,250
     - 1,073 to 1,381, 2,320 at 1,200 to 1,250
   * - lane clock pins (ps)
     - off target by -66 to +1,679
     - 833 to 860
     - 833 to 860
   * - setup WNS (ps)
     - -1,364.9
     - -394.5
     - +6.6
   * - hold WNS (ps), hold buffers
     - -1,536.8, 3,709 (``RSZ-0060 Max buffer count reached``)
     - -148.7, 3,638 (``RSZ-0060``)
     - -92.4, 2,939

The tree builder reads each lane's insertion delay from its Liberty (316 ps
at SS) and clocks the lane pins that much ahead of the registers. Left alone,
it put one clock gate's registers in the west region 150 ps late and others
150 ps early, so the flow balances the top's own branches after it. The
first try of that counted the lanes among the registers (a hardened block's
master is sequential in OpenDB) and delayed their pins to 1,058 to 1,180 ps;
the branches now take registers only, and the nets that feed a lane get no
moved branch.

The -394.5 ps of the second column was the reset port's bounded path: the
port's input delay was taken at the registers' mean clock arrival while
``set_max_delay -ignore_clock_latency`` drops the capture side's latency.
The reset ports now take their input delay at the clock edge.

What is left is hold at FF on scan paths between branches that balance at SS
but lie 160 ps apart at FF, for example::

    689.3 ^ u_ternary_sampler.shift_q[52]$_DFF_P_/CLK
    852.7 ^ u_sequencer.word_count_q[1]$_SDFFE_PP0P_/CLK
    -92.4   slack (VIOLATED)

Repair stops there (``RSZ-0064 Unable to repair all hold checks within
margin``). A global route of this trial took 4 minutes and left setup at
-91.5 ps and hold at -95.8 ps. Hold repair on routed parasitics ran for over
40 minutes at the top without finishing its first pass, so the top repairs
hold at the tree only.

Not done: balancing the branches at FF as well as SS, and a tree of our own
along the south strip as the plan describes.
