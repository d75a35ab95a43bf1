top-image-3: make signoff on the clock gate split, stopped before the tops' ECO
=================================================================================

Question: with the ECO's clock leaf split taking the registers of clock nets
that also drive clock gates (commit f2ebe4f), and each top's sign-off run
following the lane's in make signoff (commit 0420507), do the lane and both
top levels of the RTL of commit a571bfc pass a whole make signoff in one new
build folder?

Answer: not yet. The lane was built again from synthesis, repeated every
figure of ``lane-image-4`` and is ``SIGNOFF PASS`` with 28 checks in this
build folder. Neither top level reached the new ECO before the run was
stopped, so ``top-image-2`` (flow of commit e758ecb) stays the last
finished layout of both tops.

Inputs: an empty build folder on a new machine. ``make THREADS=7
ECO_THREADS=8 enc_lane-final`` at commit f2ebe4f (09:47 to 14:34), with
``make REVISION=base THREADS=6 enc_top-synth`` beside it once the lane was
placed, then ``make -j 4 signoff SIGNOFF_CORES=9`` at commit 0420507, which
found the lane made (no stage ran again), ran the lane's sign-off with
``--record`` and started the base top's placement, then both tops side by
side. The stages ran about twice as long as in ``lane-image-4`` and
``top-image-2`` at the same thread counts (the lane took 4 h 46 min, against
2 h 55 min in ``top-image-2``), so at 15:40, when the run was stopped, both
tops were in their detailed route. No top had reached the ECO, the first stage that the change reaches.

The mend
--------

In ``top-image-2`` (narrow) sign-off read a clock slew of 66.2 ps at TT at
``u_merge.busy_q[0]/CLK`` and one more pin, where 60 ps is allowed. The net,
``clonenet_1_clock_reach_0_net``, drives twelve registers and the clock gate
``_10258_``, and the ECO's leaf split and its far-register step took only
nets whose loads are all registers. Both now take the registers of a net
whose other loads are clock gates and leave the gates on the net, so the
registers below a gate keep their clock. A net that clocks a lane or any
other cell is still left whole.

The lane sets a split threshold of 75 ps and has no such net. Its ECO split
no net in round 1 (``FLW-0099``: 0 nets, 0 beside clock gates), as before.
A scratch session on this folder's ``enc_lane/4_cts.odb``, with one clock
gate's clock pin moved onto a leaf net of 12 registers for the trial,
showed both paths. At a threshold of 0 ps the split moved the 12 registers
onto one ``clock_leaf`` buffer and left the gate on the net
(``FLW-0110``). With the threshold above every slew and a far reach of
0.5 um, the far-register step did the same (``FLW-0109`` and
``FLW-0110``). The trial was not run on a top-level
database, since none was routed on this folder's lane.

Lane
----

Every stage figure repeated ``lane-image-4`` (slack at SS with the stage's
parasitics, from FLW-0040). The stages ran about twice as long as there on
this machine, at the same thread counts.

.. list-table::
   :header-rows: 1
   :widths: 20 34 20 26

   * - stage
     - setup / hold (ps)
     - time here
     - time in lane-image-4
   * - placement
     - -99.2 / -14.8
     - 350 s
     - 211 s
   * - clock tree
     - -1.2 / +5.9
     - 550 s
     - 333 s
   * - global route
     - -272.7 / -151.5, then -105.5 / +1.2
     - 2,696 s
     - 1,655 s
   * - detailed route
     - -
     - 4,674 s
     - 2,296 s
   * - ECO round 1
     - -124.9 / -3.8, then hold +6.0
     - 2,491 s
     - 1,266 s
   * - ECO rounds 2 to 5
     - +12.3, +12.2, +12.8, +12.1 / +6.0 each
     - 5,858 s
     - 2,666 s
   * - final
     - +2.1 / +6.1
     - 161 s
     - 91 s

``make signoff`` then ran ``signoff run signoff/enc_lane.toml -j 9
--record --out build/signoff/enc_lane``: ``SIGNOFF PASS`` with 28 checks in
about 41 minutes. It wrote the 13 figures of ``lane-image-4`` again
(setup +2.06 ps, hold +6.09 ps, 27.835 mW, 4,673.6 um2 of cells), so
``runs/signoff.csv`` did not change. The four-state step of make signoff
passed (0 cycles with an unknown control output).

Tops
----

The top's stages before the ECO have the same inputs as in
``top-image-2``, and each figure that they reached repeated it (FLW-0040,
worst over SS and FF).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - stage
     - base setup / hold (ps)
     - narrow setup / hold (ps)
   * - placement
     - +82.7 / -0.9
     - +67.2 / +0.6
   * - clock tree
     - +5.8 / +6.0
     - -1.3 / +5.6
   * - global route
     - -59.2 / -28.3, then -33.4 / -27.8
     - -83.1 / -49.2, then -34.5 / -27.1

Not done
--------

* Neither top level reached the ECO, so the mend has not run at a top, and
  no top sign-off run has read this folder's lane run. The next step is the
  rest of ``make -j 4 signoff``. Where this build folder is kept, it goes
  on from the tops' last finished stage, since a stage is redone only when
  the content of its inputs changes.
* No layout picture is committed for this run: the lane repeated
  ``lane-image-4`` (``lane-image-4.png``), and no top was routed.
* ``make flat-timing``, ``make scan-shift``, ``make targets`` and ``make
  pins`` did not run on new top layouts, since there were none.
