// The Gaussian sampler makes one sample from each entropy word in two pipeline stages.
// Bits 62:0 are compared with all 19 thresholds of the table in every sample, so the time
// does not depend on the value. The magnitude is the number of thresholds reached and bit 63
// gives the sign.
module gauss_sampler
  import enc_top_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        load,
  input  logic [63:0] word,
  output logic        busy,

  output logic        sample_valid,
  output logic [5:0]  sample
);

  logic                     compared_valid_q;
  logic [GAUSS_ENTRIES-1:0] reached_q;
  logic                     sign_q;
  logic                     sample_valid_q;
  logic [5:0]               sample_q;
  logic [GAUSS_ENTRIES:0]   thermometer;
  logic [4:0]               magnitude;

  // compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compared_valid_q <= 1'b0;
    end else begin
      compared_valid_q <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      sign_q <= word[63];
      for (int i = 0; i < GAUSS_ENTRIES; i++) begin
        reached_q[i] <= word[62:0] >= gauss_threshold(i);
      end
    end
  end

  // The thresholds rise, so the comparisons form a thermometer code and the magnitude is the
  // position of its edge, which is shallower logic than a 19-input count.
  assign thermometer = {1'b0, reached_q};

  always_comb begin
    magnitude = 5'd0;
    for (int m = 1; m <= GAUSS_ENTRIES; m++) begin
      if (thermometer[m-1] && !thermometer[m]) begin
        magnitude = magnitude | 5'(m);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid_q <= 1'b0;
    end else begin
      sample_valid_q <= compared_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (compared_valid_q) begin
      sample_q <= sign_q ? -{1'b0, magnitude} : {1'b0, magnitude};
    end
  end

  assign busy = compared_valid_q || sample_valid_q;
  assign sample_valid = sample_valid_q;
  assign sample = sample_q;

endmodule
