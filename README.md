# Damani-ENC

Damani-ENC is the BFV encode-and-encrypt engine of a client FHE accelerator,
built in the ASAP7 kit at 1.0 GHz. It takes a vector of 4,096 plaintext slots
modulo t = 65537 and an entropy stream, and returns the ciphertext (c0, c1) in
evaluation form as six residues of up to 18 bits on a 128-bit AXI4-Stream
port. The block is a top level, `enc_top`, and six identical residue lanes,
`enc_lane`, each with two Montgomery butterflies and 17 SRAMs (102 in all).
The lane is hardened once and placed six times.

![Placed lane](runs/enc_lane_place.png)

The placed lane: 17 SRAMs in two rows of facing pairs, the spine in the middle
of the south row, and the lane pins on the south edge.

## Status

The design is **not signed off**. The RTL, the testbench and the placement
flow of both levels are in; clock trees, routing, GDS and the narrow revision
are not finished. Every miss stands in `signoff/pending` with its figure.

| target | requirement | measured | run |
|---|---|---|---|
| throughput | about 55,000 cycles a ciphertext (goal 57,750) | 55,964 cycles | bench `test=workload`, signoff `bench` |
| entropy at half rate | throughput unchanged | 55,964 cycles | bench `test=half_entropy` |
| staging read to write-back | at most 13 cycles | 12, and 13 for one word of the stride-8 stage | lane assertion, live in all bench runs |
| bench | every run passes | 10 of 10 | signoff `lock,design,bench` |
| coverage | 90% of lines and branches | passed | signoff `coverage` |
| mutants | 26 of 30, 14 of 20 control | passes, 4 survivors | signoff `mutants`, `runs/function-1.rst` |
| core_clk | 1.0 ns at SS 0.63 V 100 C, 5% OCV, 30 ps | placed: lane WNS -46 ps, top +106 ps | `runs/place-2.rst` |
| lane utilization | 50% at start, at most 56% narrow | 48.6% base, 52.4% narrow at floorplan | `runs/place-2.rst` |
| lane size | about 22,000 cells | 27,290 cells, 3,759 flops (two butterflies) | `runs/place-2.rst` |
| top size | about 14,000 cells | 6,742 cells, 2,382 flops | `runs/place-2.rst` |
| channels between lanes | at most 12 um | 7.99 um | `make check-floorplan` |
| outline | about 6 to 1 | 1,224 by 196 um planned | top floorplan |
| setup and hold at SS and FF, routing, IR, DRC, LVS | sign-off | not run yet | open |

Figures come from the runs named in the last column, on commit cf0068e;
`runs/runs.rst` lists them all.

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
`make four-state` runs the top in Icarus and fails if a control output is
unknown after reset, and `make lane-unit` runs the lane's own unit bench.

## Layout

| path | contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog: `lane/`, `top/`, and the wrappers in `common/` |
| `model/` | bit-exact reference model and its self-test |
| `tb/` | top-level testbench and its plan; `tb/lane/` has the lane's unit bench (`make lane-unit`) |
| `tests/cases/` | golden vectors written by the model |
| `tools/` | generator of the lane's schedule tables |
| `constraints/` | SDC for each level and mode |
| `flow/` | synthesis, floorplan, power grid, placement and views scripts, by block |
| `scripts/` | floorplan and scan target check |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | table of runs, run records, layout pictures |

`build/` holds every result and is not committed; `make` rebuilds it from the
committed files (`make enc_lane-place`, `make enc_top-place`).
