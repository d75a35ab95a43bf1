# Damani-ENC

Damani-ENC is the BFV encode-and-encrypt engine of a client FHE accelerator,
built in the ASAP7 kit at 1.0 GHz. It takes a vector of 4,096 plaintext slots
modulo t = 65537 and an entropy stream, and returns the ciphertext (c0, c1) in
evaluation form as six residues of up to 18 bits on a 128-bit AXI4-Stream
port. The block is a top level, `enc_top`, and six identical residue lanes,
`enc_lane`, each with two Montgomery butterflies and 17 SRAMs (102 in all).
The lane is hardened once and placed six times.

![Routed block](runs/top-image-2.png)

The routed base top of `top-image-2`, 1,232.712 by 190.08 um: the west region
with the intake, samplers and register port, the six lanes side by side with
their 17 SRAMs each, and the south strip under them.
`runs/top-image-2-narrow.png` shows the narrow revision (187.08 um), and
`runs/lane-image-4.png` the lane.

## Status

**The lane is signed off; neither top level is.**

The RTL is that of commit a571bfc. The flow's ECO now splits the registers
of a clock net that also drives clock gates, as the mend for the narrow
top's clock slew miss, and `make signoff` runs each top's sign-off after the
lane's.
No top level has been laid out with this flow yet. The last finished layout
of both tops is `top-image-2`, made with the flow of commit e758ecb, and its
figures stand below. No whole `make signoff` has finished since release 1.0
(commit edfad92). One was started in `top-image-3` and stopped in the tops'
routing, before their ECO.

* Lane: `SIGNOFF PASS` with 28 checks (`runs/lane-image-4.rst`): setup
  +2.06 ps, hold +6.09 ps, drop 0.404%. The lane of `top-image-3`, built
  from synthesis in a new build folder with the present flow, repeated every
  stage figure. Its sign-off run in that build folder, made by `make
  signoff` ahead of the tops' runs, gave `SIGNOFF PASS` with 28 checks and
  the same recorded figures.
* Base top (`top-image-2`): `SIGNOFF FAIL` with 27 checks passed: setup
  +13.2 ps, hold +5.2 ps, clocks, DRC, LVS, gate-level runs, bench,
  coverage and mutants pass. Two checks fail because the lane of that
  build folder had no sign-off run of its own before the top's: levels (no
  lane run has judged the lane's GDS) and goals (the lanes' power reads
  0 mW, where at least 51 is asked). The recorded top power (4.595 mW) and
  the IR drop check, which passed, therefore leave the six lanes out.
* Narrow top (`top-image-2`): `SIGNOFF FAIL` with 27 checks passed: slack
  passes (setup +12.7 ps, hold +6.0 ps), DRC and LVS pass, clock slew is
  66.2 ps at TT at `u_merge.busy_q[0]` and one more clock pin, where 60 ps
  is allowed, and levels and goals fail as in the base top. The net drives a
  clock gate as well as registers, which the ECO of commit e758ecb did not
  split. The present ECO takes such nets, but has not yet run on this top.

Every miss stands in `signoff/pending` with its figure. Every ECO step is a
stage of make (`flow/common/eco.tcl`, with each block's `eco_settings.tcl`);
no ECO script or patch lies outside the flow.

The targets on the RTL of commit a571bfc (lane of `lane-image-4`, tops of
`top-image-2`):

| target | requirement | measured | run |
|---|---|---|---|
| core_clk setup | 1.0 ns at SS 0.63 V 100 C, 5% OCV, 30 ps | lane +2.06 ps; base top +13.2 ps, narrow +12.7 ps; flat base +1.0 ps, narrow +2.1 ps | signoff `slack`, `make flat-timing`, `lane-image-4`, `top-image-2` |
| hold | at SS and FF, 8 ps | lane +6.09 ps; base top +5.2 ps, narrow +6.0 ps (sign-off also judges TT); flat base +5.2 ps, narrow +6.0 ps at FF | signoff `slack`, `make flat-timing`, `lane-image-4`, `top-image-2` |
| clock slew and port skew | sign-off's limits | lane and base top pass; narrow top fails slew at 2 clock pins (66.2 ps at TT against 60) | signoff `clocks`, `lane-image-4`, `top-image-2` |
| IR drop | 0.6% lane, 1.4% top | lane 0.404% VSS, 0.357% VDD; tops pass without the lanes' power, which sign-off did not find (no figure for the block) | signoff `ir`, `lane-image-4`, `top-image-2` |
| routing, DRC, LVS | clean | pass at the lane and both tops | signoff `routing`, `drc`, `lvs`, `lane-image-4`, `top-image-2` |
| bench, coverage, gate-level runs | every run passes; 90% of lines and branches | pass at the lane and both tops; 55,964 cycles a ciphertext; the workload run's check of the next ciphertext's inputs in phase 7 came after `top-image-2` and has run at RTL only (`make test`), in no gate-level run | signoff `bench`, `coverage`, `gatesim`, `top-image-2` |
| mutants | 85% of 30, 70% of 20 control | pass at the lane and both tops; seven survivors at the tops, two of them without an argument or test yet (`top-image-2`) | signoff `mutants`, `lane-image-4`, `top-image-2` |
| layers | lanes M1-M6, top M1-M7, power M8-M9 | pass in both revisions | `make targets`, `top-image-2` |
| Vt mix | SLVT at most 25% of cells | lane 1,926 of 36,065 (5.3%), base top 112 of 15,948 (0.7%), narrow top 121 of 16,358 (0.7%) | `make targets`, `top-image-2` |
| staging read to write-back | at most 13 cycles | 13 at the worst port | `make targets`, `top-image-2` |
| scan | every flop in a chain of at most 1,500 | 28 chains, 25,395 flops, the longest 959, all flushed in both revisions | `make scan-shift`, `top-image-2` |
| narrow pins | west, south and east pins unchanged, north pins in order at their x | passed | `make pins`, `top-image-2` |
| four-state | no control output unknown after reset | 0 cycles with an unknown control output | `make four-state`, `top-image-2` |

Figures come from the runs named in the last column. `runs/runs.rst` lists
every run, and `runs/signoff.csv` holds the figures that sign-off recorded.
The SRAM has a typical view only, so every figure on an SRAM path is an
estimate.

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

builds both revisions to GDS, runs `signoff run --record` on every
configuration (each top's run after the lane's, whose run on the same GDS the
top's levels check and power read), and then the project's own checks, which `doc/checks.rst` describes: `make
flat-timing` (the top with its six lane netlists in OpenSTA), `make targets`,
`make pins` (the narrow top's pins against the base top's), `make scan-shift`
(every scan chain flushed in simulation) and `make four-state` (no control
output of the top unknown after reset in Icarus). Once the lane stands, the
two top levels and their checks run side by side. `make lane-unit` runs the
lane's own unit bench. The lane is built at seven threads up to its
detailed route and at eight from its ECO on (`ECO_THREADS`), and each top
level at six, since results repeat only at the count that a stage ran at.
The stages time SS and FF; the top's ECO sessions and final stage also time
TT, which sign-off judges (`flow/enc_top/stage_corners`).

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
THREADS=6 enc_top-final`, with `REVISION=narrow` for the narrow top; both
revisions share the one lane).
