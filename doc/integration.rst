Damani-ENC integration notes
============================

Damani-ENC is delivered as one hard block, ``enc_top``, which holds its own
logic and six placed copies of the hardened residue lane ``enc_lane``. The
block is placed in R0 between the decrypt engine to the north and the DMA
fabric to the south. Its signal routing stays on M1 to M7 inside the outline,
and its supply grid is on M8 and M9 over the whole outline, so the chip can
route nothing over the block and must join its supply at the M9 straps. The
origin of every coordinate below is the lower left corner of the die, which is
also the core.

There are two revisions with the same netlist and ports. The narrow revision
gives the north 3 um to the decrypt engine:

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - revision
     - outline (um)
     - difference
   * - base
     - 1,232.712 by 190.08
     - as fixed at RTL freeze
   * - narrow
     - 1,232.712 by 187.08
     - north edge 3 um lower; north pins 3 um lower at the same x; every other pin unchanged; the same lanes, 3.24 um further south

Neither revision is signed off at the top level. The lane is. Release 1.0
(commit edfad92) was built and judged by one whole ``make signoff`` from a
clean checkout (``release-1.0`` in the run records). The lane gives SIGNOFF
PASS. The base top misses hold by 1.5 ps at FF at one endpoint, and the
narrow top misses setup by 9.2 ps at SS at one lane pin. Every other check of
either top passes, apart from DRC (8 and 10 markers of one M5 spacing rule on
the south edge, under the pending list) and the record check, which compares
with the figures of earlier runs.
The open items stand in the sign-off pending list. The figures below come
from the release run unless another run is named. The views that a chip
integration would take are therefore those of a signed-off lane inside tops
that are not.

Pins
----

Every signal pin is a rectangle that reaches 0.3 um into the block from the
die edge, 0.024 um wide, on a routing track of its layer. Buses run from bit 0
upwards, in the direction given.

.. list-table::
   :header-rows: 1
   :widths: 8 8 30 54

   * - edge
     - layer
     - position of the pin centre line
     - ports in order
   * - west
     - M4
     - y = 3.996 to 77.724 um, pitch 0.384 um, south to north
     - ``scan_out[27:0]``, ``scan_in[27:0]``, ``scan_mode``, ``scan_en``,
       ``core_rst_n``, ``core_clk`` (y = 26.652), ``slot_valid``,
       ``slot_ready``, ``slot_last``, ``slot_data[63:0]``, ``ent_valid``,
       ``ent_ready``, ``ent_data[63:0]``
   * - south
     - M5
     - x = 603.900 to 628.860 um, pitch 0.192 um, west to east
     - ``ct_tvalid``, ``ct_tready``, ``ct_tlast``, ``ct_tdata[127:0]``
   * - north
     - M5
     - x = 2.988 to 22.428 um, pitch 0.24 um, west to east
     - ``reg_clk``, ``reg_rst_n``, ``csr_req``, ``csr_ack``, ``csr_we``,
       ``csr_addr[11:0]``, ``csr_wdata[31:0]``, ``csr_rdata[31:0]``,
       ``done_irq``
   * - east
     - none
     -
     -

That is 406 signal pins: 193 west, 131 south and 82 north. The positions are
those of the base database of ``top-route-1``, made by
``flow/enc_top/pins.tcl`` from the pin groups in the top's settings. In the
narrow revision the north pins end at y = 187.08 um instead of 190.08 um, and
``make pins`` compares every pin of the two revisions' databases (the
project's checks document, section Pins). It passed on the final databases
of ``narrow-route-1`` and of the base top built with it.

The base layout still has 27 shorts between west M4 pins and the first VSS
strap's via landings at the die edge (``top-route-1``). Their fix moves the
strap or shortens the pins, so the west pins may still change in length,
though not in position.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - port
     - edge
     - requirement
   * - ``core_clk``
     - west
     - 1.0 GHz; 100 MHz in scan shift
   * - ``reg_clk``
     - north
     - 200 MHz, asynchronous to ``core_clk``; 100 MHz in scan shift
   * - ``core_rst_n``
     - west
     - active low, at least 32 ``core_clk`` cycles with ``core_clk`` running
   * - ``reg_rst_n``
     - north
     - active low, at least 8 ``reg_clk`` cycles with ``reg_clk`` running

Either clock may run slower than its rated frequency, in any ratio to the
other.

Both resets may be asserted and released at any time relative to their clock.
Each is sampled by a two-flop synchroniser without an asynchronous clear, so
the block resets only while its clock runs. The wire from each reset port to
its first synchroniser flop is bounded to 1 ns. The interface document, section
Resets, gives what each reset does alone.

