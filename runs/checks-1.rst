checks-1: the project's own checks seen to fail
===============================================

Each check that the project writes was run once on a bad input and failed,
before it was trusted on the design. The bad inputs were scratch copies; none
is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - check
     - bad input
     - what it printed
   * - ``scripts/check_floorplan.tcl``
     - lane settings with ``signal_layers {M2 M7}``
     - ``FAIL routing_layers signal_layers M2-M7, at most M6`` and exit 1
   * - flow stage checks (floorplan)
     - an SDC line naming a pin that does not exist
     - stop on STA-0366
   * - flow stage checks (floorplan)
     - one SRAM placed R180
     - stop on the orientation check
   * - flow stage checks (floorplan)
     - one SRAM's VDD pin disconnected
     - ``1 unconnected supply pin``
   * - ``model/test_enc_model.py``
     - a wrong -q^-1, and sigma 3.3
     - failure and a non-zero exit in both
   * - lane latency assertion
     - schedule tables generated with ``--late-write CROSS``
     - ``written 14 cycles after its read``
   * - lane hazard assertion
     - tables generated with ``--early-end CROSS``
     - the pending-write assertion fired
   * - lane intake assertion
     - a slot beat during ``INTT_Y`` in the unit bench
     - ``lane input overrun``
   * - golden-file check of ``test=workload``
     - a corrupted, then a missing ``golden_ct0.hex``
     - ``BENCH FAIL`` in both
   * - top-level bench
     - 18 faults planted in a behavioural stand-in of the top
     - 17 caught; the one missed (write data cleared by a register port reset) is invisible at the ports of that stand-in

   * - ``make four-state`` (Icarus, no control output of the top unknown after reset)
     - the register port's acknowledge register without its reset
     - ``BENCH FAIL`` and a failing make

On the RTL as committed, ``make four-state`` passes: ``xcheck: 0 cycles with
an unknown control output`` over 20,000 ``core_clk`` cycles, in about seven
minutes.
