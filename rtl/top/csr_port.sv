// The register port runs the four-phase handshake on reg_clk for the core_clk register file.
// A request is taken once the acknowledge and the synchronised served flag are low, and its
// address, write enable and data are then held until the next request is taken. The core
// serves it and raises its served flag, which comes back through a synchroniser and raises
// csr_ack together with the read data.
module csr_port (
  input  logic        reg_clk,
  input  logic        rst_n,

  input  logic        csr_req,
  output logic        csr_ack,
  input  logic        csr_we,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,
  output logic        done_irq,

  output logic        request,
  output logic        write,
  output logic [9:0]  address,
  output logic [31:0] write_data,
  input  logic        served,
  input  logic [31:0] read_data,
  input  logic        done
);

  logic        req_q;
  logic        req_late_q;
  logic        seen_low_q;
  logic        request_q;
  logic        ack_q;
  logic        write_q;
  logic [9:0]  address_q;
  logic [31:0] data_q;
  logic [31:0] rdata_q;
  logic        done_irq_q;
  logic        served_sync;
  logic        done_sync;
  logic        take;
  logic        answer;

  // crossings from core_clk
  sync_2ff u_served_sync (
    .clk (reg_clk),
    .d   (served),
    .q   (served_sync)
  );

  sync_2ff u_done_sync (
    .clk (reg_clk),
    .d   (done),
    .q   (done_sync)
  );

  // port sampling
  always_ff @(posedge reg_clk) begin
    req_q <= csr_req;
    req_late_q <= req_q;
  end

  // A request high through a reset is not taken. req_late_q lags csr_req by the reset
  // synchroniser's two cycles, so a request raised as reg_rst_n rises still counts as new.
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      seen_low_q <= !req_late_q;
    end else if (!req_late_q) begin
      seen_low_q <= 1'b1;
    end
  end

  // handshake
  assign take = rst_n && req_q && seen_low_q && !request_q && !ack_q && !served_sync;
  assign answer = served_sync && request_q && !ack_q;

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      if (take) begin
        request_q <= 1'b1;
      end else if (!req_q) begin
        request_q <= 1'b0;
      end
      ack_q <= served_sync && request_q;
    end
  end

  // held request
  always_ff @(posedge reg_clk) begin
    if (take) begin
      write_q <= csr_we;
      address_q <= csr_addr[11:2];
      data_q <= csr_wdata;
    end
  end

  // read data
  always_ff @(posedge reg_clk) begin
    if (answer && !write_q) begin
      rdata_q <= read_data;
    end
  end

  // done interrupt
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      done_irq_q <= 1'b0;
    end else begin
      done_irq_q <= done_sync;
    end
  end

  assign csr_ack = ack_q;
  assign csr_rdata = rdata_q;
  assign done_irq = done_irq_q;
  assign request = request_q;
  assign write = write_q;
  assign address = address_q;
  assign write_data = data_q;

endmodule
