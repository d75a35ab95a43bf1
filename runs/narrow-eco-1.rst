narrow-eco-1: the narrow top's three ECO rounds, at three threads
================================================================

Question: does the ECO of ``top-eco-4`` close the narrow top as well? Its
``narrow-route-2`` missed setup by 41.1 ps on the intake's word counter, and
hold by 4.4 ps at FF on six scan inputs.

Inputs: ``narrow-route-2``'s routed database, in the same copied build
folder as ``top-eco-4``, with the files of commit edfad92. It ran
``make REVISION=narrow THREADS=3 enc_top-final``, then ``signoff run
signoff/enc_top-narrow.toml --only timing``. Three threads, not the four of
``make signoff``, since the base top's ECO used four beside it. The figures
are those of this trial alone: a stage's results repeat only at the thread
count that it ran at.

.. list-table::
   :header-rows: 1

   * - round
     - start on the extracted wires: setup / hold (ps)
     - repairs
     - estimate after (ps)
     - route
   * - 1
     - -102.8 / -48.9
     - 2 leaf nets split, 105 port registers behind 47 delay buffers (the worst 46.2 ps from the mean); 1,550 cells added
     - -50.8 / +6.0
     - 4,749 nets; clean, 1,781 s
   * - 2
     - -48.9 / -44.6
     - 6 of 12 failing registers behind 7 delay buffers (3 short of what they needed), Vt swaps and larger cells, mend cells; 83 cells added
     - +0.3 / +4.5, 1 endpoint short
     - 401 nets; clean, 1,055 s
   * - 3
     - -26.3 / -3.9
     - 1 register behind 1 delay buffer, 21 cells added
     - +1.1 / +3.8, 1 endpoint short
     - 120 nets; clean, 911 s

Final stage: setup -9.2 ps, hold +1.0 ps in its own report.

Sign-off (``--only timing``):

* Slack is open: setup -9.2 ps at SS, ``bc_noise[2]$_DFFE_PP_`` to
  ``u_lane0/bc_noise[2]``, 2 of 5,220 endpoints, -10.3 ps in all. Hold
  passes at every corner (+1.0 ps at its worst).
* Electrical, clocks, constrained, sdc, corners, parasitics and exceptions
  pass.

The path into the lane carries 16 hold buffers (0.34 ns at SS) behind its
launch register, for the lane input's hold. The last two wire buffers add
74 and 82 ps on long wires in the narrowed strip. The word counter's miss
and the scan inputs' hold misses are gone. The later-clock step moves only
the registers that end a failing path, not a launch register, so it cannot
help an end at a lane pin.

At four threads
---------------

The same ECO ran again at four threads, the count of ``make signoff``, with
commit 55fe107 (the small-buffer mend of ``top-eco-5``). It started from
the same routed database in a build folder of its own, by ``make
REVISION=narrow THREADS=4 enc_top-final``. Each round's log gave the same
figures to the last digit. The final stage and sign-off's timing also read
setup -9.2 ps into ``u_lane0/bc_noise[2]`` and hold +1.0 ps. The ECO rounds
took 1,418, 657 and 477 s. The mend left one endpoint short in each of the
second and third rounds, as at three threads. Which endpoint that was, and
its setup slack, was not read.
