function-1: bench, coverage and mutants of the top
==================================================

``signoff run signoff/enc_top.toml --only lock,design,bench,coverage`` and
then ``--only mutants`` on the RTL of commit cf0068e, with six and eight
cores. The lanes are tested where they stand.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 14 of 14 items, all ten runs pass, 35 to 44 s
   * - figure
     - bench_ciphertext_cycles = 55,964 (goal at most 57,750)
   * - coverage
     - 3 of 3 items (lines and branches at least 90%)
   * - mutants
     - 2 of 2 items, four survivors, 1,163 s; six in the CI run of commit 4a3b72f

The first mutant run failed before any mutant was drawn::

    error run: with no mutant on, run test=workload,seed=1 of enc_top_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL: 9 errors

The lane alone, read by Yosys and written back, failed the lane's unit bench
too. Reading one module at a time pointed at the lane's intake, and a
comparison of the two readings of that module at its ports showed the u row
buffer losing samples. The buffer was written at a variable offset
(``u_buffer[2 * u_count[3:0] +: 2]``), which the two tools read differently.
The fields are now written through a decoded count, and the Yosys reading
passes. The second run passed its bars with these survivors:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - survivor
     - mutant
     - reading
   * - 13
     - multiplier, bit 7 of a constant in T + m + m k 2^13
     - the low 18 bits of T + m q are zero by construction, so the change never reaches the quotient
   * - 20
     - crossbar, butterfly 1's result position bit 1 stuck at 1 in the cross-row collect
     - the compare for position 7 also matches position 5; butterfly 1 issues 5 before 7 in every cross-row group, so the wrong value is always overwritten before the word is written
   * - 92
     - controller, X gang's SRAM 1 enabled for Y transforms
     - extra reads delay a noise read-modify-write by at most two cycles, which changes neither data nor timing at the ports
   * - 107
     - intake, e1 insert stuck at 1
     - the stale bus data that would trigger a spurious Y write comes only from idle-time beats, and every run starts with CLEAR and a full slot vector; a lane-level bench could show it
   * - 25
     - lane 3, X port of SRAM 2, address bit 0 inverted at the register
     - every access to that SRAM sees the same permutation of rows, so no output changes; the tool's rule sets such a mutant aside, but its analysis timed out in that run
   * - 96
     - sequencer, bit 2 of the phase value 1 stuck at 0
     - the bit is already 0, so nothing changes

The proofs that would replace equivalent mutants did not finish within the
tool's time-out (``yosys had not finished after 15 minutes``), so which
survivors are shown depends on the run. Every survivor listed is answered by
a better test or by its reading here. For the four of the first run, a copy
of the bench that hashes every output port on each clock edge gave identical
hashes with and without each mutant over the ten runs and 24 more seeds; the
testbench plan gives the reasons in full.

