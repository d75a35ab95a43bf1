// Self-checking top-level testbench of enc_top
module enc_top_tb;

  import enc_ref_pkg::*;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_CT_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_LOAD_TARGET = 12'h010;
  localparam logic [11:0] ADDR_PROGRESS = 12'h014;
  localparam logic [11:0] ADDR_MOD_VALID = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h454E4331;
  localparam int CORE_RESET_REACH = 9;
  localparam int RESET_SYNC_EDGES = 2;
  localparam int unsigned TAG_BENCH_IMAGE = 'h400;

  // First release of a held last beat against START, in core_clk edges after csr_req rises, and
  // the core_clk cycles from a reg_clk edge to the release that a core reset meets
  localparam int START_EDGES = 6;
  localparam int RESET_ALIGN = 2;

  localparam int LANE_MOD = 0;
  localparam int LANE_MINV = 1;
  localparam int LANE_LIFT = 2;

  localparam logic [31:0] BUSY = 32'h001;
  localparam logic [31:0] DONE = 32'h002;
  localparam logic [31:0] ERR_START = 32'h100;
  localparam logic [31:0] ERR_REFUSED = 32'h200;
  localparam logic [31:0] ERR_FRAME = 32'h400;
  localparam logic [31:0] ERR_LOCKSTEP = 32'h800;
  localparam logic [31:0] ALL_FLAGS = 32'hF02;

  localparam int TABLE_NONE = 0;
  localparam int TABLE_KEYS = 1;
  localparam int TABLE_TWIDDLE_Q = 2;
  localparam int TABLE_TWIDDLE_T = 3;

  localparam int CT_MAX = 4;
  localparam real REG_PERIOD = 5.0;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int REG_RESET_CYCLES = 8;
  localparam int CSR_TIMEOUT = 400;
  localparam int BEAT_TIMEOUT = 150000;
  localparam int DONE_LOW = 0;
  localparam int DONE_HIGH = 1;
  localparam int DONE_ANY = 2;

  // Odd offsets of reg_clk against core_clk, one chosen by the seed
  localparam real REG_PHASES [10] = '{1.137, 2.263, 0.389, 3.711, 4.829, 1.613, 2.941, 0.457, 3.373, 4.091};

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic slot_valid = 1'b0;
  logic slot_ready;
  logic [63:0] slot_data = '0;
  logic slot_last = 1'b0;
  logic ent_valid = 1'b0;
  logic ent_ready;
  logic [63:0] ent_data = '0;
  logic ct_tvalid;
  logic ct_tready = 1'b0;
  logic [127:0] ct_tdata;
  logic ct_tlast;
  logic csr_req = 1'b0;
  logic csr_ack;
  logic csr_we = 1'b0;
  logic [11:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic [31:0] csr_rdata;
  logic done_irq;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [27:0] scan_in = '0;
  logic [27:0] scan_out;

  enc_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .slot_valid (slot_valid),
    .slot_ready (slot_ready),
    .slot_data  (slot_data),
    .slot_last  (slot_last),
    .ent_valid  (ent_valid),
    .ent_ready  (ent_ready),
    .ent_data   (ent_data),
    .ct_tvalid  (ct_tvalid),
    .ct_tready  (ct_tready),
    .ct_tdata   (ct_tdata),
    .ct_tlast   (ct_tlast),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .csr_req    (csr_req),
    .csr_ack    (csr_ack),
    .csr_we     (csr_we),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_rdata  (csr_rdata),
    .done_irq   (done_irq),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run options
  string test_name = "workload";
  int seed = 1;
  real core_period = 1.0;
  real reg_phase = 1.137;
  real reg_edge_time = 0.0;
  longint unsigned cycle = 0;
  longint unsigned watchdog_cycles = 400000;
  bit checks_live = 1'b0;
  bit host_halted = 1'b0;
  int errors = 0;

  // Bench random source, apart from the test inputs
  longint unsigned tb_state = 64'h2545F4914F6CDD1D;

  function automatic int unsigned tb_rand();
    tb_state = tb_state ^ (tb_state << 13);
    tb_state = tb_state ^ (tb_state >> 7);
    tb_state = tb_state ^ (tb_state << 17);
    return tb_state[39:8];
  endfunction

  function automatic int tb_range(int low, int high);
    return low + int'(tb_rand() % (high - low + 1));
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endfunction

  task automatic finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, cycle));
      finish_bench();
    end
  end

  // Bench view of the engine
  bit run_expected = 1'b0;
  int run_count = 0;
  logic [5:0] mod_valid_expected = '0;
  int lt_table = TABLE_NONE;
  logic [5:0] lt_lanes = '0;
  int lt_count = 0;
  bit lt_pending = 1'b0;
  int lt_next_table = TABLE_NONE;
  logic [5:0] lt_next_lanes = '0;
  int lt_taken_pending = 0;
  int unsigned prog_q [LANES];
  int unsigned prog_lift [LANES];
  int unsigned plan_q [LANES];
  int unsigned plan_lift [LANES];
  longint unsigned plan_key_seed = 0;
  coeffs_t mirror_v [LANES];
  coeffs_t mirror_w [LANES];
  coeffs_t mirror_k0 [LANES];
  coeffs_t mirror_k1 [LANES];
  logic [127:0] expected [CT_MAX][CT_BEATS];

  // Slot stream driver
  typedef enum int {SLOT_OFF, SLOT_VECTORS, SLOT_IMAGE} slot_source_t;

  slot_source_t slot_source = SLOT_OFF;
  int slot_sent = 0;
  int slot_total = 0;
  int slot_gap = 0;
  int slot_flip_beat = -1;
  int slot_hold_at = -1;
  bit slot_extra = 1'b0;
  int queued_image_words = 0;
  longint unsigned slot_seed = 0;
  int vector_taken = 0;
  int unsigned image_values [2 * N + 512];
  coeffs_t image_copy;
  int image_length = 0;

  function automatic int table_words(int kind);
    return kind == TABLE_KEYS ? N : N / 2;
  endfunction

  function automatic logic [63:0] image_word(int k);
    logic [63:0] word;
    word = '0;
    word[17:0] = image_values[2 * k][17:0];
    word[49:32] = image_values[2 * k + 1][17:0];
    return word;
  endfunction

  function automatic void image_accept(logic [63:0] word);
    int k;
    k = lt_count;
    lt_count++;
    if (k >= table_words(lt_table))
      return;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lt_lanes[lane])
        continue;
      case (lt_table)
        TABLE_KEYS: begin
          mirror_k0[lane][k] = 32'(word[17:0]);
          mirror_k1[lane][k] = 32'(word[49:32]);
        end
        TABLE_TWIDDLE_Q: begin
          mirror_w[lane][2 * k] = 32'(word[17:0]);
          mirror_w[lane][2 * k + 1] = 32'(word[49:32]);
        end
        default: begin
          mirror_v[lane][2 * k] = 32'(word[17:0]);
          mirror_v[lane][2 * k + 1] = 32'(word[49:32]);
        end
      endcase
    end
  endfunction

  always @(posedge core_clk) begin
    int next;
    bit offer;
    next = slot_sent;

    // Image words up to the pause of slot_ready around a LOAD_TARGET write count toward the old
    // target, and the words after it from 0 toward the new one.
    if (lt_pending && csr_req && !slot_ready) begin
      lt_table = lt_next_table;
      lt_lanes = lt_next_lanes;
      lt_count = 0;
      lt_pending = 1'b0;
    end
    if (lt_pending && csr_req && slot_valid && slot_ready)
      lt_taken_pending++;

    if (slot_valid && slot_ready) begin
      if (run_expected) begin
        if (vector_taken >= run_count * VECTOR_BEATS)
          fail("slot beat taken while busy after the run's last slot vector");
        vector_taken++;
      end else if (lt_table == TABLE_NONE) begin
        fail("slot beat taken while idle with LOAD_TARGET.TABLE at 0");
      end else begin
        image_accept(slot_data);
      end
      slot_sent++;
      next = slot_sent;
      if (slot_source == SLOT_VECTORS && slot_sent == slot_total && queued_image_words != 0) begin
        slot_source = SLOT_IMAGE;
        slot_total = queued_image_words;
        slot_sent = 0;
        next = 0;
      end
    end

    if (slot_source == SLOT_OFF) begin
      slot_valid <= 1'b0;
    end else if (!slot_valid || slot_ready) begin
      offer = next < slot_total || (slot_extra && slot_source == SLOT_VECTORS);
      if (slot_gap != 0 && tb_rand() % 100 < slot_gap)
        offer = 1'b0;
      if (slot_hold_at >= 0 && next >= slot_hold_at)
        offer = 1'b0;
      slot_valid <= offer;
      if (slot_source == SLOT_VECTORS) begin
        slot_data <= rand_word(slot_seed, TAG_SLOTS + next / VECTOR_BEATS, next % VECTOR_BEATS);
        slot_last <= (next % VECTOR_BEATS == VECTOR_BEATS - 1) ^ (next == slot_flip_beat);
      end else begin
        slot_data <= image_word(next);
        slot_last <= tb_rand() % 2 == 1;
      end
    end
  end

  // Entropy stream driver
  bit ent_on = 1'b0;
  int ent_sent = 0;
  int ent_limit = 0;
  int ent_gap = 0;
  bit ent_half = 1'b0;
  bit ent_extra = 1'b0;
  int ent_hold_at = -1;
  longint unsigned ent_seed = 0;

  always @(posedge core_clk) begin
    int next;
    bit offer;
    bit took;
    next = ent_sent;
    took = 1'b0;
    if (ent_valid && ent_ready) begin
      if (!run_expected)
        fail("entropy word taken while no run is active");
      else if (ent_sent >= ent_limit)
        fail($sformatf("entropy word %0d taken, beyond the run's %0d", ent_sent, ent_limit));
      ent_sent++;
      next = ent_sent;
      took = 1'b1;
    end

    if (!ent_on) begin
      ent_valid <= 1'b0;
    end else if (!ent_valid || ent_ready) begin
      offer = next < ent_limit || ent_extra;
      if (ent_hold_at >= 0 && next >= ent_hold_at)
        offer = 1'b0;
      if (ent_half && took)
        offer = 1'b0;
      if (ent_gap != 0 && tb_rand() % 100 < ent_gap)
        offer = 1'b0;
      ent_valid <= offer;
      ent_data <= rand_word(ent_seed, TAG_ENTROPY, next);
    end
  end

  // Ciphertext ready driver
  int ct_gap = 0;
  bit ct_hold = 1'b0;
  bit ct_toggle = 1'b0;
  bit ct_row_hold = 1'b0;
  int ct_beats = 0;
  int ct_seen = 0;
  int ct_stop = -1;
  bit ct_force = 1'b0;

  // ct_seen counts transfers here, apart from the monitor, so that a stop at one beat does not
  // depend on the order of the two processes at an edge.
  always @(posedge core_clk) begin
    bit ready;
    if (ct_tvalid && ct_tready)
      ct_seen++;
    ready = !ct_hold;
    if (ct_gap != 0 && tb_rand() % 100 < ct_gap)
      ready = 1'b0;
    if (ct_toggle && cycle[0])
      ready = 1'b0;
    if (ct_row_hold && ct_beats % 16 == 15)
      ready = 1'b0;
    if (ct_stop >= 0 && ct_seen >= ct_stop)
      ready = 1'b0;
    if (ct_force)
      ready = 1'b1;
    ct_tready <= ready;
  end

  // Core-side monitors: reset window, ciphertext protocol and data
  int core_low_edges = 0;
  int core_high_edges = 100;
  int core_last_low = 0;
  bit window_reported = 1'b0;
  int ct_run_beats = 0;
  bit ct_check_data = 1'b1;
  longint unsigned tlast_cycle [CT_MAX];
  int tlast_slots [CT_MAX];
  int tlast_words [CT_MAX];
  logic prev_tvalid = 1'b0;
  logic prev_tready = 1'b0;
  logic prev_tlast = 1'b0;
  logic [127:0] prev_tdata = '0;
  int mismatches = 0;

  function automatic void report_mismatch(int ct, int b, logic [127:0] got, logic [127:0] want);
    string lanes;
    mismatches++;
    if (mismatches > 8)
      return;
    lanes = "";
    for (int i = 0; i < LANES; i++)
      if (got[18 * i +: 18] != want[18 * i +: 18])
        lanes = {lanes, $sformatf(" lane%0d %0d/%0d", i, got[18 * i +: 18], want[18 * i +: 18])};
    fail($sformatf("ciphertext %0d beat %0d (c%0d[%0d]): got %h, expected %h;%s", ct, b, b / N, b % N, got, want, lanes));
  endfunction

  always @(posedge core_clk) begin
    bit window;
    bit stalled;
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges == 1)
        window_reported = 1'b0;
    end else begin
      if (core_high_edges == 0)
        core_last_low = core_low_edges;
      core_low_edges = 0;
      if (core_high_edges < 100)
        core_high_edges++;
    end
    // The handshake outputs follow the synchronised reset, so a transfer may still complete at the first
    // two edges that sample core_rst_n low. From the third, and from any start state, they are low until
    // the reset has left the six tree stages. This holds from time 0.
    window = (!core_rst_n && core_low_edges > RESET_SYNC_EDGES)
             || (core_rst_n && core_high_edges <= CORE_RESET_REACH && core_last_low > CORE_RESET_REACH);
    if (window && (slot_ready !== 1'b0 || ent_ready !== 1'b0 || ct_tvalid !== 1'b0) && !window_reported) begin
      window_reported = 1'b1;
      fail($sformatf("slot_ready %b, ent_ready %b, ct_tvalid %b at edge %0d of a core reset", slot_ready, ent_ready, ct_tvalid,
                     core_rst_n ? core_last_low + core_high_edges : core_low_edges));
    end

    if (checks_live) begin
      if ($isunknown({slot_ready, ent_ready, ct_tvalid, csr_ack, done_irq}) || (ct_tvalid && $isunknown({ct_tlast, ct_tdata})))
        fail("a control output is unknown");
      stalled = prev_tvalid && !prev_tready && !window && !(core_rst_n && core_high_edges <= CORE_RESET_REACH);
      if (stalled && !ct_tvalid)
        fail("ct_tvalid fell while ct_tready was low");
      else if (stalled && (ct_tdata != prev_tdata || ct_tlast != prev_tlast))
        fail("ct_tdata or ct_tlast changed while ct_tready was low");
    end

    // Outside a run, a beat at the first edges of a core reset comes from the state that the
    // reset has not yet reached, such as a random start, and is no ciphertext beat.
    if (ct_tvalid && ct_tready && !(!run_expected && !core_rst_n && core_low_edges <= RESET_SYNC_EDGES)) begin
      if (!run_expected || ct_beats >= ct_run_beats) begin
        fail($sformatf("ciphertext beat %h with no beat expected", ct_tdata));
      end else begin
        int ct;
        int b;
        ct = ct_beats / CT_BEATS;
        b = ct_beats % CT_BEATS;
        if (ct_check_data ? ct_tdata != expected[ct][b] : ct_tdata[127:108] != expected[ct][b][127:108])
          report_mismatch(ct, b, ct_tdata, expected[ct][b]);
        if (ct_tlast != (b == CT_BEATS - 1))
          fail($sformatf("ct_tlast is %b on beat %0d of ciphertext %0d", ct_tlast, b, ct));
        if (b == CT_BEATS - 1) begin
          tlast_cycle[ct] = cycle;
          tlast_slots[ct] = vector_taken;
          tlast_words[ct] = ent_sent;
        end
        ct_beats++;
        if (ct_beats == ct_run_beats)
          run_expected <= 1'b0;
      end
    end

    prev_tvalid = ct_tvalid;
    prev_tready = ct_tready;
    prev_tdata = ct_tdata;
    prev_tlast = ct_tlast;
  end

  // Register port monitors
  int reg_low_edges = 0;
  int reg_high_edges = 100;
  bit reg_window_reported = 1'b0;
  int done_expect = DONE_ANY;
  bit rdata_free = 1'b1;
  logic prev_req = 1'b0;
  logic prev_ack = 1'b0;
  logic prev_we = 1'b0;
  logic [31:0] prev_rdata = '0;

  always @(posedge reg_clk) begin
    bit window;
    bit exempt;
    if (!reg_rst_n) begin
      reg_low_edges++;
      reg_high_edges = 0;
      if (reg_low_edges == 1)
        reg_window_reported = 1'b0;
      rdata_free = 1'b1;
    end else begin
      reg_low_edges = 0;
      if (reg_high_edges < 100)
        reg_high_edges++;
    end

    // csr_ack and done_irq follow the synchronised reset. They are low from the third edge that samples
    // reg_rst_n low, from any start state, until the reset has left the two synchroniser flops. This
    // holds from time 0.
    window = (!reg_rst_n && reg_low_edges > RESET_SYNC_EDGES) || (reg_rst_n && reg_high_edges <= 3);
    exempt = !reg_rst_n || reg_high_edges <= 3;
    if (window && (csr_ack !== 1'b0 || done_irq !== 1'b0) && !reg_window_reported) begin
      reg_window_reported = 1'b1;
      fail($sformatf("csr_ack %b, done_irq %b at edge %0d of a register port reset", csr_ack, done_irq,
                     reg_rst_n ? reg_high_edges : reg_low_edges));
    end

    if (checks_live) begin
      if (!exempt && !prev_ack && csr_ack && !prev_req)
        fail("csr_ack rose with csr_req low");
      if (!exempt && prev_ack && !csr_ack && prev_req)
        fail("csr_ack fell while csr_req was high");
      if (!rdata_free && csr_rdata != prev_rdata && !(prev_req && !prev_we && !prev_ack))
        fail($sformatf("csr_rdata changed from %h to %h outside a read", prev_rdata, csr_rdata));
      if (!exempt && done_expect == DONE_LOW && done_irq)
        fail("done_irq is high with DONE clear");
      if (!exempt && done_expect == DONE_HIGH && !done_irq)
        fail("done_irq is low with DONE set");
    end
    if (prev_req && !prev_we && !prev_ack && csr_ack)
      rdata_free = 1'b0;

    prev_req = csr_req;
    prev_ack = csr_ack;
    prev_we = csr_we;
    prev_rdata = csr_rdata;
  end

  // Register port host

  task automatic reg_edge();
    @(posedge reg_clk);
  endtask

  task automatic core_edges(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // One process makes every register access, so that its handshake is compiled once
  bit host_pending = 1'b0;
  bit host_we = 1'b0;
  logic [11:0] host_addr = '0;
  logic [31:0] host_wdata = '0;
  int host_hold = 0;
  logic [31:0] host_rdata = '0;
  bit host_acked = 1'b0;

  task automatic host_serve();
    int waited;
    host_acked = 1'b0;
    host_rdata = '0;
    if (host_halted)
      return;
    if ($realtime != reg_edge_time)
      @(posedge reg_clk);
    while (!reg_rst_n)
      @(posedge reg_clk);
    csr_we <= host_we;
    csr_addr <= host_addr;
    csr_wdata <= host_wdata;
    csr_req <= 1'b1;
    waited = 0;
    while (!host_acked) begin
      @(posedge reg_clk);
      if (!reg_rst_n)
        break;
      if (csr_ack) begin
        host_acked = 1'b1;
        host_rdata = csr_rdata;
      end else if (++waited > CSR_TIMEOUT) begin
        fail($sformatf("no csr_ack for the access (write %b) to %h", host_we, host_addr));
        break;
      end
    end
    if (host_acked)
      repeat (host_hold)
        @(posedge reg_clk);
    csr_req <= 1'b0;
    csr_we <= tb_rand() % 2 == 1;
    csr_addr <= 12'(tb_rand());
    csr_wdata <= tb_rand();
    waited = 0;
    while (host_acked && reg_rst_n) begin
      @(posedge reg_clk);
      if (!csr_ack)
        break;
      if (++waited > CSR_TIMEOUT) begin
        fail($sformatf("csr_ack stays high after the request for %h fell", host_addr));
        break;
      end
    end
    while (!reg_rst_n)
      @(posedge reg_clk);
  endtask

  initial forever begin
    wait (host_pending);
    host_serve();
    host_pending = 1'b0;
  end

  task automatic csr_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit acked, input int hold = 0);
    wait (!host_pending);
    host_we = we;
    host_addr = addr;
    host_wdata = wdata;
    host_hold = hold;
    host_pending = 1'b1;
    wait (!host_pending);
    rdata = host_rdata;
    acked = host_acked;
  endtask

  task automatic csr_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit acked;
    csr_access(1'b1, addr, data, unused, acked);
    if (!acked && !host_halted)
      fail($sformatf("write of %h to %h not acknowledged", data, addr));
  endtask

  task automatic csr_read(logic [11:0] addr, output logic [31:0] data);
    bit acked;
    csr_access(1'b0, addr, 32'h0, data, acked);
    if (!acked && !host_halted)
      fail($sformatf("read of %h not acknowledged", addr));
  endtask

  task automatic csr_expect(logic [11:0] addr, logic [31:0] want, string what, logic [31:0] mask = '1);
    logic [31:0] got;
    csr_read(addr, got);
    if ((got & mask) != (want & mask))
      fail($sformatf("%s: read %h from %h, expected %h", what, got, addr, want));
  endtask

  function automatic logic [11:0] lane_addr(int lane, int register);
    return 12'h100 + 12'(32 * lane) + 12'(4 * register);
  endfunction

  task automatic expect_reset_values(string when);
    csr_expect(ADDR_ID, ID_VALUE, {"ID ", when});
    csr_expect(ADDR_STATUS, 32'h0, {"STATUS ", when});
    csr_expect(ADDR_CT_COUNT, 32'h1, {"CT_COUNT ", when});
    csr_expect(ADDR_LOAD_TARGET, 32'h0, {"LOAD_TARGET ", when});
    csr_expect(ADDR_PROGRESS, 32'h0, {"PROGRESS ", when});
    csr_expect(ADDR_MOD_VALID, 32'h0, {"MOD_VALID ", when});
  endtask

  task automatic wait_done_irq(bit level, string what);
    int waited;
    waited = 0;
    while (done_irq != level) begin
      @(posedge reg_clk);
      if (++waited > 60) begin
        fail($sformatf("done_irq not %b %s", level, what));
        break;
      end
    end
    done_expect = level ? DONE_HIGH : DONE_LOW;
  endtask

  task automatic clear_status(logic [31:0] bits);
    done_expect = DONE_ANY;
    csr_write(ADDR_STATUS, bits);
    wait_done_irq(1'b0, "after DONE was cleared");
  endtask

  // Resets

  task automatic after_core_reset();
    run_expected = 1'b0;
    ct_run_beats = 0;
    ct_beats = 0;
    lt_table = TABLE_NONE;
    lt_lanes = '0;
    lt_count = 0;
    lt_pending = 1'b0;
    mod_valid_expected = '0;
    slot_source = SLOT_OFF;
    ent_on = 1'b0;
    ct_hold = 1'b0;
    ct_seen = 0;
    ct_stop = -1;
    ct_force = 1'b0;
    fork
      begin
        repeat (12)
          @(posedge reg_clk);
        if (!run_expected)
          done_expect = DONE_LOW;
      end
    join_none
  endtask

  // The reset port falls at a random point of the next cycle. A run whose last beat has not been taken
  // by then is abandoned, so DONE must stay clear.
  task automatic core_reset(int cycles = CORE_RESET_CYCLES);
    @(posedge core_clk);
    #(core_period * (0.05 + 0.9 * real'(tb_rand() % 1000) / 1000.0));
    if (!run_expected || done_expect != DONE_LOW)
      done_expect = DONE_ANY;
    core_rst_n = 1'b0;
    repeat (cycles)
      @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    after_core_reset();
  endtask

  task automatic reg_reset(int cycles = REG_RESET_CYCLES);
    @(posedge reg_clk);
    #(REG_PERIOD * (0.05 + 0.9 * real'(tb_rand() % 1000) / 1000.0));
    reg_rst_n = 1'b0;
    repeat (cycles)
      @(posedge reg_clk);
    reg_rst_n <= 1'b1;
  endtask

  task automatic both_resets();
    fork
      core_reset();
      reg_reset();
    join
  endtask

  // Lanes, images and runs

  task automatic plan_lanes(int unsigned primes [LANES], longint unsigned key_seed, bit natural);
    plan_key_seed = key_seed;
    for (int lane = 0; lane < LANES; lane++) begin
      plan_q[lane] = primes[lane];
      plan_lift[lane] = natural ? natural_lift(primes, lane) : random_lift(key_seed, lane, primes[lane]);
      if (!natural && plan_lift[lane] == 0)
        fail($sformatf("planned lift of lane %0d is zero", lane));
    end
  endtask

  task automatic prepare_image(int kind, int lane, longint unsigned key_seed);
    coeffs_t values;
    int unsigned q;
    q = plan_q[lane];
    case (kind)
      TABLE_KEYS: begin
        for (int k = 0; k < N; k++) begin
          longint unsigned word;
          word = rand_word(key_seed, TAG_KEYS + lane, k);
          image_values[2 * k] = int'((word[31:0] % 64'(q)) * R % 64'(q));
          image_values[2 * k + 1] = int'((word[63:32] % 64'(q)) * R % 64'(q));
        end
      end
      TABLE_TWIDDLE_Q: begin
        residue_twiddles(q, values);
        for (int k = 0; k < N; k++)
          image_values[k] = values[k];
      end
      default: begin
        plaintext_twiddles(values);
        for (int k = 0; k < N; k++)
          image_values[k] = values[k];
      end
    endcase
    image_length = table_words(kind);
  endtask

  // Values below the smallest planned modulus are residues in every lane and modulo t, so one image
  // serves any table of any lane.
  task automatic prepare_bench_image(longint unsigned image_seed);
    int unsigned low;
    low = T;
    for (int lane = 0; lane < LANES; lane++)
      if (plan_q[lane] < low)
        low = plan_q[lane];
    for (int v = 0; v < 2 * N + 512; v++)
      image_values[v] = int'(rand_word(image_seed, TAG_BENCH_IMAGE, v) % 64'(low));
    image_length = N;
  endtask

  task automatic set_load_target(int kind, logic [5:0] lanes);
    lt_next_table = kind;
    lt_next_lanes = lanes;
    lt_taken_pending = 0;
    lt_pending = 1'b1;
    csr_write(ADDR_LOAD_TARGET, {18'h0, lanes, 6'h0, 2'(kind)});
    if (!lt_pending)
      return;
    if (lt_taken_pending != 0)
      fail($sformatf("%0d image words taken while LOAD_TARGET was written, with no pause of slot_ready", lt_taken_pending));
    lt_table = kind;
    lt_lanes = lanes;
    lt_count = 0;
    lt_pending = 1'b0;
  endtask

  task automatic wait_slots(string what);
    longint unsigned since;
    int last;
    since = cycle;
    last = slot_sent;
    while (!(slot_source == SLOT_OFF || (slot_sent >= slot_total && !slot_valid))) begin
      @(negedge core_clk);
      if (slot_sent != last) begin
        last = slot_sent;
        since = cycle;
      end else if (cycle - since > 20000) begin
        fail($sformatf("slot stream stuck at beat %0d of %0d (%s)", slot_sent, slot_total, what));
        finish_bench();
      end
    end
  endtask

  task automatic begin_stream(int kind, logic [5:0] lanes, int words);
    set_load_target(kind, lanes);
    @(negedge core_clk);
    slot_sent = 0;
    slot_total = words;
    slot_source = SLOT_IMAGE;
  endtask

  task automatic stream_words(int kind, logic [5:0] lanes, int words);
    begin_stream(kind, lanes, words);
    wait_slots("image");
    slot_source = SLOT_OFF;
  endtask

  task automatic stream_image(int kind, logic [5:0] lanes, int lane, longint unsigned key_seed);
    prepare_image(kind, lane, key_seed);
    stream_words(kind, lanes, image_length);
  endtask

  // A lane constant written in a pause of the key image reaches the lanes between two words of
  // one key row. The pause comes before word 16r + 10, whose pk0 completes the row's word in
  // ram2 of the key gang.
  task automatic stream_keys_around_constant(int lane);
    prepare_image(TABLE_KEYS, lane, plan_key_seed);
    set_load_target(TABLE_KEYS, 6'(1 << lane));
    @(negedge core_clk);
    slot_sent = 0;
    slot_total = image_length;
    slot_hold_at = 16 * tb_range(1, 255) + 10;
    slot_source = SLOT_IMAGE;
    while (slot_sent < slot_hold_at || slot_valid)
      @(negedge core_clk);
    write_lane(lane, LANE_MOD, plan_q[lane]);
    core_edges(16);
    slot_hold_at = -1;
    wait_slots("key image around a constant");
    slot_source = SLOT_OFF;
  endtask

  task automatic load_lane_images(int lane);
    stream_image(TABLE_TWIDDLE_Q, 6'(1 << lane), lane, plan_key_seed);
    stream_image(TABLE_KEYS, 6'(1 << lane), lane, plan_key_seed);
  endtask

  // One key image for all six lanes saves five sixths of the key loads. The workload keeps a key
  // image of each lane, which the golden file needs.
  task automatic load_residue_images(bit shared_keys);
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++)
      if (shared_keys)
        stream_image(TABLE_TWIDDLE_Q, 6'(1 << lane), lane, plan_key_seed);
      else
        load_lane_images(lane);
    if (shared_keys) begin
      prepare_bench_image(plan_key_seed);
      stream_words(TABLE_KEYS, 6'h3F, N);
    end
  endtask

  task automatic load_images(bit shared_keys = 1'b1);
    stream_image(TABLE_TWIDDLE_T, 6'h3F, 0, plan_key_seed);
    load_residue_images(shared_keys);
    set_load_target(TABLE_NONE, 6'h0);
  endtask

  task automatic write_lane(int lane, int register, int unsigned value);
    csr_write(lane_addr(lane, register), value);
    if (run_expected)
      return;
    if (register == LANE_MOD) begin
      prog_q[lane] = value;
      mod_valid_expected[lane] = value[0] && value[17:0] != 0;
    end else if (register == LANE_LIFT) begin
      prog_lift[lane] = value;
    end
  endtask

  task automatic program_lanes();
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      write_lane(lane, LANE_MOD, plan_q[lane]);
      write_lane(lane, LANE_MINV, lane_minv(plan_q[lane]));
      write_lane(lane, LANE_LIFT, plan_lift[lane]);
    end
    csr_expect(ADDR_MOD_VALID, 32'(mod_valid_expected), "MOD_VALID after the lane constants");
  endtask

  coeffs_t ref_y;
  coeffs_t ref_m;
  coeffs_t ref_a;
  coeffs_t ref_u;
  coeffs_t ref_e;
  noise_t noise_e0;
  noise_t noise_u;
  noise_t noise_e1;

  bit compute_pending = 1'b0;
  int compute_count = 0;
  longint unsigned compute_seed = 0;
  bit compute_data = 1'b0;

  task automatic compute_expected(int count, longint unsigned run_seed, bit check_data);
    compute_count = count;
    compute_seed = run_seed;
    compute_data = check_data;
    compute_pending = 1'b1;
    wait (!compute_pending);
  endtask

  initial forever begin
    wait (compute_pending);
    compute_run(compute_count, compute_seed, compute_data);
    compute_pending = 1'b0;
  end

  task automatic compute_run(int count, longint unsigned run_seed, bit check_data);
    for (int k = 0; k < count; k++) begin
      for (int j = 0; j < CT_BEATS; j++) begin
        expected[k][j] = '0;
        expected[k][j][108] = j >= N;
        expected[k][j][120:109] = 12'(j % N);
        expected[k][j][127:121] = 7'(k);
      end
      if (!check_data)
        continue;

      // Scaled slots and noise
      for (int b = 0; b < VECTOR_BEATS; b++) begin
        logic [63:0] word;
        word = rand_word(run_seed, TAG_SLOTS + k, b);
        ref_y[2 * b] = int'(64'(word[16:0]) % T * NINV_T % T);
        ref_y[2 * b + 1] = int'(64'(word[48:32]) % T * NINV_T % T);
      end
      for (int i = 0; i < N; i++) begin
        longint unsigned base;
        base = longint'(k) * CT_WORDS;
        noise_e0[i] = gauss_sample(rand_word(run_seed, TAG_ENTROPY, base + i));
        noise_u[i] = ternary_sample(rand_word(run_seed, TAG_ENTROPY, base + E0_WORDS + i / 32), i % 32);
        noise_e1[i] = gauss_sample(rand_word(run_seed, TAG_ENTROPY, base + E0_WORDS + U_WORDS + i));
      end

      // Each lane on its own tables and constants
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        int unsigned q;
        int unsigned rinv;
        q = prog_q[lane];
        rinv = r_inverse(q);
        ref_m = ref_y;
        intt(ref_m, mirror_v[lane], T);
        for (int i = 0; i < N; i++) begin
          ref_a[i] = (mont(ref_m[i], prog_lift[lane], q, rinv) + residue(noise_e0[i], q)) % q;
          ref_u[i] = residue(noise_u[i], q);
          ref_e[i] = residue(noise_e1[i], q);
        end
        ntt(ref_a, mirror_w[lane], q);
        ntt(ref_u, mirror_w[lane], q);
        ntt(ref_e, mirror_w[lane], q);
        for (int j = 0; j < N; j++) begin
          expected[k][j][18 * lane +: 18] = 18'((mont(ref_u[j], mirror_k0[lane][j], q, rinv) + ref_a[j]) % q);
          expected[k][N + j][18 * lane +: 18] = 18'((mont(ref_u[j], mirror_k1[lane][j], q, rinv) + ref_e[j]) % q);
        end
      end
    end
  endtask

  // Bench side of a run: the expected beats, the counts and the stream drivers
  task automatic arm_run(int count, longint unsigned run_seed, bit check_data, int queued_image);
    compute_expected(count, run_seed, check_data);
    if (host_halted)
      return;
    @(negedge core_clk);
    run_count = count;
    ct_beats = 0;
    ct_seen = 0;
    ct_stop = -1;
    ct_force = 1'b0;
    ct_run_beats = count * CT_BEATS;
    ct_check_data = check_data;
    vector_taken = 0;
    ent_seed = run_seed;
    ent_sent = 0;
    ent_limit = count * CT_WORDS;
    ent_on = 1'b1;
    slot_seed = run_seed;
    slot_sent = 0;
    slot_total = count * VECTOR_BEATS;
    queued_image_words = queued_image;
  endtask

  task automatic expect_done_low();
    fork
      begin
        repeat (15)
          @(posedge reg_clk);
        if (run_expected)
          done_expect = DONE_LOW;
      end
    join_none
  endtask

  task automatic start_run(int count, longint unsigned run_seed, bit check_data = 1'b1, bit slots_early = 1'b1,
                           int queued_image = 0);
    csr_write(ADDR_CT_COUNT, count);
    arm_run(count, run_seed, check_data, queued_image);
    if (host_halted)
      return;
    if (slots_early)
      slot_source = SLOT_VECTORS;
    run_expected = 1'b1;
    done_expect = DONE_ANY;
    csr_write(ADDR_CTRL, 32'h1);
    if (!slots_early) begin
      @(negedge core_clk);
      slot_source = SLOT_VECTORS;
    end
    expect_done_low();
  endtask

  task automatic wait_beats(int count, string what);
    longint unsigned since;
    int last;
    since = cycle;
    last = ct_beats;
    while (ct_beats < count) begin
      @(negedge core_clk);
      if (ct_beats != last) begin
        last = ct_beats;
        since = cycle;
      end else if (cycle - since > BEAT_TIMEOUT) begin
        fail($sformatf("no ciphertext beat for %0d cycles at beat %0d of %0d (%s); %0d slot beats and %0d entropy words taken",
                       BEAT_TIMEOUT, ct_beats, count, what, vector_taken, ent_sent));
        finish_bench();
      end
    end
  endtask

  // The run's last beat, c1[4095] of its last ciphertext, waits with ct_tready low.
  task automatic hold_last_beat();
    wait_beats(ct_run_beats - 16, "the last beats of the run");
    @(negedge core_clk);
    ct_stop = ct_run_beats - 1;
    while (!(ct_seen == ct_run_beats - 1 && ct_tvalid))
      @(negedge core_clk);
  endtask

  // The access is requested at a reg_clk edge, and ct_tready rises for the held beat after the given
  // number of core_clk edges from that one, so the beat leaves at the edge after. The count starts a
  // reg_clk cycle earlier, five core_clk edges, so that it may also be negative.
  task automatic access_with_release(bit we, logic [11:0] addr, logic [31:0] wdata, int edges,
                                     output logic [31:0] rdata);
    bit acked;
    @(posedge reg_clk);
    fork
      begin
        @(posedge reg_clk);
        csr_access(we, addr, wdata, rdata, acked);
      end
      begin
        repeat (edges + 5)
          @(posedge core_clk);
        @(negedge core_clk);
        ct_stop = -1;
        ct_force = 1'b1;
      end
    join
    if (!acked)
      fail($sformatf("access to %h at the run's last beat not acknowledged", addr));
  endtask

  task automatic read_status_at_end(int edges, string what);
    logic [31:0] status;
    hold_last_beat();
    done_expect = DONE_ANY;
    access_with_release(1'b0, ADDR_STATUS, 32'h0, edges, status);
    $display("STATUS %h read with the last beat of %s released %0d edges after the request", status, what, edges);
    if (status[1:0] != 2'b01 && status[1:0] != 2'b10)
      fail($sformatf("STATUS %h read as the last beat of %s left (released %0d edges after the request), not BUSY or DONE alone",
                     status, what, edges));
  endtask

  // START written as the run's last beat leaves must be either refused, with DONE and ERR_START
  // set, or taken, with BUSY set and DONE clear. A taken START begins the next run at once.
  task automatic start_at_end(int edges, longint unsigned next_seed, output bit taken);
    logic [31:0] status;
    hold_last_beat();
    done_expect = DONE_ANY;
    access_with_release(1'b1, ADDR_CTRL, 32'h1, edges, status);
    wait_beats(ct_run_beats, "the run met by START");
    core_edges(40);
    csr_read(ADDR_STATUS, status);
    $display("STATUS %h after START with the run's last beat released %0d edges after the request", status, edges);
    if (ent_sent != run_count * CT_WORDS || vector_taken != run_count * VECTOR_BEATS)
      fail($sformatf("%0d entropy words and %0d slot beats taken in the run met by START", ent_sent, vector_taken));
    if (mismatches != 0)
      fail($sformatf("%0d beats of the run met by START differ from the reference", mismatches));
    mismatches = 0;

    taken = status[0];
    if (status == BUSY) begin
      wait_done_irq(1'b0, "after a START taken as the run ended");
    end else if (status == (DONE | ERR_START)) begin
      wait_done_irq(1'b1, "after a START refused as the run ended");
      clear_status(DONE | ERR_START);
    end else begin
      fail($sformatf("STATUS %h after START met the run's last beat (released %0d edges after the request)", status, edges));
      if (!taken)
        clear_status(ALL_FLAGS);
    end
    @(negedge core_clk);
    ent_on = 1'b0;
    slot_source = SLOT_OFF;
    if (taken) begin
      arm_run(1, next_seed, 1'b1, 0);
      slot_source = SLOT_VECTORS;
      run_expected = 1'b1;
    end
  endtask

  task automatic finish_run(logic [31:0] flags, string what, bit done_set = 1'b1, int read_edges = -1);
    if (read_edges >= 0)
      read_status_at_end(read_edges, what);
    wait_beats(ct_run_beats, what);
    if (done_set) begin
      wait_done_irq(1'b1, {"after the last beat of ", what});
      csr_expect(ADDR_STATUS, DONE | flags, {"STATUS after ", what});
    end
    csr_expect(ADDR_PROGRESS, 32'(run_count % 128) << 8, {"PROGRESS after ", what}, 32'h7F07);
    if (ent_sent != run_count * CT_WORDS)
      fail($sformatf("%0d entropy words taken in %s, expected %0d", ent_sent, what, run_count * CT_WORDS));
    if (vector_taken != run_count * VECTOR_BEATS)
      fail($sformatf("%0d slot beats taken in %s, expected %0d", vector_taken, what, run_count * VECTOR_BEATS));
    if (mismatches != 0)
      fail($sformatf("%0d beats of %s differ from the reference", mismatches, what));
    mismatches = 0;
    @(negedge core_clk);
    ent_on = 1'b0;
    ct_force = 1'b0;
    if (slot_source == SLOT_VECTORS)
      slot_source = SLOT_OFF;
  endtask

  function automatic longint unsigned steady_cycles(int count);
    longint unsigned most;
    most = 0;
    for (int k = 1; k < count; k++)
      if (tlast_cycle[k] - tlast_cycle[k - 1] > most)
        most = tlast_cycle[k] - tlast_cycle[k - 1];
    return most;
  endfunction

  // In phase 7 the next ciphertext's u words and slot rows are taken behind the c1 reads, a
  // row once its c1 beats have entered the output buffer (specification, Schedule). With both
  // sources offering every cycle and ct_tready high, a slot row of 8 beats has the 16 cycles of
  // a c1 row and a u word the 32 cycles of two, so when c1's last beat leaves, at most the rows
  // that the pipeline from the buffer back to the ports still holds are missing: the bench
  // allows two slot rows and two u words. e0 is complete by then, as phase 6 takes it.
  localparam int SLOT_ROW_BEATS = VECTOR_BEATS / 256;
  localparam int MISSING_SLOT_ROWS = 2;
  localparam int MISSING_U_WORDS = 2;

  task automatic check_phase7_intake(int count);
    for (int k = 0; k + 1 < count; k++) begin
      int slots;
      int words;
      slots = tlast_slots[k] - (k + 1) * VECTOR_BEATS;
      words = tlast_words[k] - (k + 1) * CT_WORDS;
      $display("at the last beat of ciphertext %0d, %0d slot beats and %0d entropy words of ciphertext %0d taken",
               k, slots, words, k + 1);
      if (slots < VECTOR_BEATS - MISSING_SLOT_ROWS * SLOT_ROW_BEATS)
        fail($sformatf("%0d of %0d slot beats of ciphertext %0d taken by the last beat of ciphertext %0d",
                       slots, VECTOR_BEATS, k + 1, k));
      if (words < E0_WORDS + U_WORDS - MISSING_U_WORDS)
        fail($sformatf("%0d entropy words of ciphertext %0d taken by the last beat of ciphertext %0d, e0 and u are %0d",
                       words, k + 1, k, E0_WORDS + U_WORDS));
    end
  endtask

  logic [127:0] golden [CT_BEATS];

  task automatic check_golden();
    int differ;
    for (int j = 0; j < CT_BEATS; j++)
      golden[j] = '0;
    $readmemh("tests/cases/golden_ct0.hex", golden);
    differ = 0;
    for (int j = 0; j < CT_BEATS; j++)
      if (golden[j] != expected[0][j])
        differ++;
    if (differ != 0)
      fail($sformatf("the bench's reference differs from the model's golden file in %0d of %0d beats", differ, CT_BEATS));
  endtask

  // Tests

  task automatic test_workload();
    watchdog_cycles = 320000;
    plan_lanes(DEFAULT_PRIMES, 10 * seed + 1, 1'b0);
    load_images(1'b0);
    program_lanes();
    start_run(3, 10 * seed + 2);
    if (seed == 1)
      check_golden();
    finish_run(32'h0, "the workload");
    check_phase7_intake(3);
    $display("FIGURE ciphertext_cycles %0d", steady_cycles(3));
  endtask

  task automatic test_half_entropy();
    longint unsigned full;
    longint unsigned half;
    watchdog_cycles = 420000;
    plan_lanes(DEFAULT_PRIMES, 10 * seed + 1, 1'b0);
    load_images();
    program_lanes();
    start_run(4, 10 * seed + 2);
    wait_beats(2 * CT_BEATS, "ciphertext 1 at full entropy rate");
    @(negedge core_clk);
    ent_half = 1'b1;
    finish_run(32'h0, "the run at half entropy rate");
    full = tlast_cycle[1] - tlast_cycle[0];
    half = tlast_cycle[2] - tlast_cycle[1];
    $display("ciphertext cycles %0d at full entropy rate, %0d and %0d at half", full, half, tlast_cycle[3] - tlast_cycle[2]);
    if (half * 100 > full * 101)
      fail($sformatf("half-rate entropy slows a ciphertext from %0d to %0d cycles", full, half));
    $display("FIGURE ciphertext_cycles %0d", half);
  endtask

  task automatic test_entropy_stop();
    watchdog_cycles = 240000;
    plan_lanes(DEFAULT_PRIMES, 10 * seed + 1, 1'b0);
    load_images();
    program_lanes();
    @(negedge core_clk);
    ent_hold_at = CT_WORDS;
    start_run(2, 10 * seed + 2);
    wait_beats(CT_BEATS, "ciphertext 0 with the entropy stopped after its e1");
    core_edges(3000);
    if (ent_sent != CT_WORDS)
      fail($sformatf("%0d entropy words taken with the source stopped at %0d", ent_sent, CT_WORDS));
    if (ct_beats != CT_BEATS)
      fail($sformatf("%0d beats out with the next ciphertext's entropy missing", ct_beats));
    ent_hold_at = -1;
    finish_run(32'h0, "the run with a stopped entropy source", 1'b1, 5);
  endtask

  task automatic hold_ready(int beat, int cycles);
    wait_beats(beat, "back-pressure");
    @(negedge core_clk);
    ct_hold = 1'b1;
    core_edges(cycles);
    ct_hold = 1'b0;
  endtask

  task automatic test_backpressure();
    watchdog_cycles = 260000;
    plan_lanes(DEFAULT_PRIMES, 10 * seed + 1, 1'b0);
    load_images();
    program_lanes();
    @(negedge core_clk);
    slot_extra = 1'b1;
    ent_extra = 1'b1;
    start_run(2, 10 * seed + 2);

    // c0 of ciphertext 0
    hold_ready(1, 2500);
    hold_ready(40, 3000);
    @(negedge core_clk);
    ct_toggle = 1'b1;
    wait_beats(1500, "toggling ready");
    ct_toggle = 1'b0;
    ct_row_hold = 1'b1;
    wait_beats(3000, "ready low at row ends");
    ct_row_hold = 1'b0;
    hold_ready(4095, 700);

    // c1 of ciphertext 0, with the next slots and u written behind it
    hold_ready(N + 1, 3000);
    hold_ready(N + 300, 2500);
    @(negedge core_clk);
    ct_toggle = 1'b1;
    wait_beats(N + 2000, "toggling ready");
    ct_toggle = 1'b0;
    ct_gap = 60;
    wait_beats(N + 3500, "random ready");
    ct_gap = 0;
    hold_ready(CT_BEATS - 1, 1200);

    // ciphertext 1
    @(negedge core_clk);
    ct_gap = 50;
    wait_beats(CT_BEATS + N, "random ready");
    ct_gap = 0;
    hold_ready(CT_BEATS + N + 16, 4000);
    finish_run(32'h0, "the run under back-pressure", 1'b1, 6);
    core_edges(500);
  endtask

  int poll_finished = 0;

  task automatic poll_progress();
    logic [31:0] status;
    logic [31:0] progress;
    int finished_out;
    finished_out = ct_beats / CT_BEATS;
    csr_read(ADDR_STATUS, status);
    csr_read(ADDR_PROGRESS, progress);
    if (run_expected && (status & BUSY) == 0)
      fail("STATUS.BUSY is 0 during a run");
    if ((status & ERR_LOCKSTEP) != 0)
      fail("STATUS.ERR_LOCKSTEP is set");
    if (int'(progress[14:8]) < poll_finished || int'(progress[14:8]) < finished_out || int'(progress[14:8]) > run_count)
      fail($sformatf("PROGRESS shows %0d ciphertexts finished after %0d, with %0d out", progress[14:8], poll_finished, finished_out));
    poll_finished = int'(progress[14:8]);
  endtask

  task automatic test_stalls();
    watchdog_cycles = 300000;
    plan_lanes(DEFAULT_PRIMES, 10 * seed + 1, 1'b0);
    @(negedge core_clk);
    slot_gap = 30;
    ent_gap = 40;
    ct_gap = 30;
    load_images();
    program_lanes();
    csr_expect(ADDR_STATUS, 32'h0, "STATUS after image words with random slot_last");

    // A slot vector waits for START
    @(negedge core_clk);
    slot_seed = 10 * seed + 2;
    slot_sent = 0;
    slot_total = VECTOR_BEATS;
    slot_source = SLOT_VECTORS;
    core_edges(300);

    slot_flip_beat = VECTOR_BEATS + 100;
    start_run(2, 10 * seed + 2);
    poll_finished = 0;
    while (ct_beats < N / 2) begin
      poll_progress();
      core_edges(tb_range(500, 3000));
    end

    // Register port reset in mid-run, during a read and while idle
    fork
      begin
        logic [31:0] unused;
        bit acked;
        csr_access(1'b0, ADDR_PROGRESS, 32'h0, unused, acked);
      end
      begin
        repeat (2)
          @(posedge reg_clk);
        reg_reset();
      end
    join
    reg_reset();
    while (ct_beats < CT_BEATS + N) begin
      poll_progress();
      core_edges(tb_range(500, 3000));
    end
    finish_run(ERR_FRAME, "the run with stalls", 1'b1, 7);
    slot_flip_beat = -1;

    // DONE through a register port reset
    reg_reset();
    wait_done_irq(1'b1, "after a register port reset with DONE set");
    csr_expect(ADDR_STATUS, DONE | ERR_FRAME, "STATUS after a register port reset");
    clear_status(ALL_FLAGS);
    csr_expect(ADDR_STATUS, 32'h0, "STATUS after W1C");
  endtask

  task automatic test_lift();
    int unsigned swapped [LANES];
    watchdog_cycles = 260000;
    for (int lane = 0; lane < LANES; lane++) begin
      if (natural_lift(DEFAULT_PRIMES, lane) != SPEC_LIFT[lane] || lane_minv(DEFAULT_PRIMES[lane]) != SPEC_MINV[lane])
        fail($sformatf("bench constants of lane %0d differ from the specification's table", lane));
      swapped[lane] = DEFAULT_PRIMES[lane];
    end

    // Natural lift constants, zero in five lanes
    plan_lanes(DEFAULT_PRIMES, 10 * seed + 1, 1'b1);
    load_images();
    program_lanes();
    start_run(1, 10 * seed + 2);
    finish_run(32'h0, "the run with natural lift constants", 1'b1, 4);

    // Lanes 1 and 4 swap primes, without a reset; lift constants non-zero everywhere
    swapped[1] = DEFAULT_PRIMES[4];
    swapped[4] = DEFAULT_PRIMES[1];
    plan_lanes(swapped, 10 * seed + 3, 1'b0);
    load_lane_images(1);
    stream_image(TABLE_TWIDDLE_Q, 6'(1 << 4), 4, plan_key_seed);
    stream_keys_around_constant(4);
    program_lanes();

    // plaintext twiddles as far as a load of 1001 words that START ends
    prepare_bench_image(10 * seed + 5);
    stream_words(TABLE_TWIDDLE_T, 6'h3F, 1001);
    start_run(1, 10 * seed + 4, 1'b1, 1'b0);
    finish_run(32'h0, "the run with swapped primes", 1'b1, 5);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    watchdog_cycles = 280000;

    // Reset values and access rules
    expect_reset_values("after reset");
    csr_expect(ADDR_CTRL, 32'h0, "CTRL reads 0");
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++)
      for (int register = 0; register < 3; register++)
        csr_expect(lane_addr(lane, register), 32'h0, "lane constants read 0");
    csr_expect(12'h01C, 32'h0, "unmapped 0x01C");
    csr_expect(12'h0FC, 32'h0, "unmapped 0x0FC");
    csr_expect(12'h200, 32'h0, "unmapped 0x200");
    csr_write(12'h01C, 32'hFFFFFFFF);
    csr_write(ADDR_ID, 32'h0);
    csr_expect(ADDR_ID, ID_VALUE, "ID after a write");
    csr_expect(12'h003, ID_VALUE, "ID at a byte address");
    csr_write(ADDR_CT_COUNT, 32'hFFFFFFFF);
    csr_expect(ADDR_CT_COUNT, 32'h7F, "CT_COUNT unnamed bits");
    csr_write(ADDR_LOAD_TARGET, 32'hFFFFFFFF);
    csr_expect(ADDR_LOAD_TARGET, 32'h3F03, "LOAD_TARGET unnamed bits");
    csr_write(ADDR_LOAD_TARGET, 32'h0);

    // Requests that meet on one register, back to back
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      value = 32'(tb_range(1, 127));
      csr_write(ADDR_CT_COUNT, value);
      csr_expect(ADDR_CT_COUNT, value, "CT_COUNT written back to back");
    end

    // START refused before the constants, with a modulus even or zero, and with CT_COUNT at 0
    csr_write(ADDR_CT_COUNT, 32'h1);
    @(negedge core_clk);
    ent_seed = 1;
    ent_sent = 0;
    ent_limit = CT_WORDS;
    ent_on = 1'b1;
    csr_write(ADDR_CTRL, 32'h1);
    csr_expect(ADDR_STATUS, ERR_START, "STATUS after START before any constant");
    clear_status(ERR_START);
    plan_lanes(DEFAULT_PRIMES, 10 * seed + 1, 1'b0);
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES - 1; lane++)
      write_lane(lane, LANE_MOD, plan_q[lane]);
    write_lane(5, LANE_MOD, 32'd65536);
    csr_expect(ADDR_MOD_VALID, 32'h1F, "MOD_VALID with an even modulus");
    csr_write(ADDR_CTRL, 32'h1);
    csr_expect(ADDR_STATUS, ERR_START, "STATUS after START with an even modulus");
    clear_status(ERR_START);
    write_lane(5, LANE_MOD, 32'd0);
    csr_write(ADDR_CTRL, 32'h1);
    csr_expect(ADDR_STATUS, ERR_START, "STATUS after START with a zero modulus");
    write_lane(5, LANE_MOD, plan_q[5]);
    write_lane(2, LANE_MOD, 32'd147456);
    csr_expect(ADDR_MOD_VALID, 32'h3B, "MOD_VALID after lane 2 went even");
    write_lane(2, LANE_MOD, plan_q[2]);
    csr_expect(ADDR_MOD_VALID, 32'h3F, "MOD_VALID with all moduli");
    csr_write(ADDR_CT_COUNT, 32'h0);
    csr_write(ADDR_CTRL, 32'h1);
    csr_expect(ADDR_STATUS, ERR_START, "STATUS after START with CT_COUNT 0");
    clear_status(ERR_START);
    csr_expect(ADDR_STATUS, 32'h0, "STATUS after W1C of ERR_START");
    @(negedge core_clk);
    ent_on = 1'b0;

    // Plaintext twiddles, with LOAD_TARGET written while image words stream. Copies of word 0 follow
    // the image: those taken before the pause of slot_ready around the write fall past its end, the
    // next one waits, and once the table is selected again it lands at index 0 ahead of words 1 to
    // 2047.
    prepare_image(TABLE_TWIDDLE_T, 0, plan_key_seed);
    for (int k = 0; k < N; k++)
      image_copy[k] = image_values[k];
    for (int k = N / 2; k < N / 2 + 200; k++) begin
      image_values[2 * k] = image_copy[0];
      image_values[2 * k + 1] = image_copy[1];
    end
    set_load_target(TABLE_TWIDDLE_T, 6'h3F);
    @(negedge core_clk);
    slot_sent = 0;
    slot_total = N / 2 + 200;
    slot_source = SLOT_IMAGE;
    while (slot_sent < N / 2)
      @(negedge core_clk);
    set_load_target(TABLE_NONE, 6'h0);
    core_edges(100);
    if (slot_sent == N / 2 || slot_sent >= slot_total)
      fail($sformatf("%0d words taken before LOAD_TARGET.TABLE became 0, so the write did not meet the stream", slot_sent));
    else if (!slot_valid)
      fail("no image word waits after LOAD_TARGET.TABLE became 0");
    @(negedge core_clk);
    for (int k = 1; k < N / 2; k++) begin
      image_values[2 * (slot_sent + k)] = image_copy[2 * k];
      image_values[2 * (slot_sent + k) + 1] = image_copy[2 * k + 1];
    end
    slot_total = slot_sent + N / 2;
    set_load_target(TABLE_TWIDDLE_T, 6'h3F);
    wait_slots("plaintext twiddles after LOAD_TARGET");
    slot_source = SLOT_OFF;
    load_residue_images(1'b1);
    program_lanes();

    // A run with requests refused or held off while busy: START, lane constants, LOAD_TARGET,
    // CT_COUNT, and new keys for lane 3 queued behind the slot vector
    set_load_target(TABLE_KEYS, 6'h08);
    prepare_image(TABLE_KEYS, 3, 10 * seed + 5);
    start_run(1, 10 * seed + 2, 1'b1, 1'b0, N);
    core_edges(2000);
    csr_write(ADDR_CTRL, 32'h1);
    write_lane(2, LANE_LIFT, 32'd12345);
    write_lane(0, LANE_MOD, 32'd40960);
    csr_write(ADDR_LOAD_TARGET, 32'h0);
    csr_write(ADDR_CT_COUNT, 32'h5);
    csr_expect(ADDR_LOAD_TARGET, 32'h0801, "LOAD_TARGET after a write while busy");
    csr_expect(ADDR_CT_COUNT, 32'h1, "CT_COUNT after a write while busy");
    csr_expect(ADDR_MOD_VALID, 32'h3F, "MOD_VALID after a LANE_MOD write while busy");
    csr_expect(ADDR_STATUS, BUSY | ERR_START | ERR_REFUSED, "STATUS after refused requests");
    wait_beats(CT_BEATS - 1000, "the run with refused requests");
    if (slot_source != SLOT_IMAGE || slot_sent != 0)
      fail("queued image words were taken while busy");

    // Ready gaps keep the last beats in the output buffer, where a word taken before DONE shows
    @(negedge core_clk);
    ct_gap = 70;

    // W1C of DONE written over and over while it is set
    done_expect = DONE_ANY;
    while (run_expected)
      csr_write(ADDR_STATUS, DONE);
    repeat (3)
      csr_write(ADDR_STATUS, DONE);
    csr_expect(ADDR_STATUS, ERR_START | ERR_REFUSED, "STATUS after W1C of DONE while it was set");
    wait_done_irq(1'b0, "after W1C of DONE");
    ct_gap = 0;
    finish_run(32'h0, "the run with refused requests", 1'b0);
    wait_slots("keys queued behind the run");
    slot_source = SLOT_OFF;

    // The next run uses lane 3's new keys, lane 2's old lift constant and lane 0's residue
    // twiddles as far as a load of 50 words that START ends
    clear_status(ALL_FLAGS);
    prepare_bench_image(10 * seed + 8);
    stream_words(TABLE_TWIDDLE_Q, 6'h01, 50);
    start_run(1, 10 * seed + 6, 1'b1, 1'b0);
    finish_run(32'h0, "the run after the queued keys", 1'b1, 6);
  endtask

  // The last beat is released in the cycle in which core_rst_n falls, and leaves at the reset's first
  // edge. The run is abandoned, so DONE stays clear and done_irq low.
  task automatic reset_at_last_beat();
    hold_last_beat();

    // A DONE pulse of one core_clk cycle during the reset reaches done_irq only where a reg_clk
    // edge meets it, so the reset falls at a fixed place in the reg_clk cycle.
    @(posedge reg_clk);
    core_edges(RESET_ALIGN);
    ct_stop = -1;
    ct_force = 1'b1;
    core_reset();
    if (mismatches != 0)
      fail($sformatf("%0d beats of the run cut at its last beat differ from the reference", mismatches));
    mismatches = 0;
    repeat (40)
      @(posedge reg_clk);
    expect_reset_values("after a core reset met the run's last beat");
  endtask

  // First row of the plaintext twiddles whose slot 4 holds a 1 in bit 8 in every lane
  function automatic int marked_plain_row();
    for (int row = 0; row < N / 16; row++) begin
      bit marked;
      marked = 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        marked &= mirror_v[lane][16 * row + 4][8];
      if (marked)
        return row;
    end
    return -1;
  endfunction

  // Partial loads, each ended by a LOAD_TARGET write and the last one by the next START. All but
  // the cut key load stop inside an SRAM word.
  task automatic partial_loads();
    int switch_at;
    int row;

    // The plaintext twiddles stop after pair 1 of a row, so SRAM 0 of that row is written twice
    // with slots 4 and 5 merged from its old word. A set bit there shows a merge that drops it.
    row = marked_plain_row();
    if (row < 0) begin
      fail("no plaintext twiddle row has bit 8 set in slot 4 in every lane");
      row = 0;
    end
    prepare_bench_image(10 * seed + 7);
    stream_words(TABLE_TWIDDLE_T, 6'h3F, 8 * row + 2);

    // Keys for every lane, cut in mid-stream by a LOAD_TARGET write whose pause hands the next
    // words to lane 2's residue twiddles. That load is stopped after 1001 words.
    prepare_bench_image(10 * seed + 8);
    switch_at = tb_range(100, 400);
    begin_stream(TABLE_KEYS, 6'h3F, N + 256);
    while (slot_sent < switch_at)
      @(negedge core_clk);
    set_load_target(TABLE_TWIDDLE_Q, 6'h04);
    @(negedge core_clk);
    slot_total = slot_sent - lt_count + 1001;
    wait_slots("keys, then residue twiddles after LOAD_TARGET");
    slot_source = SLOT_OFF;

    // keys for lanes 1, 3 and 5, 20 words
    prepare_bench_image(10 * seed + 9);
    stream_words(TABLE_KEYS, 6'h2A, 20);
  endtask

  // The current image load goes on from where it stopped, the count running on
  task automatic resume_words(int words, string what);
    @(negedge core_clk);
    slot_sent = lt_count;
    slot_total = lt_count + words;
    slot_source = SLOT_IMAGE;
    wait_slots(what);
    slot_source = SLOT_OFF;
  endtask

  // A key load for every lane that goes on at word 16r + 15, values 30 and 31 of row r, which end
  // key SRAM 4's word, after an input that closes the table words: first a LANE_MOD write of the
  // value that lane 2 holds, in a pause before word 16r + 15, then a run after word 16r' + 14
  // (r' > r), with 20 more words after its DONE. Each time word 16r + 16, the first value of key
  // SRAM 0's word on the same write word, follows at full rate. The run after the resumed words
  // reads the table before any other key load.
  task automatic keys_resumed_at_row_end();
    slot_hold_at = 16 * tb_range(2, 120) + 15;
    prepare_bench_image(10 * seed + 19);
    begin_stream(TABLE_KEYS, 6'h3F, 16 * tb_range(130, 250) + 15);
    while (slot_sent < slot_hold_at || slot_valid)
      @(negedge core_clk);
    write_lane(2, LANE_MOD, prog_q[2]);
    core_edges(16);
    slot_hold_at = -1;
    wait_slots("keys around a LANE_MOD write before a row's last word");
    slot_source = SLOT_OFF;
    start_run(1, 10 * seed + 20, 1'b1, 1'b0);
    finish_run(32'h0, "the run that cuts a key load before a row's last word");
    resume_words(20, "keys after the run, from a row's last word");
    start_run(1, 10 * seed + 21, 1'b1, 1'b0);
    finish_run(32'h0, "the run after the key load resumed at a row's last word");
  endtask

  // Loads that a run cuts inside an SRAM word and that go on after its DONE: keys for every lane
  // after value 21 of a row (the first of key SRAM 3's word), residue twiddles of lanes 0 and 3
  // after pair 0 of a row and plaintext twiddles after pair 4 (inside the words of twiddle SRAMs 0
  // and 1). Each load's next run reads the table with the words from both sides of the cut. The
  // runs that end a load send their slots after START, which would otherwise take them as image
  // words.
  task automatic resumed_loads();
    prepare_bench_image(10 * seed + 12);
    stream_words(TABLE_KEYS, 6'h3F, 16 * tb_range(2, 200) + 11);
    start_run(1, 10 * seed + 13, 1'b1, 1'b0);
    finish_run(32'h0, "the run that cuts a key load");
    resume_words(30, "keys after the run");

    prepare_bench_image(10 * seed + 14);
    stream_words(TABLE_TWIDDLE_Q, 6'h09, 8 * tb_range(2, 200) + 1);
    start_run(1, 10 * seed + 15, 1'b1, 1'b0);
    finish_run(32'h0, "the run after the resumed key load");
    resume_words(3, "residue twiddles after the run");

    prepare_bench_image(10 * seed + 16);
    stream_words(TABLE_TWIDDLE_T, 6'h3F, 8 * tb_range(2, 200) + 5);
    start_run(1, 10 * seed + 17, 1'b1, 1'b0);
    finish_run(32'h0, "the run after the resumed residue twiddle load");
    resume_words(4, "plaintext twiddles after the run");
    set_load_target(TABLE_NONE, 6'h0);
    start_run(1, 10 * seed + 18);
  endtask

  task automatic test_run_end();
    bit taken;
    bit previous;
    bit walked;
    bit loaded;
    int edges;
    watchdog_cycles = 800000;
    plan_lanes(DEFAULT_PRIMES, 10 * seed + 1, 1'b0);
    load_images();
    program_lanes();
    start_run(1, 10 * seed + 2);

    // START as the last beat leaves, stepped across the end of the run until it has been both
    // refused and taken. The partial loads go in at the first idle moment.
    edges = START_EDGES;
    previous = 1'b0;
    walked = 1'b0;
    loaded = 1'b0;
    /*verilator unroll_disable*/
    for (int point = 0; point < 6 && !walked; point++) begin
      start_at_end(edges, 10 * seed + 3 + point, taken);
      walked = point > 0 && taken != previous;
      previous = taken;
      if (!taken) begin
        if (!loaded)
          partial_loads();
        loaded = 1'b1;
        start_run(1, 10 * seed + 3 + point, 1'b1, 1'b0);
      end
      edges += taken ? 1 : -1;
    end
    if (!walked)
      fail($sformatf("START met the end of six runs with one outcome, up to a release %0d edges after the request", edges));
    finish_run(32'h0, "the last run of the walk");

    // The run after the resumed plaintext twiddle load is checked up to its last beat, which meets
    // a core reset.
    keys_resumed_at_row_end();
    resumed_loads();
    reset_at_last_beat();
  endtask

  // Core reset in each cycle of an access
  task automatic sweep_core_reset(bit we, logic [11:0] addr, logic [31:0] wdata, string what);
    /*verilator unroll_disable*/
    for (int offset = 0; offset < 45; offset++) begin
      logic [31:0] previous;
      logic [31:0] got;
      logic [31:0] after;
      bit acked;
      previous = 32'(tb_range(2, 127));
      if (addr == ADDR_CT_COUNT)
        csr_write(ADDR_CT_COUNT, previous);
      fork
        csr_access(we, addr, wdata, got, acked);
        begin
          @(posedge csr_req);
          core_edges(offset);
          core_reset();
        end
      join
      if (!acked)
        fail($sformatf("%s with a core reset %0d cycles after the request: not acknowledged", what, offset));
      if (!we && addr == ADDR_ID && got != ID_VALUE)
        fail($sformatf("ID read as %h with a core reset %0d cycles after the request", got, offset));
      if (!we && addr == ADDR_CT_COUNT && got != previous && got != 32'h1)
        fail($sformatf("CT_COUNT read as %h (%h before) with a core reset %0d cycles after the request", got, previous, offset));
      csr_read(ADDR_CT_COUNT, after);
      if (after != 32'h1 && !(we && addr == ADDR_CT_COUNT && after == wdata))
        fail($sformatf("CT_COUNT is %h after %s with a core reset %0d cycles after the request", after, what, offset));
    end
  endtask

  task automatic program_moduli();
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++)
      write_lane(lane, LANE_MOD, DEFAULT_PRIMES[lane]);
  endtask

  task automatic test_core_reset();
    logic [31:0] got;
    bit acked;
    watchdog_cycles = 320000;
    sweep_core_reset(1'b0, ADDR_ID, 32'h0, "read of ID");
    sweep_core_reset(1'b0, ADDR_CT_COUNT, 32'h0, "read of CT_COUNT");
    sweep_core_reset(1'b1, ADDR_CT_COUNT, 32'h9, "write of CT_COUNT");

    // START that meets a core reset, and START requested during one
    /*verilator unroll_disable*/
    for (int offset = 0; offset < 45; offset += 3) begin
      program_moduli();
      fork
        csr_access(1'b1, ADDR_CTRL, 32'h1, got, acked);
        begin
          @(posedge csr_req);
          core_edges(offset);
          core_reset();
        end
      join
      core_edges(200);
      csr_read(ADDR_STATUS, got);
      if (got != 32'h0 && got != ERR_START)
        fail($sformatf("STATUS %h after START with a core reset %0d cycles after the request", got, offset));
      csr_expect(ADDR_MOD_VALID, 32'h0, "MOD_VALID after a core reset");
    end
    program_moduli();
    fork
      core_reset();
      begin
        core_edges(4);
        csr_access(1'b1, ADDR_CTRL, 32'h1, got, acked);
      end
    join
    core_edges(300);
    csr_expect(ADDR_STATUS, ERR_START, "STATUS after START requested during a core reset");
    if (done_irq)
      fail("done_irq after START requested during a core reset");
    clear_status(ERR_START);

    // Request held high after its acknowledge across a core reset: never repeated, acknowledge held
    /*verilator unroll_disable*/
    for (int offset = 0; offset < 12; offset++) begin
      csr_write(ADDR_CT_COUNT, 32'h4);
      fork
        csr_access(1'b1, ADDR_CT_COUNT, 32'h9, got, acked, 30);
        begin
          @(posedge csr_ack);
          core_edges(offset);
          core_reset();
        end
      join
      csr_expect(ADDR_CT_COUNT, 32'h1, "CT_COUNT after a write held across a core reset");
      fork
        csr_access(1'b0, ADDR_ID, 32'h0, got, acked, 30);
        begin
          @(posedge csr_ack);
          core_edges(offset);
          core_reset();
        end
      join
      if (got != ID_VALUE)
        fail($sformatf("ID read as %h with the request held across a core reset", got));
    end

    // An access in the first core_clk cycle after the reset ends
    @(negedge core_clk);
    core_rst_n = 1'b0;
    done_expect = DONE_ANY;
    core_edges(CORE_RESET_CYCLES);
    while (!(reg_edge_time + REG_PERIOD - $realtime > 0.0 && reg_edge_time + REG_PERIOD - $realtime < core_period))
      @(negedge core_clk);
    core_rst_n = 1'b1;
    after_core_reset();
    csr_expect(ADDR_ID, ID_VALUE, "ID read in the first cycle after a core reset");
    expect_reset_values("after a core reset");

    // Core reset in mid-run, then a full run on the kept images
    plan_lanes(DEFAULT_PRIMES, 10 * seed + 1, 1'b0);
    load_images();
    program_lanes();
    @(negedge core_clk);
    slot_extra = 1'b1;
    ent_extra = 1'b1;
    ct_gap = 20;
    start_run(2, 10 * seed + 2);
    wait_beats(tb_range(100, CT_BEATS - 100), "the run cut by a core reset");
    core_reset();
    ct_gap = 0;
    core_edges(100);
    expect_reset_values("after a core reset in mid-run");

    // Loads cut short by core resets: keys 600 cycles before one, residue twiddles a few cycles
    // before one, and plaintext twiddles by one in mid-stream
    prepare_bench_image(10 * seed + 4);
    stream_words(TABLE_KEYS, 6'h3F, 108);
    core_edges(600);
    core_reset();
    prepare_bench_image(10 * seed + 5);
    stream_words(TABLE_TWIDDLE_Q, 6'h10, 50);
    core_edges(tb_range(0, 3));
    core_reset();
    prepare_bench_image(10 * seed + 6);
    begin_stream(TABLE_TWIDDLE_T, 6'h3F, N / 2);
    core_edges(tb_range(200, 1800));
    core_reset();
    core_edges(100);

    program_lanes();
    start_run(1, 10 * seed + 3);
    finish_run(32'h0, "the run after a core reset", 1'b1, 7);
  endtask

  task automatic test_reg_reset();
    logic [31:0] got;
    bit acked;
    watchdog_cycles = 60000;
    program_moduli();
    csr_write(ADDR_LOAD_TARGET, 32'h2A02);
    lt_table = TABLE_TWIDDLE_Q;

    // Register port reset in each reg_clk cycle of a write, with the host dropping its request
    /*verilator unroll_disable*/
    for (int offset = 0; offset < 12; offset++) begin
      logic [31:0] previous;
      previous = 32'(tb_range(1, 60));
      csr_write(ADDR_CT_COUNT, previous);
      fork
        csr_access(1'b1, ADDR_CT_COUNT, previous + 64, got, acked);
        begin
          @(posedge csr_req);
          repeat (offset)
            @(posedge reg_clk);
          reg_reset();
        end
      join
      csr_read(ADDR_CT_COUNT, got);
      if (got != previous && got != previous + 64)
        fail($sformatf("CT_COUNT %h after a register port reset in cycle %0d of a write of %h over %h", got, offset, previous + 64, previous));
    end

    // Register port reset in each reg_clk cycle of a read
    /*verilator unroll_disable*/
    for (int offset = 0; offset < 12; offset++) begin
      fork
        csr_access(1'b0, ADDR_ID, 32'h0, got, acked);
        begin
          @(posedge csr_req);
          repeat (offset)
            @(posedge reg_clk);
          reg_reset();
        end
      join
      if (acked && got != ID_VALUE)
        fail($sformatf("ID read as %h with a register port reset in cycle %0d of the read", got, offset));
    end

    // The write again, with the request held high through the reset: it is never served after it
    /*verilator unroll_disable*/
    for (int offset = 0; offset < 12; offset++) begin
      logic [31:0] previous;
      previous = 32'(tb_range(1, 60));
      csr_write(ADDR_CT_COUNT, previous);
      @(posedge reg_clk);
      csr_we <= 1'b1;
      csr_addr <= ADDR_CT_COUNT;
      csr_wdata <= previous + 64;
      csr_req <= 1'b1;
      repeat (offset)
        @(posedge reg_clk);
      reg_reset();
      repeat (40) begin
        @(posedge reg_clk);
        if (csr_ack)
          fail($sformatf("request held through a register port reset (cycle %0d) was acknowledged", offset));
      end
      csr_req <= 1'b0;
      repeat (10)
        @(posedge reg_clk);
      csr_read(ADDR_CT_COUNT, got);
      if (got != previous && got != previous + 64)
        fail($sformatf("CT_COUNT %h after a held write met a register port reset in cycle %0d", got, offset));
    end

    // A read in the first reg_clk cycle after the reset
    @(posedge reg_clk);
    reg_rst_n <= 1'b0;
    repeat (REG_RESET_CYCLES)
      @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    csr_we <= 1'b0;
    csr_addr <= ADDR_ID;
    csr_req <= 1'b1;
    acked = 1'b0;
    /*verilator unroll_disable*/
    for (int waited = 0; waited < CSR_TIMEOUT && !acked; waited++) begin
      @(posedge reg_clk);
      acked = csr_ack;
      got = csr_rdata;
    end
    csr_req <= 1'b0;
    if (!acked || got != ID_VALUE)
      fail($sformatf("read of ID in the first cycle after a register port reset: acknowledge %b, data %h", acked, got));
    while (csr_ack)
      @(posedge reg_clk);

    // Core state kept through the register port reset
    csr_expect(ADDR_MOD_VALID, 32'h3F, "MOD_VALID after register port resets");
    csr_expect(ADDR_LOAD_TARGET, 32'h2A02, "LOAD_TARGET after register port resets");
    csr_expect(ADDR_STATUS, 32'h0, "STATUS after register port resets");
  endtask

  // Random operations, cut by both resets at a random moment
  bit random_stop = 1'b0;

  task automatic random_operations();
    logic [31:0] got;
    while (!random_stop) begin
      int choice;
      choice = tb_range(0, 9);
      if (choice <= 2 && !run_expected) begin
        int lane;
        lane = tb_range(0, LANES - 1);
        write_lane(lane, tb_range(0, 2), tb_range(0, 3) == 0 ? tb_rand() % 262144 : DEFAULT_PRIMES[lane]);
      end else if (choice == 3 && !run_expected) begin
        int kind;
        kind = tb_range(1, 3);
        prepare_image(kind, tb_range(0, LANES - 1), tb_rand());
        set_load_target(kind, 6'(tb_rand()));
        @(negedge core_clk);
        slot_sent = 0;
        slot_total = tb_range(1, 400);
        slot_source = SLOT_IMAGE;
        while (!random_stop && slot_sent < slot_total)
          @(negedge core_clk);
        slot_source = SLOT_OFF;
      end else if (choice == 4 && !run_expected) begin
        set_load_target(TABLE_NONE, 6'h0);
        if (mod_valid_expected == 6'h3F)
          start_run(tb_range(1, 2), tb_rand(), 1'b0);
        else
          csr_write(ADDR_CTRL, 32'h1);
      end else if (choice == 5) begin
        csr_write(ADDR_STATUS, tb_rand());
      end else if (choice == 6) begin
        csr_read(12'(tb_rand()), got);
      end else begin
        core_edges(tb_range(1, 3000));
      end
    end
  endtask

  // Both resets in each cycle of a write, and of a read on odd cycles
  task automatic sweep_both_resets();
    /*verilator unroll_disable*/
    for (int offset = 0; offset < 45; offset++) begin
      logic [31:0] got;
      bit acked;
      bit we;
      we = offset % 2 == 0;
      csr_write(ADDR_CT_COUNT, 32'h5);
      fork
        csr_access(we, we ? ADDR_CT_COUNT : ADDR_ID, 32'h9, got, acked);
        begin
          @(posedge csr_req);
          core_edges(offset);
          both_resets();
        end
      join
      if (!we && acked && got != ID_VALUE)
        fail($sformatf("ID read as %h with both resets %0d cycles into the read", got, offset));
      csr_read(ADDR_CT_COUNT, got);
      if (got != 32'h1)
        fail($sformatf("CT_COUNT %h after both resets %0d cycles into an access", got, offset));
    end
  endtask

  task automatic test_both_resets();
    watchdog_cycles = 420000;
    sweep_both_resets();

    // From random states; the host stops with the resets, and what it had under way is dropped
    /*verilator unroll_disable*/
    for (int round = 0; round < 3; round++) begin
      random_stop = 1'b0;
      done_expect = DONE_ANY;
      fork
        random_operations();
        begin
          core_edges(tb_range(2000, 15000));
          host_halted = 1'b1;
          random_stop = 1'b1;
          both_resets();
        end
      join
      after_core_reset();
      host_halted = 1'b0;
      core_edges(50);
      expect_reset_values("after both resets from a random state");
    end

    // In mid-run, then a full run
    plan_lanes(DEFAULT_PRIMES, 10 * seed + 1, 1'b0);
    load_images();
    program_lanes();
    @(negedge core_clk);
    ent_extra = 1'b1;
    start_run(2, 10 * seed + 2);
    wait_beats(tb_range(100, CT_BEATS + N), "the run cut by both resets");
    both_resets();
    core_edges(100);
    expect_reset_values("after both resets in mid-run");

    // residue twiddles of lane 1, cut by both resets in mid-stream
    prepare_bench_image(10 * seed + 4);
    begin_stream(TABLE_TWIDDLE_Q, 6'h02, N / 2);
    core_edges(tb_range(200, 1800));
    both_resets();
    core_edges(100);

    program_lanes();
    start_run(1, 10 * seed + 3);
    finish_run(32'h0, "the run after both resets", 1'b1, 4);
  endtask

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    reg_phase = REG_PHASES[seed % 10];
    tb_state = mix64(64'(seed) + 64'h5EED);
    $display("test %s, seed %0d, core_clk %0.3f ns, reg_clk 5.000 ns at offset %0.3f ns", test_name, seed, core_period, reg_phase);

    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(reg_phase);
        forever begin
          reg_edge_time = $realtime;
          reg_clk = 1'b1;
          #(REG_PERIOD / 2.0);
          reg_clk = 1'b0;
          #(REG_PERIOD / 2.0);
        end
      end
    join_none

    // Both resets at their minimum length
    core_edges(CORE_RESET_CYCLES);
    core_rst_n = 1'b1;
    wait (reg_clk);
    repeat (REG_RESET_CYCLES - 1)
      @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    repeat (4)
      @(posedge reg_clk);
    @(negedge core_clk);
    ct_tready = 1'b1;
    checks_live = 1'b1;
    done_expect = DONE_LOW;

    case (test_name)
      "workload": test_workload();
      "half_entropy": test_half_entropy();
      "entropy_stop": test_entropy_stop();
      "backpressure": test_backpressure();
      "stalls": test_stalls();
      "lift": test_lift();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "both_resets": test_both_resets();
      "run_end": test_run_end();
      default: fail({"unknown test ", test_name});
    endcase
    core_edges(50);
    finish_bench();
  end

endmodule
