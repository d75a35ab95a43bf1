Damani-ENC interface
====================

Damani-ENC is seen from outside through five groups of ports: the slot stream,
the entropy stream, the ciphertext stream, the register port and the test
ports. Every port except the register port and ``done_irq`` is timed on
``core_clk``. This document gives what a host or a testbench sees at those
ports. The algorithm and the internal schedule are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - clock
     - meaning
   * - ``core_clk``
     - in
     -
     - datapath clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - core_clk
     - core reset, active low, at least 32 ``core_clk`` cycles
   * - ``slot_valid``, ``slot_ready``
     - in, out
     - core_clk
     - slot stream handshake, a beat moves when both are high
   * - ``slot_data[63:0]``
     - in
     - core_clk
     - two slots (bits 16:0 and 48:32) or two image values (bits 17:0 and 49:32)
   * - ``slot_last``
     - in
     - core_clk
     - high on beat 2047 of each slot vector
   * - ``ent_valid``, ``ent_ready``
     - in, out
     - core_clk
     - entropy stream handshake
   * - ``ent_data[63:0]``
     - in
     - core_clk
     - 64 uniformly random bits
   * - ``ct_tvalid``, ``ct_tready``
     - out, in
     - core_clk
     - AXI4-Stream handshake of the ciphertext port
   * - ``ct_tdata[127:0]``
     - out
     - core_clk
     - one ciphertext coefficient in all six residues, format below
   * - ``ct_tlast``
     - out
     - core_clk
     - high on the last beat of each ciphertext
   * - ``reg_clk``
     - in
     -
     - register port clock, 200 MHz, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - reg_clk
     - register port reset, active low, at least 8 ``reg_clk`` cycles
   * - ``csr_req``, ``csr_ack``
     - in, out
     - reg_clk
     - four-phase request and acknowledge
   * - ``csr_we``
     - in
     - reg_clk
     - 1 for a write, 0 for a read
   * - ``csr_addr[11:0]``
     - in
     - reg_clk
     - byte address, bits 1:0 ignored
   * - ``csr_wdata[31:0]``, ``csr_rdata[31:0]``
     - in, out
     - reg_clk
     - write and read data
   * - ``done_irq``
     - out
     - reg_clk
     - level interrupt, follows ``STATUS.DONE``
   * - ``scan_en``
     - in
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     -
     - test mode, 0 in functional mode; drives the resets from the reset ports
   * - ``scan_in[27:0]``, ``scan_out[27:0]``
     - in, out
     -
     - one pair a scan chain

The slot and entropy ports sit on the west edge, the ciphertext port on the
south edge at the centre, the register port and ``done_irq`` on the north edge
and the test ports on the west edge. Inputs may arrive 500 ps (slot and
entropy), 450 ps (ciphertext) and 2.0 ns (register port) after their clock
edge, and outputs must be taken within the same budgets. Either clock may run
slower than its rated frequency, in any ratio to the other.

Operation
---------

A host programs the six moduli and their constants, loads the key and twiddle
images through the slot stream, writes ``CT_COUNT`` and sets ``CTRL.START``.
It then streams one slot vector of 2048 beats per ciphertext on the slot port
and keeps the entropy port supplied. The engine returns each ciphertext as 8192
beats on the ciphertext port, c0 first and then c1. The ``PROGRESS`` count
advances within 8 ``core_clk`` cycles of the edge that takes a ciphertext's
last beat, and ``STATUS.DONE`` is set within the same time after the last
ciphertext of the run. ``done_irq`` then rises.

Between runs the host may reprogram any lane's constants and images. A run
reads them as they are at ``START``.

Slot stream
~~~~~~~~~~~

While the engine is idle, the slot stream carries image words to the lanes that
``LOAD_TARGET`` selects. While a run is active it carries slot vectors, and
image words are held off: ``slot_ready`` stays low for them until the run has
finished (see Conflicts).

A slot vector is 4096 values modulo t = 65537 in 2048 beats. Beat k carries
slot 2k in bits 16:0 and slot 2k+1 in bits 48:32. The other bits are ignored. A
value of 65537 or more is taken modulo t. ``slot_last`` must be high on beat
2047 and low on the others. A mismatch sets ``STATUS.ERR_FRAME``, and the beat
is used as if ``slot_last`` were correct.

