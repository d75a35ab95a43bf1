Damani-ENC specification
========================

Damani-ENC encodes a vector of 4096 plaintext slots and encrypts it under a
BFV public key. Slots are taken modulo the plaintext prime t = 65537, and the
ciphertext (c0, c1) leaves in evaluation form as six residues, one for each
18-bit prime q_i. The block is one top level, ``enc_top``, and six identical
residue lanes, ``enc_lane``, hardened once and placed six times. The ports and
registers are in the interface document. This document gives the arithmetic,
the architecture, the schedule, the clocks and resets, the floorplan and the
verification plan.

Arithmetic
----------

Parameters
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - parameter
     - value
   * - ring dimension N
     - 4096, ring Z_q[X]/(X^N + 1)
   * - plaintext prime t
     - 65537
   * - residue primes q_0 to q_5
     - any primes below 2^18 with 8192 dividing q_i - 1, that is q_i = k 2^13 + 1
   * - Montgomery radix R
     - 2^18
   * - noise
     - u ternary, e0 and e1 discrete Gaussian with sigma 3.2, cut at 19
   * - lanes
     - 6, one a prime
   * - butterflies a lane
     - ``BUTTERFLIES`` in the lane package, 2 (1 to 3 supported)

Below 2^18 exactly six primes have 8192 dividing q - 1: 40961, 65537, 114689,
147457, 163841 and 188417. Their product q has 100.1 bits rather than the 108
that six 18-bit primes could give, and one of them is t itself. With this set
floor(q/t) is the product of the other five, so its residue is 0 in five lanes
and the lift adds nothing there. The lanes are programmable, so the hardware
does not depend on the set, but the testbench also runs lift constants that
are non-zero in every lane.

Constants in Montgomery form
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The multiplier computes mont(a, b) = a b R^-1 mod q. Every constant that
enters it is therefore programmed as its value times R modulo q: the twiddles,
the keys and the lift constant. Data stays in plain form. For the default set
the lane constants are:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - q_i
     - ``LANE_MINV``
     - floor(q/t) mod q_i
     - ``LANE_LIFT``
   * - 40961
     - 40959
     - 0
     - 0
   * - 65537
     - 65535
     - 737
     - 62589
   * - 114689
     - 114687
     - 0
     - 0
   * - 147457
     - 147455
     - 0
     - 0
   * - 163841
     - 163839
     - 0
     - 0
   * - 188417
     - 188415
     - 0
     - 0

Programming 737 in plain form would lift m = 1 to 737 R^-1 = 16200 mod 65537,
which is the error that the Montgomery form avoids. The plaintext transform
runs modulo t with the fixed constants t = 65537 and -t^-1 mod R = 65535.

Encryption
~~~~~~~~~~

For each slot vector s the engine computes, in every lane i with q = q_i:

1. y = s N^-1 mod t, with N^-1 = -16 mod t. This is a shift and a subtraction
   modulo t, because 2^16 = -1 mod t, and is done as the slots are taken in.
2. m = INTT_t(y), the inverse transform modulo t. m is in coefficient form,
   in [0, t).
3. a = floor(q/t) m + e0 mod q_i (the lift).
4. U = NTT(u), A = NTT(a), E = NTT(e1), the forward transforms modulo q_i.
5. c0[j] = pk0[j] U[j] + A[j] and c1[j] = pk1[j] U[j] + E[j] mod q_i, for
   j = 0 to 4095.

u and the noise polynomials e0 and e1 are the same in every lane. A negative
sample x is taken as q_i + x.

Transforms
~~~~~~~~~~

The forward transform is the negacyclic Cooley-Tukey NTT with natural input
and bit-reversed output. The twiddle table holds W[k] = psi^brv(k) R mod q,
with psi a primitive 8192nd root of unity and brv the 12-bit reversal::

    h = 2048
    for m in 1, 2, 4, ..., 2048:              # one stage each
        for g in 0 .. m-1:
            w = W[m + g]
            for j in 2 g h .. 2 g h + h - 1:
                (x[j], x[j+h]) = CT(x[j], x[j+h], w)
        h = h / 2

    CT(a, b, w) = (a + mont(b, w), a - mont(b, w)) mod q

The inverse transform is the Gentleman-Sande NTT with bit-reversed input and
natural output, with the plaintext table V[k] = psi_t^-brv(k) R mod t. The
scale by N^-1 is already in the slots::

    h = 1
    for m in 2048, 1024, ..., 1:
        for g in 0 .. m-1:
            w = V[m + g]
            for j in 2 g h .. 2 g h + h - 1:
                (x[j], x[j+h]) = GS(x[j], x[j+h], w)
        h = 2 h

    GS(a, b, w) = (a + b, mont(a - b, w)) mod q

