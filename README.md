# Damani-ENC

Damani-ENC is the BFV encode-and-encrypt engine of a client FHE accelerator,
built in the ASAP7 kit at 1.0 GHz. It takes a vector of 4,096 plaintext slots
modulo t = 65537 and an entropy stream, and returns the ciphertext (c0, c1) in
evaluation form as six residues of up to 18 bits on a 128-bit AXI4-Stream
port. The block is a top level, `enc_top`, and six identical residue lanes,
`enc_lane`, each with two Montgomery butterflies and 17 SRAMs (102 in all).
The lane is hardened once and placed six times.

![Routed block](runs/release-1.0.png)

The routed block of release 1.0, 1,232.712 by 190.08 um: the west region
with the intake, samplers and register port, the six lanes side by side with
their 17 SRAMs each, and the south strip under them.
`runs/release-1.0-narrow.png` shows the release's narrow revision
(187.08 um), and `runs/lane-route-4.png` the lane, signed off, which the
release repeated.

## Status

**The lane of the present RTL is signed off; its top levels are laid out
but not signed off.**
Four commits changed the RTL since commit 0c8e79d: 15faecc, b52f588,
6eacb8f and a571bfc (below). On the RTL of commit a571bfc, make built the
lane from synthesis to its final stage on a new machine, and a whole
sign-off run gives `SIGNOFF PASS` with 28 checks (`runs/lane-image-4.rst`):
setup +2.06 ps, hold +6.09 ps, drop 0.404%. On that lane make built both
top levels to their final stage (`runs/top-image-1.rst`): base setup
+15.3 ps and hold +6.0 ps, narrow +11.6 ps and +6.1 ps, both routed with no
violation, the narrow top's M5 strap ends among them. Neither top has had a
whole sign-off run; a run of sign-off's timing, clocks and routing checks
passes on the base top; on the narrow top it fails hold at two input ports
by 0.4 and 1.0 ps and clock slew at two pins (`signoff/pending`). These
builds were made by make from committed files, stage by stage in one build folder; no whole
`make signoff` has run from a clean checkout since release 1.0. The figures
of the older table below, and the bullets that name `top-eco-7`, come from
the RTL before commit 15faecc, as of commit 0c8e79d.
Since release 1.0, in the order of the work:

* The lane's ECO repairs setup to 5 ps of margin (commit 118ec02), and a
  later ECO round can again buffer a net after sizing it (commit 5922beb).
  The lane ends at setup +2.2 ps and hold +6.0 ps, and a whole sign-off run
  gives `SIGNOFF PASS` with 29 checks (`runs/lane-eco-5.rst`).
* The top's grid has no M6 or M7 straps (commits a2bc6bc and f209300). Under
  the cells, stacks join the M5 straps to M8. Each crossing of an M9 strap
  with a lane pin has one stack with small square pads. The M8 straps lie
  between the lanes' pin pairs. M6 and M7 gain 11% and 31% of routing
  resource, and the top's stages took 38% less time (`runs/top-grid-2.rst`).
  On that grid the base top's sign-off run passed DRC and IR drop (0.545%
  on VSS) but failed clock slew at one register and output hold at
  `scan_out[0]`.
* The top's ECO gives a far register on a leaf net a clock buffer of its
  own, mends output ports for hold at their driver's input, places a mend
  at a lane pin by the pin, and repairs setup to 10 ps of margin (commits
  8eea8c4 and 947dba3, `runs/top-eco-7.rst`). The base top then ends at
  setup +10.9 ps and hold +1.8 ps in its final stage. Flat timing passes:
  setup +2.2 ps (inside `u_lane3`, the lane's own worst path) and hold
  +1.7 ps at FF. `make targets` passes, `power_layers` among its checks.
* The narrow top of this flow routed with 28 M5 spacing violations, each
  between a VDD strap end, 0.195 um under a lane's south edge, and a signal
  wire beside it into a lane pin. The base top has the same strap ends and
  routed clean. Its first two ECO rounds kept all 28, and the run was
  stopped in the second round for time. With the strap ends cut back under
  the lanes' pins (commit 7066f3c), the narrow top of `top-image-1` routed
  with no violation in its main route and in each of its four ECO routes.
* Sign-off's mutant survivors in the lane now have better tests or an
  argument in the testbench plan. The top bench's lift run and the lane unit
  bench, which `make test` now runs, catch five of them, and six are
  equivalent or change only unused reads.
* The RTL now meets four port rules that it broke (commits 15faecc and
  b52f588). An image load may stop at any word: the first value of each
  table word reads the word, and every beat writes it back with the old
  values of the slots not yet loaded. `slot_ready` falls for three cycles
  around each served write of `LOAD_TARGET` or `CTRL`, and the lanes see a
  core reset five cycles after the rest of the core, so every word taken
  reaches its table. BUSY stays high until DONE is set. The handshake outputs
  are gated by the synchronised resets, one synchroniser for each port group,
  so the reset ports reach only the synchronisers, and the merge, the intake
  and the sequencer count only transfers made at the port. A run that ends
  after a core reset has passed its synchroniser sets no DONE.
* A load that a run cuts inside a table word goes on correctly after the
  run (commits 6eacb8f and a571bfc): a table word that a run has reached is
  read again at the next image value, and each key SRAM keeps its own mask
  of loaded slots, so that the delayed write of a key row's last word keeps
  the values of the word before it. The top bench has a test for each of
  these faults (`tb/README.rst`).
* The lane's ECO repairs setup to 12 ps of margin in five rounds (commits
  f2e9993 and ac400ca), and its slew step reads the driver's pin as well as
  the loads' (commit d86f165). The clock tree stage spreads the lane's
  largest clock buffers to 3 um apart along their rows (commit d86f165).
  The lane read 0.614% of drop before that commit (`lane-image-3`, at a
  cluster of clock buffers) and 0.404% after it (`lane-image-4`).