``slot_ready`` is low during a core reset (see Resets), while the engine is idle with
``LOAD_TARGET.TABLE`` at 0, and while the lanes still need the staging row that
the next beat would overwrite. It also falls for three cycles around each served
write of ``LOAD_TARGET`` or ``CTRL``, so that the words of two loads, or the last
image word and a run's first slot, never reach the lanes in adjacent cycles. During the last phase of a ciphertext, slots of
the next ciphertext are accepted at most one staging row (8 beats) behind the
output: the eight beats of row r of the next vector (beats 8r to 8r + 7) are
accepted only after beat 16r + 15 of c1 has entered the output buffer.

An image word carries two 18-bit values, value 2k in bits 17:0 and value 2k+1
in bits 49:32 of word k. Words are counted from 0 after each accepted write of
``LOAD_TARGET``, and a run does not restart the count. The images are:

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - ``TABLE``
     - words
     - contents of word k
   * - 1, keys
     - 4096
     - pk0[k] in bits 17:0 and pk1[k] in bits 49:32, both times 2^18 modulo the lane's q
   * - 2, residue twiddles
     - 2048
     - entries 2k and 2k+1 of psi_q^brv(j) times 2^18 modulo q
   * - 3, plaintext twiddles
     - 2048
     - entries 2k and 2k+1 of psi_t^-brv(j) times 2^18 modulo t

brv(j) reverses the 12 bits of j, and psi is a primitive 8192nd root of unity
modulo q (or t). pk0 and pk1 are in evaluation form in the transform's output
order. Words beyond the image's length are ignored. ``slot_last`` is ignored
for image words. A load may stop at any word. Every value taken at the port is
in its table before the next run reads it, whether a ``LOAD_TARGET`` write,
``START`` or a core reset ends the load, and no other entry changes.

Entropy stream
~~~~~~~~~~~~~~

Each ciphertext takes 8320 entropy words in a fixed order: 4096 words for e0,
128 words for u, then 4096 words for e1. The order does not depend on timing
or stalls. The words of the first ciphertext are taken after ``START``, those of
later ciphertexts during the phases of the one before.

A Gaussian sample takes one word. Bit 63 is the sign and bits 62:0 are a
uniform integer r. The magnitude is the number of thresholds T[0] to T[18] (in
the specification) that r reaches, from 0 to 19, and the sample is the
magnitude, negated when bit 63 is 1.

A ternary word gives 32 samples, sample i from bits 2i+1:2i: 00 and 01 give 0,
10 gives +1 and 11 gives -1.

``ent_ready`` is low during a core reset (see Resets), while no run is active, and while
the samplers wait for room (see Throughput). With two butterflies, a source
that is valid every second cycle does not slow the engine. With three, it adds
about 700 cycles a ciphertext (the specification, section Schedule).

``slot_valid`` and ``ent_valid`` may fall before their word is taken.

Ciphertext stream
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``ct_tdata`` bits
     - field
   * - 18i + 17 : 18i
     - the coefficient in residue i (lane i), i = 0 to 5, in [0, q_i)
   * - 108
     - polynomial, 0 for c0 and 1 for c1
   * - 120:109
     - coefficient index j, 0 to 4095
   * - 127:121
     - ciphertext count within the run, from 0, modulo 128

The beats of a ciphertext come in the order c0[0] to c0[4095], then c1[0] to
c1[4095]. ``ct_tlast`` is high on c1[4095]. Index j is the position in the
transform's output order, the same order as the key image. ``ct_tready`` may
fall at any beat for any time, without loss, and the engine then stalls.
``ct_tvalid`` is low during a core reset (see Resets) and otherwise never
falls while ``ct_tready`` is low.

Register port
~~~~~~~~~~~~~

