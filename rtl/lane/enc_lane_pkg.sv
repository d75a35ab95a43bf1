// Residue lane constants, formats and the butterfly count.
package enc_lane_pkg;

  // Butterflies a lane: 2 is built, 1 and 3 are supported.
  localparam int BUTTERFLIES = 2;

  // Plaintext transform, mod t in Montgomery form with R = 2^18
  localparam logic [17:0] PLAIN_MODULUS = 18'd65537;
  localparam logic [17:0] PLAIN_MINV = 18'd65535;

  // Broadcast beat kinds
  localparam logic [2:0] BEAT_SLOT = 3'd1;
  localparam logic [2:0] BEAT_IMAGE = 3'd2;
  localparam logic [2:0] BEAT_CONSTANT = 3'd3;
  localparam logic [2:0] BEAT_COMMAND = 3'd4;

  // Image tables
  localparam logic [1:0] TABLE_KEYS = 2'd1;
  localparam logic [1:0] TABLE_RESIDUE = 2'd2;
  localparam logic [1:0] TABLE_PLAIN = 2'd3;

  // Constant registers
  localparam logic [1:0] CONSTANT_MODULUS = 2'd0;
  localparam logic [1:0] CONSTANT_MINV = 2'd1;
  localparam logic [1:0] CONSTANT_LIFT = 2'd2;

  // Commands
  localparam logic [2:0] COMMAND_INTT_Y = 3'd1;
  localparam logic [2:0] COMMAND_LIFT = 3'd2;
  localparam logic [2:0] COMMAND_NTT_X = 3'd3;
  localparam logic [2:0] COMMAND_NTT_Y = 3'd4;
  localparam logic [2:0] COMMAND_OUT0 = 3'd5;
  localparam logic [2:0] COMMAND_OUT1 = 3'd6;
  localparam logic [2:0] COMMAND_CLEAR = 3'd7;

  // Noise sample kinds
  localparam logic [1:0] NOISE_U = 2'd0;
  localparam logic [1:0] NOISE_E = 2'd1;

  // Row layout of a gang of three: values 0-5, 6-11 and 12-15
  function automatic int ram_of(input int position);
    return position < 6 ? 0 : (position < 12 ? 1 : 2);
  endfunction

  function automatic int word_base(input int ram);
    return ram * 6;
  endfunction

  function automatic int word_slots(input int ram);
    return ram == 2 ? 4 : 6;
  endfunction

  // Positions held by one SRAM. Key SRAM j holds values 7j to 7j + 6 of a row,
  // and value v belongs to position v / 2.
  function automatic logic [15:0] key_positions(input int ram);
    logic [15:0] positions = '0;
    for (int v = 7 * ram; v < 7 * ram + 7 && v < 32; v++) begin
      positions[v / 2] = 1'b1;
    end
    return positions;
  endfunction

  function automatic logic [15:0] ram_positions(input int ram);
    logic [15:0] positions = '0;
    for (int p = 0; p < 16; p++) begin
      positions[p] = (ram_of(p) == ram);
    end
    return positions;
  endfunction

  // Staging words keep a row's noise in the bits above their values.
  function automatic int spare_low(input int ram);
    return ram == 2 ? 72 : 108;
  endfunction

  function automatic int spare_first(input int ram);
    return ram * 20;
  endfunction

  // Outstanding reads that the latency check can follow on one port
  localparam int TRACKED_READS = 6;
  localparam int LATENCY_LIMIT = 13;

endpackage
