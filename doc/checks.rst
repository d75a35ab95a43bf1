Own checks beside sign-off
==========================

The sign-off command judges each level on its own: the lane with its SRAMs,
and the top with six lane views. What it does not measure is covered by short
scripts of ours: timing of the top and its six lanes as one flat design, the
targets of the requirements that no sign-off check reads, a four-state
simulation of the top (``make four-state``) and a scan shift simulation
through every chain (``make scan-shift``). ``make signoff`` runs all of them
after the command. Each script fails, with a non-zero exit, on a missed
target and on anything that it cannot read.

Flat timing
-----------

``scripts/flat_timing.tcl`` runs in OpenSTA (``sta``). It reads the top's
final netlist and the lane's final netlist, so that ``u_lane0`` to
``u_lane5`` are six instances of one netlist module and not the lane's
Liberty view. The top's SPEF is read once and the lane's SPEF once for each
instance (``read_spef -path u_laneK``). The constraints are the top's own
(``constraints/enc_top.func.sdc`` and ``constraints/enc_top.shift.sdc``),
with every clock propagated.

The port budgets in the SDC count from the mean clock arrival at the
registers (``at_mean_arrival``). The top's sign-off reads each lane as a
macro, and a macro's registers are left out of that mean, so the reference is
the mean over the top's own registers. Read flat, the lanes' registers would
join the mean and move the reference, and every input's hold check with it.
In the run record ``eco-1`` the lanes' 22,656 registers were clocked 158 ps
ahead of the top's 2,326 on average at SS, which made the mean 143 ps earlier
and the host inputs' hold 136 ps worse than the top's sign-off found it. The
session therefore reads a copy of the SDC (``MODE.CORNER.sdc`` in the output
folder) in which the mean, and the register nearest to it that serves as the
reference pin, are taken over the registers outside ``u_lane0`` to
``u_lane5``. The log's ``PORT`` lines give that mean, the mean over all
registers for comparison, and the reference pin of each clock.

Each session covers one mode at one corner, which gives four sessions: setup
and hold at SS in ``func`` and ``shift``, and hold at FF in both modes. The
kit's Liberty is read for every Vt flavour that the netlists use, found from
the cell names (LVT only, so far). The SRAM has a typical view only, which
serves both corners, so figures on SRAM paths are estimates.

A session fails on:

* a netlist that is missing or does not link (a cell without Liberty, a lane
  port that the top does not match);
* a missing SPEF, or one that is read with warnings (a net or pin not found);
* a driver with loads whose net has no parasitics or only part of them
  (``report_parasitic_annotation``). Drivers without loads, such as the unused
  bits of an SRAM's read port, are counted and printed but do not fail;
* an SDC that takes no port budget from ``at_mean_arrival``, or that uses
  ``mean_clock_arrival``, whose figure would count the lanes' registers;
* a warning or error while reading the SDC;
* negative setup or hold slack.

Each session writes its log and reports to ``build/flat-timing/REVISION/``:
``MODE.CORNER.log`` with the ``FIGURE`` lines (WNS and TNS) and the worst
endpoint of each clock, ``*.paths.txt`` with the ten worst paths of each
group, ``*.endpoints.txt`` with every endpoint's slack, and
``*.parasitics.txt`` with the annotation report.

::

    make flat-timing                      # base revision, build/enc_*/6_final.*
    make flat-timing REVISION=narrow      # build/enc_*-narrow/6_final.*

The inputs can be named explicitly with ``FLAT_TOP_NETLIST``,
``FLAT_LANE_NETLIST``, ``FLAT_TOP_SPEF`` and ``FLAT_LANE_SPEF``. Without SPEF a
session fails.

Targets
-------

