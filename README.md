# Damani-ENC

Damani-ENC is the BFV encode-and-encrypt engine of a client FHE accelerator,
built in the ASAP7 kit at 1.0 GHz. It takes a vector of 4,096 plaintext slots
modulo t = 65537 and an entropy stream, and returns the ciphertext (c0, c1) in
evaluation form as six residues of up to 18 bits on a 128-bit AXI4-Stream
port. The block is a top level, `enc_top`, and six identical residue lanes,
`enc_lane`, each with two Montgomery butterflies and 17 SRAMs (102 in all).
The lane is hardened once and placed six times.

![Routed block](runs/top-route-3.png)

The routed block of run `top-route-3`, 1,232.712 by 190.08 um: the west region
with the intake, samplers and register port, the six lanes side by side with
their 17 SRAMs each, and the south strip under them. `runs/narrow-route-2.png`
shows the narrow revision (187.08 um), and `runs/lane-route-4.png` the lane
of `lane-route-4`, the flow as it stands and signed off
(`runs/enc_lane_route.png` is that of `lane-eco-1`).

## Status

The lane, `enc_lane`, is **signed off**: the whole sign-off run of
`lane-route-4` (`runs/lane-route-4.rst`), on the lane that make builds from
the flow as it stands, gives `SIGNOFF PASS` with 28 checks passed (setup
+0.044 ps, hold +6.0 ps, no slew or capacitance pin over its limit, drop,
clocks, DRC, LVS, equivalence, gate-level runs and mutants). Neither top
level is signed off, and release 1.0 has not been made: `make signoff` was
started whole from a clean checkout once, at commit 9ebef41
(`runs/release-1.0-run-1.rst`), and was stopped in the lane's second ECO
round, and no whole run of it has been made since. Every miss stands in
`signoff/pending` with its figure. The open items, with their best figures:

