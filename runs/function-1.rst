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
     - 2 of 2 items, four survivors, 1,163 s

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
     - under study: may be unreachable under the generated schedule
   * - 92
     - controller, X gang's SRAM 1 enabled for Y transforms
     - extra reads that only delay the noise read-modify-write
   * - 107
     - intake, e1 insert stuck at 1
     - spurious Y write requests that the broadcast's idle data seems to mask