``make targets`` checks the routed databases of both levels
(``build/enc_lane/6_final.odb`` and ``build/enc_top/6_final.odb``, or those of
the narrow revision with ``REVISION=narrow``) in three steps. The floorplan
check of CI (``scripts/check_floorplan.tcl``) runs again on the routed
databases. ``scripts/check_targets.tcl`` then reads the outline, the routed
wires and the cells. Last, the lane's unit bench runs with a monitor
(``scripts/check_targets.sv``) bound into each staging port, and
``scripts/check_targets.py`` reads its figures. Logs are in
``build/targets/REVISION/``. ``TARGETS_STAGE=3_place`` runs the same checks on
the placed databases, where the routed-layer check must fail for lack of
wires.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - target
     - script
     - how it is measured
   * - lane utilization: 50% at the start, narrow revision at most 56%
     - floorplan check
     - Cell area (taps and buffers included, fill left out) over the core less
       the macros and their 1 um halos, at the floorplan database. The base
       revision must lie within 3% of 50%; the narrow revision must not
       exceed 56%. The routed figure is printed as a note.
   * - channels between lanes at most 12 um
     - floorplan check
     - Space between the bounding boxes of neighbouring lanes, west to east.
   * - south strip: 12 um, 9.72 um in the narrow revision
     - floorplan check
     - Height from the core's south edge to the lowest lane. The base
       revision's strip must be at least 12 um and the narrow revision's at
       least 9.72 um, since its lanes stand 3.24 um lower.
   * - outline about 6 to 1
     - ``check_targets.tcl``
     - Die width over die height of the top, within 10% of 6 (5.4 to 6.6).
   * - narrow outline: the top without its north 3 um, the base lane
     - ``check_targets.tcl``
     - With ``REVISION=narrow``, the die is exactly 1,232.712 by 187.08 um at
       the top and 193.752 by 177.12 um in the lane, from the origin.
   * - pin sides
     - floorplan check
     - Every pin of the top lies on its edge (west: clock, reset, slot, entropy
       and scan ports; south: ``ct_*``; north: ``reg_clk``, ``reg_rst_n``,
       ``csr_*``, ``done_irq``, within the west region); a pin of no group
       fails, so nothing can stand on the east edge. Every lane pin lies on
       the lane's south edge.
   * - macro orientation
     - floorplan check
     - SRAMs R0 or MY in the lane, lanes R0 in the top.
   * - routing layers: lane M1 to M6, top M1 to M7
     - ``check_targets.tcl``
     - Every wire and via of every signal and clock net in the routed
       database, at the highest layer it reaches. A database without routed
       wires fails.
   * - SLVT at most 25% of cells
     - ``check_targets.tcl``
     - Cells whose master ends in ``_ASAP7_75t_SL``, out of every instance that
       is neither a macro (SRAM or lane) nor a tap, fill or decap cell, at
       each level. A cell of no known flavour fails. Since every level is held
       to 25%, so is the whole design.
   * - staging read to write-back at most 13 cycles
     - ``check_targets.sv``, ``check_targets.py``
     - The lane's unit bench (two ciphertexts for each of two moduli) runs with
       a monitor in each of the six staging ports. It records the cycle of
       every engine read of a word and, at that word's write, the cycles
       since. The worst figure over all ports must be at most 13, every port
       must have written, every write must follow a read, and the bench must
       print ``BENCH PASS``. The lane's own assertion checks the same limit
       in every bench run; the monitor gives the figure.

Pins
----

The narrow revision must keep every west, south and east pin of the top
exactly where the base revision has it, and move the north pins down with the
edge. ``scripts/check_pins.py`` runs in OpenROAD's Python (``openroad
-python``) on the top's database of each revision and checks that the narrow
die is the base die less 3 um at the north; that both have the same signal
ports; that every west, south and east pin has exactly the base revision's
shapes and layers; that every north pin has the base revision's shapes moved
3 um down, so the same layer, width and x; and that the north pins run west to
east in the base revision's order. A pin that touches no edge, or two, fails.
The lane's pins are held by its own sign-off configuration, whose frozen check
compares their shapes.

::

    make pins                         # build/enc_top/6_final.odb against build/enc_top-narrow/6_final.odb
    make pins PINS_STAGE=2_floorplan  # the floorplans

``PINS_BASE`` and ``PINS_NARROW`` name other databases. The log is in
``build/pins/``.

Sign-off run
------------

``make signoff`` builds the lane (``enc_lane-final`` at eight threads), the
base top's placement, and then both top levels to GDS (``enc_top-final`` with
``REVISION=base`` and ``REVISION=narrow``, four threads each). It runs
``signoff run`` on every configuration in ``signoff/`` with its own output
folder (``build/signoff/NAME``), and flat timing, the targets and
``make scan-shift`` for both revisions, ``make pins`` and ``make
four-state``. Each of these is a target of its own, so that ``make -j 4
signoff`` runs the two top levels, their sign-off runs and their checks side
by side. Every step runs even when an earlier one failed. The target fails at
the end, naming each failed step, if a step failed or a verdict of the
command is anything but ``SIGNOFF PASS``. The whole run takes hours and has
not yet been made.

Seen to fail
------------