* `signoff/pending` lists every open item with its figure.

The targets on the present RTL (commit a571bfc): the lane of `lane-image-4`,
signed off, and the tops of `top-image-1`, built to their final stage but
without a whole sign-off run:

| target | requirement | measured | run |
|---|---|---|---|
| core_clk setup | 1.0 ns at SS 0.63 V 100 C, 5% OCV, 30 ps | lane +2.06 ps (signed off); base top +15.3 ps, narrow +11.6 ps (final stage); flat base +1.0 ps, narrow +0.9 ps | signoff `slack`, `make flat-timing`, `lane-image-4`, `top-image-1` |
| hold | at SS and FF, 8 ps | lane +6.09 ps (signed off); base top passes sign-off's slack; narrow top -0.4 ps at TT and -1.0 ps at FF at one input port each; flat base +5.3 ps at FF, narrow -1.1 ps at FF | signoff `slack`, `make flat-timing`, `lane-image-4`, `top-image-1` |
| clock slew and port skew | sign-off's limits | lane and base top pass; narrow top fails slew at 2 clock pins (65.7 ps against 60) | signoff `clocks`, `lane-image-4`, `top-image-1` |
| IR drop | 0.6% lane, 1.4% top | lane 0.404% VSS, 0.357% VDD; tops not run | signoff `ir`, `lane-image-4` |
| routing, DRC, LVS | clean | lane passes all three; both tops route with no violation (sign-off's routing passes); DRC and LVS not run at the tops | signoff `routing`, `drc`, `lvs`, `lane-image-4`, `top-image-1` |
| layers | lanes M1-M6, top M1-M7, power M8-M9 | pass in both revisions (`power_layers` met) | `make targets`, `top-image-1` |
| Vt mix | SLVT at most 25% of cells | lane 1,926 of 36,065 (5.3%), base top 104 of 15,665 (0.7%), narrow top 170 of 16,200 (1.0%) | `make targets`, `top-image-1` |
| staging read to write-back | at most 13 cycles | 13 at the worst port | `make targets`, `top-image-1` |
| narrow pins | west, south and east pins unchanged, north pins in order at their x | passed | `make pins`, `top-image-1` |
| four-state | no control output unknown after reset | 0 cycles with an unknown control output | `make four-state`, on commit a571bfc's RTL |
| mutants | 85% of 30, 70% of 20 control | lane passes, six survivors, each argued in the testbench plan; tops not run | signoff `mutants`, `lane-image-4` |

The targets on the RTL before commit 15faecc, base
revision (lane of `lane-eco-5`, top of `top-eco-7` second run, commit
947dba3, built by make stage by stage; the narrow top has no final database
yet):

| target | requirement | measured | run |
|---|---|---|---|
| core_clk setup | 1.0 ns at SS 0.63 V 100 C, 5% OCV, 30 ps | lane +2.2 ps, base top +10.9 ps (final stage), flat +2.2 ps | signoff `slack`, `make flat-timing`, `lane-eco-5`, `top-eco-7` |
| hold | at SS and FF, 8 ps | lane +6.0 ps, base top +1.8 ps (final stage), flat +1.7 ps at FF | signoff `slack`, `make flat-timing`, `lane-eco-5`, `top-eco-7` |
| clock slew and port skew | sign-off's limits | pass at both levels | signoff `clocks`, `lane-eco-5`, `top-eco-7` |
| IR drop | 0.6% lane, 1.4% top | lane 0.437%; base top 0.545% VSS, 0.500% VDD | signoff `ir`, `lane-eco-5`, `top-eco-7` |
| routing, DRC, LVS | clean | lane and base top pass; the narrow top's route keeps 28 M5 spacing violations | signoff `routing`, `drc`, `lvs`, `lane-eco-5`, `top-eco-7` |
| layers | lanes M1-M6, top M1-M7, power M8-M9 | pass, the top's grid without M6 or M7 straps (`power_layers` met) | `make targets`, `top-eco-7` |
| Vt mix | SLVT at most 25% of cells | lane 1,039 of 33,575 (3.1%), base top 148 of 15,960 (0.9%) | `make targets`, `top-eco-7` |
| scan | every flop in a chain of at most 1,500 | 28 chains, 24,984 flops, the longest 942, all flushed | `make scan-shift`, `top-eco-7` |
| staging read to write-back | at most 13 cycles | 13 at the worst port | `make targets`, `top-eco-7` |
| mutants | 85% of 30, 70% of 20 control | top 93.3% of 30 (28 caught), control 90% of 20; four survivors, each in the testbench plan; their equivalence proofs did not run (Yosys ended with signal 9) | signoff `mutants`, `top-eco-7` |

The table below gives release 1.0's figures.

The text below describes release 1.0.

Release 1.0 is commit edfad92. `make signoff` ran on it once, whole, from a
clean checkout (`runs/release-1.0.rst`), and took 5 h 14 min. The lane,
`enc_lane`, is **signed off**: `SIGNOFF PASS` with 28 checks passed (setup
+0.044 ps, hold +6.0 ps, drop 0.437%, DRC, LVS, equivalence, gate-level runs
and mutants), the figures of `lane-route-4` to the last digit. **Neither top
level is signed off.** Both give `SIGNOFF FAIL`: the base top with 25 checks
passed, the narrow top with 27, [frozen] among them. Every miss stands in
`signoff/pending` with its figure. The open items, with their best figures:

* Base top, slack. The release reads setup +1.3 ps and hold -1.5 ps at FF
  at one endpoint (`ct_tready` to `ct_tlast`). The mend had passed that
  endpoint over, since its 32.7 ps of setup slack could not pay for a delay
  cell. Commit 55fe107 mends such endpoints with the kit's smallest buffer.
  On `top-eco-4`'s first-round database, which the release repeated, its
  second and third rounds (`runs/top-eco-5.rst`, by hand with the make
  stages' commands) give +1.4 ps and +5.3 ps, with every timing check of
  sign-off met, so the pending row is gone. No whole `make signoff` has run
  since that commit.
* Base top, DRC: one judged rule fails, M5.S.2 (40 nm vertical spacing of
  M5), with 8 markers on the south edge near x = 617 to 623 um, in the 496
  windows that sign-off drew. They lie within the south pins' span, 5.4 um
  apart like the M5 straps, so likely the straps' south ends against the
  pins' shapes; the layout was not inspected.
* Base top, gate-level runs: they pass. The check failed only on its
  pending row, which is now gone.
* Narrow top, slack. The release reads setup -9.2 ps at SS into
  `u_lane0/bc_noise[2]`, on a path that carries 16 hold buffers for the lane
  input's hold. A fourth ECO round, by hand, took it to -1.2 ps at one port
  register (`runs/narrow-eco-2.rst`); make runs three.
* Narrow top, DRC: the same rule, with 10 markers on the south edge near
  x = 617 to 629 um.
* Both tops, record: `runs/signoff.csv` holds the base top's figures of
  `top-route-1` and no row for the narrow top. A whole run with `--record`
  renews them; none was made on the release.
* Flat timing (`make flat-timing`) fails in both revisions. Base: setup
  -22.1 ps at SS and hold -6.0 ps at FF, at the lanes' intake registers
  behind the lane pins, where the lane's timing view is 12 to 23 ps more
  generous than the flat netlist. Narrow: setup -43.3 ps. Its shift figures
  in the release were wrong, a fault of the script (the clock gates passed
  no clock with scan_en held); commit ae32eb7 mends it.
* The floorplan check fails `power_layers` at the top in both revisions,
  whose grid has straps on M6 and M7 as well as M5, M8 and M9. In the
  release it also read chains broken at the ECO's delay cells. Commit 1ad6ff5
  mends that; the scan shift simulation flushed every chain.

`make handoff-all` then built the hand-off views of both levels and both
revisions in the release's build folder, 18 files a revision
(`doc/integration.rst`, Views).

What changed in this round:

* The top's ECO has a third round. Its later rounds give registers that end
  failing paths later clocks, as in the lane; port registers keep theirs.
  Its hold mend also covers scan inputs that have no setup check in
  function. These closed `top-route-6`'s misses, setup -45.8 ps on the
  intake's word counter and hold -35.8 ps at a scan input
  (`runs/top-eco-4.rst`).
* The lane's stages run at the thread counts of `lane-route-4`. The release
  repeated its figures at every stage, from placement to sign-off.
* `make sram-lead` measures the SRAM clocks' lead over their driving
  registers on the routed lane. On `lane-route-4` the mean lead is 40.5 to
  91.0 ps at SS, over the 60 ps of the plan's window at 8 of the 17 SRAMs,
  and 17.5 to 59.2 ps at FF.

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
| throughput | about 55,000 cycles a ciphertext (goal 57,750) | 55,964 cycles | signoff `bench`, `release-1.0` |
| staging read to write-back | at most 13 cycles | 13 at the worst port (stride 8) | `make targets`, `release-1.0` |
| bench | every run passes | 14 of 14 at the top, 13 of 13 in the lane's view | signoff `bench`, `release-1.0` |
| coverage | 90% of lines and branches | passed | signoff `coverage`, `release-1.0` and CI |
| mutants | 85% of 30, 70% of 20 control | passed at both levels; at the tops the survivors' proofs were not run (out of memory) | signoff `mutants`, `release-1.0` |
| gate-level runs | the bench on the synthesised and final netlists, from three random starts and from all ones | passed at the lane and both tops | signoff `gatesim`, `release-1.0` |
| core_clk setup | 1.0 ns at SS 0.63 V 100 C, 5% OCV, 30 ps | lane +0.044 ps (signed off); base top +1.3 ps; narrow top -9.2 ps (1 endpoint), -1.2 ps with a fourth ECO round by hand | `release-1.0`, `narrow-eco-2` |
| hold | at SS and FF, 8 ps | lane +6.0 ps at FF (signed off); base top -1.5 ps at FF (1 endpoint), +5.3 ps with the small-buffer mend of commit 55fe107; narrow top +1.0 ps | `release-1.0`, `top-eco-5` |
| lane utilization | 50% at start, at most 56% narrow | 49.1% at the floorplan, 57.6% routed; the narrow revision keeps the base lane | `make targets`, `release-1.0` |
| channels between lanes | at most 12 um | 7.99 um | `make targets`, `release-1.0` |
| outline | about 6 to 1 | 6.49 to 1; narrow 6.59 to 1 | `make targets`, `release-1.0` |
| narrow pins | west, south and east pins unchanged, north pins in order at their x | passed: 193 west and 131 south pins with their base shapes, 82 north pins 3.0 um lower at their x and in order | `make pins`, `release-1.0` |
| layers | lanes M1-M6, top M1-M7, power M8-M9 | lane routed up to M6, top up to M7; the top's grid is on M8 and M9 but also has straps on M5, M6 and M7, which the floorplan check fails; the grid of `top-grid-2` has no M6 or M7 straps, not yet checked by `make targets` on a routed top | `make targets`, `release-1.0` |
| Vt mix | SLVT at most 25% of cells | lane 1,030 of 33,576 cells (3.1%); base top 87 of 15,927 (0.5%); narrow top 101 of 15,499 (0.7%) | `make targets`, `release-1.0` |
| IR drop | 0.6% lane, 1.4% top | lane 0.437% VSS, 0.421% VDD; base top 0.722% VSS, 0.429% VDD; narrow top 0.971% VSS, 0.421% VDD, each lane at its own 27.26 mW | `release-1.0` |
| routing, DRC, LVS | clean | lane: routing, DRC (sign-off's 72 of 360 windows) and LVS pass; tops: routing and LVS pass, DRC fails one judged rule, M5.S.2, with 8 markers (10 in the narrow top) on the south edge | `release-1.0` |
| scan | every flop in a chain of at most 1,500 | 28 chains at the top (24 through the lanes), 24,984 flops, the longest 942, all flushed in both revisions | `make scan-shift`, `release-1.0` |
| lane size | about 22,000 cells | 27,736 cells after synthesis, 3,767 clock pins | signoff `size`, `release-1.0` |
| four-state | no control output unknown after reset | 0 cycles with an unknown control output | `make four-state`, `release-1.0` |
| flat timing | both levels' limits across the hierarchy | fails: base setup -22.1 ps, hold -6.0 ps at FF; narrow setup -43.3 ps | `make flat-timing`, `release-1.0` |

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
level at six, since results repeat only at the count that a stage ran at.
The tops of earlier runs were built at four threads, and the lanes before
`lane-gates-2` at eight throughout.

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
