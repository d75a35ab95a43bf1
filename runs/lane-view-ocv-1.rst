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

A view with the OCV
-------------------

A scratch copy of ``views.tcl`` then read, after ``write_timing_model``,
each input's worst setup and hold slack twice, with the SDC's derates and
with every derate at 1.0, each input timed from the clock's edge at its pin
(``set_input_delay 0``; timed from the budgets' reference, the derate of the
lane's own clock tree up to the reference register came in as well, 35.4 ps
at ``bc_data[2]``), and added the difference to the input's setup and hold
arcs. On the release's lane, over 87 inputs:

.. list-table::
   :header-rows: 1

   * - corner
     - setup at ``bc_data[2]`` (ps)
     - hold at ``bc_data[2]`` (ps)
     - largest, at ``bc_hold`` (ps)
     - mean over the inputs (ps)
   * - SS
     - +20.3
     - +20.8
     - +23.7 / +24.0
     - +18.3 / +18.9
   * - FF
     - +12.2
     - +12.5
     - +14.0 / +14.4
     - +11.0 / +11.4

The base top of ``top-eco-6`` (its final netlist and SPEF) was then timed
in ``sta`` with the top's function SDC, once with the lane views of the
release and once with these, one corner a session:

.. list-table::
   :header-rows: 1

   * - lane view
     - setup at SS (ps)
     - hold at SS (ps)
     - hold at FF (ps)
   * - as written (sign-off reads these)
     - +1.4
     - +6.0
     - +5.3
   * - with the OCV
     - -18.9 at ``u_lane0/bc_data[2]``
     - +6.0
     - -4.0 at ``u_lane2/bc_data[54]``, -25.2 in all

The first row repeats sign-off's figures of ``top-eco-6``. The second is
within 3.2 ps (setup) and 2.0 ps (hold) of that top's flat timing,
-22.1 ps and -6.0 ps at the registers behind the same pins.

The procedure went into the flow with commit 469c852
(``flow/common/view_ocv.tcl``, sourced by ``views.tcl``), for the placed
views and the final views alike. The top's stages all read the lane views,
so the top is built again from synthesis on them (``top-ocv-1``).

Still open:

* The lane's outputs. Their delay arcs are derated at the top as a cell's
  delays, 5% of the whole arc, so their OCV is not lost the same way; but
  flat timing of ``top-eco-6`` reads hold -0.7 ps at SS into
  ``u_merge.data_q[48]$_DFF_P_/D`` from ``u_lane2/res_data[12]``, where the
  top reads +8.5 ps through the view. How the view's output arcs take the
  lane's early and late registers was not read.
* Until a top built on these views is signed off, the top's sign-off
  judges the paths into the lanes about 20 ps (SS) and 12 ps (FF) more
  kindly than the flat netlist, and flat timing (``make flat-timing``) is
  the check that sees it.