An access is a four-phase handshake on ``reg_clk``. The host sets ``csr_we``,
``csr_addr`` and, for a write, ``csr_wdata``, and raises ``csr_req`` in the same
cycle or later. It keeps them stable until ``csr_ack`` is high, then lowers
``csr_req``. The engine lowers ``csr_ack`` once it has seen ``csr_req`` low,
and the host may start the next access when ``csr_ack`` is low. For a read, ``csr_rdata`` is valid while
``csr_ack`` is high and holds until the next read is acknowledged.

Outside a core reset, ``csr_ack`` rises within 6 ``reg_clk`` cycles plus 4
``core_clk`` cycles after ``csr_req`` rises, and falls at the third ``reg_clk``
edge after ``csr_req`` falls. An access that starts as soon as ``csr_ack`` has
fallen may take 3 ``core_clk`` cycles more, because the engine must first see
the previous request end.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 0x454E4331
     - identification
   * - 0x004
     - ``CTRL``
     - WO
     -
     - 0: START, 1 starts a run; reads 0
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - 0: BUSY (RO), 1: DONE, 8: ERR_START, 9: ERR_REFUSED, 10: ERR_FRAME, 11: ERR_LOCKSTEP
   * - 0x00C
     - ``CT_COUNT``
     - RW
     - 1
     - 6:0: ciphertexts in a run
   * - 0x010
     - ``LOAD_TARGET``
     - RW
     - 0
     - 1:0: TABLE (0 none, 1 keys, 2 residue twiddles, 3 plaintext twiddles), 13:8: LANES (one bit a lane)
   * - 0x014
     - ``PROGRESS``
     - RO
     - 0
     - 2:0: phase (0 idle or intake, 1 to 7), 14:8: ciphertexts of this run whose last beat has been taken at the port, holds after ``DONE`` until the next accepted ``START``
   * - 0x018
     - ``MOD_VALID``
     - RO
     - 0
     - 5:0: lane i's modulus written since the last core reset, odd and non-zero
   * - 0x100 + 0x20 i
     - ``LANE_MOD``
     - WO
     - 0
     - 17:0: q_i of lane i; reads 0
   * - 0x104 + 0x20 i
     - ``LANE_MINV``
     - WO
     - 0
     - 17:0: -q_i^-1 modulo 2^18; reads 0
   * - 0x108 + 0x20 i
     - ``LANE_LIFT``
     - WO
     - 0
     - 17:0: floor(q/t) times 2^18 modulo q_i; reads 0

``ERR_LOCKSTEP`` is set when the six lanes' result valid, busy or done signals
differ in a cycle, which only a hardware fault causes.

Unmapped addresses read 0 and ignore writes. Bits not named read 0. The lane
constants are write-only because they live in the lanes, and a core reset
clears them. A write of
``LANE_MOD`` sets ``MOD_VALID`` bit i when the value is odd and non-zero and
clears it otherwise. Only primes with 8192 dividing q - 1 give correct results (the
specification, section Parameters); the register port does not check this.

``START`` begins a run of ``CT_COUNT`` ciphertexts. It is refused, and sets
``ERR_START``, when a run is active, when ``CT_COUNT`` is 0, or when any bit of
``MOD_VALID`` is 0. An accepted ``START`` clears ``DONE``. ``BUSY`` is 1 from an
accepted ``START`` until ``DONE`` is set.

Conflicts
~~~~~~~~~

Requests that meet on one register or resource have the following outcomes.
Where the order is free, both orders are correct.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - ``START`` while ``BUSY``
     - refused, ``ERR_START`` set; the active run is not disturbed
   * - a write of ``LANE_*``, ``LOAD_TARGET`` or ``CT_COUNT`` while ``BUSY``
     - refused, ``ERR_REFUSED`` set, the register keeps its value
   * - an image word while ``BUSY``
     - held off: ``slot_ready`` stays low until ``DONE``; the word is then taken as an image word
   * - a slot beat while idle with ``LOAD_TARGET.TABLE`` at 0
     - held off until ``START``
   * - ``DONE`` cleared by W1C in the cycle it is set
     - the set wins
   * - two accesses to one register
     - never overlap: the handshake serves one access at a time, in the order the host makes them
   * - a write of ``STATUS`` and an error in the same cycle
     - the error bit is set
   * - a write of ``LOAD_TARGET`` while image words stream
     - ``slot_ready`` falls before the write is served; the words taken before it go to the old target, and the count restarts at 0 with the first word after it

