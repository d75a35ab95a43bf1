top-ocv-1: both tops from synthesis on lane views that carry the lane's OCV
==========================================================================

Question: with the lane's input checks tightened by the lane's OCV
(commit 469c852, ``lane-view-ocv-1``), where do the tops stand, and does
their ECO close the paths into the lanes?

Inputs: the lane of ``top-eco-6``'s folder (release-1.0's, signed off)
copied into a build folder of its own, with the files of commit 469c852.
make wrote the lane's placed and final views again (the OCV step tightened
up to 23.7 ps of setup and 24.0 ps of hold at SS, 14.0 and 14.4 ps at FF),
then built both tops from synthesis at four threads:
``make REVISION=base THREADS=4 enc_top-place``, then the base and narrow
``enc_top-final`` side by side.

Both makes ran to the end, the final stage and the GDS included (base final
stage at 11:19 UTC on 2026-12-28). An earlier version of this record, written
while the second ECO rounds ran, called the run stopped; it was not. Figures
of the stages' own reports (SS setup / hold, ps):

.. list-table::
   :header-rows: 1

   * - stage
     - base
     - narrow
   * - placement
     - -10.7 / -0.7
     - -154.3 / -0.8
   * - clock tree
     - -16.7 / -0.7
     - -5.7 / +2.7
   * - global route
     - -67.1 / -21.5
     - -19.1 / -40.8
   * - ECO round 1, on the extracted wires
     - -134.2 / -24.5; 1,567 cells added; estimate after -49.7 / +6.0
     - -83.9 / -27.2; 1,424 cells added; estimate after -36.1 / +6.0
   * - ECO round 2
     - -70.3 / -13.7; 128 cells; estimate after +1.0 / +3.4
     - -60.1 / -40.4; 69 cells; estimate after +3.8 / +6.0
   * - ECO round 3
     - -4.6 / +3.6; 3 cells; estimate after +0.9 / +3.6
     - -15.5 / +3.3; 7 cells; estimate after +3.2 / +6.0
   * - ECO round 4
     - +0.9 / +3.5; nothing to repair
     - +3.1 / +5.1; 3 cells; estimate after +3.1 / +6.0
   * - final stage
     - +0.9 / +3.5
     - +3.1 / +5.8

Every ECO route ended with no violation. The four rounds took 83 minutes
(base) and 82 minutes (narrow) at four threads each.

Flat timing
-----------

``make flat-timing`` on these databases (lane views: the hand-off views of
commit 469c852), both revisions:

.. list-table::
   :header-rows: 1

   * - check
     - base
     - narrow
   * - setup, SS
     - -6.9 ps at u_lane0/beat_data[54] (FAIL)
     - -6.2 ps at u_lane0/hold (FAIL)
   * - hold, SS
     - +1.5 ps at u_merge.data_q[59]
     - -5.0 ps at u_merge.data_q[59] (FAIL)
   * - hold, FF
     - +1.1 ps at u_merge.data_q[59]
     - +0.4 ps at u_merge.data_q[59]
   * - shift
     - passes
     - hold -5.0 ps at SS, as in function

The OCV in the views took the misses from top-eco-6's -22.1 ps of setup and
-6.0 ps of FF hold to these. What is left, read from the paths:

* Setup into the lanes. The top reads +0.9 ps at u_lane0/bc_data[54]; flat
  timing reads -6.9 ps at the register behind it. The top's wire brings
  100 ps of slew to that pin, and the top's tree 50 ps of slew to
  u_lane0/core_clk, while the view's checks are timed inside the lane from
  ideal steps at both pins. With the lane's own timing at 100 ps and 50 ps,
  the check is 7.9 ps tighter than the view's (``top-eco-views-1``). Of
  the base top's 528 lane input pins with a slew, 122 see 100 ps or more.
* Hold out of the lanes. The view has one clock-to-output arc for each
  output, the latest. At SS with all derates 1.0, the lane's earliest
  arrival at res_data[5] is 392.7 ps into 3.6 fF and its latest 415.4 ps,
  which the arc follows: the clock's minimum path reaches the register
  13.6 ps before its maximum path. The top read +8.8 ps at u_merge.data_q[59] (narrow),
  flat timing -5.0 ps.

No sign-off ran on these databases. ``top-eco-views-1`` takes them on with
an ECO that times the lanes on views built for these two causes.