Each check was run once on a bad input. The bad inputs are kept as make
targets, which are expected to fail.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - check
     - bad input
     - what it printed
   * - flat timing
     - ``make flat-timing-bad``: the functional SDC with ``core_clk`` at 100 ps
     - ``FAIL negative slack in func at slow``
   * - flat timing
     - the lane's SPEF named as a file that does not exist
       (``FLAT_LANE_SPEF=missing.spef``)
     - ``FAIL SPEF of u_lane0 missing`` for each of the six instances
   * - flat timing
     - a lane netlist with one cell renamed to a master that does not exist
     - ``FAIL netlist link: ... module BUFx2_NOSUCH_ASAP7_75t_L not found``
   * - flat timing
     - SPEF estimated from placement, in which 2,094 drivers of the lanes'
       clock tree are only partly annotated
     - ``FAIL nets without full parasitics``
   * - targets
     - ``make targets-bad``: a copy of the lane database with ``bc_valid``
       moved to the north edge, ``u_stage_x_ram0`` turned R180, a wire of
       ``bc_valid`` on M7 and every third standard cell swapped to SLVT
       (``scripts/check_targets.bad.tcl``)
     - ``FAIL pin_sides 1 pins off their edge bc_valid``,
       ``FAIL macro_orientation``, ``FAIL routed_layers 1 routed nets up to
       M7``, ``FAIL slvt_share ... 33.3%``
   * - pins
     - ``make pins-bad``: a copy of the narrow top with ``slot_valid`` one
       track north, ``ct_tvalid`` one track east, and ``csr_req`` and
       ``csr_ack`` swapped (``scripts/check_pins.bad.py``)
     - ``FAIL west_shapes ... moved: ['slot_valid']``, ``FAIL south_shapes
       ... moved: ['ct_tvalid']``, ``FAIL north_shapes ... moved:
       ['csr_ack', 'csr_req']``, ``FAIL north_order ... first difference at
       2: csr_req against csr_ack``
   * - floorplan check, narrow strip
     - ``make floorplan-bad``: a copy of the placed narrow top with
       ``u_lane3`` two rows (0.54 um) further south
       (``scripts/check_floorplan.bad.tcl``)
     - ``FAIL south_strip 9.180 um in the narrow revision, at least 9.72``,
       and ``FAIL macro_keepout`` for the 276 cells now inside the lane's halo
   * - targets (latency)
     - in the same target, schedule tables generated with
       ``tools/lane_schedule.py --late-write CROSS``
     - ``FAIL latency gen_staging[0].u_x_port: worst 14 cycles``, and the
       lane's assertion fired as well

What was run
------------

