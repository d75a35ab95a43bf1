# Damani-ENC

Damani-ENC is the BFV encode-and-encrypt engine of a client FHE accelerator,
built in the ASAP7 kit at 1.0 GHz. It takes a vector of 4,096 plaintext slots
modulo t = 65537 and an entropy stream, and returns the ciphertext (c0, c1) in
evaluation form as six residues of up to 18 bits on a 128-bit AXI4-Stream
port. The block is a top level, `enc_top`, and six identical residue lanes,
`enc_lane`, each with two Montgomery butterflies and 17 SRAMs (102 in all).
The lane is hardened once and placed six times.

![Routed block](runs/enc_top_route.png)

The routed block, 1,232.712 by 190.08 um: the west region with the intake,
samplers and register port, the six lanes side by side with their 17 SRAMs
each, and the south strip under them. `runs/enc_lane_route.png` shows one
routed lane.

## Status

The design is **not signed off**. Both levels of the base revision have been
through a first full pass to GDS and a whole `signoff run`, and every miss
stands in `signoff/pending` with its figure. The narrow revision has not been
laid out past its floorplan.

RTL freeze: the RTL and the lane's schedule are frozen at commit cf0068e. The
base outline that follows from it is 1,232.712 by 190.08 um (6.49 to 1): six
lanes of 193.752 by 177.12 um (48.6% utilization at the floorplan, 52.3%
placed) at a pitch of 201.744 um, which leaves 7.992 um channels, the 30.24 um
west region and the 12.96 um south strip. The die areas are goals in the
sign-off configurations (34,317 um2 for the lane, 234,314 um2 for the top).

| target | requirement | measured | run |
|---|---|---|---|
| throughput | about 55,000 cycles a ciphertext (goal 57,750) | 55,964 cycles | signoff `bench`, `lane-route-1` |
| staging read to write-back | at most 13 cycles | 13 at the worst port | `make targets` |
| bench | every run passes | 10 of 10 | signoff `bench` |
| coverage | 90% of lines and branches | passed | signoff `coverage`, in CI |
| mutants | 85% of 30, 70% of 20 control | passed | signoff `mutants` |
| core_clk setup | 1.0 ns at SS 0.63 V 100 C, 5% OCV, 30 ps | lane -337.6 ps; top -37.8 ps; flat -337.8 ps | `lane-route-1`, `top-route-1`, `make flat-timing` |
| hold | at SS and FF, 8 ps | lane -128.8 ps; top -102.4 ps; flat -238.5 ps | `lane-route-1`, `top-route-1`, `make flat-timing` |
| lane utilization | 50% at start, at most 56% narrow | 48.6% base, 52.4% narrow at floorplan; 59.1% routed | `make targets` |
| channels between lanes | at most 12 um | 7.99 um | `make targets` |
| outline | about 6 to 1 | 6.49 to 1 | `make targets` |
| layers | lanes M1-M6, top M1-M7, power M8-M9 | lane up to M6, top up to M7, grid on M8 and M9 | `make targets` |
| Vt mix | SLVT at most 25% of cells | 0% (LVT only) | `make targets` |
| IR drop | 0.6% lane, 1.4% top | lane 0.71% VDD, 0.78% VSS; top 4.46% VDD, 4.58% VSS with the lanes counted at 0 mW | signoff `ir` |
| routing, DRC, LVS | clean | lane 5,094 router violations, 114 shorts; top 0 router violations, 27 pin shorts to VSS at the west edge, 1 LVS short, and the deck finds M6 and M7 over their width at the grid's via stacks (1,843) | `lane-route-1`, `top-route-1` |
| scan | every flop in a chain of at most 1,500 | 28 chains at the top (24 through the lanes), longest 940 flops, all flushed | `make scan-shift` |
| lane size | about 22,000 cells | 27,273 cells after synthesis, 3,759 flops | signoff `size` |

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
`make signoff` builds both revisions to GDS, runs `signoff run` on every
configuration, and then the project's own checks, which `doc/checks.rst`
describes: `make flat-timing` (the top with its six lane netlists in OpenSTA),
`make targets`, `make scan-shift` (every scan chain flushed in simulation) and
`make four-state` (no control output of the top unknown after reset in
Icarus). `make lane-unit` runs the lane's own unit bench. The flow runs at
eight threads (`THREADS=8`), at which its results repeat.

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
committed files (`make enc_lane-final`, `make enc_top-final`, with
`REVISION=narrow` for the narrow revision).
