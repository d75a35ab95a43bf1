// Command sequencer of the lane. A command waits until the input writes have
// drained and then runs its stages in turn. A stage steps through its groups (a
// row or a row pair) one period at a time, and the schedule entry of each offset
// names the accesses and butterfly operations of that cycle, each for the group a
// given number of periods back. A stage ends with its last write, so the next one
// never meets a write still in flight.
module enc_lane_control
  import enc_lane_pkg::*;
  import enc_lane_schedule_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         command_valid,
  input  logic [2:0]                   command_code,
  input  logic                         hold,
  input  logic                         inputs_pending,

  output logic                         busy_next,
  output logic                         finish,
  output logic                         clear,
  output logic                         advance,

  output logic                         plain,
  output logic                         gang_x,
  output logic                         polarity,
  output logic [3:0]                   stride,
  output logic                         x_locked,
  output logic                         y_locked,
  output logic                         x_write_back,
  output logic                         y_write_back,

  output logic [5:0]                   read_valid,
  output logic [5:0][1:0]              read_code,
  output logic [5:0][7:0]              read_row,
  output logic [5:0]                   write_valid,
  output logic [5:0]                   write_collected,
  output logic [5:0][7:0]              write_row,

  output logic                         twiddle_read,
  output logic [7:0]                   twiddle_row,
  output logic [4:0]                   key_read,
  output logic [4:0][7:0]              key_row,
  output logic                         twcap2_load,
  output logic [1:0]                   twcap2_base,
  output logic                         twcap1_load,
  output logic                         twcap1_half,
  output logic                         e1_valid,
  output logic [2:0]                   e1_pair,
  output logic [7:0]                   e1_row,

  output logic [BUTTERFLIES-1:0]       op_valid,
  output logic [BUTTERFLIES-1:0][2:0]  op_class,
  output logic [BUTTERFLIES-1:0][3:0]  op_position,
  output logic [BUTTERFLIES-1:0][3:0]  op_twiddle,
  output logic [4:0][BUTTERFLIES-1:0][3:0] key_pick_position,
  output logic [2:0][BUTTERFLIES-1:0][3:0] plain_pick_twiddle,
  output logic [2:0]                   view_a_direct,
  output logic [2:0]                   view_b_direct
);

  logic                   waiting;
  logic                   running;
  logic [2:0]             command;
  logic [3:0]             stage;
  logic [8:0]             group;
  logic [4:0]             offset;
  logic                   output_phase;
  logic [3:0]             log_stride;
  logic [2:0]             kind;
  logic [8:0]             group_count;
  logic                   last_stage;
  logic                   stage_end;
  logic                   step;
  logic                   start;

  logic [3:0]             next_stage;
  logic [8:0]             next_group;
  logic [4:0]             next_offset;
  logic [3:0]             next_log_stride;
  logic [2:0]             next_kind;

  // The table entry and the group rows of the next cycle are looked up ahead and
  // registered, so that every request leaves the control from a register.
  logic [ENTRY_BITS-1:0]   entry;
  logic [ENTRY_BITS-1:0]   next_entry;
  logic [MAX_DELAY:0][7:0] next_rows;
  logic [MAX_DELAY:0]      delay_valid;
  logic [MAX_DELAY:0][7:0] row_a;
  logic [MAX_DELAY:0][7:0] row_b;

  assign plain = (command == COMMAND_INTT_Y);
  assign gang_x = (command == COMMAND_NTT_X);
  assign polarity = (command == COMMAND_OUT1);
  assign output_phase = (kind == KIND_OUT);
  assign stride = 4'(1 << log_stride[1:0]);
  // Inputs into a locked gang would be lost or would change what the command still reads.
  assign x_locked = running & (command == COMMAND_NTT_X || command == COMMAND_LIFT || command == COMMAND_OUT0);
  assign y_locked = running & (command == COMMAND_INTT_Y || command == COMMAND_LIFT || command == COMMAND_NTT_Y
                               || command == COMMAND_OUT0);
  assign x_write_back = (command == COMMAND_NTT_X);
  assign y_write_back = (command == COMMAND_INTT_Y || command == COMMAND_LIFT || command == COMMAND_NTT_Y);

  // The hold stops only the output phases.
  assign advance = ~(hold & output_phase & running);
  assign step = running & advance;
  assign group_count = (kind == KIND_CROSS) ? 9'd128 : 9'd256;
  assign stage_end = (group == 9'(group_count - 9'd1 + 9'(END_DELAY[3 * kind +: 3])))
                     && (offset == END_OFFSET[5 * kind +: 5]);
  assign finish = (step & stage_end & last_stage) | clear;
  assign clear = waiting & ~inputs_pending & (command == COMMAND_CLEAR);
  assign start = waiting & ~inputs_pending & (command != COMMAND_CLEAR);

  always_comb begin
    case (command)
      COMMAND_INTT_Y, COMMAND_NTT_X: last_stage = (stage == 4'd11);
      COMMAND_NTT_Y:                 last_stage = (stage == 4'd9);
      default:                       last_stage = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      running <= 1'b0;
    end else begin
      if (command_valid && !waiting && !running) begin
        waiting <= 1'b1;
      end else if (waiting && !inputs_pending) begin
        waiting <= 1'b0;
        running <= (command != COMMAND_CLEAR);
      end else if (step && stage_end && last_stage) begin
        running <= 1'b0;
      end
    end
  end

  assign busy_next = (command_valid & ~waiting & ~running) | (waiting & ~clear) | (running & ~finish);

  always_ff @(posedge clk) begin
    if (command_valid && !waiting && !running) begin
      command <= command_code;
    end
  end

  // Counters of the next cycle
  always_comb begin
    next_stage = stage;
    next_group = group;
    next_offset = offset;
    if (start) begin
      next_stage = '0;
      next_group = '0;
      next_offset = '0;
    end else if (step) begin
      if (stage_end) begin
        next_stage = stage + 4'd1;
        next_group = '0;
        next_offset = '0;
      end else if (offset == LAST_OFFSET[5 * kind +: 5]) begin
        next_group = group + 9'd1;
        next_offset = '0;
      end else begin
        next_offset = offset + 5'd1;
      end
    end
  end

  // Stage of the command
  always_comb begin
    case (command)
      COMMAND_INTT_Y: next_log_stride = next_stage;
      default:        next_log_stride = 4'd11 - next_stage;
    endcase
    if (command == COMMAND_LIFT) begin
      next_kind = KIND_LIFT;
    end else if (command == COMMAND_OUT0 || command == COMMAND_OUT1) begin
      next_kind = KIND_OUT;
    end else if (next_log_stride >= 4'd4) begin
      next_kind = KIND_CROSS;
    end else begin
      next_kind = 3'(4 - next_log_stride);
    end
  end

  always_ff @(posedge clk) begin
    stage <= next_stage;
    group <= next_group;
    offset <= next_offset;
    log_stride <= next_log_stride;
    kind <= next_kind;
    entry <= next_entry;
  end

  assign next_entry = SCHEDULE[({next_kind, next_offset}) * ENTRY_BITS +: ENTRY_BITS];

  // Rows of the groups that the entry's delays name
  for (genvar d = 0; d <= MAX_DELAY; d++) begin : gen_rows
    logic [8:0] past;
    logic [7:0] pair_bit;
    logic [7:0] next_row_a;

    assign past = next_group - 9'(d);
    assign pair_bit = (next_kind == KIND_CROSS) ? 8'(1 << (next_log_stride - 4'd4)) : 8'd0;

    // A cross-row stage pairs row r with r + stride/16, so the group number gets a
    // zero bit at that place.
    always_comb begin
      next_row_a = past[7:0];
      if (next_kind == KIND_CROSS) begin
        next_row_a = ((past[7:0] & ~(pair_bit - 8'd1)) << 1) | (past[7:0] & (pair_bit - 8'd1));
      end
    end

    assign next_rows[d] = next_row_a;

    always_ff @(posedge clk) begin
      delay_valid[d] <= (next_group >= 9'(d)) && (past < ((next_kind == KIND_CROSS) ? 9'd128 : 9'd256));
      row_a[d] <= next_row_a;
      row_b[d] <= next_row_a | pair_bit;
    end
  end

  // Staging accesses; a transform's table names both gangs, and the command picks one
  for (genvar s = 0; s < 6; s++) begin : gen_staging
    logic       gang_enabled;
    logic [2:0] read_delay;
    logic [2:0] write_delay;
    logic [1:0] read_field;
    logic [1:0] write_field;

    assign gang_enabled = (kind == KIND_LIFT || kind == KIND_OUT) || ((s < 3) == gang_x);
    assign read_field = entry[RAM0_READ + s * (RAM1_READ - RAM0_READ) +: 2];
    assign read_delay = entry[RAM0_READ_DELAY + s * (RAM1_READ - RAM0_READ) +: 3];
    assign write_field = entry[RAM0_WRITE + s * (RAM1_READ - RAM0_READ) +: 2];
    assign write_delay = entry[RAM0_WRITE_DELAY + s * (RAM1_READ - RAM0_READ) +: 3];

    assign read_valid[s] = step && gang_enabled && read_field != 2'd0 && delay_valid[read_delay];
    assign read_code[s] = read_field;
    assign read_row[s] = entry[RAM0_READ_ROW + s * (RAM1_READ - RAM0_READ)] ? row_b[read_delay] : row_a[read_delay];
    assign write_valid[s] = step && gang_enabled && write_field != 2'd0 && delay_valid[write_delay];
    assign write_collected[s] = write_valid[s] && write_field == WRITE_B;
    assign write_row[s] = (write_field == WRITE_B) ? row_b[write_delay] : row_a[write_delay];
  end

  // Twiddle rows: a group's own stride, or stride 2 and 1 in the output phases
  logic [2:0]  twiddle_delay;
  logic [3:0]  twiddle_log;
  logic [11:0] twiddle_index;

  assign twiddle_delay = entry[TWIDDLE_DELAY +: 3];
  assign twiddle_log = output_phase ? {3'd0, ~entry[TWIDDLE_SELECT]} : log_stride;
  assign twiddle_index = (12'd2048 >> twiddle_log) + ({row_a[twiddle_delay], 4'd0} >> (twiddle_log + 4'd1));
  assign twiddle_read = step && entry[TWIDDLE_READ] && delay_valid[twiddle_delay];
  assign twiddle_row = twiddle_index[11:4];

  logic [7:0] twcap2_row;
  logic [7:0] twcap1_row;

  assign twcap2_row = row_a[entry[TWCAP2_DELAY +: 3]];
  assign twcap1_row = row_a[entry[TWCAP1_DELAY +: 3]];
  assign twcap2_load = step && entry[TWCAP2_LOAD] && delay_valid[entry[TWCAP2_DELAY +: 3]];
  assign twcap2_base = twcap2_row[1:0];
  assign twcap1_load = step && entry[TWCAP1_LOAD] && delay_valid[entry[TWCAP1_DELAY +: 3]];
  assign twcap1_half = twcap1_row[0];

  for (genvar j = 0; j < 5; j++) begin : gen_keys
    logic [2:0] key_delay;

    assign key_delay = entry[KEY0_DELAY + j * (KEY1_READ - KEY0_READ) +: 3];
    assign key_read[j] = step && entry[KEY0_READ + j * (KEY1_READ - KEY0_READ)] && delay_valid[key_delay];
    assign key_row[j] = row_a[key_delay];
  end

  assign e1_valid = step && entry[E1_VALID] && delay_valid[entry[E1_DELAY +: 3]] && (command == COMMAND_OUT0);
  assign e1_pair = entry[E1_PAIR +: 3];
  assign e1_row = row_a[entry[E1_DELAY +: 3]];

  // Butterfly operations; the twiddle position follows from the pair's lower index
  for (genvar i = 0; i < BUTTERFLIES; i++) begin : gen_ops
    logic [2:0]  op_delay;
    logic [11:0] op_index;

    assign op_delay = entry[OP0_DELAY + i * (OP1_VALID - OP0_VALID) +: 3];
    assign op_valid[i] = step && entry[OP0_VALID + i * (OP1_VALID - OP0_VALID)] && delay_valid[op_delay];
    assign op_class[i] = entry[OP0_CLASS + i * (OP1_VALID - OP0_VALID) +: 3];
    assign op_position[i] = entry[OP0_POSITION + i * (OP1_VALID - OP0_VALID) +: 4];
    assign op_index = (12'd2048 >> log_stride) + ({row_a[op_delay], op_position[i]} >> (log_stride + 4'd1));
    assign op_twiddle[i] = op_index[3:0];
  end

  // Positions for the picks beside the key and plaintext twiddle SRAMs, one
  // register an SRAM. Each is formed from the next cycle's entry and rows, so it
  // equals op_position or op_twiddle of its cycle but leaves a register by its
  // SRAM. The copies are kept, since synthesis would merge them into one.
  for (genvar i = 0; i < BUTTERFLIES; i++) begin : gen_pick_positions
    logic [2:0]  next_delay;
    logic [3:0]  next_position;
    logic [11:0] next_index;

    assign next_delay = next_entry[OP0_DELAY + i * (OP1_VALID - OP0_VALID) +: 3];
    assign next_position = next_entry[OP0_POSITION + i * (OP1_VALID - OP0_VALID) +: 4];
    assign next_index = (12'd2048 >> next_log_stride) + ({next_rows[next_delay], next_position} >> (next_log_stride + 4'd1));

    for (genvar j = 0; j < 5; j++) begin : gen_key
      if ((key_positions(j) & MASK_W_KEY[16 * i +: 16]) != '0) begin : gen_used
        (* keep *) logic [3:0] position_copy;

        always_ff @(posedge clk) begin
          position_copy <= next_position;
        end

        assign key_pick_position[j][i] = position_copy;
      end else begin : gen_unused
        assign key_pick_position[j][i] = '0;
      end
    end

    for (genvar k = 0; k < 3; k++) begin : gen_plain
      if ((ram_positions(k) & MASK_W_TWIDDLE[16 * i +: 16]) != '0) begin : gen_used
        (* keep *) logic [3:0] twiddle_copy;

        always_ff @(posedge clk) begin
          twiddle_copy <= next_index[3:0];
        end

        assign plain_pick_twiddle[k][i] = twiddle_copy;
      end else begin : gen_unused
        assign plain_pick_twiddle[k][i] = '0;
      end
    end
  end

  assign view_a_direct = entry[VIEW_A_DIRECT +: 3];
  assign view_b_direct = entry[VIEW_B_DIRECT +: 3];

endmodule
