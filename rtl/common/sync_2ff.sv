// Two-flop synchroniser for a level signal
module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_q;
  logic second_q;

  always_ff @(posedge clk) begin
    first_q <= d;
    second_q <= first_q;
  end

  assign q = second_q;

endmodule
