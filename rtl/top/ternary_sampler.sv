// Ternary sampler, 32 samples from each entropy word, lowest bits first, one a cycle
module ternary_sampler (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        load,
  input  logic [63:0] word,
  output logic [5:0]  remaining,

  output logic        sample_valid,
  output logic [5:0]  sample
);

  logic [63:0] shift_q;
  logic [5:0]  remaining_q;
  logic        sample_valid_q;
  logic [5:0]  sample_q;

  // A word may load while the last sample of the one before leaves, never earlier.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining_q <= 6'd0;
    end else if (load) begin
      remaining_q <= 6'd32;
    end else if (remaining_q != 6'd0) begin
      remaining_q <= remaining_q - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      shift_q <= word;
    end else if (remaining_q != 6'd0) begin
      shift_q <= {2'd0, shift_q[63:2]};
    end
  end

  // 00 and 01 give 0, 10 gives +1, 11 gives -1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid_q <= 1'b0;
    end else begin
      sample_valid_q <= remaining_q != 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (remaining_q != 6'd0) begin
      sample_q <= {{5{shift_q[1] & shift_q[0]}}, shift_q[1]};
    end
  end

  assign remaining = remaining_q;
  assign sample_valid = sample_valid_q;
  assign sample = sample_q;

endmodule
