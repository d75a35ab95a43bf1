// Damani-ENC top level, with the six residue lanes and the logic that feeds and gathers them
module enc_top
  import enc_top_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         slot_valid,
  output logic         slot_ready,
  input  logic [63:0]  slot_data,
  input  logic         slot_last,

  input  logic         ent_valid,
  output logic         ent_ready,
  input  logic [63:0]  ent_data,

  output logic         ct_tvalid,
  input  logic         ct_tready,
  output logic [127:0] ct_tdata,
  output logic         ct_tlast,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         csr_req,
  output logic         csr_ack,
  input  logic         csr_we,
  input  logic [11:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic [31:0]  csr_rdata,
  output logic         done_irq,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [27:0]  scan_in,
  output logic [27:0]  scan_out
);

  // resets
  logic                   core_reset_n;
  logic                   host_open;
  logic                   ct_open;
  logic                   reg_reset_n;
  logic                   top_rst_n;
  logic                   centre_rst_n;
  logic [LANES-1:0]       lane_rst_n;

  // handshake outputs before the reset gates
  logic                   slot_offer;
  logic                   ent_offer;
  logic                   ct_offer;
  logic                   csr_answer;
  logic                   done_level;

  // register port
  logic                   request;
  logic                   request_write;
  logic [9:0]             request_address;
  logic [31:0]            request_data;
  logic                   served;
  logic [31:0]            read_data;
  logic                   status_done;

  // control
  logic                   start;
  logic [6:0]             ct_count;
  logic                   busy;
  logic                   run_done;
  logic [2:0]             phase;
  logic [6:0]             finished;
  logic [1:0]             load_table;
  logic [5:0]             load_lanes;
  logic                   load_restart;
  logic                   load_hold;
  logic                   ct_taken;
  logic                   frame_error;
  logic                   lockstep_error;
  logic                   constant_pending;
  logic [17:0]            constant_value;
  logic [1:0]             constant_register;
  logic [5:0]             constant_lanes;
  logic                   constant_taken;
  logic                   command_pending;
  logic [2:0]             command_code;
  logic                   command_taken;
  logic                   slot_arm;
  logic [8:0]             slot_rows;

  // intake and noise
  logic                   intake_valid;
  logic [2:0]             intake_kind;
  logic [55:0]            intake_data;
  logic                   slot_sent;
  logic                   gauss_load;
  logic                   ternary_load;
  logic [63:0]            entropy_word;
  logic                   gauss_busy;
  logic [5:0]             ternary_remaining;
  logic                   gauss_valid;
  logic [5:0]             gauss_sample;
  logic                   ternary_valid;
  logic [5:0]             ternary_sample;

  // merge
  logic                   lane_busy;
  logic                   lane_done;
  logic                   hold;
  logic                   row_entered;
  logic                   ciphertext_sent;

  // lane ports
  logic [LANES-1:0]       bc_valid;
  logic [LANES-1:0][2:0]  bc_kind;
  logic [LANES-1:0][63:0] bc_data;
  logic [LANES-1:0]       bc_noise_valid;
  logic [LANES-1:0][7:0]  bc_noise;
  logic [LANES-1:0]       bc_hold;
  logic [LANES-1:0]       res_valid;
  logic [LANES-1:0][17:0] res_data;
  logic [LANES-1:0]       st_busy;
  logic [LANES-1:0]       st_done;

  // Core reset synchronisers
  // The host ports on the west edge and the ciphertext port on the south edge
  // lie about 500 um apart, too far for one synchroniser to gate both within
  // their output budgets, so each port group has its own, and the core's
  // reset tree has a third. A port's gate and the logic that counts its
  // transfers take the same one, so they agree even when the synchronisers
  // resolve a reset edge a cycle apart. Synthesis would merge the three, so
  // they are kept.
  logic core_first_q;
  logic core_second_q;
  logic host_first_q;
  logic host_second_q;
  logic ct_first_q;
  logic ct_second_q;

  (* keep *)
  always_ff @(posedge core_clk) begin
    core_first_q <= core_rst_n;
    core_second_q <= core_first_q;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    host_first_q <= core_rst_n;
    host_second_q <= host_first_q;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    ct_first_q <= core_rst_n;
    ct_second_q <= ct_first_q;
  end

  // Scan mode bypasses the core's synchroniser so that the tester controls the
  // reset from the port. The port gates need no bypass, and without one the
  // reset port reaches no output in any mode.
  assign core_reset_n = scan_mode ? core_rst_n : core_second_q;
  assign host_open = host_second_q;
  assign ct_open = ct_second_q;

  reset_sync u_reg_reset (
    .clk        (reg_clk),
    .port_rst_n (reg_rst_n),
    .scan_mode  (scan_mode),
    .rst_n      (reg_reset_n)
  );

  csr_port u_csr_port (
    .reg_clk    (reg_clk),
    .rst_n      (reg_reset_n),
    .csr_req    (csr_req),
    .csr_ack    (csr_answer),
    .csr_we     (csr_we),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_rdata  (csr_rdata),
    .done_irq   (done_level),
    .request    (request),
    .write      (request_write),
    .address    (request_address),
    .write_data (request_data),
    .served     (served),
    .read_data  (read_data),
    .done       (status_done)
  );

  csr_regs u_csr_regs (
    .clk               (core_clk),
    .rst_n             (top_rst_n),
    .request           (request),
    .write             (request_write),
    .address           (request_address),
    .write_data        (request_data),
    .served            (served),
    .read_data         (read_data),
    .done              (status_done),
    .start             (start),
    .ct_count          (ct_count),
    .busy              (busy),
    .run_done          (run_done),
    .phase             (phase),
    .finished          (finished),
    .load_table        (load_table),
    .load_lanes        (load_lanes),
    .load_restart      (load_restart),
    .load_hold         (load_hold),
    .slot_open         (slot_offer),
    .port_open         (ct_open),
    .frame_error       (frame_error),
    .lockstep_error    (lockstep_error),
    .constant_pending  (constant_pending),
    .constant_value    (constant_value),
    .constant_register (constant_register),
    .constant_lanes    (constant_lanes),
    .constant_taken    (constant_taken)
  );

  enc_sequencer u_sequencer (
    .clk               (core_clk),
    .rst_n             (top_rst_n),
    .start             (start),
    .ct_count          (ct_count),
    .busy              (busy),
    .run_done          (run_done),
    .phase             (phase),
    .finished          (finished),
    .command_pending   (command_pending),
    .command_code      (command_code),
    .command_taken     (command_taken),
    .lane_busy         (lane_busy),
    .lane_done         (lane_done),
    .row_entered       (row_entered),
    .ciphertext_sent   (ciphertext_sent),
    .slot_arm          (slot_arm),
    .slot_rows         (slot_rows),
    .slot_sent         (slot_sent),
    .ent_valid         (ent_valid),
    .ent_ready         (ent_offer),
    .port_open         (host_open),
    .ent_data          (ent_data),
    .gauss_load        (gauss_load),
    .ternary_load      (ternary_load),
    .entropy_word      (entropy_word),
    .gauss_busy        (gauss_busy),
    .ternary_remaining (ternary_remaining),
    .gauss_sent        (gauss_valid),
    .ternary_sent      (ternary_valid)
  );

  slot_intake u_slot_intake (
    .clk              (core_clk),
    .rst_n            (top_rst_n),
    .slot_valid       (slot_valid),
    .slot_ready       (slot_offer),
    .port_open        (host_open),
    .slot_data        (slot_data),
    .slot_last        (slot_last),
    .busy             (busy),
    .slot_arm         (slot_arm),
    .slot_rows        (slot_rows),
    .command_pending  (command_pending),
    .constant_pending (constant_pending),
    .load_table       (load_table),
    .load_lanes       (load_lanes),
    .load_restart     (load_restart),
    .load_hold        (load_hold),
    .out_valid        (intake_valid),
    .out_kind         (intake_kind),
    .out_data         (intake_data),
    .slot_sent        (slot_sent),
    .frame_error      (frame_error)
  );

  ternary_sampler u_ternary_sampler (
    .clk          (core_clk),
    .rst_n        (top_rst_n),
    .load         (ternary_load),
    .word         (entropy_word),
    .remaining    (ternary_remaining),
    .sample_valid (ternary_valid),
    .sample       (ternary_sample)
  );

  gauss_sampler u_gauss_sampler (
    .clk          (core_clk),
    .rst_n        (top_rst_n),
    .load         (gauss_load),
    .word         (entropy_word),
    .busy         (gauss_busy),
    .sample_valid (gauss_valid),
    .sample       (gauss_sample)
  );

  broadcast u_broadcast (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .top_rst_n         (top_rst_n),
    .centre_rst_n      (centre_rst_n),
    .intake_valid      (intake_valid),
    .intake_kind       (intake_kind),
    .intake_data       (intake_data),
    .command_pending   (command_pending),
    .command_code      (command_code),
    .command_taken     (command_taken),
    .constant_pending  (constant_pending),
    .constant_value    (constant_value),
    .constant_register (constant_register),
    .constant_lanes    (constant_lanes),
    .constant_taken    (constant_taken),
    .gauss_valid       (gauss_valid),
    .gauss_sample      (gauss_sample),
    .ternary_valid     (ternary_valid),
    .ternary_sample    (ternary_sample),
    .hold              (hold),
    .lane_rst_n        (lane_rst_n),
    .bc_valid          (bc_valid),
    .bc_kind           (bc_kind),
    .bc_data           (bc_data),
    .bc_noise_valid    (bc_noise_valid),
    .bc_noise          (bc_noise),
    .bc_hold           (bc_hold)
  );

  merge u_merge (
    .clk             (core_clk),
    .rst_n           (centre_rst_n),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .st_busy         (st_busy),
    .st_done         (st_done),
    .lane_busy       (lane_busy),
    .lane_done       (lane_done),
    .hold            (hold),
    .start           (start),
    .row_entered     (row_entered),
    .ciphertext_sent (ciphertext_sent),
    .lockstep_error  (lockstep_error),
    .ct_tvalid       (ct_offer),
    .ct_tready       (ct_taken),
    .ct_tdata        (ct_tdata),
    .ct_tlast        (ct_tlast)
  );

  // Reset gates. The registers behind these outputs are reset only after the
  // reset tree, so the synchronised reset holds the handshake outputs low from its
  // second edge, and the merge counts a beat only where ct_tvalid was high. The
  // raw reset ports reach nothing but the synchronisers, because they may fall at
  // any time in the cycle.
  assign slot_ready = slot_offer && host_open;
  assign ent_ready = ent_offer && host_open;
  assign ct_tvalid = ct_offer && ct_open;
  assign ct_taken = ct_tready && ct_open;
  assign csr_ack = csr_answer && reg_reset_n;
  assign done_irq = done_level && reg_reset_n;

  // lanes
  enc_lane u_lane0 (
    .core_clk       (core_clk),
    .rst_n          (lane_rst_n[0]),
    .lane_id        (3'd0),
    .bc_valid       (bc_valid[0]),
    .bc_kind        (bc_kind[0]),
    .bc_data        (bc_data[0]),
    .bc_noise_valid (bc_noise_valid[0]),
    .bc_noise       (bc_noise[0]),
    .bc_hold        (bc_hold[0]),
    .res_valid      (res_valid[0]),
    .res_data       (res_data[0]),
    .st_busy        (st_busy[0]),
    .st_done        (st_done[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  enc_lane u_lane1 (
    .core_clk       (core_clk),
    .rst_n          (lane_rst_n[1]),
    .lane_id        (3'd1),
    .bc_valid       (bc_valid[1]),
    .bc_kind        (bc_kind[1]),
    .bc_data        (bc_data[1]),
    .bc_noise_valid (bc_noise_valid[1]),
    .bc_noise       (bc_noise[1]),
    .bc_hold        (bc_hold[1]),
    .res_valid      (res_valid[1]),
    .res_data       (res_data[1]),
    .st_busy        (st_busy[1]),
    .st_done        (st_done[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  enc_lane u_lane2 (
    .core_clk       (core_clk),
    .rst_n          (lane_rst_n[2]),
    .lane_id        (3'd2),
    .bc_valid       (bc_valid[2]),
    .bc_kind        (bc_kind[2]),
    .bc_data        (bc_data[2]),
    .bc_noise_valid (bc_noise_valid[2]),
    .bc_noise       (bc_noise[2]),
    .bc_hold        (bc_hold[2]),
    .res_valid      (res_valid[2]),
    .res_data       (res_data[2]),
    .st_busy        (st_busy[2]),
    .st_done        (st_done[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  enc_lane u_lane3 (
    .core_clk       (core_clk),
    .rst_n          (lane_rst_n[3]),
    .lane_id        (3'd3),
    .bc_valid       (bc_valid[3]),
    .bc_kind        (bc_kind[3]),
    .bc_data        (bc_data[3]),
    .bc_noise_valid (bc_noise_valid[3]),
    .bc_noise       (bc_noise[3]),
    .bc_hold        (bc_hold[3]),
    .res_valid      (res_valid[3]),
    .res_data       (res_data[3]),
    .st_busy        (st_busy[3]),
    .st_done        (st_done[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  enc_lane u_lane4 (
    .core_clk       (core_clk),
    .rst_n          (lane_rst_n[4]),
    .lane_id        (3'd4),
    .bc_valid       (bc_valid[4]),
    .bc_kind        (bc_kind[4]),
    .bc_data        (bc_data[4]),
    .bc_noise_valid (bc_noise_valid[4]),
    .bc_noise       (bc_noise[4]),
    .bc_hold        (bc_hold[4]),
    .res_valid      (res_valid[4]),
    .res_data       (res_data[4]),
    .st_busy        (st_busy[4]),
    .st_done        (st_done[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  enc_lane u_lane5 (
    .core_clk       (core_clk),
    .rst_n          (lane_rst_n[5]),
    .lane_id        (3'd5),
    .bc_valid       (bc_valid[5]),
    .bc_kind        (bc_kind[5]),
    .bc_data        (bc_data[5]),
    .bc_noise_valid (bc_noise_valid[5]),
    .bc_noise       (bc_noise[5]),
    .bc_hold        (bc_hold[5]),
    .res_valid      (res_valid[5]),
    .res_data       (res_data[5]),
    .st_busy        (st_busy[5]),
    .st_done        (st_done[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20])
  );

  // The flow stitches the top's own chains between scan_in[27:24] and scan_out[27:24].
  assign scan_out[27:24] = 4'd0;

endmodule
