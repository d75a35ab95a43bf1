// Address and enable registers in front of one twiddle or key SRAM. An image
// word's first value reads the word and writes it in the next cycle at the same
// address, so that the write can keep the old values beside it.
module enc_lane_table_port (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       engine_read,
  input  logic [7:0] engine_row,
  input  logic       image_first,
  input  logic       image_write,
  input  logic [7:0] image_row,
  output logic       chip_enable,
  output logic       write_enable,
  output logic [7:0] address
);

  logic write_again;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_again <= 1'b0;
      chip_enable <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      write_again <= image_first;
      chip_enable <= engine_read | image_first | image_write | write_again;
      write_enable <= image_write | (write_again & ~image_first);
    end
  end

  always_ff @(posedge clk) begin
    if (engine_read) begin
      address <= engine_row;
    end else if (image_first || image_write) begin
      address <= image_row;
    end
  end

endmodule
