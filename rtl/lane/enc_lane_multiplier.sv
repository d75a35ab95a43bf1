// Montgomery multiplier in five stages, giving b w 2^-18 mod q for b below 2^18 and
// w below q. Every modulus of the lane has the form q = k 2^13 + 1, so that
// q' = -q^-1 mod 2^18 = k 2^13 - 1, and both m = T q' mod 2^18 and m q reduce to
// 5-bit multiplies. The stages form b w in two halves, then T and m, then m k, then
// (T + m q) / 2^18, and finally subtract q where needed.
module enc_lane_multiplier (
  input  logic        clk,
  input  logic        advance,
  input  logic [17:0] modulus,
  input  logic [17:0] minv,
  input  logic [17:0] b,
  input  logic [17:0] w,
  output logic [17:0] product
);

  logic [26:0] low_product;
  logic [26:0] high_product;
  logic [17:0] t_low;
  logic [4:0]  m_top;
  logic [35:0] t_full;
  logic [17:0] m;
  logic [35:0] t_full_5;
  logic [17:0] m_5;
  logic [22:0] m_times_k;
  logic [37:0] t_plus_mq;
  logic [18:0] sum;
  logic [18:0] sum_less_q;

  // m = T q' mod 2^18 = (T k mod 2^5) 2^13 - T mod 2^18. The low 13 bits of q' are
  // ones, so k is one more than its top five bits.
  assign t_low = low_product[17:0] + {high_product[8:0], 9'd0};
  assign m_top = 5'(t_low[4:0] * 5'(minv[17:13] + 5'd1));

  // m q = m + m k 2^13, and the low 18 bits of T + m q are zero.
  assign t_plus_mq = 38'(t_full_5) + 38'(m_5) + {2'd0, m_times_k, 13'd0};
  assign sum_less_q = sum - 19'(modulus);

  always_ff @(posedge clk) begin
    if (advance) begin
      low_product <= b * w[8:0];
      high_product <= b * w[17:9];

      t_full <= 36'(low_product) + {high_product, 9'd0};
      m <= {m_top, 13'd0} - t_low;

      t_full_5 <= t_full;
      m_5 <= m;
      m_times_k <= m * modulus[17:13];

      sum <= t_plus_mq[36:18];

      product <= sum_less_q[18] ? sum[17:0] : sum_less_q[17:0];
    end
  end

endmodule