The clock trees start at the pins. At SS the top's registers see
``core_clk`` about 655 ps after the pin (mean 655.5 ps in ``release-1.0``,
665.4 ps in its narrow top), and a lane's own tree adds 370 to 392 ps inside
the lane's pin (the lane's slow view of ``release-1.0``). The chip's tree must therefore reach ``core_clk`` of
Damani-ENC about that much earlier than the registers that it talks to, or the
port budgets below must be met with that latency counted. The hand-off
Liberty carries it.

Port budgets
------------

Sign-off holds each port to the budget below, counted from the mean clock
arrival at the block's registers, with every input driven by a
``BUFx2_ASAP7_75t_L`` and every output loaded with 10 fF. The chip side owns
the rest of the period.

.. list-table::
   :header-rows: 1
   :widths: 36 14 16 34

   * - ports
     - clock
     - inside the block
     - outside, in functional mode
   * - ``slot_*``, ``ent_*``
     - ``core_clk``
     - 500 ps
     - 500 ps, host interface
   * - ``ct_*``
     - ``core_clk``
     - 550 ps
     - 450 ps, DMA fabric
   * - ``csr_*``, ``done_irq``
     - ``reg_clk``
     - 3.0 ns
     - 2.0 ns, register port
   * - ``scan_in[26:0]``, ``scan_out[26:0]``
     - ``core_clk``
     - 5.0 ns in shift
     - 5.0 ns in shift, hold only in function
   * - ``scan_in[27]``, ``scan_out[27]``
     - ``reg_clk``
     - 5.0 ns in shift
     - 5.0 ns in shift, hold only in function
   * - ``core_rst_n``, ``reg_rst_n``
     - own clock
     - 1.0 ns to the first synchroniser flop
     - any arrival
   * - ``scan_en``, ``scan_mode``
     - static
     - held at 0 in function, at 1 in shift
     - set by the tester

In scan shift every interface keeps its functional budget. The shortest delay
outside the block is 0 ps on every port, counted from the same mean arrival,
so the block meets hold at its ports on its own.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, at the kit's 0.7 V. Its
pins are the M9 straps of the top's grid: 246 for each net, 1.6 um wide and
vertical, over the whole height of the block at a pitch of 5 um (``VSS``
centre lines at x = 2.0 um plus multiples of 5 um, ``VDD`` 2 um east of
them). Under them the top has M8 straps (1.6 um wide, horizontal, 5.4 um
pitch for each net), M5 straps and the M1 and M2 rails, and one stack of vias
from M9 down to each lane's M6 pin at every crossing of the same net. The
lane's supply pins are its M6 straps (horizontal, 0.288 um wide, 5.4 um
pitch). M6 and M7 have no supply straps at the top, only the 0.168 um square
pads of those stacks and narrow pads of the M5 to M8 stacks.

