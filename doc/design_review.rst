Design review
=============

The architecture plan was reviewed against the requirements before design
work, and again by case after the specification was written. Each row is a
fault that the review could show with a failing case, the fix that the
specification now carries, and the test or run that covers it. No requirement
was eased. Runs named ``test=...`` are runs of the top-level testbench (the
testbench plan lists them). The status is that of the sign-off bench check
(``signoff run --only lock,design,bench``) on the RTL as committed with this
table, where all eleven runs pass. A row marked open has no covering result yet.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 20 8 26 24 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 1
     - The output phases outside the transforms give 59,392 cycles a ciphertext, and a goal of 60,500 would have loosened the requirement of about 55,000.
     - serious
     - Strides 2 and 1 of the two late forward transforms run row by row inside the output phases on the multiplier that pk U leaves free, and are never written back: 55,296 cycles plus turnarounds. Goal 57,750.
     - ``test=workload``, ``FIGURE ciphertext_cycles`` against the locked goal
     - passes: 55,964 cycles
   * - 2
     - Whole-row writes without a write mask give 15 cycles for an in-row stage and 20 to 21 for a cross-row stage, against 13.
     - serious
     - Every SRAM of a gang is addressed on its own; a word is read just before its values issue and written when they leave, 12 cycles planned. An assertion fails any result word written later than 13 cycles after its read.
     - lane assertion, live in every bench run; pipeline table in the specification
     - passes in every run
   * - 3
     - e1 sampled in phase 5 needs an entropy word every cycle; a source valid every second cycle stretches a ciphertext to about 67,800 cycles.
     - serious
     - e1 is sampled in phase 4 and the next e0 in phase 6, into X's spare bits while X is idle; the output phases need only the 128 words of u.
     - ``test=half_entropy``, throughput figure unchanged
     - passes: 55,964 cycles at half rate
   * - 4
     - A lift constant of 737 in plain form lifts m = 1 to 16,200 mod 65537, so every c0 is wrong.
     - serious
     - Every multiplier constant is programmed in Montgomery form (62589 in the 65537 lane); the model uses the same values.
     - every bench run that checks a ciphertext, and ``test=lift`` with non-zero constants in all six lanes
     - passes
   * - 5
     - In phase 7 slots at a beat a cycle fill a row every 8 cycles while c1 reads one every 16, so row 3 is overwritten at cycle 42 and read at 48; with ``ct_tready`` low, incoming e1 replaces about 60 rows of A.
     - serious
     - An input row is written only after the lanes have read it; the top counts merged beats and holds ``slot_ready`` and the u samples until then. e1 is copied inside the lane, behind the reads.
     - ``test=backpressure``, ``ct_tready`` low in phases 5 and 7 with both streams at full rate
     - passes
   * - 6
     - A read served at core edge 0 is reset at edge 1, the acknowledge already seen on ``reg_clk`` rises during the reset, and the host reads 0.
     - serious
     - The read data register has no reset and loads only on a read; an access served before a core reset may be acknowledged during it.
     - ``test=core_reset``, core reset in each cycle of a read transfer
     - passes
   * - 7
     - Constants written, START requested, core reset, START served: the engine runs with modulus 0 and raises ``done_irq``.
     - serious
     - START is refused with ``ERR_START`` unless every lane's modulus has been written since the last core reset and is odd and non-zero.
     - ``test=registers``, START before any constant; ``test=core_reset``, START pending across a core reset
     - passes
   * - 8
     - A register port reset clears address and data while the core still sees the request, so the core writes 0 to address 0; an asynchronous reset into synchronous-reset flops can split one request the same way.
     - serious
     - Address and data registers have no reset and load only on a new request with the acknowledge low; both resets are asserted and released synchronously through synchronisers without an asynchronous clear.
     - ``test=reg_reset``, reset in each cycle of a write transfer
     - passes
   * - 9
     - A later SRAM clock makes the SRAM's 50 ps input hold harder: at FF a 42 ps clock-to-output misses by 16 ps unskewed and by 58 ps with a 40 ps late clock, about 9,000 hold buffers a lane.
     - serious
     - SRAM clock pins are fed 40 to 60 ps ahead of the flops that drive them.
     - lane sign-off run, hold at FF, and the hold-buffer count in its run record
     - hold passes in the lane's whole sign-off run (``lane-route-4``, +6.0 ps at FF), with 2,406 hold buffers and 25 mend delay cells in its final netlist (the tree stage left 1,702 hold buffers, global route added 624 and the ECO's repair 81). Open in part: on that lane the SRAM clocks lead their driving registers by 23.8 to 66.3 ps on average at SS at the tree stage, and on the extracted wires after the ECO (``make sram-lead``) by 40.5 to 91.0 ps at SS, over 60 ps at 8 of the 17 SRAMs, and by 17.5 to 59.2 ps at FF
   * - 10
     - A cross-row stage reads two rows through one port, so one word register per SRAM loses row r; two read and two write words per staging SRAM fill about 74% of a 6 um channel.
     - serious
     - Staging channels widen to about 10 um and table channels narrow to 5 um; the registers are counted in the lane's flop budget and the outline follows the first placement.
     - first placement of the lane, utilization and congestion in its run record
     - passes: the lane of ``lane-route-4`` routes clean after 25 detailed-route passes at 57.6% utilization (4,631 um2 of cells), and DRC passes in its whole sign-off run; ``lane-route-1`` had been at 59.1% with 5,094 violations left around the spine
   * - 11
     - Sign-off adds 0.5 mW to each SRAM's Liberty power; ungated, an SRAM counts 3.3 mW, about 2 W/mm2 in a lane, which breaks the top's 1.4% share of the drop.
     - serious
     - Each SRAM's clock is gated by its chip enable; the grid is fed at points under the bump pads; the split is checked on the measured power.
     - sign-off power and ir at both levels
     - lane: passes, 27.26 mW and a drop of 0.437% against its 0.6% share in the whole sign-off run of ``lane-route-4`` (``lane-route-1``: 28.1 mW, 0.71%); top: passes, 0.722% on VSS and 0.429% on VDD against its 1.4% share, with 168.1 mW and each lane at its own 27.26 mW, in the release run (``release-1.0``; narrow 0.971% and 0.421%)
   * - 12
     - The six NTT-friendly primes below 2^18 include t, so floor(q/t) is zero in five lanes and a broken lift passes there.
     - serious
     - The specification states it, and the bench also runs lift constants that are non-zero in all six lanes.
     - ``test=lift``
     - passes
   * - 13
     - 108 residue bits, one polynomial bit and 12 index bits leave seven bits of the beat with no source.
     - minor
     - They carry a 7-bit ciphertext count.
     - every bench run that checks beats (count field)
     - passes
   * - 14
     - The stride-16 stage writes rows 253 and 255 at cycles 1,028 and 1,036 while the next stage reads rows 1 and 3 on the same port; with three butterflies a port is busy 75% of the time.
     - minor
     - Each port is arbitrated and a stage starts only after the previous stage's last write; an assertion fails a read of a word with a pending write.
     - lane hazard assertion, live in every bench run
     - passes in every run
   * - 15
     - Asynchronous reset assertion needs DFFASRHQNx1, which has no scan input.
     - minor
     - Synchronous assertion (row 8) lets the reset synchronisers be scan flops.
     - scan shift simulation through every chain
     - passes on the final netlists of the release run (``release-1.0``), both revisions: 28 chains and 24,984 flops at the top, the longest 942, and the lane's four chains of 941 to 942 flops

