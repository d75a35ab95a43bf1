// Montgomery multiplier in five stages: product = b w 2^-18 mod q, for b below 2^18
// and w below q. The stages are T = b w, m = T q' mod 2^18, the high half of m q,
// (T + m q) / 2^18, and a final subtraction of q.
module enc_lane_multiplier (
  input  logic        clk,
  input  logic        advance,
  input  logic [17:0] modulus,
  input  logic [17:0] minv,
  input  logic [17:0] b,
  input  logic [17:0] w,
  output logic [17:0] product
);

  logic [35:0] t_full;
  logic [17:0] t_high_4;
  logic        t_carry_4;
  logic [17:0] m;
  logic [35:0] m_times_q;
  logic [17:0] t_high_5;
  logic        t_carry_5;
  logic [17:0] mq_high;
  logic [18:0] sum;
  logic [35:0] m_full;

  assign m_full = t_full[17:0] * minv;
  assign m_times_q = m * modulus;

  always_ff @(posedge clk) begin
    if (advance) begin
      t_full <= b * w;

      m <= m_full[17:0];
      t_high_4 <= t_full[35:18];
      t_carry_4 <= |t_full[17:0];

      // The low halves of T and m q add up to 0 or 2^18, so only the carry is kept.
      mq_high <= m_times_q[35:18];
      t_high_5 <= t_high_4;
      t_carry_5 <= t_carry_4;

      sum <= 19'(t_high_5) + 19'(mq_high) + 19'(t_carry_5);

      product <= (sum >= 19'(modulus)) ? 18'(sum - 19'(modulus)) : sum[17:0];
    end
  end

endmodule