* Top, base. Built by make on the signed-off lane (`runs/top-route-6.rst`),
  the top passes sign-off's clocks (the ECO's leaf split and its port step
  closed the clock slew and port skew), electrical and levels checks, and
  misses slack: setup -45.8 ps on the intake's word counter, the path from
  the port register `u_slot_intake.valid_q` whose clock the port step moves
  to the mean (the west region clocks the counter about 300 ps before it),
  and hold -35.8 ps at one scan input (10 endpoints at FF). On the previous
  lane, without the allowance, `top-route-5` passed slack at +0.6 ps and
  left the port register 89.9 ps from the mean. DRC has no verdict (no run
  of the deck covered the die's windows), the gate-level runs of the final
  netlist were not made, and no whole sign-off run of a top was made.
* Top, narrow. Built by make on the signed-off lane
  (`runs/narrow-route-2.rst`), it passes sign-off's clocks, electrical and
  levels checks, and misses slack on the same intake path (setup -41.1 ps)
  and on six scan inputs at FF (hold -4.4 ps). `make pins` was not run on
  it; DRC has no verdict.
* The project's checks: flat timing fails with the lanes' own misses of its
  last run, and the floorplan check's `power_layers` fails at the top in
  both revisions, whose grid has straps on M6 and M7 as well as M5, M8 and
  M9.

What changed in this round:

* The lane's routes. The global router took nets round the SRAM pairs where
  their direct tracks were taken, and the ECO's incremental route, which
  counts the wires that stay and takes its adjustments on top, did the same
  with the nets it changed: in `lane-gates-2` one new BUFx16f net had
  526.7 um of route for 57.2 um of span and 1.146 ns of slew, and the worst
  setup path ended in a result-bus net of 167.8 um for 49.1 um
  (`runs/lane-detour-1.rst`). The ECO now routes with no adjustment on M5
  and M6 over the SRAMs, and the second global route gives the tenth of the
  nets with least slack the first claim on tracks, with their wires'
  resistance weighed: setup after it read -28.0 ps against -157.7 ps
  (`runs/lane-route-4.rst`).
* The ECO. Slow nets get larger drivers, timed on the extracted wires, and a
  buffer where no size is left or the driver is over its capacitance limit
  (117 slew pins to 1, `runs/lane-slew-1.rst`, `runs/lane-slew-2.rst`). In
  its later rounds, registers that end failing paths get later clocks where
  the paths that they start and the hold at their inputs can pay, and the
  setup repair sizes cells up as well as swapping Vt and pins. The lane has
  a third round. Each block's ECO-only settings are in
  `flow/BLOCK/eco_settings.tcl`. A buffer at the driver of every long,
  critical net was tried and not kept (`lane-detour-1`): the router sent
  many of the new nets round the SRAMs again.
* The top's ECO splits its slow clock leaf nets, and lets the port
  registers' delay buffers spend up to 60 ps of setup for the second round
  to win back, with larger cells as well as Vt swaps
  (`runs/top-eco-3.rst`).

RTL freeze: the RTL and the lane's schedule were frozen at commit cf0068e.
Since then two changes went in, each with its design review rows and the
bench, coverage and mutants run again: the handshake outputs in reset
(commit fa9fd5f) and the table picks (commit 8ec2a63). The base outline is
1,232.712 by 190.08 um (6.49 to 1): six lanes of 193.752 by 177.12 um at a
pitch of 201.744 um, which leaves 7.992 um channels, the 30.24 um west region
and the 12.96 um south strip. The narrow revision (187.08 um) keeps the base
lane and narrows the strip to 9.72 um.

| target | requirement | measured | run |
|---|---|---|---|
| throughput | about 55,000 cycles a ciphertext (goal 57,750) | 55,964 cycles | signoff `bench` |
| staging read to write-back | at most 13 cycles | 13 at the worst port (stride 8) | `make targets` |
| bench | every run passes | 14 of 14 at the top, 13 of 13 in the lane's view | signoff `bench` |
| coverage | 90% of lines and branches | passed | signoff `coverage`, in CI |
| mutants | 85% of 30, 70% of 20 control | passed | signoff `mutants` |
| core_clk setup | 1.0 ns at SS 0.63 V 100 C, 5% OCV, 30 ps | lane +0.044 ps (signed off); top -45.8 ps (2 endpoints) on the signed-off lane, +0.6 ps on the lane of `lane-gates-2` with a port register 89.9 ps from the mean (sign-off timing only); narrow top -41.1 ps (2 endpoints) | `lane-route-4`, `top-route-6`, `top-route-5`, `narrow-route-2` |
| hold | at SS and FF, 8 ps | lane +6.0 ps at FF, +17.6 ps at SS (signed off); top -35.8 ps at SS on the signed-off lane, +0.6 ps in `top-route-5` (sign-off timing only); narrow top -4.4 ps at FF | `lane-route-4`, `top-route-6`, `top-route-5`, `narrow-route-2` |
| lane utilization | 50% at start, at most 56% narrow | 48.6% at the floorplan, 57.6% after the ECO; the narrow revision keeps the base lane | `make targets`, `lane-route-4` |
| channels between lanes | at most 12 um | 7.99 um | `make targets` |
| outline | about 6 to 1 | 6.49 to 1; narrow 6.59 to 1 | `make targets` |
| narrow pins | west, south and east pins unchanged, north pins in order at their x | passed at the floorplan and the final stage | `make pins` (`narrow-route-1`) |
| layers | lanes M1-M6, top M1-M7, power M8-M9 | lane up to M6, top up to M7; the top's grid is on M8 and M9 but also has straps on M5, M6 and M7, which the floorplan check fails | `make targets`, `narrow-route-1` |
| Vt mix | SLVT at most 25% of cells | lane 452 of 32,693 cells (1.4%) at the clock tree, and 504 swaps at global route (`lane-route-2`, the lane of `lane-eco-1`); the second ECO round's Vt swaps took an unrouted trial on `lane-eco-2` from 913 to 1,496 SLVT of 35,764 cells (4.2%), counted in that session, not by `make targets` | `lane-route-2`, `lane-eco-2` trial |
| IR drop | 0.6% lane, 1.4% top | lane 0.437% VSS, 0.421% VDD (3.06 mV); top 0.42% VDD, 0.86% VSS with the lanes at their own power | `lane-route-4`, `top-route-3` |
| routing, DRC, LVS | clean | lane: routing, DRC (sign-off's 72 of 360 windows) and LVS pass in `lane-route-4`; top: routing and LVS pass, DRC fails on the grid's vias and strap spacing; narrow top: routing and LVS pass, DRC not judged | `lane-route-4`, `top-route-3`, `narrow-route-1` |
| scan | every flop in a chain of at most 1,500 | 28 chains at the top (24 through the lanes), longest 940 flops, all flushed; narrow top the same chains in the same order, 24,984 flops flushed | `make scan-shift` (`lane-route-1`, `narrow-route-1`) |
| lane size | about 22,000 cells | 27,736 cells after synthesis, 3,767 clock pins | signoff `size`, `lane-eco-1` |

Figures come from the runs named in the last column; `runs/runs.rst` lists
them all. The SRAM has a typical view only, so every figure on an SRAM path is
an estimate.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` at every level is signed off. It also uses Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3
with NumPy, and OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`.

## Test

The test command, which CI runs on a clean checkout, is:

    make test

It runs the model's self-test, `signoff run --only lock,design,bench,coverage,mutants`
on the top (the lanes are tested where they stand) and `lock,design,bench` on
the lane, the lane's flow through global placement with the floorplan and scan
target check, and `signoff run --early` on both levels. Outside CI,

    make -j 4 signoff SIGNOFF_CORES=4

builds both revisions to GDS, runs `signoff run` on every configuration, and
then the project's own checks, which `doc/checks.rst` describes: `make
flat-timing` (the top with its six lane netlists in OpenSTA), `make targets`,
`make pins` (the narrow top's pins against the base top's), `make scan-shift`
(every scan chain flushed in simulation) and `make four-state` (no control
output of the top unknown after reset in Icarus). Once the lane stands, the
two top levels and their checks run side by side. `make lane-unit` runs the
lane's own unit bench. The lane is built at seven threads up to its
detailed route and at eight from its ECO on (`ECO_THREADS`), and each top
level at four, the counts of `lane-route-4` and `top-route-6`, since results
repeat only at the count that a stage ran at. Earlier lane runs were made at
eight threads throughout, except `lane-gates-2`, built at seven.

## Layout

| path | contents |
|---|---|
| `doc/` | specification, interface, design review, the project's own checks |
| `rtl/` | SystemVerilog: `lane/`, `top/`, and the wrappers in `common/` |
| `model/` | bit-exact reference model and its self-test |
| `tb/` | top-level testbench and its plan; `tb/lane/` has the lane's unit bench (`make lane-unit`) |
| `tests/cases/` | golden vectors written by the model |
| `tools/` | generator of the lane's schedule tables |
| `constraints/` | SDC for each level and mode |
| `flow/` | synthesis, floorplan, power grid, placement, clock tree, routing, GDS and views scripts, by block |
| `scripts/` | floorplan, target, flat timing and scan shift checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | table of runs, run records, layout pictures |

`build/` holds every result and is not committed; `make` rebuilds it from the
committed files (`make THREADS=7 ECO_THREADS=8 enc_lane-final`, `make
THREADS=4 enc_top-final`, with `REVISION=narrow` for the narrow top; both
revisions share the one lane).
