// One Cooley-Tukey or Gentleman-Sande butterfly around a Montgomery multiplier.
// Operands are registered on entry, the Gentleman-Sande sum and difference take the
// next stage, the multiplier five more, and the Cooley-Tukey sum and difference are
// formed combinationally at the end, in the cycle that loads the destination. Each
// operation carries its class and position down the pipeline, which stops when
// advance is low.
module enc_lane_butterfly
  import enc_lane_pkg::*;
  import enc_lane_schedule_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        gentleman_sande,
  input  logic [17:0] modulus,
  input  logic [17:0] minv,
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
  logic [17:0] product;

  logic        a_adds_q;
  logic        b_adds_q;
  logic [18:0] operand_sum;
  logic [18:0] operand_difference;
  logic [17:0] sum_reduced;
  logic [17:0] difference_reduced;
  logic [18:0] output_sum;
  logic [18:0] output_difference;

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

  always_ff @(posedge clk) begin
    if (advance) begin
      a_delay <= {a_delay[5:3], a_2};
      a_7 <= a_delay[6];
    end
  end

  // Results, formed in the cycle that loads the destination
  assign output_sum = 19'(a_7) + 19'(product);
  assign output_difference = 19'(a_7) - 19'(product);

  always_comb begin
    if (gentleman_sande) begin
      result_lo = a_7;
      result_hi = product;
    end else begin
      result_lo = (output_sum >= 19'(modulus)) ? 18'(output_sum - 19'(modulus)) : output_sum[17:0];
      result_hi = output_difference[18] ? 18'(output_difference + 19'(modulus)) : output_difference[17:0];
    end
  end

  assign result_valid = tag_valid[7];
  assign result_class = tag_class[7];
  assign result_position = tag_position[7];

endmodule
