lane-gates-2: a copy of each small register gate beside its further registers
==============================================================================

Question: ``lane-gates-1`` built the trees of the lane's small register
gates by hand, but a gate still fed a group of its registers across an SRAM
pair, and those registers were the latest routed clocks and the worst hold
misses. If each further group of a gate's registers gets a copy of the gate
beside it, on the same enables, so that only the enables cross the SRAMs
and the tree reaches each copy from its own side, does hold close before
the ECO?

Inputs: commit 91096c3 on ``lane-gates-1``'s flow (``clock_gate_clone 1``
in the lane's settings; the copies are ``clock_gate_clone1`` to
``clock_gate_clone29``, with the ``CLK``, ``ENA`` and ``SE`` nets of their
gate), and commit 84ec21f for the ECO (the same ``flow/common/eco.tcl`` as
commit 3c8df06). The tree stage and the first global route were tried on
``lane-route-3``'s placement at four threads in a scratch folder; then the
lane was built by ``make THREADS=7 enc_lane-final`` in a work tree with an
empty build folder, whose tree stage and first global route repeated the
trial's figures to the tenth. Commit 96d4a3d makes it the flow of the main
line (its flow files are those of commit 84ec21f). The routed clock spread
comes from the scratch extraction session of ``lane-route-3``, with the nets
named like an instance renamed first.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane-route-3``
     - ``lane-gates-1``
     - ``lane-gates-2``
   * - gates and copies
     - 107 gates, the tree builder's trees
     - 101 of 107 gates by hand
     - 29 copies; 130 of 136 gates by hand
   * - clock cells, hold buffers after the tree, utilization
     - 1,163; 1,929; 57.3%
     - 884; 1,468; 55.9%
     - 917; 1,702; 56.3%
   * - tree balanced at SS on estimates (ps)
     - 284.4 to 362.5, median 310.8
     - 284.1 to 342.8, median 310.4
     - 278.9 to 319.9, median 301.4
   * - first global route: setup, hold WNS / TNS (ps)
     - -230.4 / -20,199, -139.6 / -13,932
     - -221.7 / -14,991, -106.5 / -5,535
     - -183.3 / -17,085, -26.9 / -1,660
   * - global route after repair: setup, hold (ps); utilization
     - -217.7 / -15,723, -131.7 / -4,398; 59.6%
     - -73.8 / -1,628, -136.4 / -9,241; 57.1%
     - -157.7 / -2,575, -38.5 / -677; 57.4%
   * - detailed route
     - clean after 21 passes, 19,468 at pass 0; 2,155 s
     - clean after 19 passes, 16,635 at pass 0; 1,855 s
     - clean after 19 passes, 17,190 at pass 0; 1,553 s
   * - clock arrival at SS on routed wires, before the ECO (ps)
     - 336.4 to 564.9, median 365.5, 1% and 99% at 337.0 and 507.1
     - 327.6 to 520.8, median 349.4, 1% and 99% at 328.3 and 501.8
     - 338.7 to 433.3, median 374.0, 1% and 99% at 347.8 and 419.4
   * - the same at FF (ps)
     - 211.6 to 391.0, median 235.3, 99% at 350.4
     - 202.4 to 372.6, median 221.7, 99% at 361.5
     - 226.3 to 293.2, median 248.1, 99% at 290.3
   * - ECO round 1 before repair: setup, hold (ps)
     - -194.4 / -17,200, -97.2 / -3,196
     - -127.9 / -3,972, -129.9 / -8,004
     - -155.6 / -3,984, -35.5 / -632
   * - ECO round 1: leaf splits, cells added, nets routed again, route
     - 3 nets by 8 buffers; 636; 2,457; clean (1,638 s)
     - none; 1,213; 3,678; global route overflowed by 1,445, stopped
     - none; 387; 2,187; clean after 8 passes (987 s)
   * - ECO round 2: before, after the Vt swaps (ps); delay cells; route
     - -224.5, -133.0 after 645 swaps; 42; its route was stopped near 109
       violations at pass 7, after the lane was superseded
     - -
     - -157.5 / -4,788, -51.2 / -361 after 328 swaps; 18; clean after 7
       passes (746 s)
   * - final stage: setup, hold (ps); utilization
     - -
     - -
     - -73.5 / -569, +5.5; 57.8%

The lane's stages took 5,523 s from synthesis to its views at seven
threads (92 minutes by the clock, beside other runs and CI on the same
machine), the shortest lane build so far: the global route needed 1,259 s
against 1,930 s in ``release-1.0-run-1``, and the ECO's two rounds about
1,850 s against about 6,650 s for ``release-1.0-run-1``'s first round and
``lane-eco-3``'s second. The copies keep each gate's registers on its side of the SRAMs, so the
tree's latest clock comes 59 ps after the median at SS on routed wires
(199 ps in ``lane-route-3``), hold repair after the tree and in the ECO
needs fewer cells, and the lane's final views give a clock tree path of
254.3 to 399.9 ps (rising, slow corner; 174.6 to 272.3 ps at the fast
corner) against 259.6 to 747.7 ps for ``lane-eco-3``; views written from the
routed database before the ECO gave 255.0 to 400.6 ps.

The worst setup path left, -73.5 ps at SS on the final stage's parasitics,
runs from ``gen_butterfly[1].u_butterfly.product[1]`` through the modular
reduction, all SLVT, and a result-bus net of 22.4 fF (OA22x2, 8 loads, 49
ps) to ``gen_staging[1].u_x_port.write_data[62]``: logic depth and the
result bus's length, not the clock.

Not yet known: whether sign-off's ``equiv`` check accepts the gate copies as
the synthesised gates' equals (the whole sign-off run below answers it).

Layout picture: ``runs/lane-gates-2.png`` (the final GDS).

Sign-off
--------

``signoff run signoff/enc_lane.toml -j 8 --record`` in the work tree, on
this build. Its first run failed on three pending rows under which nothing
failed any more (routing, ir and clocks) and was otherwise as below; with
those rows taken off, the second run gave::

    SIGNOFF OPEN enc_lane (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures it recorded (``runs/signoff.csv``): setup -73.5 ps at SS (38 of
9,745 endpoints, -0.569 ns in all), hold +5.5 ps at FF and +18.7 ps at SS,
clock slew 52.0 ps at most, port skew 20.3 ps, drop 0.454% (3.18 mV), power
27.4 mW, 4,459 um2 of cells, DRC on 72 of the die's 360 windows without a
marker of a judged rule, LVS, equivalence with the synthesised netlist (with
``scan_en`` at 0), the RTL check (105 of 13,825 compare points on random
cycles), gate-level runs and mutants (86.7% and 85.0%) passing. Electrical:
117 pins over the 320 ps slew limit at SS, the worst 1.146 ns at
``_45448_/A1`` on ``net12421``, a BUFx16f net of 21 pins from the channel
between ``u_stage_x_ram1`` and ``u_stage_x_ram0`` across the
``u_stage_x_ram0`` and ``u_stage_x_ram2`` pair into the spine, and 2 pins
over their capacitance limit, ``gen_staging[2].u_x_port.write_data[76]``
at 60.1 fF and ``_47040_/Y`` at 26.1 fF, both on nets across the same pair.
What those nets carry, and why the ECO's repair left them, was not read.

The lane was built at seven threads; ``make signoff`` builds it at eight, so
a release run will not repeat these figures to the picosecond.
