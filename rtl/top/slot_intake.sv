// The slot intake takes slot vectors during a run and image words while the engine is idle.
// slot_ready is registered and set one cycle ahead, counting every beat it has offered as
// taken, so a beat once taken never waits and needs no skid buffer. Slots are then reduced
// modulo t and scaled by N^-1 = -16, and image words get their word index, table and lane mask.
module slot_intake
  import enc_top_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        slot_valid,
  output logic        slot_ready,
  input  logic        port_open,
  input  logic [63:0] slot_data,
  input  logic        slot_last,

  input  logic        busy,
  input  logic        slot_arm,
  input  logic [8:0]  slot_rows,
  input  logic        command_pending,
  input  logic        constant_pending,
  input  logic [1:0]  load_table,
  input  logic [5:0]  load_lanes,
  input  logic        load_restart,
  input  logic        load_hold,

  output logic        out_valid,
  output logic [2:0]  out_kind,
  output logic [55:0] out_data,
  output logic        slot_sent,
  output logic        frame_error
);

  logic        ready_q;
  logic        ready_slot_q;
  logic        offered_q;
  logic        offered_slot_q;
  logic        valid_q;
  logic        last_q;
  logic [17:0] low_q;
  logic [17:0] high_q;

  logic        armed_q;
  logic [10:0] beat_q;
  logic [12:0] word_q;
  logic [12:0] word_index;

  logic        reduced_valid_q;
  logic        reduced_slot_q;
  logic [17:0] reduced_low_q;
  logic [17:0] reduced_high_q;
  logic [11:0] reduced_index_q;
  logic [1:0]  reduced_table_q;
  logic [5:0]  reduced_lanes_q;

  logic        out_valid_q;
  logic [2:0]  out_kind_q;
  logic [55:0] out_data_q;
  logic        frame_error_q;

  logic        transfer;
  logic        slot_transfer;
  logic        image_transfer;
  logic [11:0] next_beat;
  logic        slot_allowed;
  logic        image_allowed;
  logic        image_in_range;

  function automatic logic [16:0] reduce(input logic [16:0] value);
    return value >= PLAIN_MODULUS ? value - PLAIN_MODULUS : value;
  endfunction

  // Multiply by -16 modulo t. With 16 r = high 2^16 + low and 2^16 = -1 mod t, the product
  // is high - low.
  function automatic logic [16:0] scale(input logic [16:0] value);
    logic [4:0]  high;
    logic [16:0] low;
    high = value[16:12];
    low = {1'b0, value[11:0], 4'd0};
    if (low == 17'd0) begin
      return {12'd0, high};
    end
    return PLAIN_MODULUS + {12'd0, high} - low;
  endfunction

  // port registers
  always_ff @(posedge clk) begin
    valid_q <= slot_valid;
    offered_q <= ready_q && port_open;
    offered_slot_q <= ready_slot_q;
  end

  always_ff @(posedge clk) begin
    if (ready_q) begin
      last_q <= slot_last;
      low_q <= slot_data[17:0];
      high_q <= slot_data[49:32];
    end
  end

  assign transfer = valid_q && offered_q;
  assign slot_transfer = transfer && offered_slot_q;
  assign image_transfer = transfer && !offered_slot_q;

  // ready, one cycle ahead
  assign next_beat = {1'b0, beat_q} + {11'd0, slot_transfer} + {11'd0, ready_q && ready_slot_q};
  assign slot_allowed = busy && armed_q && !next_beat[11] && {1'b0, next_beat[10:3]} < slot_rows;
  assign image_allowed = !busy && load_table != TABLE_NONE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      ready_slot_q <= 1'b0;
    end else begin
      // A command or constant waiting for the broadcast drops ready, so that a free cycle follows.
      // A write of LOAD_TARGET or CTRL drops it from before it is served until two cycles
      // after, so that the lanes see a gap of at least three cycles between the words of
      // two loads, or between the last image word and a run's first slot.
      ready_q <= !command_pending && !constant_pending && !load_hold && (slot_allowed || image_allowed);
      ready_slot_q <= busy;
    end
  end

  // vector count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      beat_q <= 11'd0;
    end else if (slot_arm) begin
      armed_q <= 1'b1;
      beat_q <= 11'd0;
    end else if (slot_transfer) begin
      beat_q <= beat_q + 11'd1;
      if (beat_q == 11'(SLOT_BEATS - 1)) begin
        armed_q <= 1'b0;
      end
    end
  end

  // image word count, saturating past the longest image
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_q <= 13'd0;
    end else if (load_restart) begin
      word_q <= {12'd0, image_transfer};
    end else if (image_transfer && !word_q[12]) begin
      word_q <= word_q + 13'd1;
    end
  end

  // A LOAD_TARGET write restarts the count at the word taken in the same cycle.
  assign word_index = load_restart ? 13'd0 : word_q;
  assign image_in_range = load_table == TABLE_KEYS ? !word_index[12] : word_index[12:11] == 2'd0;

  // reduce
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduced_valid_q <= 1'b0;
      frame_error_q <= 1'b0;
    end else begin
      reduced_valid_q <= slot_transfer || (image_transfer && image_in_range);
      frame_error_q <= slot_transfer && last_q != (beat_q == 11'(SLOT_BEATS - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      reduced_slot_q <= offered_slot_q;
      reduced_table_q <= load_table;
      reduced_lanes_q <= load_lanes;
      reduced_index_q <= word_index[11:0];
      if (offered_slot_q) begin
        reduced_low_q <= {1'b0, reduce(low_q[16:0])};
        reduced_high_q <= {1'b0, reduce(high_q[16:0])};
      end else begin
        reduced_low_q <= low_q;
        reduced_high_q <= high_q;
      end
    end
  end

  // scale and format
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= reduced_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reduced_valid_q) begin
      if (reduced_slot_q) begin
        out_kind_q <= KIND_SLOT;
        out_data_q <= {7'd0, scale(reduced_high_q[16:0]), 15'd0, scale(reduced_low_q[16:0])};
      end else begin
        out_kind_q <= KIND_IMAGE;
        out_data_q <= {reduced_lanes_q, reduced_high_q, reduced_table_q, reduced_index_q,
                       reduced_low_q};
      end
    end
  end

  assign slot_ready = ready_q;
  assign out_valid = out_valid_q;
  assign out_kind = out_kind_q;
  assign out_data = out_data_q;
  assign slot_sent = out_valid_q && out_kind_q == KIND_SLOT;
  assign frame_error = frame_error_q;

endmodule
