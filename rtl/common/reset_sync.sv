// Reset synchroniser, asserted and released at a clock edge
module reset_sync (
  input  logic clk,
  input  logic port_rst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic first_q;
  logic second_q;

  always_ff @(posedge clk) begin
    first_q <= port_rst_n;
    second_q <= first_q;
  end

  // Scan mode bypasses the two flops so that the tester controls the reset from the port.
  assign rst_n = scan_mode ? port_rst_n : second_q;

endmodule
