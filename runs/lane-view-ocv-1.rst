lane-view-ocv-1: why the lane's timing view is more generous than the flat netlist
===================================================================================

Question: in ``release-1.0`` the flat timing of the base top failed setup by
22.1 ps at SS at ``u_lane0/beat_data[2]$_DFF_P_/D`` and hold by 6.0 ps at FF
at ``u_lane2/beat_data[54]$_DFF_P_/D``, where the top's sign-off, which
reads each lane through its timing view, passed the same paths. Which part
of the view is short?

Inputs: the release run's build folder (commit edfad92). ``flow/common/views.tcl`` is
unchanged since that commit.

Flat path, as read
------------------

A copy of ``scripts/flat_timing.tcl``, cut after its constraints and ended
with ``report_checks -format full_clock_expanded`` on the two endpoints,
ran in ``sta`` at SS on the release's netlists and SPEF (about six
minutes). Setup path ``bc_data[2]$_DFF_P_`` to
``u_lane0/beat_data[2]$_DFF_P_``:

* Launch clock at the top's register 493.4 ps; 15 hold buffers and four
  wire buffers to the lane pin; data at the register 1,372.5 ps.
* Capture clock: the lane's clock pin follows ``clock_trunk_0`` at
  1,096.7 ps (period included, early delays), the register's clock pin is
  reached at 1,388.2 ps, so 291.5 ps lie inside the lane at the early
  derate of 0.95. Uncertainty -30.0 ps, reconvergence pessimism +15.3 ps
  (the trunk that launch and capture share), setup 23.1 ps. Slack -22.1 ps.
* Inside the lane the data takes about 147 ps from the pin (three hold
  buffers and an input buffer) at the late derate of 1.05.

Hold path at FF, ``bc_data[54]$_DFF_P_`` to ``u_lane2/beat_data[54]$_DFF_P_``:
the launch register is clocked at 290.0 ps, the capture register at
487.3 ps, 197 ps later; slack -6.0 ps.

The view, written three ways
----------------------------

The final views' slow session (``views.tcl`` with ``FLOW_CORNER=slow`` on
``6_final.odb`` and ``6_final.spef`` of the lane) ran three times at two
threads, each writing to a scratch folder: with the lane's SDC as the flow
gives it (``set_driving_cell`` removed), with its ``set_timing_derate``
lines removed as well, and with its ``set_clock_uncertainty`` lines removed
instead. Each wrote the same arcs at ``bc_data[2]`` to the last digit, and
the same as the release's view: hold 184.69 / 191.24 ps, setup -153.60 /
-151.99 ps (rise / fall).

Finding
-------

``write_timing_model`` writes the lane's arcs without the SDC's derates and
without its uncertainty. The top then applies its own derates and
uncertainty to its side of each path, and none to the lane's side, so the
5% OCV inside the lane is lost: for setup, the lane's capture clock tree
(about 300 ps at SS) at the early derate and its input path at the late one,
about 0.05 x (300 + 140) = 22 ps, which matches the 12 to 23 ps by which the
view was found more generous than the flat netlist; for hold the same at
the FF delays. Uncertainty is not lost, since the top's clock carries it.

What follows, not yet done:

* A view that carries the lane's OCV, for example arcs taken from the
  lane's own derated slack on each port (input delay 0 at each pin,
  propagated clock), or a margin at the lane pins in the top's repair of
  about 5% of the lane's inside delays. Either changes the top's inputs
  (views) or its flow, and reruns the top from its floorplan or its ECO.
* Until then the top's sign-off judges the lane-to-top paths about 20 ps
  more kindly than the flat netlist at SS, and flat timing
  (``make flat-timing``) is the check that sees it.