Resets
------

The two resets are independent and may be asserted and released at any time
relative to their clock. Each is sampled by a two-flop synchroniser without an
asynchronous clear, and only the synchroniser's output reaches the logic, so a
reset takes effect at the second clock edge that samples its port low.
``core_rst_n`` has separate synchronisers for the host ports, for the
ciphertext port and for the core, so where a port edge falls close to a clock
edge, ``ct_tvalid`` may close a cycle before or after ``slot_ready`` and
``ent_ready``. While ``scan_mode`` is 1 the reset ports drive the reset trees
directly.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - reset
     - minimum
     - effect
   * - ``core_rst_n``
     - 32 ``core_clk``
     - every ``core_clk`` register returns to its reset value, except the register port's core-side served flag, its read data register and the image and staging memories; a run in progress is abandoned without ``DONE``; ``MOD_VALID`` is cleared
   * - ``reg_rst_n``
     - 8 ``reg_clk``
     - a request in progress is dropped; the core finishes its half of the handshake; the core state is unchanged

Every handshake output is held low by its own synchronised reset, from the
second edge that samples the reset port low and whatever state the registers
start in. A transfer at that edge or the one before completes, and none is
offered or taken at any later edge of the reset. Once the port rises, the
output stays low until the reset has passed its synchroniser (and for
``core_rst_n`` the six-stage reset tree) and the logic behind the port has left
reset. Edges are counted from the first one that samples the reset port low,
or high after the release. A reset shorter than its minimum may leave the logic
behind the port in its old state.

A run whose ``DONE`` is not yet set at the second edge of a core reset is
abandoned: ``DONE`` is not set and ``done_irq`` does not rise. The lanes see a
core reset five cycles after the rest of the core, so every image word taken
before ``slot_ready`` falls still reaches its table.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - port
     - held low by
     - after the reset port rises
   * - ``slot_ready``
     - ``core_rst_n``
     - low through the eighth ``core_clk`` edge, then set by the intake
   * - ``ent_ready``
     - ``core_rst_n``
     - low through the eighth ``core_clk`` edge, then low until a run is started
   * - ``ct_tvalid``
     - ``core_rst_n``
     - low through the eighth ``core_clk`` edge, then low until a ciphertext beat is ready
   * - ``csr_ack``
     - ``reg_rst_n``
     - low through the second ``reg_clk`` edge, then low until an access taken after the reset is served
   * - ``done_irq``
     - ``reg_rst_n``
     - low through the second ``reg_clk`` edge, then follows ``STATUS.DONE`` from the third

``ct_tdata`` and ``ct_tlast`` are not gated and carry no meaning while
``ct_tvalid`` is low. A core reset alone does not gate ``csr_ack`` or
``done_irq``. It clears ``DONE`` at its ninth ``core_clk`` edge, and
``done_irq`` follows within three ``reg_clk`` edges.

During a core reset no new register access is served. An access that the core
served before the reset keeps ``csr_ack`` high and ``csr_rdata`` valid through
the reset, and is not served again while ``csr_req`` stays high. A request
that waits through the reset is served after it. A ``START`` served after a
core reset is refused unless every ``LANE_MOD`` has been written again.

After a register port reset, a request is taken only after ``csr_req`` has
been seen low, so a request that was high through the reset is not served. A
request is new if ``csr_req`` was low at the last ``reg_clk`` edge of the
reset. An
access may start in the first ``reg_clk`` cycle after ``reg_rst_n`` rises if
``csr_req`` was low during the reset, and in the first ``core_clk`` cycle
after ``core_rst_n`` rises (it is then served once the core leaves reset).

Throughput
----------

A ciphertext takes about 55,300 cycles in steady state (the specification,
section Schedule), counted between the last beats of consecutive ciphertexts,
provided that ``ct_tready`` stays high and each source offers a word at least
every second cycle. The first ciphertext of a run takes longer by the time of
its e0 words and of its 4096 u samples, made one a cycle (about 8,200 cycles at
full rate).