Slot j of the vector is thus the plaintext evaluated at psi_t^(2 brv(j) + 1),
and ciphertext index j is the evaluation at psi_i^(2 brv(j) + 1). Keys are
given in the same order.

Samplers
~~~~~~~~

The ternary sampler takes two bits a sample: 00 and 01 give 0, 10 gives +1 and
11 gives -1, so 0 has probability 1/2 and each sign 1/4. A 64-bit word gives
32 samples, the lowest bits first.

The Gaussian sampler is a cumulative distribution table over the folded
distribution, where magnitude 0 has weight rho(0) and magnitude k from 1 to 19
has weight 2 rho(k), with rho(k) = exp(-k^2 / (2 sigma^2)). T[i] is
floor(2^63 P(magnitude <= i)). A word gives one sample: r is bits 62:0, the
magnitude is the number of entries with r >= T[i], and bit 63 negates it. All
19 comparisons are made for every sample, so the time does not depend on the
value.

.. list-table::
   :header-rows: 1
   :widths: 10 45 10 45

   * - i
     - T[i]
     - i
     - T[i]
   * - 0
     - 0x0ff52b40a5917f1d
     - 10
     - 0x7fdfb3f212e8c4e8
   * - 1
     - 0x2e5a25d4bf0e400e
     - 11
     - 0x7ff5e6f9d2314fcc
   * - 2
     - 0x489ae26955b04bd6
     - 12
     - 0x7ffd1f97bc4406a2
   * - 3
     - 0x5d2bc20f621bf185
     - 13
     - 0x7fff40fa0088d11d
   * - 4
     - 0x6bc8694c3cc80ff4
     - 14
     - 0x7fffd2e835e1c57d
   * - 5
     - 0x7532d89ac6ba7dce
     - 15
     - 0x7ffff6524386ff1e
   * - 6
     - 0x7ab396cb74436798
     - 16
     - 0x7ffffe1db4769da5
   * - 7
     - 0x7d9e4e916643eb07
     - 17
     - 0x7fffffac0a1dcb08
   * - 8
     - 0x7f05495819eb2051
     - 18
     - 0x7ffffff428673853
   * - 9
     - 0x7fa1ce9c0039a957
     -
     -

The reference model computes the table with 60-digit arithmetic
(``model/enc_model.py``, function ``gauss_thresholds``).

Architecture
------------

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - ``slot_intake``
     - takes slot beats, reduces and scales them, routes image words to the lanes that ``LOAD_TARGET`` selects, counts words and checks ``slot_last``
   * - ``ternary_sampler``
     - 32 samples from each entropy word, one a cycle
   * - ``gauss_sampler``
     - one sample from each entropy word, pipelined, one a cycle
   * - ``broadcast``
     - equal-latency pipeline carrying commands, constants, slots, image words, noise and the hold to all six lanes
   * - ``merge``
     - equal-latency gather of the six results into one beat, the output buffer, and the hold
   * - ``csr_port``
     - the four-phase handshake on ``reg_clk``, with the address and data registers
   * - ``csr_regs``
     - the register file on ``core_clk``
   * - ``enc_sequencer``
     - runs the phases, gates intake, counts ciphertexts, raises done and errors
   * - ``reset_sync``, ``sync_2ff``, ``clock_gate``
     - wrappers around the synchroniser and clock gate cells

The lanes run in lockstep. Every lane sees each broadcast beat in the same
cycle, so a stalled stream stalls all lanes together and their results arrive
at the merge in the same cycle.

Lane interface
~~~~~~~~~~~~~~

Every lane port is registered at the lane's edge, and ``res_valid``,
``st_busy`` and ``st_done`` also pass one gate with the lane's reset register
(section Resets). All lane pins are on its south edge.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - meaning
   * - ``core_clk``, ``rst_n``
     - in
     - clock, synchronous reset from the top's reset pipeline
   * - ``lane_id[2:0]``
     - in
     - lane number, tied at the top
   * - ``bc_valid``, ``bc_kind[2:0]``, ``bc_data[63:0]``
     - in
     - broadcast beat, formats below
   * - ``bc_noise_valid``, ``bc_noise[7:0]``
     - in
     - noise sample: bits 7:6 kind (0 u, 1 e), bits 5:0 value, signed
   * - ``bc_hold``
     - in
     - output back-pressure
   * - ``res_valid``, ``res_data[17:0]``
     - out
     - result coefficient, in index order
   * - ``st_busy``, ``st_done``
     - out
     - a command is running; one-cycle pulse when it has finished
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - scan, four chains