Case review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 20 8 26 24 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - C1
     - Keys or twiddles loaded during a run: c0 leaves with the old pk0 and c1 with the new pk1, with no error.
     - serious
     - From START until DONE, image words are held off by ``slot_ready`` and writes of lane constants, ``LOAD_TARGET`` and ``CT_COUNT`` are refused with ``ERR_REFUSED``.
     - ``test=registers``, image and constant writes during a run
     - passes
   * - C2
     - The entropy source stops after the last ciphertext's e1; phase 6 waits for the next e0 and c1, ``ct_tlast`` and DONE never appear.
     - serious
     - Phases 6 and 7 and DONE never wait for the next ciphertext's inputs; what is missing is taken after phase 7, in entropy order, before the next phase 1.
     - ``test=entropy_stop``
     - passes
   * - C3
     - A core reset while ``csr_req`` is held after ``csr_ack`` clears the acknowledge, and the access is served again after the reset.
     - serious
     - The core's served flag is not reset by core reset and clears only when the synchronised request is low.
     - ``test=core_reset``, request held across a core reset
     - passes
   * - C4
     - u prefetched as residues of the old modulus is wrong after a lane's prime changes between ciphertexts.
     - serious
     - u is stored as a ternary value and turned into a residue by the first stage of ``NTT_X``.
     - ``test=lift``, moduli swapped between runs without a reset
     - passes
   * - C5
     - From a random or all-ones start, the gate-level bench sees a ciphertext beat 1.5 to 5.5 ns after the start, and a port register that is high when a core reset begins stays high for eight cycles, because the handshake registers are cleared only after the synchroniser and the reset tree. At the top, the lane's latency assertion fires on the unknown state before the reset reaches the lane.
     - serious
     - The synchronised ``core_rst_n`` holds ``slot_ready``, ``ent_ready`` and ``ct_tvalid`` low through a gate from the second edge of a reset, the synchronised ``reg_rst_n`` does the same for ``csr_ack`` and ``done_irq``, and each lane's reset register for ``res_valid``, ``st_busy`` and ``st_done``. The lane's assertions start once its ``rst_n`` has been low for 16 cycles in a row.
     - every bench run, whose reset window check runs from time 0, so gate-level runs test it from random and all-ones starts; ``test=core_reset``, ``test=reg_reset`` and ``test=both_resets`` in mid-traffic; the lane unit bench's reset in an output phase
     - passes on the RTL, in the lane unit bench and at gate level on the synthesised and final netlists of the lane and of both tops in the release run (``release-1.0``), every run from three random starts and from all ones; both checks fail on the previous RTL

