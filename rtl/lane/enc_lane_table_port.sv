// Address and enable registers in front of one twiddle or key SRAM.
module enc_lane_table_port (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       engine_read,
  input  logic [7:0] engine_row,
  input  logic       image_write,
  input  logic [7:0] image_row,
  output logic       chip_enable,
  output logic       write_enable,
  output logic [7:0] address
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chip_enable <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      chip_enable <= engine_read | image_write;
      write_enable <= image_write;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_read) begin
      address <= engine_row;
    end else if (image_write) begin
      address <= image_row;
    end
  end

endmodule
