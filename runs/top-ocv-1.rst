top-ocv-1: both tops from synthesis on lane views that carry the lane's OCV (stopped)
====================================================================================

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

The run was stopped in the second ECO round of both tops, for the end of
the session; no final stage, sign-off or flat timing ran on it. Figures of
the stages' own reports (SS setup / hold, ps):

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
     - -134.2 / -24.5, estimate after -49.7 / +6.0
     - -83.9 / -27.2, estimate after -36.1 / +6.0
   * - ECO round 2, on the extracted wires
     - -70.3 / -13.7, estimate after +1.0 / +3.4
     - -60.1 / -40.4, estimate after +3.8 / +6.0

For comparison, release-1.0's base top read -82.3 ps at placement, and
``top-eco-6``'s second round started at -47.7 / -46.3 ps. Which paths
the misses of this run are, and whether any of them enter a lane, was not
read. The build folder is kept for the next session; commit 469c852 is in
the flow, so the next ``make`` builds the tops on these views.