The requirement allows a static drop of 2% of the supply on each rail inside
the block. The block shares it between its levels, because their drops add:

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - level
     - share
     - measured
   * - top, from the bumps to the cells and to the lanes' M6 pins
     - 1.4%
     - 0.43% on ``VDD`` and 0.72% on ``VSS`` in the base revision, 0.42% and 0.97% in the narrow one, with each lane at its own run's 27.26 mW (``release-1.0``)
   * - lane, from its M6 pins to its cells
     - 0.6%
     - 0.421% on ``VDD`` and 0.437% on ``VSS`` (``lane-route-4``'s whole sign-off run; ``lane-route-1`` had 0.71% and 0.78%)

The chip's bumps must deliver the supply to the block's M9 straps without
taking from the block's 2%. Sign-off feeds each net at points on the M9 straps
under 16 um bump pads on a 50 um pitch, ``VDD`` and ``VSS`` alternating, as
the specification plans; ``flow/enc_top/bumps.py`` prints those points for
the sign-off configuration from the M9 strap settings. The bump rows end at
y = 178.04 um, so the narrow revision is fed at the same points. A chip whose
bumps lie elsewhere must check the drop again.

The block draws 168.1 mW in the testbench's sustained workload at TT, with
each lane at 27.26 mW and each SRAM counted with the required 0.5 mW
(``release-1.0``, sign-off power with the lanes' recorded figures).

Scan
----

Every flop is a scan flop. There are 28 chains, each from ``scan_in[k]`` to
``scan_out[k]``, shifted with ``scan_en`` at 1 and ``scan_mode`` at 1, both
clocks at 100 MHz. In function both are held at 0. ``scan_mode`` also drives
the reset pipelines straight from the reset ports.

.. list-table::
   :header-rows: 1
   :widths: 24 16 20 40

   * - chains
     - clock
     - flops a chain
     - where
   * - ``4i`` to ``4i + 3``
     - ``core_clk``
     - 941 to 942
     - through lane ``u_lane<i>``, i = 0 to 5
   * - 24, 25, 26
     - ``core_clk``
     - 776, 776, 774
     - the top's own flops
   * - 27
     - ``reg_clk``
     - 56
     - the register port's ``reg_clk`` side

The chain lengths are those of the release run's final netlists
(``release-1.0``), 24,984 flops in all, and ``make scan-shift`` flushed every
chain on them in both revisions. The base revision
stitches the top's own chains by placement. The narrow revision copies them
from the base placement flop by flop, and the lanes are the same in both, so
both revisions have the same chains in the same order and one set of test
patterns serves both.

Views
-----

``make handoff`` builds the views of both levels for the revision that
``REVISION`` names (``base`` by default) in ``build/handoff/REVISION``, and
``make handoff-all`` builds both revisions. They are build results and are not
kept in the repository. Each level's views come from its final database,
which ``make`` rebuilds from the committed flow if it is out of date.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - how it is made
   * - ``NAME.gds``
     - The final DEF streamed with the kit's cell layouts by
       ``flow/common/gds.py``. The SRAMs are empty cells, since the kit has
       no layout for them, and the top holds the lane's GDS.
   * - ``NAME.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database:
       the pins, and every routing layer that the block uses as an
       obstruction over the whole outline.
   * - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - ``write_timing_model`` on the final database with its extracted SPEF,
       one corner a session (SS, TT and FF), from the functional SDC without
       its driving cells, which the model would otherwise count into every
       arc. Timing only, without power.
   * - ``NAME.v``
     - The final netlist, without fill and tap cells.
   * - ``NAME.spef``
     - ``extract_parasitics`` on the final database. ASAP7 has one set of
       extraction rules, so this one file serves every corner.
   * - ``NAME.func.sdc``, ``NAME.shift.sdc``
     - The constraints of each mode, read on the final database and written
       back by ``write_sdc`` (``flow/common/mode_sdc.tcl``). The port budgets
       come out with ``-reference_pin`` at a register's clock pin, because
       they count from the mean clock arrival.

Estimated and not checked
-------------------------

* The SRAM has a typical view only. Every figure on a path through an SRAM, at
  both levels and in every Liberty view, is therefore an estimate, with 10%
  derates on the SRAM's delays and checks in place of real corners.
* The Liberty views are timing models of the final layout. Sign-off does not
  compare them with the layout, and the project's flat timing of the top with
  its six lanes (``make flat-timing``) is the only check that they agree. In
  the release run it failed in both revisions: setup -22.1 ps (-43.3 ps
  narrow) and hold -6.0 ps at FF at the lanes' intake registers behind the
  lane pins. Since commit 469c852 the views carry the lane's OCV on their
  input checks (``runs/lane-view-ocv-1.rst``). They are still optimistic in
  two ways that a chip's own timing of the block must allow for
  (``runs/top-ocv-1.rst``): each input check is one value, timed from ideal
  steps at the pin and at the clock pin (at 100 ps of slew on the pin and
  50 ps on the clock, 7.9 ps tighter at u_lane0/bc_data[54]), and each output
  has one clock-to-output arc, the latest (the earliest arrival at
  res_data[5] is 13.6 ps earlier at SS with derates at 1.0). The top's own
  ECO times the lanes on ECO views built for both (``flow/common/eco_views.tcl``,
  ``runs/top-eco-views-1.rst``), which are not hand-off views.
* The current density in the straps and the power of a workload other than
  the testbench's sustained run were not measured.
* DRC and LVS are those of sign-off, in the release run. The lane passes
  both (DRC on 72 of its 360 windows, as sign-off draws them), and both tops
  pass LVS. The tops' DRC, on 496 and 472 windows, fails one judged rule,
  M5.S.2, with 8 and 10 markers on the south edge near x = 617 to 629 um.
* Antennas are not checked, since the kit has no antenna rules.
* ``make handoff-all`` ran in the release run's build folder after
  ``make signoff`` (commit edfad92, four threads, about 10 minutes). It gave all 18
  files of each revision. Nothing checks the views against the layout but
  flat timing.
