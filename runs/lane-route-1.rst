lane-route-1: the lane's first pass to GDS
==========================================

The base lane went from placement through the clock tree, global route with
repair, detailed route, fill and stream-out with ``make enc_lane-final`` at
eight threads (four up to global route), on the flow of this commit. Slack is
at SS with 5% OCV and the clock uncertainty; hold is the worse of SS and FF.

Placement
---------

The first trial of the flow past placement found the scan enable unbuffered:
sign-off's functional mode holds it at 0, so repair passed over a net of
3,884 pins, whose slew the global-route report gave as 44 ns::

    gen_twiddle_ports[1].u_plain_port.chip_enable$_SDFF_PN0_/SE  320.00 44030.25 -43710.25 (VIOLATED)

The flow now leaves the scan controls free, with an input delay at the mean
clock arrival and their setup checks dropped (they switch only in shift,
which sign-off times at 10 ns), so repair buffers the net and hold repair
covers the shift paths. Synthesis also left a tie cell and four buffers on
the unstitched scan outputs, which stitching now removes. Placement then gave
setup -78.0 ps, hold -17.5 ps and 52.3% utilization.

Clock tree and global route
---------------------------

The tree is the one that ``clock-trees-2`` kept. Its SRAM clocks lead their
driving flops by 34 to 65 ps on average at SS.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold WNS (ps)
     - utilization
   * - clock tree (1,318 hold buffers)
     - -67.8 / -17,741
     - +5.5
     - 57.0%
   * - first global route
     - -469.3 / -58,549
     - -92.5
     -
   * - after repair on its parasitics
     - -82.4
     - -
     -
   * - second global route, zero overflow
     - -301.0 / -55,316
     - -115.3
     - 59.1%

Global route needs 21 to 45 extra passes to clear its overflow, since over
the SRAMs only M5 and M6 are left. The first route's worst paths were long
nets behind weak gates (640 ps slew into ``gen_staging[1].u_x_port.address[7]``),
which repair buffered. The second route moved nets again, and what remains
are two kinds of path:

* the butterfly's result into the crossbar, about 1,000 ps of logic between
  ``gen_butterfly[1].u_butterfly.product[1]`` and ``u_crossbar.middle[262]``
  (-301.0 ps). A register stage here would break the 13-cycle latency, so this
  is left to the placement and the Vt mix;
* hold between gated branches whose leaf wires came out longer than the
  placement estimate, such as ``u_crossbar.middle[81]`` (clock at 303.6 ps) to
  ``u_crossbar.middle[189]`` (483.2 ps), -115.3 ps.

Detailed route
--------------

The detailed router's violations by pass, in two runs from the same global
route at eight threads:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - violations
     - 35,158
     - 17,984
     - 17,995
     - 9,479
     - 7,575
     - 6,753
     - 5,736
     - 5,422
     - 5,094
     - 4,840
     - 3,687
     - 2,878
     - 2,124

After the first pass most violations were on M2 and M3 (eolKeepOut 7,269 and
3,619, shorts 3,615 and 2,686), where the channels between the SRAMs hold the
word registers at high density. The run with 64 passes fell by a fifth to a
quarter a pass from pass 8 on, at 5 to 12 minutes a pass, which would not have
left time for the top and sign-off. It was stopped after pass 13, and the
first full pass stops after pass 8 (``route_end_iteration`` 8) with 5,094
violations.

Final stage and sign-off
------------------------

The flow's own report after fill and extraction gave setup -337.6 ps and hold
-128.8 ps at 59.1% utilization. Its first extraction was read with warnings
(``STA-1652 ... pin clock_feed11237:20 not found``): ``insert_buffer`` had
given a clock buffer and its net one name, so a SPEF reader took the net's
nodes for pins. The final stage now renames such nets before it writes the
database, and the SPEF reads clean.

``signoff run signoff/enc_lane.toml -j 6`` on this database took 28 minutes:

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, design, bench, coverage, mutants, size, equiv, rtl, crossings,
       placement, macros, grid, power (28.1 mW), corners, parasitics, sdc,
       constrained, exceptions, goals (die area 34,317 um2)
   * - open
     - slack, clocks, electrical, routing, drc, lvs, ir, gatesim, structure,
       record
   * - not applicable
     - antenna (the kit has no antenna rules), frozen, rebuilt, levels,
       faults

The open items, in the tool's words::

    fail setup/func/SS: -0.33763 ns (at least 0), gen_butterfly[1].u_butterfly.product[1]$_DFF_P_/QN to u_crossbar.middle[262]$_DFF_P_/D; 1237 of 9700 endpoints miss
    fail hold/func/FF: -0.12545 ns (at least 0), u_crossbar.middle[81]$_DFF_P_/QN to u_crossbar.middle[189]$_DFF_P_/SI; 156 of 9700 endpoints miss
    fail slew/func/TT: 194.62 ps (at most 60), e1_value[5]$_SDFF_PN0_/CLK; 13 of 3759 pins over
    fail port_skew/func/FF/core_clk: 0.053681 ns (at most 0.05), res_data[13]$_SDFFE_PN0P_/CLK at 0.2802, mean 0.2265
    fail slew/func/SS: 262 pins over; worst _36625_/A3 0.7614 ns (at most 0.32)
    fail drop/VDD: 0.71486 % (at most 0.6), 5 mV at clkbuf_4_11_0_core_clk_pin10808 (47.844, 9.45)
    fail shorts: 114 shorts: _16389_ to bc_data[13], VDD to VSS to _00820_ to _00888_, ...
    fail rule/M4.S.2: 170 of 'Min. horizontal spacing between M4 : 40nm' at (100.98, 57.85) in enc_lane, ...
    fail synth/test=workload,seed=1: fails from seed1, seed3, ones: BENCH FAIL: 2 errors, after: ERROR at 5.500 ns: ciphertext beat 000001f9e438a8d6155ef736dae713d6 with no beat expected

The routing, DRC and LVS misses all lie in the spine and the band above it
(x 92 to 105 um, y 41 to 60 um), where the I/O registers, both butterflies and
the crossbar meet the staging channels' buses. The structure item was six
unread bits of ``bc_data`` above the lane mask, now listed with their reason.
A second whole run (``--record``, 40 minutes at four cores) on the same
database then passed 20 checks, structure among them, and wrote the lane's
figures to ``runs/signoff.csv``; the other open items were as above.

The gate-level runs fail from random and all-ones start states only, with
a beat at 1.5 to 5.5 ns, the first clock edges. Only the logs were read, not
the waveforms. The likely cause is a lane result register that starts valid
and reaches the port before the core reset has passed its two synchroniser
flops and the reset pipeline; the RTL bench starts from zeros and cannot see
it. The specification says
that the ports are idle while the logic is in reset, but not what they show
in the cycles before the reset reaches the logic.

Next, in this order: room for the spine (a wider spine or the butterflies
in the band), the gated branches' leaf wires (a per-corner balance, or
buffers ahead of the long leaves), SLVT for the butterfly's result path, and
the reset window in the specification and the bench.
