// The merge gathers the six lane results onto the ciphertext port, with the output buffer at
// the centre. Each lane's result and status reach the centre through the same two registers,
// where the beat enters an eight-entry buffer and the lanes are checked for lockstep. The
// buffer raises the hold at two entries, and the six beats that a lane can still send before
// the hold stops it then fill it exactly, so ct_tready may fall at any beat.
module merge
  import enc_top_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [LANES-1:0]       res_valid,
  input  logic [LANES-1:0][17:0] res_data,
  input  logic [LANES-1:0]       st_busy,
  input  logic [LANES-1:0]       st_done,

  output logic                   lane_busy,
  output logic                   lane_done,
  output logic                   hold,

  input  logic                   start,
  output logic                   row_entered,
  output logic                   ciphertext_sent,
  output logic                   lockstep_error,

  output logic                   ct_tvalid,
  input  logic                   ct_tready,
  output logic [127:0]           ct_tdata,
  output logic                   ct_tlast
);

  localparam int DEPTH = 8;
  localparam int HOLD_LEVEL = 2;
  localparam int CENTRE_STAGES = 3;

  logic                                status_busy_q;
  logic                                status_done_q;

  logic [1:0][LANES-1:0]               valid_q;
  logic [1:0][LANES-1:0]               busy_q;
  logic [1:0][LANES-1:0]               done_q;
  logic [1:0][LANES-1:0][17:0]         data_q;

  logic [DEPTH-1:0][LANES*18-1:0]      entry_q;
  logic [2:0]                          write_pointer_q;
  logic [2:0]                          read_pointer_q;
  logic [3:0]                          level_q;
  logic                                hold_q;
  logic [12:0]                         entered_q;
  logic                                lockstep_q;

  logic                                out_valid_q;
  logic [LANES*18-1:0]                 out_data_q;
  logic [12:0]                         out_beat_q;
  logic [6:0]                          out_number_q;
  logic                                out_last_q;
  logic                                read_q;
  logic [19:0]                         loaded_q;

  logic [CENTRE_STAGES-1:0]            start_q;
  logic [CENTRE_STAGES-1:0][2:0]       return_q;

  logic                                write;
  logic                                read;
  logic [3:0]                          level_next;
  logic [19:0]                         position;
  logic                                row_end;
  logic                                sent;
  logic                                lockstep_fault;

  // Lane 0 status for the sequencer, taken near the west end. Kept apart from the equal
  // first gather register, which runs east.
  (* keep *)
  always_ff @(posedge clk) begin
    status_busy_q <= st_busy[0];
    status_done_q <= st_done[0];
  end

  // gather toward the centre
  (* keep *)
  always_ff @(posedge clk) begin
    valid_q[0] <= res_valid;
    busy_q[0] <= st_busy;
    done_q[0] <= st_done;
    valid_q[1] <= valid_q[0];
    busy_q[1] <= busy_q[0];
    done_q[1] <= done_q[0];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (res_valid[lane]) begin
        data_q[0][lane] <= res_data[lane];
      end
      if (valid_q[0][lane]) begin
        data_q[1][lane] <= data_q[0][lane];
      end
    end
  end

  // lockstep check
  assign lockstep_fault = (valid_q[1] != '0 && valid_q[1] != '1)
                       || (busy_q[1] != '0 && busy_q[1] != '1)
                       || (done_q[1] != '0 && done_q[1] != '1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lockstep_q <= 1'b0;
    end else begin
      lockstep_q <= lockstep_fault;
    end
  end

  // output buffer
  assign write = valid_q[1][0];
  assign read = level_q != 4'd0 && (!out_valid_q || ct_tready);
  assign level_next = level_q + {3'd0, write} - {3'd0, read};

  always_ff @(posedge clk) begin
    if (write) begin
      entry_q[write_pointer_q] <= data_q[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= 3'd0;
      read_pointer_q <= 3'd0;
      level_q <= 4'd0;
      hold_q <= 1'b0;
    end else begin
      if (write) begin
        write_pointer_q <= write_pointer_q + 3'd1;
      end
      if (read) begin
        read_pointer_q <= read_pointer_q + 3'd1;
      end
      level_q <= level_next;
      hold_q <= level_next >= 4'(HOLD_LEVEL);
    end
  end

  // beats entered in this ciphertext
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entered_q <= 13'd0;
    end else if (write) begin
      entered_q <= entered_q + 13'd1;
    end
  end

  assign row_end = write && entered_q[12] && entered_q[3:0] == 4'd15;

  // start reaches the centre
  always_ff @(posedge clk) begin
    start_q[0] <= start;
    for (int i = 1; i < CENTRE_STAGES; i++) begin
      start_q[i] <= start_q[i-1];
    end
  end

  // Output register and beat fields. The beat count advances one cycle after each load, so
  // that ct_tready reaches only enables and never the count's carry chain.
  assign position = loaded_q + {19'd0, read_q};

  always_ff @(posedge clk) begin
    if (!rst_n || start_q[CENTRE_STAGES-1]) begin
      read_q <= 1'b0;
      loaded_q <= 20'd0;
    end else begin
      read_q <= read;
      loaded_q <= position;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_last_q <= 1'b0;
    end else if (read) begin
      out_valid_q <= 1'b1;
      out_last_q <= position[12:0] == 13'h1fff;
    end else if (ct_tready) begin
      out_valid_q <= 1'b0;
      out_last_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      out_data_q <= entry_q[read_pointer_q];
      out_beat_q <= position[12:0];
      out_number_q <= position[19:13];
    end
  end

  assign sent = out_valid_q && ct_tready && out_last_q;

  // return to the west region
  always_ff @(posedge clk) begin
    return_q[0] <= {row_end, sent, lockstep_q};
    for (int i = 1; i < CENTRE_STAGES; i++) begin
      return_q[i] <= return_q[i-1];
    end
  end

  assign lane_busy = status_busy_q;
  assign lane_done = status_done_q;
  assign hold = hold_q;
  assign row_entered = return_q[CENTRE_STAGES-1][2];
  assign ciphertext_sent = return_q[CENTRE_STAGES-1][1];
  assign lockstep_error = return_q[CENTRE_STAGES-1][0];

  // index bits 120:109 and polynomial bit 108 come from one beat count
  assign ct_tvalid = out_valid_q;
  assign ct_tdata = {out_number_q, out_beat_q[11:0], out_beat_q[12], out_data_q};
  assign ct_tlast = out_last_q;

endmodule
