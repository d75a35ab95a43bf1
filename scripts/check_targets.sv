// Read to write-back latency of every staging SRAM word, bound into each staging port of the lane

module staging_latency_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       engine_read,
  input logic [7:0] engine_read_row,
  input logic       engine_write,
  input logic [7:0] engine_write_row,
  input logic       write_back
);

  longint cycle;
  longint read_cycle [256];
  bit     waiting [256];
  int     reads;
  int     writes;
  int     unmatched;
  int     worst;
  int     age;

  initial begin
    cycle = 0;
    reads = 0;
    writes = 0;
    unmatched = 0;
    worst = 0;
  end

  // The age counts from the cycle of the read request to the cycle of the
  // write request, as the lane's own assertion does.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      foreach (waiting[row]) begin
        waiting[row] = 1'b0;
      end
    end else begin
      if (engine_write) begin
        writes++;
        if (waiting[engine_write_row]) begin
          age = int'(cycle - read_cycle[engine_write_row]);
          worst = age > worst ? age : worst;
          waiting[engine_write_row] = 1'b0;
        end else begin
          unmatched++;
        end
      end
      if (engine_read && write_back) begin
        reads++;
        read_cycle[engine_read_row] = cycle;
        waiting[engine_read_row] = 1'b1;
      end
    end
  end

  final begin
    $display("LATENCY %m reads %0d writes %0d unmatched %0d worst %0d", reads, writes, unmatched, worst);
  end

endmodule

bind enc_lane_staging_port staging_latency_monitor u_latency_monitor (
  .clk              (clk),
  .rst_n            (rst_n),
  .engine_read      (engine_read),
  .engine_read_row  (engine_read_row),
  .engine_write     (engine_write),
  .engine_write_row (engine_write_row),
  .write_back       (write_back)
);