.. list-table:: Broadcast beats
   :header-rows: 1
   :widths: 12 12 76

   * - ``bc_kind``
     - beat
     - ``bc_data``
   * - 1
     - slot
     - 16:0 and 48:32: two scaled slots y[2k], y[2k+1], in order
   * - 2
     - image
     - 17:0 value 2k, 29:18 word index k, 31:30 table (1 keys, 2 residue twiddles, 3 plaintext twiddles), 49:32 value 2k+1, 55:50 lane mask
   * - 3
     - constant
     - 17:0 value, 19:18 register (0 modulus, 1 -q^-1 mod R, 2 lift), 55:50 lane mask
   * - 4
     - command
     - 2:0 operation, from the table below

.. list-table:: Lane commands
   :header-rows: 1
   :widths: 8 14 78

   * - code
     - name
     - operation
   * - 1
     - ``INTT_Y``
     - inverse transform modulo t of staging Y, 12 stages
   * - 2
     - ``LIFT``
     - Y = lift times Y plus e0 from X's spare bits, modulo q
   * - 3
     - ``NTT_X``
     - forward transform of staging X (u), 12 stages; the first stage reads a ternary -1 as q - 1
   * - 4
     - ``NTT_Y``
     - forward transform of Y, strides 2048 to 4 (10 stages)
   * - 5
     - ``OUT0``
     - strides 2 and 1 of Y row by row, c0 = pk0 U + A out, e1 from X's spare bits written into Y behind the reads
   * - 6
     - ``OUT1``
     - strides 2 and 1 of Y row by row, c1 = pk1 U + E out
   * - 7
     - ``CLEAR``
     - restart the slot and noise row counters at row 0

A lane takes a command only when it is not busy, and the sequencer never sends
one while ``st_busy`` is high. The lane starts it once its input writes have
drained. ``st_busy`` rises two cycles after the command beat reaches the lane
pins and falls in the cycle in which ``st_done`` pulses. ``st_done`` pulses in
the cycle of the command's last write at the SRAM pins, or with the last
``res_valid`` of ``OUT0`` and ``OUT1``. ``CLEAR`` takes two cycles.

Slot beats are written to Y, u samples to X's value fields and e samples to
X's spare bits, each in order from row 0 and each through a row buffer of 16
values. An X row is written by read-modify-write, so u and e land in either
order. An input may arrive only while the gang that it fills is free of the
running command, and an assertion fails any other input:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - input
     - accepted during
   * - slot beats
     - idle, ``NTT_X``, ``OUT1``
   * - u and e samples
     - idle, ``INTT_Y``, ``NTT_Y``, ``OUT1``
   * - image beats
     - idle only (not checked by the lane)

``NTT_X`` leaves X's spare bits undefined, since e0 has been used by ``LIFT``.
The e1 copy of ``OUT0`` uses free port cycles, so its last writes may land a
few cycles after ``st_done``; the next command waits for them.

``bc_hold`` stops ``OUT0`` and ``OUT1`` only. The lane registers it, and
``res_valid`` is low two cycles after ``bc_hold`` is high at the pin, with
``res_data`` held. Input writes go on during a hold.

The lane registers ``rst_n`` at its pin, like every other port. That reset
register also holds ``res_valid``, ``st_busy`` and ``st_done`` low, so they
are low from the first edge that samples ``rst_n`` low, one cycle before the
output registers are cleared.

Lane memories
~~~~~~~~~~~~~

Each table of 4096 18-bit values is a gang of three 256 x 128 SRAMs that
together hold 256 rows of 16 values. Each SRAM has its own address, chip
enable and write enable, so its word can be read or written alone. The SRAM
has no write mask, so a word is always written whole.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - gang
     - instances
     - contents
   * - staging X
     - ``u_stage_x_ram0`` to 2
     - u (ternary), then U = NTT(u); spare bits hold e0, then e1, then the next e0
   * - staging Y
     - ``u_stage_y_ram0`` to 2
     - y, m, a and A, then e1 and E, then the next y
   * - residue twiddles
     - ``u_twiddle_q_ram0`` to 2
     - W
   * - plaintext twiddles
     - ``u_twiddle_t_ram0`` to 2
     - V
   * - keys
     - ``u_key_ram0`` to 4
     - pk0 and pk1

.. list-table:: Row r of a gang of three
   :header-rows: 1
   :widths: 14 43 43

   * - SRAM
     - values (bits 18k+17 : 18k)
     - spare bits
   * - ram0
     - 16r to 16r + 5
     - 127:108, spare 19:0
   * - ram1
     - 16r + 6 to 16r + 11
     - 127:108, spare 39:20
   * - ram2
     - 16r + 12 to 16r + 15
     - 127:72, spare 95:40

In X, the noise sample of coefficient 16r + i is spare bits 6i + 5 : 6i, as a
signed 6-bit value. A ternary u is stored as 0, 1 or 0x3FFFF (-1), which no
residue below 2^18 - 1 can take, so the first stage of ``NTT_X`` turns 0x3FFFF
into q - 1. Storing u in this form keeps it valid when a lane's modulus changes
between ciphertexts.

