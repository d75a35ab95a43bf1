// The register file runs on core_clk and serves each request of csr_port once. A write
// updates a register or sends a lane constant over the broadcast, and a read loads the read
// data register. The served flag, the read data register and the request synchroniser have no
// reset, so that an access served before a core reset is neither withdrawn nor served again.
module csr_regs
  import enc_top_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic        write,
  input  logic [9:0]  address,
  input  logic [31:0] write_data,
  output logic        served,
  output logic [31:0] read_data,
  output logic        done,

  output logic        start,
  output logic [6:0]  ct_count,
  input  logic        busy,
  input  logic        run_done,
  input  logic [2:0]  phase,
  input  logic [6:0]  finished,

  output logic [1:0]  load_table,
  output logic [5:0]  load_lanes,
  output logic        load_restart,
  output logic        load_hold,
  input  logic        slot_open,
  input  logic        port_open,
  input  logic        frame_error,
  input  logic        lockstep_error,

  output logic        constant_pending,
  output logic [17:0] constant_value,
  output logic [1:0]  constant_register,
  output logic [5:0]  constant_lanes,
  input  logic        constant_taken
);

  logic        request_sync;
  logic        served_q;
  logic [31:0] rdata_q;
  logic        done_q;
  logic        error_start_q;
  logic        error_refused_q;
  logic        error_frame_q;
  logic        error_lockstep_q;
  logic [6:0]  ct_count_q;
  logic [1:0]  table_q;
  logic [5:0]  lanes_q;
  logic [5:0]  mod_valid_q;
  logic        start_q;
  logic        restart_q;
  logic        constant_q;
  logic [17:0] constant_value_q;
  logic [1:0]  constant_register_q;
  logic [5:0]  constant_lanes_q;

  logic        lane_access;
  logic        slot_access;
  logic [2:0]  lane;
  logic [1:0]  lane_register;
  logic        serve;
  logic        write_served;
  logic        start_request;
  logic        start_refused;
  logic        refused;
  logic [31:0] status_value;
  logic [31:0] read_value;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // decode
  assign lane = address[5:3];
  assign lane_register = address[1:0];
  assign lane_access = address[9:6] == ADDRESS_LANE_PAGE && lane < 3'd6 && !address[2]
                    && lane_register != 2'd3;

  // A lane constant waits for the previous one to leave on the broadcast, so the access is
  // served only when the constant register is free. A write of LOAD_TARGET or CTRL first
  // closes the slot port and is served once slot_ready is low.
  assign slot_access = address == ADDRESS_LOAD_TARGET || address == ADDRESS_CTRL;
  assign serve = rst_n && request_sync && !served_q && !(write && lane_access && constant_q)
              && !(write && slot_access && slot_open);
  assign load_hold = (request_sync && !served_q && write && slot_access) || restart_q || start_q;
  assign write_served = serve && write;

  always_ff @(posedge clk) begin
    if (!request_sync) begin
      served_q <= 1'b0;
    end else if (serve) begin
      served_q <= 1'b1;
    end
  end

  // start and refusals
  assign start_request = write_served && address == ADDRESS_CTRL && write_data[0];
  assign start_refused = busy || ct_count_q == 7'd0 || mod_valid_q != 6'h3f;
  assign refused = write_served && busy
                && (lane_access || address == ADDRESS_CT_COUNT || address == ADDRESS_LOAD_TARGET);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      restart_q <= 1'b0;
    end else begin
      start_q <= start_request && !start_refused;
      restart_q <= write_served && !busy && address == ADDRESS_LOAD_TARGET;
    end
  end

  // Status, set wins over clear. A run that ends after the core reset has passed its
  // synchroniser is abandoned, so it sets no DONE.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      error_start_q <= 1'b0;
      error_refused_q <= 1'b0;
      error_frame_q <= 1'b0;
      error_lockstep_q <= 1'b0;
    end else begin
      if (run_done && port_open) begin
        done_q <= 1'b1;
      end else if (start_request && !start_refused) begin
        done_q <= 1'b0;
      end else if (write_served && address == ADDRESS_STATUS && write_data[1]) begin
        done_q <= 1'b0;
      end

      if (start_request && start_refused) begin
        error_start_q <= 1'b1;
      end else if (write_served && address == ADDRESS_STATUS && write_data[8]) begin
        error_start_q <= 1'b0;
      end

      if (refused) begin
        error_refused_q <= 1'b1;
      end else if (write_served && address == ADDRESS_STATUS && write_data[9]) begin
        error_refused_q <= 1'b0;
      end

      if (frame_error) begin
        error_frame_q <= 1'b1;
      end else if (write_served && address == ADDRESS_STATUS && write_data[10]) begin
        error_frame_q <= 1'b0;
      end

      if (lockstep_error) begin
        error_lockstep_q <= 1'b1;
      end else if (write_served && address == ADDRESS_STATUS && write_data[11]) begin
        error_lockstep_q <= 1'b0;
      end
    end
  end

  // run and load registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ct_count_q <= 7'd1;
      table_q <= TABLE_NONE;
      lanes_q <= 6'd0;
      mod_valid_q <= 6'd0;
    end else if (write_served && !busy) begin
      if (address == ADDRESS_CT_COUNT) begin
        ct_count_q <= write_data[6:0];
      end
      if (address == ADDRESS_LOAD_TARGET) begin
        table_q <= write_data[1:0];
        lanes_q <= write_data[13:8];
      end
      if (lane_access && lane_register == 2'd0) begin
        mod_valid_q[lane] <= write_data[0];
      end
    end
  end

  // lane constant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      constant_q <= 1'b0;
    end else if (write_served && !busy && lane_access) begin
      constant_q <= 1'b1;
    end else if (constant_taken) begin
      constant_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_served && !busy && lane_access) begin
      constant_value_q <= write_data[17:0];
      constant_register_q <= lane_register;
      constant_lanes_q <= 6'b1 << lane;
    end
  end

  // read data
  assign status_value = {20'd0, error_lockstep_q, error_frame_q, error_refused_q, error_start_q,
                         6'd0, done_q, busy};

  always_comb begin
    case (address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_STATUS: read_value = status_value;
      ADDRESS_CT_COUNT: read_value = {25'd0, ct_count_q};
      ADDRESS_LOAD_TARGET: read_value = {18'd0, lanes_q, 6'd0, table_q};
      ADDRESS_PROGRESS: read_value = {17'd0, finished, 5'd0, phase};
      ADDRESS_MOD_VALID: read_value = {26'd0, mod_valid_q};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (serve && !write) begin
      rdata_q <= read_value;
    end
  end

  assign served = served_q;
  assign read_data = rdata_q;
  assign done = done_q;
  assign start = start_q;
  assign ct_count = ct_count_q;
  assign load_table = table_q;
  assign load_lanes = lanes_q;
  assign load_restart = restart_q;
  assign constant_pending = constant_q;
  assign constant_value = constant_value_q;
  assign constant_register = constant_register_q;
  assign constant_lanes = constant_lanes_q;

endmodule
