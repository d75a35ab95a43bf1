// Operand and result crossbar of the butterflies. Staging words reach the operands
// straight from the SRAM read port or from capture registers that hold them for
// later issue cycles, and twiddles, keys, noise and the output-phase rows are the
// other sources. Results follow their position tags into the staging write words,
// the collect registers of a cross-row stage, the output-phase rows or the product
// output. Each butterfly's muxes keep only the positions its schedule uses. Key
// and plaintext twiddle values are picked beside their SRAMs, so that only the
// values issued in a cycle cross the lane to the butterflies.
module enc_lane_crossbar
  import enc_lane_pkg::*;
  import enc_lane_schedule_pkg::*;
(
  input  logic                         clk,
  input  logic                         advance,

  input  logic                         view_gang_x,
  input  logic                         plain,
  input  logic                         polarity,
  input  logic [3:0]                   stride,
  input  logic [17:0]                  modulus,
  input  logic [17:0]                  lift,

  input  logic [2:0][127:0]            x_read,
  input  logic [2:0][107:0]            y_read,
  input  logic [2:0][127:0]            residue_read,
  input  logic [2:0][127:0]            plain_read,
  input  logic [4:0][127:0]            key_read,
  input  logic [2:0][1:0]              x_capture,
  input  logic [2:0][1:0]              y_capture,

  input  logic [2:0]                   view_a_direct,
  input  logic [2:0]                   view_b_direct,
  input  logic [BUTTERFLIES-1:0][2:0]  op_class,
  input  logic [BUTTERFLIES-1:0][3:0]  op_position,
  input  logic [BUTTERFLIES-1:0][3:0]  op_twiddle,
  input  logic [4:0][BUTTERFLIES-1:0][3:0] key_pick_position,
  input  logic [2:0][BUTTERFLIES-1:0][3:0] plain_pick_twiddle,
  input  logic                         twcap2_load,
  input  logic [1:0]                   twcap2_base,
  input  logic                         twcap1_load,
  input  logic                         twcap1_half,
  input  logic                         e1_step,
  input  logic [2:0]                   e1_pair,
  input  logic [2:0]                   collect_move,

  output logic [BUTTERFLIES-1:0][17:0] operand_a,
  output logic [BUTTERFLIES-1:0][17:0] operand_b,
  output logic [BUTTERFLIES-1:0][17:0] operand_w,

  input  logic [BUTTERFLIES-1:0]       result_valid,
  input  logic [BUTTERFLIES-1:0][2:0]  result_class,
  input  logic [BUTTERFLIES-1:0][3:0]  result_position,
  input  logic [BUTTERFLIES-1:0][17:0] result_lo,
  input  logic [BUTTERFLIES-1:0][17:0] result_hi,

  output logic [15:0]                  word_load,
  output logic [15:0][17:0]            word_value,
  output logic [1:0][17:0]             e1_value,
  output logic                         product_valid,
  output logic [17:0]                  product_value
);

  logic [15:0][17:0] read_value;
  logic [15:0][17:0] view_a;
  logic [15:0][17:0] view_b;
  logic [15:0][17:0] captured;
  logic [383:0]      collected;
  logic [15:0][17:0] noise;
  logic [15:0][17:0] residue_value;
  logic [287:0]      residue_row;
  logic [BUTTERFLIES-1:0][17:0] key_picked;
  logic [BUTTERFLIES-1:0][17:0] plain_picked;
  logic [15:0][17:0] collect_value;
  logic [15:0][17:0] middle;
  logic [1:0][17:0]  finished;
  logic [3:0][17:0]  stride2_twiddle;
  logic [7:0][17:0]  stride1_twiddle;
  logic [95:0]       read_noise;
  logic [95:0]       held_noise;

  // Row views of the staging gang, and the other sources by position
  for (genvar p = 0; p < 16; p++) begin : gen_position
    localparam int RAM = ram_of(p);
    localparam int SLOT = p - word_base(RAM);

    logic [1:0] capture;

    assign read_value[p] = view_gang_x ? x_read[RAM][18 * SLOT +: 18] : y_read[RAM][18 * SLOT +: 18];
    assign view_a[p] = view_a_direct[RAM] ? read_value[p] : captured[p];
    assign view_b[p] = view_b_direct[RAM] ? read_value[p] : captured[p];
    assign collect_value[p] = collected[128 * RAM + 18 * SLOT +: 18];
    assign residue_value[p] = residue_read[RAM][18 * SLOT +: 18];
    assign residue_row[18 * p +: 18] = residue_read[RAM][18 * SLOT +: 18];
    assign noise[p] = {{12{read_noise[6 * p + 5]}}, read_noise[6 * p +: 6]};

    // Read captures, taken in the cycle the data is on the port whatever advance is
    assign capture = view_gang_x ? x_capture[RAM] : y_capture[RAM];

    always_ff @(posedge clk) begin
      if (capture == READ_CAPTURE) begin
        captured[p] <= read_value[p];
      end
    end
  end

  // Key and plaintext twiddle picks, one a butterfly and SRAM. Their outputs are
  // kept as nets, so that synthesis cannot merge the OR trees across SRAMs and
  // placement can put each pick by its SRAM's pins.
  for (genvar i = 0; i < BUTTERFLIES; i++) begin : gen_pick
    logic [4:0][17:0] key_part;
    logic [2:0][17:0] plain_part;

    for (genvar j = 0; j < 5; j++) begin : gen_key
      if ((key_positions(j) & MASK_W_KEY[16 * i +: 16]) != '0) begin : gen_used
        (* keep *) logic [17:0] pick;

        always_comb begin
          pick = '0;
          for (int p = 0; p < 16; p++) begin
            if (MASK_W_KEY[16 * i + p] && key_pick_position[j][i] == 4'(p)) begin
              if (polarity && (2 * p + 1) / 7 == j) begin
                pick = key_read[j][18 * ((2 * p + 1) % 7) +: 18];
              end
              if (!polarity && (2 * p) / 7 == j) begin
                pick = key_read[j][18 * ((2 * p) % 7) +: 18];
              end
            end
          end
        end

        assign key_part[j] = pick;
      end else begin : gen_unused
        assign key_part[j] = '0;
      end
    end

    for (genvar k = 0; k < 3; k++) begin : gen_plain
      if ((ram_positions(k) & MASK_W_TWIDDLE[16 * i +: 16]) != '0) begin : gen_used
        (* keep *) logic [17:0] pick;

        always_comb begin
          pick = '0;
          for (int p = 0; p < 16; p++) begin
            if (ram_of(p) == k && MASK_W_TWIDDLE[16 * i + p] && plain_pick_twiddle[k][i] == 4'(p)) begin
              pick = plain_read[k][18 * (p - word_base(k)) +: 18];
            end
          end
        end

        assign plain_part[k] = pick;
      end else begin : gen_unused
        assign plain_part[k] = '0;
      end
    end

    assign key_picked[i] = key_part[0] | key_part[1] | key_part[2] | key_part[3] | key_part[4];
    assign plain_picked[i] = plain_part[0] | plain_part[1] | plain_part[2];
  end

  // Noise as signed 18-bit values, from the read port in LIFT and from the held X row in OUT0
  assign read_noise = {x_read[2][127:72], x_read[1][127:108], x_read[0][127:108]};
  assign held_noise = {collected[383:328], collected[255:236], collected[127:108]};

  // Residues of the e1 pair copied into Y, q + e for a negative e. They are
  // registered, and the pair enters Y one cycle after its step.
  for (genvar j = 0; j < 2; j++) begin : gen_e1
    logic [5:0]  sample;
    logic [17:0] extended;

    assign sample = held_noise[6 * (2 * e1_pair + j) +: 6];
    assign extended = {{12{sample[5]}}, sample};

    always_ff @(posedge clk) begin
      if (e1_step) begin
        e1_value[j] <= sample[5] ? extended + modulus : extended;
      end
    end
  end

  // X words held for the output phases, or results collected for a cross-row write
  for (genvar k = 0; k < 3; k++) begin : gen_collect
    localparam int BASE = word_base(k);
    localparam int SLOTS = word_slots(k);

    always_ff @(posedge clk) begin
      if (x_capture[k] == READ_HOLD) begin
        collected[128 * k +: 128] <= x_read[k];
      end
      for (int i = 0; i < BUTTERFLIES; i++) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (MASK_HI_COLLECT[16 * i + BASE + s] && advance && result_valid[i]
              && result_class[i] == CLASS_CROSS && result_position[i] == 4'(BASE + s)) begin
            collected[128 * k + 18 * s +: 18] <= result_hi[i];
          end
        end
      end
    end
  end

  // Twiddles of the output phases, held for a row
  always_ff @(posedge clk) begin
    if (advance && twcap2_load) begin
      for (int j = 0; j < 4; j++) begin
        stride2_twiddle[j] <= residue_row[18 * (4 * twcap2_base + j) +: 18];
      end
    end
    if (advance && twcap1_load) begin
      for (int j = 0; j < 8; j++) begin
        stride1_twiddle[j] <= residue_row[18 * (8 * twcap1_half + j) +: 18];
      end
    end
  end

  // Operands
  for (genvar i = 0; i < BUTTERFLIES; i++) begin : gen_operands
    logic [3:0]  position_b;
    logic [17:0] a_view;
    logic [17:0] a_noise;
    logic [17:0] a_middle;
    logic [17:0] a_finished;
    logic [17:0] b_view;
    logic [17:0] b_middle;
    logic [17:0] b_collected;
    logic [17:0] w_residue;
    logic [17:0] w_stride2;
    logic [17:0] w_stride1;

    always_comb begin
      case (op_class[i])
        CLASS_INROW: position_b = op_position[i] + stride;
        CLASS_S2:    position_b = op_position[i] + 4'd2;
        CLASS_S1:    position_b = op_position[i] + 4'd1;
        default:     position_b = op_position[i];
      endcase
    end

    always_comb begin
      a_view = '0;
      a_noise = '0;
      a_middle = '0;
      b_view = '0;
      b_middle = '0;
      b_collected = '0;
      w_residue = '0;
      for (int p = 0; p < 16; p++) begin
        if (MASK_A_VIEW[16 * i + p] && op_position[i] == 4'(p)) begin
          a_view = view_a[p];
        end
        if (MASK_A_NOISE[16 * i + p] && op_position[i] == 4'(p)) begin
          a_noise = noise[p];
        end
        if (MASK_A_MIDDLE[16 * i + p] && op_position[i] == 4'(p)) begin
          a_middle = middle[p];
        end
        if (MASK_B_VIEW[16 * i + p] && position_b == 4'(p)) begin
          b_view = view_b[p];
        end
        if (MASK_B_MIDDLE[16 * i + p] && position_b == 4'(p)) begin
          b_middle = middle[p];
        end
        if (MASK_B_COLLECTED[16 * i + p] && position_b == 4'(p)) begin
          b_collected = collect_value[p];
        end
        if (MASK_W_TWIDDLE[16 * i + p] && op_twiddle[i] == 4'(p)) begin
          w_residue = residue_value[p];
        end
      end
      a_finished = (MASK_A_FINISHED[2 * i +: 2] != '0) ? finished[op_position[i][0]] : '0;
      w_stride2 = (MASK_W_TWCAP2[4 * i +: 4] != '0) ? stride2_twiddle[op_position[i][3:2]] : '0;
      w_stride1 = (MASK_W_TWCAP1[8 * i +: 8] != '0) ? stride1_twiddle[op_position[i][3:1]] : '0;
    end

    always_comb begin
      case (op_class[i])
        CLASS_LIFT: begin
          operand_a[i] = a_noise;
          operand_b[i] = b_view;
          operand_w[i] = lift;
        end
        CLASS_S2: begin
          operand_a[i] = a_view;
          operand_b[i] = b_view;
          operand_w[i] = w_stride2;
        end
        CLASS_S1: begin
          operand_a[i] = a_middle;
          operand_b[i] = b_middle;
          operand_w[i] = w_stride1;
        end
        CLASS_PW: begin
          operand_a[i] = a_finished;
          operand_b[i] = b_collected;
          operand_w[i] = key_picked[i];
        end
        default: begin
          operand_a[i] = a_view;
          operand_b[i] = b_view;
          operand_w[i] = plain ? plain_picked[i] : w_residue;
        end
      endcase
    end
  end

  // Results into staging write words, and a cross-row stage's collected word just
  // before its write
  always_comb begin
    word_load = '0;
    word_value = '0;
    for (int p = 0; p < 16; p++) begin
      if (collect_move[ram_of(p)]) begin
        word_load[p] = 1'b1;
        word_value[p] = collect_value[p];
      end
    end
    for (int i = 0; i < BUTTERFLIES; i++) begin
      for (int p = 0; p < 16; p++) begin
        if (MASK_LO_WORD[16 * i + p] && result_valid[i] && result_position[i] == 4'(p)
            && (result_class[i] == CLASS_CROSS || result_class[i] == CLASS_INROW || result_class[i] == CLASS_LIFT)) begin
          word_load[p] = 1'b1;
          word_value[p] = result_lo[i];
        end
        if (MASK_HI_WORD[16 * i + p] && result_valid[i] && result_class[i] == CLASS_INROW
            && result_position[i] + stride == 4'(p)) begin
          word_load[p] = 1'b1;
          word_value[p] = result_hi[i];
        end
      end
    end
  end

  // Output-phase rows: stride 2 results, then the finished pair of stride 1
  always_ff @(posedge clk) begin
    for (int i = 0; i < BUTTERFLIES; i++) begin
      if (advance && result_valid[i] && result_class[i] == CLASS_S2) begin
        for (int p = 0; p < 16; p++) begin
          if (MASK_LO_MIDDLE[16 * i + p] && result_position[i] == 4'(p)) begin
            middle[p] <= result_lo[i];
          end
          if (MASK_HI_MIDDLE[16 * i + p] && result_position[i] + 4'd2 == 4'(p)) begin
            middle[p] <= result_hi[i];
          end
        end
      end
      if (advance && result_valid[i] && result_class[i] == CLASS_S1) begin
        finished[0] <= result_lo[i];
        finished[1] <= result_hi[i];
      end
    end
  end

  always_comb begin
    product_valid = 1'b0;
    product_value = '0;
    for (int i = 0; i < BUTTERFLIES; i++) begin
      if (advance && result_valid[i] && result_class[i] == CLASS_PW) begin
        product_valid = 1'b1;
        product_value = result_lo[i];
      end
    end
  end

endmodule
