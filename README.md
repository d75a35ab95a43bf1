# Damani-ENC

Damani-ENC is the BFV encode-and-encrypt engine of a client FHE accelerator,
built in the ASAP7 kit at 1.0 GHz. It takes a vector of 4,096 plaintext slots
modulo t = 65537 and an entropy stream, and returns the ciphertext (c0, c1) in
evaluation form as six residues of up to 18 bits on a 128-bit AXI4-Stream
port. The block is a top level, `enc_top`, and six identical residue lanes,
`enc_lane`, each with two Montgomery butterflies and 17 SRAMs (102 in all).
The lane is hardened once and placed six times.

![Routed block](runs/enc_top_route.png)

The routed block of run `top-route-2`, 1,232.712 by 190.08 um: the west region
with the intake, samplers and register port, the six lanes side by side with
their 17 SRAMs each, and the south strip under them. The lanes in this
picture are those of the first pass (`lane-route-1`); `runs/enc_lane_route.png`
shows the lane of `lane-route-2`, with its SRAMs by write group.

## Status

The design is **not signed off**. Both levels of the base revision went
through a first full pass to GDS and a whole `signoff run` (`lane-route-1`,
`top-route-1`); this round worked on the misses at their causes, and every
miss that stands is in `signoff/pending` with its figure. `make signoff` has
not been run whole. The narrow revision is decided and scripted
(`narrow-floorplan-1`) but not laid out past global route.

What changed in this round:

* The lane's routing demand (`lane-congestion-1`). The SRAMs are placed by
  write group, and key and plaintext twiddle values are picked beside their
  SRAMs from register copies of the position, proven equal to the previous
  RTL cycle for cycle (`make lane-equiv`). Global route of the placed lane at
  the kit's 0.25 adjustment went from 4,283 overflow to 3.
* Ports in reset: every handshake output is held idle from the first edge of
  its reset (design review, case C5). The bench, coverage and mutants pass,
  and sign-off's gate-level runs of the lane's final netlist pass from
  random, all-ones and zero starts (`lane-route-2`).
* SLVT is used: the flow reads both Vt libraries in every stage, so repair
  swaps Vt on critical paths (`lane-clock-vt-1`).
* The top's grid reaches M5 to M9 without wide via stacks, fed at the
  specification's bumps, with the lanes counted at their own power
  (`top-grid-1`); the top's clock runs on a trunk along the south strip, with
  its port registers at the mean arrival.
* Flat timing takes its port reference from the top's own registers, as the
  top's sign-off does (`make flat-timing`).
* An ECO stage on the routed database is in the flow (`eco-1`) but switched
  off for both blocks, because its incremental route did not converge.

The lane's sign-off run (`lane-route-2`) passes every check but four: slack
(setup -227.1 ps, hold -159.5 ps), clocks (slew), electrical (slew) and the
static drop (0.654% against 0.6%). The top's run (`top-route-2`) was built
against the first pass's lane, and its routing, LVS, DRC and drop were not
judged again in this round.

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
| core_clk setup | 1.0 ns at SS 0.63 V 100 C, 5% OCV, 30 ps | lane -227.1 ps (235 endpoints); top -215.1 ps (22 endpoints, into lane 0) | `lane-route-2`, `top-route-2` |
| hold | at SS and FF, 8 ps | lane -159.5 ps at FF (no hold repair after routing); top -21.8 ps at FF | `lane-route-2`, `top-route-2` |
| lane utilization | 50% at start, at most 56% narrow | 48.6% at the floorplan, 59.2% routed; the narrow revision keeps the base lane | `make targets`, `lane-route-2` |
| channels between lanes | at most 12 um | 7.99 um | `make targets` |
| outline | about 6 to 1 | 6.49 to 1 | `make targets` |
| layers | lanes M1-M6, top M1-M7, power M8-M9 | lane up to M6, top up to M7, grid on M8 and M9 | `make targets` |
| Vt mix | SLVT at most 25% of cells | lane 452 of 32,693 cells (1.4%) at the clock tree, and 504 swaps at global route | `lane-route-2` |
| IR drop | 0.6% lane, 1.4% top | lane 0.654% VDD, 0.660% VSS; top 0.40% VDD, 1.16% VSS with the lanes at 28.1 mW each | `lane-route-2`, `top-grid-1` |
| routing, DRC, LVS | clean | lane: routing, DRC (72 of 360 windows) and LVS pass; top: 0 router violations, 1 LVS short at two lane pins, DRC not yet run on the rebuilt grid | `lane-route-2`, `top-grid-1` |
| scan | every flop in a chain of at most 1,500 | 28 chains at the top (24 through the lanes), longest 940 flops, all flushed | `make scan-shift` (`lane-route-1`) |
| lane size | about 22,000 cells | 27,736 cells after synthesis, 3,767 clock pins | signoff `size`, `lane-route-2` |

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
lane's own unit bench. The lane is built at eight threads and each top level
at four, the counts at which the recorded runs were made and at which results
repeat.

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
committed files (`make THREADS=8 enc_lane-final`, `make THREADS=4
enc_top-final`, with `REVISION=narrow` for the narrow top; both revisions
share the one lane).
