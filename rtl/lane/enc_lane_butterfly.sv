// One Cooley-Tukey or Gentleman-Sande butterfly around a Montgomery multiplier.
// Operands are registered on entry, the Gentleman-Sande sum and difference take the
// next stage and the multiplier five more. The Cooley-Tukey sum and difference are
// formed at the end, in the cycle that loads the destination. Each operation
// carries its class and position down the pipeline, which stops while advance is low.
module enc_lane_butterfly
  import enc_lane_pkg::*;
  import enc_lane_schedule_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        plain,
  input  logic [17:0] lane_modulus,
  input  logic [17:0] lane_minv,
  input  logic        op_valid,
  input  logic [2:0]  op_class,
  input  logic [3:0]  op_position,
  input  logic [17:0] a,
  input  logic [17:0] b,
  input  logic [17:0] w,
  output logic        result_valid,
  output logic [2:0]  result_class,
  output logic [3:0]  result_position,
  output logic [17:0] result_lo,
  output logic [17:0] result_hi
);

  // Modulus of the command, registered beside the multiplier because it reaches
  // every stage. It changes only between commands.
  logic        gentleman_sande;
  logic [17:0] modulus;
  logic [17:0] minv;

  always_ff @(posedge clk) begin
    gentleman_sande <= plain;
    modulus <= plain ? PLAIN_MODULUS : lane_modulus;
    minv <= plain ? PLAIN_MINV : lane_minv;
  end

  // Operation tags, stage 1 (operands) to stage 7 (product)
  logic [7:1]       tag_valid;
  logic [7:1][2:0]  tag_class;
  logic [7:1][3:0]  tag_position;

  logic [17:0] a_1;
  logic [17:0] b_1;
  logic [17:0] w_1;
  logic [17:0] a_2;
  logic [17:0] b_2;
  logic [17:0] w_2;
  logic [6:3][17:0] a_delay;
  logic [17:0] a_7;
  logic [19:0] a_less_q_7;
  logic [18:0] a_plus_q_7;
  logic [17:0] product;

  logic        a_adds_q;
  logic        b_adds_q;
  logic [18:0] operand_sum;
  logic [18:0] operand_difference;
  logic [17:0] sum_reduced;
  logic [17:0] difference_reduced;
  logic [18:0] output_sum;
  logic [19:0] output_sum_less_q;
  logic [18:0] output_difference;
  logic [18:0] output_difference_plus_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else if (advance) begin
      tag_valid <= {tag_valid[6:1], op_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      tag_class <= {tag_class[6:1], op_class};
      tag_position <= {tag_position[6:1], op_position};
    end
  end

  // Stage 1: operands
  always_ff @(posedge clk) begin
    if (advance) begin
      a_1 <= a;
      b_1 <= b;
      w_1 <= w;
    end
  end

  // Stage 2: sum and difference, or operand mapping
  // A ternary -1 is stored as 3FFFF and noise as a signed value, so adding q
  // modulo 2^18 turns either into its residue.
  assign a_adds_q = (tag_class[1] == CLASS_LIFT) ? a_1[17] : (&a_1);
  assign b_adds_q = &b_1;
  assign operand_sum = 19'(a_1) + 19'(b_1);
  assign operand_difference = 19'(a_1) - 19'(b_1);
  assign sum_reduced = (operand_sum >= 19'(modulus)) ? 18'(operand_sum - 19'(modulus)) : operand_sum[17:0];
  assign difference_reduced = operand_difference[18] ? 18'(operand_difference + 19'(modulus)) : operand_difference[17:0];

  always_ff @(posedge clk) begin
    if (advance) begin
      if (gentleman_sande) begin
        a_2 <= sum_reduced;
        b_2 <= difference_reduced;
      end else begin
        a_2 <= a_adds_q ? a_1 + modulus : a_1;
        b_2 <= b_adds_q ? b_1 + modulus : b_1;
      end
      w_2 <= w_1;
    end
  end

  // Stages 3 to 7: product, with a carried alongside
  enc_lane_multiplier u_multiplier (
    .clk     (clk),
    .advance (advance),
    .modulus (modulus),
    .minv    (minv),
    .b       (b_2),
    .w       (w_2),
    .product (product)
  );

  // a - q and a + q are formed a stage early, so that each result below is one
  // two-input add and a select.
  always_ff @(posedge clk) begin
    if (advance) begin
      a_delay <= {a_delay[5:3], a_2};
      a_7 <= a_delay[6];
      a_less_q_7 <= 20'(a_delay[6]) - 20'(modulus);
      a_plus_q_7 <= 19'(a_delay[6]) + 19'(modulus);
    end
  end

  // Results, formed in the cycle that loads the destination. Both corrections are
  // added in parallel with the plain sum and difference, and the sign picks one.
  assign output_sum = 19'(a_7) + 19'(product);
  assign output_sum_less_q = a_less_q_7 + 20'(product);
  assign output_difference = 19'(a_7) - 19'(product);
  assign output_difference_plus_q = a_plus_q_7 - 19'(product);

  always_comb begin
    if (gentleman_sande) begin
      result_lo = a_7;
      result_hi = product;
    end else begin
      result_lo = output_sum_less_q[19] ? output_sum[17:0] : output_sum_less_q[17:0];
      result_hi = output_difference[18] ? output_difference_plus_q[17:0] : output_difference[17:0];
    end
  end

  assign result_valid = tag_valid[7];
  assign result_class = tag_class[7];
  assign result_position = tag_position[7];

endmodule