Crossbar and arrangement review
-------------------------------

The lane did not route in its first full pass, so its read words and SRAM
arrangement were changed: the SRAMs placed by write group, and the key and
plaintext twiddle values picked beside their SRAMs. The changed plan was
reviewed against the requirements before its RTL was committed. No row
changes the schedule or any bench figure.

.. list-table::
   :header-rows: 1
   :widths: 4 24 8 24 22 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - X1
     - A pick beside its SRAM driven by ``op_position`` or ``op_twiddle`` sends the select out from the control and the value back, and the twiddle position is ready only about 650 ps after the edge. Butterfly 1's twiddle operand would go from -33 ps to about -150 ps; with the picks alone placement gave -139.3 ps.
     - serious
     - Each picking SRAM has its own copy of the position register, loaded from the control's look-ahead entry, so the select leaves a register beside the SRAM.
     - ``make lane-equiv`` (cycle equivalence with the previous RTL); placed setup of run ``lane-congestion-1``
     - proven equal (24,604 equivalence cells); placed setup -54.8 ps, TNS -704 ps
   * - X2
     - A kept net stops synthesis from merging the picks' OR trees but not from sharing one decoder of the position across SRAMs, which sends up to 32 enables a gang across the lane.
     - moderate
     - The register copies are kept too (44 flops), so each SRAM decodes its own 4-bit position.
     - the synthesized netlist, 44 copies and 198 kept pick bits
     - passes
   * - X3
     - The plan gave no routing budget, so it could not show demand below supply.
     - serious
     - The specification's routing budget counts the nets across each SRAM pair, the spine, the centre channel and the band against their free tracks.
     - ``scripts/routing_budget.tcl`` on the placed lanes of ``lane-route-1`` and ``lane-congestion-1``
     - the fullest cut falls from 885 to 715 nets of 1,112 M6 tracks
   * - X4
     - One tie cell drove 289 constant SRAM write pins across the lane.
     - moderate
     - Synthesis gives each constant bit its own tie cell.
     - the synthesized netlist (399 tie cells)
     - passes
   * - X5
     - The residue twiddles, whose whole rows are timed into the butterflies, moved away from the centre in the first grouping.
     - minor
     - twiddle_q1 and twiddle_t0 swap places, so all three residue twiddle SRAMs stand next to the centre channel.
     - the floorplan settings and ``make targets``
     - passes
   * - X6
     - The expected reduction of the read bits was overstated, since the crossbar never routes the spare bits it does not read.
     - minor
     - The specification gives the cuts' measured nets instead.
     - routing budget
     - passes
   * - X7
     - The picks' OR across a gang is right only if exactly one SRAM holds each value, which the bench alone would not show for the key values that straddle two SRAMs (positions 3 and 10).
     - minor
     - The change is proven equal to the previous RTL cycle for cycle, with the SRAMs and clock gates as black boxes, and the proof is seen to fail on a spoiled pick.
     - ``make lane-equiv EQUIV_REF=5a3713f``, ``make lane-equiv-bad EQUIV_REF=5a3713f``
     - proven; the spoiled copy fails

Narrow revision
---------------

.. list-table::
   :header-rows: 1
   :widths: 4 24 8 24 22 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - N1
     - Taking the north 3 um from the lanes, as first planned, narrows the band between a lane's SRAM rows from 9.12 to 5.86 um, where the lane is shortest of tracks. At placement and global route that lane still overflowed by 1,783 after 19 passes, where the base lane was clean.
     - serious
     - The narrow revision keeps the base lane and moves the lanes 3.24 um south, into the strip (9.72 um). The strip's cells rise from 11.9% to 15.7% and its M4 load from 25.7% to 36.4%.
     - ``narrow-floorplan-1``; ``make pins`` (west, south and east pins unchanged, north pins in order and at their x)
     - decided at global route; in the release run (``release-1.0``) the narrow top is built on the base lane, ``make pins`` passes (193 west and 131 south pins with their base shapes, 82 north pins 3.0 um lower at their x and in order), its chains are the base revision's (scan shift passes), and sign-off's [frozen] check passes on its logic, ports and pin order. The floorplan check holds the narrow strip to 9.72 um. Open: the narrow top's slack (setup -9.2 ps into ``u_lane0``)