The key gang holds row r as 32 values, pk0[16r], pk1[16r], pk0[16r+1] and so
on. Value v is in ram v/7 at bits 18(v mod 7) + 17 : 18(v mod 7), so ram0 to
ram3 hold seven values and ram4 four.

The SRAM's clock is gated by its chip enable in ``sram_256x128``, which saves
most of its power and keeps its read data stable until the next access.

Key and plaintext twiddle values are picked beside their SRAMs. The butterflies
take one key value a cycle (pk0 or pk1 of the position in hand, on butterfly
0 only) and one plaintext twiddle a butterfly, so each key SRAM sends 18 bits
to the butterflies instead of 128, and each plaintext twiddle SRAM 36. A pick
is a position select on its SRAM's read word, driven by a copy of the
position register that the control keeps for that SRAM. The copies are loaded
from the control's look-ahead entry, so they hold the same value as the
position of the cycle and leave a register beside the SRAM. The picks of a
gang are ORed at the butterflies, since exactly one SRAM holds each value.
The residue twiddles still send whole rows, because the stride-2 and stride-1
twiddle registers of the output phases take values from all three SRAMs, and
so do the staging gangs, whose capture registers hold whole rows for later
issue cycles.

Butterflies and the word pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each butterfly has one 18-bit Montgomery multiplier and runs CT or GS. The
modulus and its constant come from the lane registers (t for ``INTT_Y``). The
same unit does the lift (CT with a = e0, b = m, w = lift) and the pointwise
products (CT with a = A[j], b = U[j], w = pk[j]), taking the first output.

A stride-h stage is cross-row for h of 16 or more: a pair spans rows r and
r + h/16, and the six values of one SRAM word meet the six of the same SRAM's
word in the other row. For h of 8 or less a pair lies in one row, possibly in
two SRAMs of the gang. A word is read just before its values enter the
butterflies and is written as soon as the last of them leaves. The pipeline
of one value is:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - step
   * - 0
     - word address and chip enable at the SRAM pins
   * - 1
     - read data out (218 ps typical), through the crossbar into the operand registers
   * - 2
     - GS add and subtract; CT maps a stored 0x3FFFF or a negative noise sample to its residue by adding q
   * - 3 to 7
     - Montgomery multiply, five stages: b w in two halves, T and m, m k, (T + m q) / 2^18, correction
   * - 8
     - CT add and subtract, final correction, crossbar into the write word
   * - 9
     - write data at the SRAM pins

A word of six values takes three issue cycles on two butterflies. The
read-to-write-back time of a word counts from the cycle in which the control
requests the read to the cycle in which it requests the write, so a word that
goes straight through the pipeline above takes 9 cycles, and the issue
cycles of the word and of its partners add the rest. The schedule generator
gives, for two butterflies:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - stage kind
     - worst word (cycles)
     - why it waits
   * - cross-row (stride 16 and up)
     - 12
     - the word pairs with the same SRAM's word of the other row, read next
   * - stride 8
     - 13
     - a word of the middle SRAM pairs with values in both other SRAMs
   * - stride 4
     - 11
     -
   * - strides 2 and 1, lift
     - 10, 10, 11
     -

The requirement is 13. It binds result words written back into a staging
SRAM, and only those. An RTL assertion in the lane fails any such word
written more than 13 cycles after its read, and ``make targets`` measures
the worst word of each staging port in the lane's unit bench. Input writes
(slots, noise, image words and the e1 copy) are not result words, and
neither are the paths of the output phases: the stride-2 results into the
output-phase rows (``middle``), the stride-1 pair into ``finished`` and the
products to the result port. A register stage on those paths costs nothing
against the requirement. It would move the stride-1 operations of the output
phases a cycle later, which is a change of the output-phase schedule.

Within a stage every word is read once and written once, so the stage has no
read-after-write hazard of its own. Each SRAM port serves one read or write a
cycle, and the schedule places each word's read and write on cycles that no
other access of the stage uses. A stage starts only when the previous stage's
last write has been made, which costs about 13 cycles a stage and removes the
hazard between stages. A second assertion fails any read of a word whose
write is still pending, and any two accesses to one SRAM in one cycle.

Every allowed modulus has the form q = k 2^13 + 1, so -q^-1 mod 2^18 is
k 2^13 - 1 and both m = T q' mod 2^18 and m q need only 5-bit multiplies by k.
The multiplier uses only bits 17:13 of ``LANE_MINV``. A full 18-bit product
for each missed the clock by about 270 ps at placement.

.. list-table:: Word latency, read to write-back, in cycles
   :header-rows: 1

   * - butterflies
     - cross-row
     - stride 8
     - stride 4
     - stride 2
     - stride 1
     - lift
   * - 2 (built)
     - 12
     - 13 (one word)
     - 11
     - 10
     - 10
     - 11
   * - 3
     - 13
     - 11
     - 10
     - 10
     - 10
     - 10
   * - 1
     - 17
     - 17
     - 14
     - 12
     - 11
     - 14