The scripts were first run on what the flow had built while they were
written, and then on the final databases of the base revision
(``lane-route-1`` and ``top-route-1``). The runs on the routed narrow top
(``narrow-route-1``) are listed last.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - run
     - inputs
     - result
   * - ``make flat-timing``
     - final netlists and extracted SPEF of both levels, base revision
     - Failed on negative slack in all four sessions, with every loaded net
       annotated. ``func`` at SS: setup -337.8 ps inside a lane (the
       butterfly's result into the crossbar, as in the lane's own run), hold
       -238.5 ps at ``entropy_word[30]`` from the host port. ``func`` at FF:
       hold -154.6 ps on the same ports, and -0.7 ps on a ``reg_clk`` register.
       ``shift`` at SS: setup +734.5 ps, hold -224.4 ps at ``ct_tlast``;
       at FF, hold -128.9 ps. About 3 minutes a session.
   * - ``make targets``
     - final databases, base revision
     - Every target met: routed layers up to M6 in the lane and M7 at the
       top, no SLVT among 33,993 cells in the lane and 14,363 at the top, outline 6.49 to 1,
       channels 7.99 um, staging latency 13 cycles at the worst port. The
       lane is at 59.1% once routed.
   * - ``make scan-shift``
     - final netlists, base revision
     - Passed: the lane's four chains (939 to 940 flops) and the top's 28
       chains, 24,936 flops in all, the longest 940. 95 s.
   * - ``make targets TARGETS_STAGE=3_place``
     - placed lane and top, base revision
     - Lane utilization 48.6% at the floorplan and 52.3% placed, 52.4%
       expected for the narrow revision. Channels 7.99 um, outline 6.49 to 1,
       pins and orientations as planned. No SLVT among 29,465 cells in the
       lane and 7,877 in the top. Staging latency 13 cycles on the middle
       SRAMs of both gangs, 12 and 11 on the others. Failed, as it must, on
       the routed layers alone. 16 s, most of it the bench.
   * - floorplan check, narrow revision
     - the narrow lane after its clock tree
     - 52.7% at the floorplan, at most 56%: met.
   * - ``make targets-bad TARGETS_STAGE=3_place``
     - the spoiled copy of the placed lane and the late schedule
     - Every spoiled target failed, as listed above. 17 s.
   * - ``make flat-timing``, first inputs
     - netlists written from the placed top and from the lane after its
       clock tree, SPEF estimated from placement
     - Every step ran, in 58 s (FF) to 130 s (SS) and up to 3 GB a session,
       6 min 43 s for the four. It failed, as it must on these inputs: the
       top had no clock tree, so its propagated clock arrived about 6.4 ns
       late. The estimated SPEF gives a clock net the name of its buffer,
       which leaves 2,094 drivers of the lanes' clock trees partly annotated.
   * - ``make flat-timing``, second inputs
     - netlists and SPEF estimated from placement, written from both levels
       after clock tree and global route
     - 4 min 48 s for the four sessions. Setup at SS in ``func`` -178.7 ps
       (TNS -125.9 ns), worst at ``u_lane5/noise[3]`` from the top's
       ``bc_noise`` register: 486 ps of wire from the strip into the lane,
       then seven hold buffers at the lane's input. Hold -100.7 ps at SS and
       -88.0 ps at FF in ``func``, -72.8 ps at FF in ``shift``, all on the
       top's scan inputs. The clocks are partly annotated here (2,763
       drivers), so these figures only point at where to look. Setup in
       ``shift`` -5,307.5 ps from ``scan_in[27]`` to the ``reg_clk`` reset
       synchroniser, and a miss from ``done_irq`` to ``scan_out[27]``: the
       shift SDC times the ports of the ``reg_clk`` chain against
       ``core_clk``, so their 5 ns scan budget falls inside the 1 ns bound on
       crossings between the clocks.

   * - ``make pins`` with ``PINS_BASE`` and ``PINS_NARROW``
     - the base top's floorplan against the narrow top's floorplan of
       ``narrow-floorplan-1`` (the base lanes 3.24 um south)
     - Every pin kept: 193 west, 131 south, none east, and 82 north pins 3 um
       lower in their order.
   * - ``check_targets.tcl`` with ``FLOW_REVISION=narrow``
     - placed databases: the narrow top of ``narrow-floorplan-1``, the base
       top, the base lane and the plan's 174.12 um lane
     - Narrow outline met on the narrow top and the base lane, and failed, as
       it must, on the base top (190.08 um) and on the 174.12 um lane. The
       narrow top is 6.59 to 1.
   * - ``make REVISION=narrow targets``
     - final databases of ``narrow-route-1`` and of the base lane
     - Every target met but the top's ``power_layers``, since the top's grid
       has M6 and M7 straps (``top-grid-1``) that the floorplan check does not
       allow. Narrow outline 1,232.712 by 187.08 um, strip 9.720 um, routed
       layers up to M7, 1.7% SLVT at the top, lane 49.1% at the floorplan,
       staging latency 13 cycles. 42 s.
   * - ``make REVISION=narrow pins``
     - final databases of ``narrow-route-1`` and of the base top of the same
       netlist
     - Every pin kept.
   * - ``make floorplan-bad``
     - the spoiled copy of the placed narrow top of ``narrow-route-1``
     - Failed on the strip as listed above, and on ``power_layers``.
   * - ``make REVISION=narrow scan-shift``
     - final netlists of ``narrow-route-1`` and of the base lane
     - Passed: 28 chains, 24,984 flops, the longest 942. 95 s.
   * - ``make REVISION=narrow flat-timing``
     - final netlists and SPEF of ``narrow-route-1`` and of the base lane
     - Failed in all four sessions. ``func`` at SS: setup -227.1 ps and hold
       -141.4 ps, both inside ``u_lane0`` as in the lane's own run; at FF,
       hold -159.5 ps at the same lane register. ``shift``: setup +3.6 ps,
       hold -131.8 ps at SS and -81.7 ps at FF at ``u_merge.valid_q[0]``.
       About 2 minutes a session.

A check of the merge of the top's and the lane's SPEF across a lane port, on
``res_valid`` of ``u_lane0`` with the first inputs, found 7.77 fF of wire on
the net, the sum of its top and lane parts, so paths across the boundary see
both.

The narrow revision keeps the base revision's width of 1,232.712 um and loses
3 um of height, so its outline is 1,232.712 by 187.08 um, 6.59 to 1, just
inside the check's 6.6.

Lane equivalence across a change
--------------------------------

A change of the lane's RTL that must keep every cycle, such as the key and
plaintext twiddle picks, is proven equal to the RTL before it with
``make lane-equiv EQUIV_REF=COMMIT`` (``scripts/lane_equiv.sh``). Both
versions are read with their modules renamed, the SRAMs and clock gates as
black boxes, and Yosys's ``equiv_make``, ``equiv_simple -seq 3`` and
``equiv_induct -seq 3`` must prove every equivalence cell. The script fails
on any unproven cell and on a log without a verdict. ``make lane-equiv-bad``
gives the plaintext twiddle pick's position register a wrong value and must
fail with unproven cells.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - run
     - result
   * - ``make lane-equiv EQUIV_REF=5a3713f`` at commit 8ec2a63
     - proven: 24,604 equivalence cells, in 18 minutes on a loaded machine
   * - ``make lane-equiv-bad EQUIV_REF=5a3713f``
     - failed as it must: 111 cells unproven
