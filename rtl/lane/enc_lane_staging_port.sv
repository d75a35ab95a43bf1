// Address, enable and write-word registers in front of one staging SRAM. The
// engine's access wins the port, and an input access takes the cycles the engine
// leaves free. The write word takes results slot by slot, and input words and
// slots. Two checks follow the engine's reads and writes of this port.
module enc_lane_staging_port
  import enc_lane_pkg::*;
  import enc_lane_schedule_pkg::*;
#(
  parameter int WIDTH = 128,
  parameter int SLOTS = 6
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      engine_read,
  input  logic [1:0]                engine_read_code,
  input  logic [7:0]                engine_read_row,
  input  logic                      engine_write,
  input  logic [7:0]                engine_write_row,
  input  logic                      write_back,
  input  logic [SLOTS-1:0]          result_load,
  input  logic [SLOTS-1:0][17:0]    result_value,

  input  logic                      input_request,
  input  logic                      input_write,
  input  logic [7:0]                input_row,
  output logic                      input_grant,
  input  logic                      input_word_load,
  input  logic [WIDTH-1:0]          input_word,
  input  logic [WIDTH/18-1:0]       input_slot_load,
  input  logic [WIDTH/18-1:0][17:0] input_slot_value,

  output logic                      chip_enable,
  output logic                      write_enable,
  output logic [7:0]                address,
  output logic [WIDTH-1:0]          write_data,
  output logic [1:0]                capture_code,
  output logic                      input_data_valid
);

  logic       engine_access;
  logic [1:0] port_read_code;
  logic       port_input_read;

  assign engine_access = engine_read | engine_write;
  assign input_grant = input_request & ~engine_access;

  // Port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chip_enable <= 1'b0;
      write_enable <= 1'b0;
      port_read_code <= '0;
      port_input_read <= 1'b0;
      capture_code <= '0;
      input_data_valid <= 1'b0;
    end else begin
      chip_enable <= engine_access | input_grant;
      write_enable <= engine_write | (input_grant & input_write);
      port_read_code <= engine_read ? engine_read_code : 2'd0;
      port_input_read <= input_grant & ~input_write;
      capture_code <= port_read_code;
      input_data_valid <= port_input_read;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_read) begin
      address <= engine_read_row;
    end else if (engine_write) begin
      address <= engine_write_row;
    end else if (input_grant) begin
      address <= input_row;
    end
  end

  // Write word
  always_ff @(posedge clk) begin
    for (int s = 0; s < WIDTH / 18; s++) begin
      if (s < SLOTS && result_load[s]) begin
        write_data[18 * s +: 18] <= result_value[s];
      end else if (input_word_load) begin
        write_data[18 * s +: 18] <= input_word[18 * s +: 18];
      end else if (input_slot_load[s]) begin
        write_data[18 * s +: 18] <= input_slot_value[s];
      end
    end
  end

  if (WIDTH % 18 != 0) begin : gen_top_bits
    always_ff @(posedge clk) begin
      if (input_word_load) begin
        write_data[WIDTH-1:WIDTH/18*18] <= input_word[WIDTH-1:WIDTH/18*18];
      end
    end
  end

  // Reads that wait for their result write, with their age in cycles. These
  // registers serve only the two checks below, and synthesis drops them with the
  // assertions.
  logic [TRACKED_READS-1:0]      tracked;
  logic [TRACKED_READS-1:0][7:0] tracked_row;
  logic [TRACKED_READS-1:0][3:0] tracked_age;
  logic                          write_found;
  logic [3:0]                    write_age;
  logic                          read_pending;
  logic [TRACKED_READS-1:0]      allocate;

  always_comb begin
    write_found = 1'b0;
    write_age = '0;
    read_pending = 1'b0;
    for (int t = 0; t < TRACKED_READS; t++) begin
      if (tracked[t] && tracked_row[t] == engine_write_row) begin
        write_found = 1'b1;
        write_age = tracked_age[t];
      end
      if (tracked[t] && tracked_row[t] == engine_read_row) begin
        read_pending = 1'b1;
      end
    end
  end

  always_comb begin
    allocate = '0;
    for (int t = 0; t < TRACKED_READS; t++) begin
      if (engine_read && write_back && !tracked[t] && allocate == '0) begin
        allocate[t] = 1'b1;
      end
    end
  end

  // The checks start once rst_n has been low for 16 cycles in a row, because a
  // random start leaves the lane's state unknown until a full reset reaches it.
  logic [4:0] reset_cycles = '0;
  logic       checking = 1'b0;

  always @(posedge clk) begin
    reset_cycles <= rst_n ? 5'd0 : reset_cycles + 5'(reset_cycles != 5'd16);
    checking <= checking || reset_cycles == 5'd16;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracked <= '0;
    end else begin
      for (int t = 0; t < TRACKED_READS; t++) begin
        if (tracked_age[t] != 4'hF) begin
          tracked_age[t] <= tracked_age[t] + 4'd1;
        end
        if (engine_write && tracked[t] && tracked_row[t] == engine_write_row) begin
          tracked[t] <= 1'b0;
        end
      end
      for (int t = 0; t < TRACKED_READS; t++) begin
        if (allocate[t]) begin
          tracked[t] <= 1'b1;
          tracked_row[t] <= engine_read_row;
          tracked_age[t] <= 4'd1;
        end
      end

      if (engine_write && checking) begin
        assert (write_found && write_age <= 4'(LATENCY_LIMIT))
          else $error("staging row %0d written %0d cycles after its read, limit %0d", engine_write_row, write_age, LATENCY_LIMIT);
      end
      if ((engine_read || engine_write) && checking) begin
        assert (!(engine_read && write_back && read_pending) && !(engine_read && engine_write))
          else $error("staging row %0d read with its write pending, or two accesses in one cycle", engine_read_row);
      end
    end
  end

endmodule