The schedule tables for each stage kind are generated by
``tools/lane_schedule.py``, which searches the read, issue and write offsets
and checks them for port collisions. With three butterflies a port is busy
about three quarters of the time. With one butterfly words take up to 17
cycles, which misses the latency requirement and fires the assertion; that
configuration elaborates and computes correctly but is not built.

Measured command lengths with two butterflies, from the command beat at the
lane pins to ``st_done``: ``INTT_Y`` and ``NTT_X`` 12,415 cycles, ``LIFT``
2,059, ``NTT_Y`` 10,349, ``OUT0`` and ``OUT1`` 4,136 each (lane unit bench).

Output phases
~~~~~~~~~~~~~

In ``OUT0`` and ``OUT1`` one multiplier forms pk U + A for one coefficient a
cycle, and the other runs strides 2 and 1 of the transform row by row. A row
of Y is read once, its stride-2 and stride-1 results are held in registers and
go straight to the pointwise product, so they are never written back. X (U and
e1) and the key row are read once a row. ``OUT0`` writes the e1 values of the
row into Y after Y's read, as residues.

Schedule
--------

.. list-table::
   :header-rows: 1
   :widths: 8 14 30 34 14

   * - phase
     - command
     - X
     - Y
     - cycles
   * - 1
     - ``INTT_Y``
     - holds u and e0
     - inverse transform modulo t
     - 12,288
   * - 2
     - ``LIFT``
     - e0 read
     - a = lift m + e0
     - 2,048
   * - 3
     - ``NTT_X``
     - U = NTT(u)
     - idle
     - 12,288
   * - 4
     - ``NTT_Y``
     - e1 sampled into the spare bits
     - strides 2048 to 4 of NTT(a)
     - 10,240
   * - 5
     - ``OUT0``
     - U and e1 read
     - strides 2 and 1, c0 out, e1 written behind
     - 4,096
   * - 6
     - ``NTT_Y``
     - next e0 sampled into the spare bits
     - strides 2048 to 4 of NTT(e1)
     - 10,240
   * - 7
     - ``OUT1``
     - U read, next u written behind
     - strides 2 and 1, c1 out, next slots written behind
     - 4,096

A ciphertext takes 55,296 cycles plus the turnarounds: about 13 cycles a
stage (46 stages) and the command round trip of about 20 cycles for each of
the seven commands. The locked goal is 57,750 cycles, measured by the
testbench's sustained workload as ``FIGURE ciphertext_cycles`` between the
last beats of consecutive ciphertexts. With one butterfly the schedule takes
about 110,600 cycles. With three it takes about 44,300 cycles, because
``OUT0`` and ``OUT1`` still move one beat a cycle and the transform phases
shrink only to about three quarters of their two-butterfly length, as a port
is then busy about three quarters of the time.

The sequencer issues the commands in the order of the table. It also feeds
the inputs:

* Before the first ciphertext of a run it sends ``CLEAR``, then e0 (4096
  Gaussian samples), u (4096 ternary samples) and the first slot vector, and
  starts phase 1 once all three are in.
* During phase 4 it sends e1. Phase 5 waits until e1 is complete.
* During phase 6 it sends the next ciphertext's e0, as far as the entropy
  stream allows.
* During phase 7 it sends the rest of that e0, then the next u, and the next
  slots. A row of u or slots is sent only after the c1 beats of that row have
  entered the output buffer, because the lanes read the row before they emit
  it. The count of merged beats tells the top how far the reads have gone,
  since the lanes are identical.
* Phases 6 and 7 and ``DONE`` never wait for the next ciphertext's inputs. What
  is missing at the end of phase 7 is taken after it, in the same entropy
  order, before the next phase 1.

After the last ciphertext of a run no further input is taken, and ``DONE`` is
set when the last beat of c1 has left the output buffer.

Each ciphertext uses 4096 + 128 + 4096 entropy words. e1 and the next e0 are
sampled while X is idle, so the output phases need only the 128 words of the
next u. With two butterflies a source valid every second cycle therefore does
not slow the schedule. With three, phase 4 lasts about 7,800 cycles, less than
the 8,192 cycles that e1 takes at half rate, and phase 5 waits for e1. A
ciphertext then takes 44,935 cycles instead of 44,252.

Top pipelines
~~~~~~~~~~~~~

The broadcast, the merge and the reset each run through a pipeline along the
south strip, with a stage about every lane pitch, and have the same latency
to every lane.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - path
     - registers
   * - broadcast, west region to lane pins
     - 5 (three on the trunk, two on the west or east branch), then the lane's input register
   * - merge, lane outputs to the output buffer
     - 2, then the buffer and the ``ct_tdata`` register
   * - hold, buffer to lane pins
     - 2 on each branch
   * - reset, port to every core flop
     - 2 synchroniser flops and 6 tree stages, the last being the lane's reset register or its twin in the top
   * - centre to west region (merged count, hold state)
     - 3

