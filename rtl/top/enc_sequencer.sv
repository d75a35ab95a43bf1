// The sequencer runs the lane commands of each ciphertext and opens the input windows.
// After START the lanes are cleared and the first ciphertext's e0, u and slots are taken.
// Each ciphertext then runs the seven phases, one command each, and the next ciphertext's
// e0, u and slots are taken in phases 6 and 7 behind the c1 output, or after phase 7 when
// the streams fall behind. ent_ready is set one cycle ahead, like slot_ready.
module enc_sequencer
  import enc_top_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [6:0]  ct_count,
  output logic        busy,
  output logic        run_done,
  output logic [2:0]  phase,
  output logic [6:0]  finished,

  output logic        command_pending,
  output logic [2:0]  command_code,
  input  logic        command_taken,
  input  logic        lane_busy,
  input  logic        lane_done,
  input  logic        row_entered,
  input  logic        ciphertext_sent,

  output logic        slot_arm,
  output logic [8:0]  slot_rows,
  input  logic        slot_sent,

  input  logic        ent_valid,
  output logic        ent_ready,
  input  logic        port_open,
  input  logic [63:0] ent_data,
  output logic        gauss_load,
  output logic        ternary_load,
  output logic [63:0] entropy_word,
  input  logic        gauss_busy,
  input  logic [5:0]  ternary_remaining,
  input  logic        gauss_sent,
  input  logic        ternary_sent
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CLEAR,
    STATE_INTAKE,
    STATE_RUN,
    STATE_DRAIN
  } state_t;

  localparam logic [13:0] U_FIRST = 14'(E_WORDS);
  localparam logic [13:0] E1_FIRST = 14'(E_WORDS + U_WORDS);
  localparam logic [13:0] WORDS = 14'(CIPHERTEXT_WORDS);

  state_t      state_q;
  logic [2:0]  phase_q;
  logic        issued_q;
  logic        command_q;
  logic [2:0]  code_q;
  logic [6:0]  count_q;
  logic [6:0]  ciphertext_q;
  logic [6:0]  finished_q;
  logic        run_done_q;
  logic        slot_arm_q;
  logic [13:0] e_sent_q;
  logic [12:0] u_sent_q;
  logic [11:0] slots_sent_q;
  logic [8:0]  rows_q;

  logic        ent_ready_q;
  logic        offered_q;
  logic        ent_valid_q;
  logic [63:0] word_q;
  logic [13:0] word_count_q;

  logic        last;
  logic        inputs_ready;
  logic        may_issue;
  logic        clear_inputs;
  logic        output_phase;
  logic        transfer;
  logic        transfer_u;
  logic [14:0] ahead_sum;
  logic [13:0] ahead;
  logic        ahead_u;
  logic [6:0]  ahead_u_word;
  logic [7:0]  row_pairs;
  logic        window_open;
  logic        window_gated;
  logic        sampler_ready;

  function automatic logic [2:0] phase_command(input logic [2:0] number);
    case (number)
      3'd1: return COMMAND_INTT_Y;
      3'd2: return COMMAND_LIFT;
      3'd3: return COMMAND_NTT_X;
      3'd4: return COMMAND_NTT_Y;
      3'd5: return COMMAND_OUT0;
      3'd6: return COMMAND_NTT_Y;
      default: return COMMAND_OUT1;
    endcase
  endfunction

  assign last = ciphertext_q == count_q - 7'd1;
  assign inputs_ready = e_sent_q[13:12] != 2'd0 && u_sent_q[12] && slots_sent_q[11];
  assign may_issue = !issued_q && !command_q && !lane_busy && (phase_q != 3'd5 || e_sent_q[13]);
  assign output_phase = state_q == STATE_RUN && phase_q == 3'd7;

  // The next ciphertext's inputs start counting in phase 6, once e1 is complete.
  assign clear_inputs = state_q == STATE_RUN && issued_q && lane_done && phase_q == 3'd5 && !last;

  // phases and commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      phase_q <= 3'd0;
      issued_q <= 1'b0;
      command_q <= 1'b0;
      code_q <= COMMAND_CLEAR;
      count_q <= 7'd1;
      ciphertext_q <= 7'd0;
      run_done_q <= 1'b0;
      slot_arm_q <= 1'b0;
    end else begin
      run_done_q <= 1'b0;
      slot_arm_q <= 1'b0;
      if (command_taken) begin
        command_q <= 1'b0;
      end

      case (state_q)
        STATE_IDLE: begin
          if (start) begin
            state_q <= STATE_CLEAR;
            count_q <= ct_count;
            ciphertext_q <= 7'd0;
            command_q <= 1'b1;
            code_q <= COMMAND_CLEAR;
            issued_q <= 1'b1;
          end
        end

        STATE_CLEAR: begin
          if (lane_done) begin
            state_q <= STATE_INTAKE;
            issued_q <= 1'b0;
            slot_arm_q <= 1'b1;
          end
        end

        STATE_INTAKE: begin
          if (inputs_ready) begin
            state_q <= STATE_RUN;
            phase_q <= 3'd1;
          end
        end

        STATE_RUN: begin
          if (may_issue) begin
            command_q <= 1'b1;
            code_q <= phase_command(phase_q);
            issued_q <= 1'b1;
          end else if (issued_q && lane_done) begin
            issued_q <= 1'b0;
            if (phase_q != 3'd7) begin
              phase_q <= phase_q + 3'd1;
              slot_arm_q <= phase_q == 3'd6 && !last;
            end else if (last) begin
              state_q <= STATE_DRAIN;
              phase_q <= 3'd0;
            end else begin
              state_q <= STATE_INTAKE;
              phase_q <= 3'd0;
              ciphertext_q <= ciphertext_q + 7'd1;
            end
          end
        end

        default: begin
          if (finished_q == count_q) begin
            state_q <= STATE_IDLE;
            run_done_q <= 1'b1;
          end
        end
      endcase
    end
  end

  // input counts at the broadcast
  always_ff @(posedge clk) begin
    if (!rst_n || start || clear_inputs) begin
      e_sent_q <= 14'd0;
      u_sent_q <= 13'd0;
      slots_sent_q <= 12'd0;
    end else begin
      e_sent_q <= e_sent_q + {13'd0, gauss_sent};
      u_sent_q <= u_sent_q + {12'd0, ternary_sent};
      slots_sent_q <= slots_sent_q + {11'd0, slot_sent};
    end
  end

  // c1 rows that the lanes have read, and finished ciphertexts
  always_ff @(posedge clk) begin
    if (!rst_n || !output_phase) begin
      rows_q <= 9'd0;
    end else if (row_entered) begin
      rows_q <= rows_q + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      finished_q <= 7'd0;
    end else if (ciphertext_sent) begin
      finished_q <= finished_q + 7'd1;
    end
  end

  // entropy port registers
  always_ff @(posedge clk) begin
    ent_valid_q <= ent_valid;
    offered_q <= ent_ready_q && port_open;
  end

  always_ff @(posedge clk) begin
    if (ent_ready_q) begin
      word_q <= ent_data;
    end
  end

  assign transfer = ent_valid_q && offered_q;
  assign transfer_u = word_count_q >= U_FIRST && word_count_q < E1_FIRST;
  assign gauss_load = transfer && !transfer_u;
  assign ternary_load = transfer && transfer_u;

  // word order e0, u, e1 within each ciphertext
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      word_count_q <= 14'd0;
    end else if (transfer) begin
      word_count_q <= word_count_q == WORDS - 14'd1 ? 14'd0 : word_count_q + 14'd1;
    end
  end

  // A ready set now is for the word after every word already offered.
  assign ahead_sum = {1'b0, word_count_q} + {14'd0, transfer} + {14'd0, ent_ready_q};
  assign ahead = ahead_sum >= {1'b0, WORDS} ? 14'(ahead_sum - {1'b0, WORDS}) : ahead_sum[13:0];
  assign ahead_u = ahead >= U_FIRST && ahead < E1_FIRST;
  assign ahead_u_word = 7'(ahead - U_FIRST);
  assign row_pairs = rows_q[8:1];

  always_comb begin
    window_open = 1'b0;
    window_gated = 1'b0;
    if (state_q == STATE_INTAKE) begin
      window_open = ahead < E1_FIRST;
    end else if (state_q == STATE_RUN && (phase_q == 3'd4 || phase_q == 3'd5)) begin
      window_open = ahead >= E1_FIRST;
    end else if (state_q == STATE_RUN && phase_q == 3'd6 && !last) begin
      window_open = ahead < U_FIRST;
    end else if (output_phase && !last) begin
      window_open = ahead < E1_FIRST;
      window_gated = 1'b1;
    end
  end

  // A u word is taken alone and only when the ternary sampler will have room, because that
  // sampler cannot stall. Where the sampler changes, the other one must have emptied first,
  // and in phase 7 a u word (two rows of X) waits for the c1 beats of both rows.
  always_comb begin
    if (ahead_u) begin
      sampler_ready = !transfer && !ent_ready_q && ternary_remaining <= 6'd3
                   && (ahead != U_FIRST || !gauss_busy)
                   && (!window_gated || row_pairs > {1'b0, ahead_u_word});
    end else if (ahead == E1_FIRST) begin
      sampler_ready = !transfer && !ent_ready_q && ternary_remaining == 6'd0;
    end else begin
      sampler_ready = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ent_ready_q <= 1'b0;
    end else begin
      ent_ready_q <= window_open && sampler_ready;
    end
  end

  // BUSY stays up in the cycle that raises run_done, so that DONE follows it at
  // the next edge and a START or a STATUS read never finds both low.
  assign busy = state_q != STATE_IDLE || run_done_q;
  assign run_done = run_done_q;
  assign phase = state_q == STATE_RUN ? phase_q : 3'd0;
  assign finished = finished_q;
  assign command_pending = command_q;
  assign command_code = code_q;
  assign slot_arm = slot_arm_q;
  assign slot_rows = output_phase ? rows_q : 9'(SLOT_ROWS);
  assign ent_ready = ent_ready_q;
  assign entropy_word = word_q;

endmodule
