`timescale 1ns/1ps
// Four-state check: no control output of enc_top is unknown once the resets have acted
module enc_top_xcheck_tb;
  reg core_clk = 0, reg_clk = 0, core_rst_n = 0, reg_rst_n = 0;
  reg slot_valid = 0, slot_last = 0, ent_valid = 0, ct_tready = 1;
  reg [63:0] slot_data = 0, ent_data = 0;
  reg csr_req = 0, csr_we = 0;
  reg [11:0] csr_addr = 0;
  reg [31:0] csr_wdata = 0;
  reg scan_en = 0, scan_mode = 0;
  reg [27:0] scan_in = 0;
  wire slot_ready, ent_ready, ct_tvalid, ct_tlast, csr_ack, done_irq;
  wire [127:0] ct_tdata;
  wire [31:0] csr_rdata;
  wire [27:0] scan_out;
  integer errors = 0, checking = 0, i, k;

  enc_top dut (.*);

  always #0.5 core_clk = ~core_clk;
  always #2.5013 reg_clk = ~reg_clk;

  always @(posedge core_clk) if (checking) begin
    if ((^{slot_ready, ent_ready, ct_tvalid, ct_tlast, csr_ack, done_irq}) === 1'bx) begin
      errors = errors + 1;
      if (errors < 5) $display("X at %0t: %b%b%b%b%b%b", $time, slot_ready, ent_ready, ct_tvalid, ct_tlast, csr_ack, done_irq);
    end
  end

  task csr(input we, input [11:0] a, input [31:0] d);
    begin
      @(posedge reg_clk);
      csr_we <= we; csr_addr <= a; csr_wdata <= d; csr_req <= 1;
      while (csr_ack !== 1'b1) @(posedge reg_clk);
      csr_req <= 0;
      while (csr_ack !== 1'b0) @(posedge reg_clk);
    end
  endtask

  always @(posedge core_clk) begin
    if (slot_valid && slot_ready) slot_data <= slot_data + 1;
    if (ent_valid && ent_ready) ent_data <= {ent_data[62:0], ent_data[63] ^ ent_data[62] ^ 1'b1};
  end

  initial begin
    repeat (40) @(posedge core_clk);
    core_rst_n <= 1;
    reg_rst_n <= 1;
    checking = 1;
    csr(0, 12'h000, 0);
    for (i = 0; i < 6; i = i + 1) csr(1, 12'h100 + 32 * i, 65537);
    csr(1, 12'h004, 1);
    slot_valid <= 1;
    ent_valid <= 1;
    for (k = 0; k < 40; k = k + 1) begin
      repeat (500) @(posedge core_clk);
      ct_tready <= ~ct_tready;
    end
    $display("xcheck: %0d cycles with an unknown control output, ct_tvalid %b", errors, ct_tvalid);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end
endmodule