The registers of the west and east branches are kept apart in synthesis,
because flat synthesis would otherwise merge equal registers of different
lanes into one flop that serves the whole strip.

The output buffer at the centre of the strip holds 8 beats. The hold rises
when 2 or more beats are buffered, and its round trip (two hold stages, the
lane's input register and output register, two merge stages) is 6 beats, so
the buffer never overflows and ``ct_tready`` may fall at any beat without
loss.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - clock
     - period
     - registers
   * - ``core_clk``
     - 1.0 ns
     - everything in the lanes and the top except the register port's ``reg_clk`` side
   * - ``reg_clk``
     - 5.0 ns
     - ``csr_port``, the ``done_irq`` register and their synchronisers
   * - both in ``shift``
     - 10 ns
     - scan shift, ``scan_en`` = 1

Timing is closed at SS, 0.63 V, 100 C for setup and at SS and FF for hold, with
5% on-chip variation on cells and nets and 10% on the SRAMs, whose timing view
is typical only. Uncertainty is 30 ps setup and 8 ps hold on ``core_clk``, and
150 ps and 8 ps on ``reg_clk``.

The crossings are level signals with two-flop synchronisers:

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - signal
     - direction
     - scheme
   * - request
     - reg to core
     - synchroniser; address, write enable and data are held while it is high and are read by the core only then
   * - served
     - core to reg
     - synchroniser; read data is held while it is high and is captured on ``reg_clk`` only then
   * - done
     - core to reg
     - synchroniser into the ``done_irq`` register

Each crossing path is bounded by one ``core_clk`` period, ignoring clock
latency. The SRAM clock pins are fed 40 to 60 ps ahead of the flops that drive
them, because the SRAMs need 50 ps of hold on every input at every corner and
the read path gains the same time.

In a lane the tree builder balances the register tree with every clock gate
taken as a plain sink, and the flow then moves each gate's branch up the tree
or delays it until its registers sit at the median arrival. The SRAM clock
gates leave the clock net before the tree is built and are hung on it at the
tap that leads the SRAM's driving flops by 50 ps. Clock cells past the last
M5 strap pair of a row segment are moved to within 1.5 um of it, since the
lane's worst drop was at such a buffer.

At the top a trunk of buffers runs east along the south strip from the root,
one under each lane's clock pin. Each trunk buffer drives its lane's pin and
a region, the top's registers and gates nearest that lane, whose tree the
tree builder builds. A region's head, or its lanes' pins, is delayed until
the region's registers meet the lane's registers one lane insertion delay
(read from the lane's Liberty view) after the lane pin, and the port
registers' branches are brought to the mean arrival of all registers, to
which the port budgets are counted.

Resets
------

Both resets are synchronous inside the block. Each reset port is sampled by
two-flop synchronisers without an asynchronous clear, every flop of the domain
uses a synchronous reset, and in function the reset ports reach nothing but
these synchronisers, so a port may fall at any time in the cycle.
``reg_rst_n`` has one synchroniser (``reset_sync``). ``core_rst_n`` has three
in ``enc_top``: one for the reset pipeline, one for the host ports
(``slot_ready``, ``ent_ready``) and one for the ciphertext port. The host
ports and the ciphertext port lie about 500 um apart, too far for one
synchroniser to reach both gates within their output budgets. The three can
resolve a metastable sample a cycle apart, so each port's gate and the logic
that counts that port's transfers take the same synchroniser. The core
reset reaches the top's own logic and the merge through an equal-latency
pipeline. The six lanes get it through the same pipeline with five more
stages, all in the same cycle, so that an image word taken at the slot port
before the reset closed it still reaches its table (an image word takes eight
cycles from the port to the lane and up to three more to its SRAM). In ``scan_mode``
the reset port drives the pipeline directly.

The minimum lengths cover what each reset must clear. A core reset passes two
synchroniser flops and the reset pipeline (at most 13 stages) before it reaches
the last flop, and must then hold long enough to flush the broadcast and merge
pipelines (at most 8 stages each) and the sampler and intake pipelines behind
them; 32 ``core_clk`` cycles cover this with margin. A register port reset
passes two synchroniser flops and must clear the request and acknowledge
registers; 8 ``reg_clk`` cycles cover this.

The registers behind the handshake outputs are cleared only once the reset has
passed its synchroniser, and on ``core_clk`` the reset tree as well. A
register that is high when a reset begins, or starts high, would otherwise go
on offering or taking transfers for the first eight cycles of the reset. Each
synchroniser's output therefore also holds its handshake outputs low through
an AND gate, from the second edge that samples the port low and from any start
state. The logic behind each output sees the handshake after the gate, so the
merge does not count a beat that the gate withheld, and the register file sets
no ``DONE`` once the core reset has passed the ciphertext port's synchroniser. Once the port
rises, the outputs stay low because the registers behind them are still held in
reset, and by then the minimum reset length has cleared them. A lane does the
same with its reset register, which samples ``rst_n`` directly:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - output
     - held low by
     - register behind it
   * - ``slot_ready``
     - ``core_rst_n``, host synchroniser
     - the intake's ready register, on the top's reset leaf
   * - ``ent_ready``
     - ``core_rst_n``, host synchroniser
     - the sequencer's ready register, on the top's reset leaf
   * - ``ct_tvalid``
     - ``core_rst_n``, ciphertext synchroniser
     - the merge's output register, on the centre reset leaf
   * - ``csr_ack``, ``done_irq``
     - ``reg_rst_n``
     - the register port's acknowledge and interrupt registers, behind ``u_reg_reset``
   * - lane ``res_valid``, ``st_busy``, ``st_done``
     - the lane's reset register
     - the lane's output registers

In function the gates are timed as paths from the synchronisers' flops. The
host and ciphertext synchronisers have no ``scan_mode`` bypass, so
``core_rst_n`` reaches no output in any mode. In ``scan_mode``, ``reg_rst_n``
drives its gates through its synchroniser's bypass, and the shift constraints
bound that path to 5 ns less the output budget. What each port shows in which cycle is in the interface document.

The lane's assertions (the 13-cycle latency, the staging hazards and the input
overrun) apply only once the lane's ``rst_n`` has been low for 16 cycles in a
row. Before such a reset, a random start leaves the lane and the top's reset
tree in unknown states and may give shorter low runs, while every core reset
holds ``rst_n`` low for at least 32 cycles.

The effect of each reset alone is in the interface document. The register
port's core side keeps three registers through a core reset: the served flag,
which is cleared only when the synchronised request is low, so that an access
acknowledged before the reset is neither withdrawn nor repeated; the read data
register, which loads only on a read; and the request synchroniser, which
follows ``csr_req``. The ``reg_clk`` side's address, write enable and data
registers have no reset and load only when a new request is taken with the
acknowledge low.

Test
----

Every flop is a scan flop, in a chain of one clock, at most 1,500 flops long.
Each lane has four chains (``scan_in[3:0]``). At the top, ``scan_in[4i+3:4i]``
feed lane i, ``scan_in[26:24]`` the top's ``core_clk`` chains and
``scan_in[27]`` its ``reg_clk`` chain. Clock gates are ASAP7 ``ICGx*`` cells
behind ``clock_gate``, with their test enable on ``scan_en``. No chain ends on
a synchroniser's first stage.

Floorplan
---------

The block is a strip of 1,232.712 by 190.08 um, fixed at RTL freeze, running
east and west between the decrypt engine to the north and the DMA fabric to
the south. A west region 30 um wide holds the intake, the samplers, the sequencer and the register
port, which sits at its north end under the north pins. The six lanes stand
west to east along the north of the core, with channels of 8 um (12 um at
most). A south strip 12 um tall (9.72 um in the narrow revision) runs the
whole length under the lanes and carries the broadcast, merge and reset
pipelines, with the output buffer at its centre under the ``ct_`` pins. The lanes' pins face this strip.

The top routes signals on M1 to M7 and the lanes on M1 to M6. M7 is vertical,
so the top crosses a lane only north to south, and every east-west wire of
the top stays in the south strip. Power is on M8 and M9 over the whole block,
with stacked vias to the lanes' M6 straps.

A lane is about 190 by 176 um. Its 17 macros stand in two rows, nine along the
north edge and eight along the south edge, each row built of facing pairs (R0
and MY) so that two pin edges share a channel, with back-to-back edges 1 um
apart. Channels beside staging SRAMs are about 10 um wide, because they hold
the read and write word registers of two rows, and those beside the tables
about 5 um. The south row leaves a spine about 26 um wide in its middle for
the lane's port registers and the butterflies. Lane utilization is cell area
(taps and buffers included, fill excluded) over the core less the macros and
their halos, and starts at 50%.

The SRAMs are placed by write group. A table SRAM takes its write word from a
staging port (keys 0, 2 and 4 from X port 0, keys 1 and 3 from X port 1, the
twiddle SRAMs of index k from Y port k), so every key SRAM stands west of the
spine with staging X, and every twiddle SRAM east of it with staging Y. The
staging SRAMs face the spine or the 10 um channels next to it, and the
residue twiddles, whose whole rows reach the butterflies, stand next to the
north row's centre channel:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - row
     - west to east (orientation)
   * - north
     - key1 (R0), key0 (MY), key2 (R0), key4 (MY), centre channel, twiddle_q0 (R0), twiddle_q1 (MY), twiddle_q2 (R0), twiddle_t0 (MY), twiddle_t2 (R0)
   * - south
     - key3 (R0), stage_x1 (MY), stage_x0 (R0), stage_x2 (MY), spine, stage_y0 (R0), stage_y1 (MY), stage_y2 (R0), twiddle_t1 (MY)

In the first arrangement the tables stood at the ends of both rows and each
write bus ran across the lane, about 660 um of 108- and 128-bit buses in all.
Grouped, they span about 190 um.

Routing budget
~~~~~~~~~~~~~~

Over an SRAM only M5 (vertical, 0.048 um pitch) and M6 (horizontal, 0.064 um)
are free, so every bus between a channel and the spine crosses the SRAMs
between them on M6. The table counts, for each cut line, the signal nets with
pins on both sides (the least demand a router must meet) against the free
tracks that cross the cut, after SRAM blockages and power straps and before
any global-route adjustment. A vertical cut through an SRAM pair has about
1,110 M6 tracks, a cut through the spine or a channel M2, M4 and M6. The
figures were taken with ``scripts/routing_budget.tcl`` on the placed lane of
run ``lane-route-1`` and on that of run ``lane-congestion-1``.

.. list-table::
   :header-rows: 1
   :widths: 38 18 22 22

   * - cut
     - free tracks
     - nets, first arrangement
     - nets, grouped with picks
   * - south row, outer SRAM pairs (west, east)
     - 1,112 each
     - 144, 214
     - 140, 110
   * - south row, SRAM pairs beside the spine (west, east)
     - 1,112 each
     - 885, 657
     - 715, 465
   * - spine, west edge, middle, east edge
     - 5,195, 4,418, 5,195
     - 926, 1,583, 874
     - 868, 1,293, 701
   * - north row, outer west pair, inner west pair
     - 1,125 each
     - 143, 612
     - 38, 191
   * - north row, centre channel
     - 4,431
     - 1,134
     - 367
   * - north row, east pairs (inner, outer)
     - 1,125 each
     - 521, 352
     - 205, 211
   * - band between the rows, south and north edge (M3, M5)
     - 9,103 each
     - 1,564, 1,526
     - 1,424, 1,329
   * - south row, across its middle (M3, M5)
     - 5,387
     - 1,507
     - 1,278

The pairs beside the spine carry the staging buses (X and Y read words,
capture, collect and write registers) and stay the fullest cuts, at 64% and
42% of their M6 tracks. Routes are longer than a cut's minimum and the M6
tracks also take the via stacks down to the pins, so the global router is set
to leave a share of each layer free; the settings and the run that bears them
out are in the run records.

The narrow revision takes 3 um off the north of the top and keeps the base
lane. The six lanes move 3.24 um south, into the south strip, which narrows
from 12.96 to 9.72 um (a 187.08 um die holds 692 whole rows, so the core ends
at 186.84 um). Taking the 3 um from the lanes instead would have narrowed the
band between their SRAM rows from 9.12 to 5.86 um, where the lane is shortest
of tracks: at placement and global route that lane still overflowed by 1,783
after 19 passes, while the base lane was clean, and the strip kept 36% of its
M4 tracks free with the lanes moved south (``narrow-floorplan-1``). Lane
utilization stays at the base lane's. The top's west, south and east pins
keep their places, and its north pins move down with the edge, in the same
order and at the same x.

Power
-----

The lane grid has M1 and M2 rails and M5 and M6 straps, with its supply pins on
M6. The top grid is M8 and M9, fed at points on the M9 straps under 16 um bump
pads on a 50 um pitch. Under the top's own cells it has M5 straps and the M1
and M2 rails, joined to M8 by stacked vias. M6 and M7 carry no supply strap,
so they stay free for the top's signals. Each crossing of an M9 strap with a
lane's M6 pin of the same net has one stack of 2 by 2 cuts from M6 to M9,
whose pads on M7 and M8 are 0.168 um square. The M8 straps run parallel to
the lanes' pins at the same 5.4 um pitch, and their offset puts each pair of
lane pins in the middle of the 1.8 um gap between two pairs of M8 straps, so
that the stacks pass M8 clear of both nets. The static drop limit of 2% is shared: 0.6% inside a
lane and 1.4% in the top. Sign-off adds 0.5 mW to each SRAM's power, which
the gated SRAM clocks keep from growing further.

Verification
------------

The reference model ``model/enc_model.py`` is bit-exact to this document: the
samplers from the entropy stream, the inverse transform modulo t, the lift,
the three forward transforms, the pointwise products and the beat order. The
top-level testbench ``tb/enc_top_tb.sv`` is self-checking and tests the lanes
where they stand. Its runs are listed in the testbench plan, and each review
finding is mapped to the run that covers it in the design review document.
