// Constants of the Damani-ENC top level
package enc_top_pkg;

  localparam int LANES = 6;

  // vector and noise sizes
  localparam int SLOT_BEATS = 2048;
  localparam int SLOT_ROWS = 256;
  localparam int E_WORDS = 4096;
  localparam int U_WORDS = 128;
  localparam int CIPHERTEXT_WORDS = E_WORDS + U_WORDS + E_WORDS;

  localparam logic [16:0] PLAIN_MODULUS = 17'd65537;

  // broadcast beat kinds
  localparam logic [2:0] KIND_SLOT = 3'd1;
  localparam logic [2:0] KIND_IMAGE = 3'd2;
  localparam logic [2:0] KIND_CONSTANT = 3'd3;
  localparam logic [2:0] KIND_COMMAND = 3'd4;

  // lane commands
  localparam logic [2:0] COMMAND_INTT_Y = 3'd1;
  localparam logic [2:0] COMMAND_LIFT = 3'd2;
  localparam logic [2:0] COMMAND_NTT_X = 3'd3;
  localparam logic [2:0] COMMAND_NTT_Y = 3'd4;
  localparam logic [2:0] COMMAND_OUT0 = 3'd5;
  localparam logic [2:0] COMMAND_OUT1 = 3'd6;
  localparam logic [2:0] COMMAND_CLEAR = 3'd7;

  // image tables
  localparam logic [1:0] TABLE_NONE = 2'd0;
  localparam logic [1:0] TABLE_KEYS = 2'd1;

  // register word addresses (byte address bits 11:2)
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_CT_COUNT = 10'h003;
  localparam logic [9:0] ADDRESS_LOAD_TARGET = 10'h004;
  localparam logic [9:0] ADDRESS_PROGRESS = 10'h005;
  localparam logic [9:0] ADDRESS_MOD_VALID = 10'h006;
  localparam logic [3:0] ADDRESS_LANE_PAGE = 4'h1;

  localparam logic [31:0] ID_VALUE = 32'h454E4331;

  // Gaussian table, floor(2^63 P(magnitude <= i)) for sigma 3.2
  localparam int GAUSS_ENTRIES = 19;

  function automatic logic [62:0] gauss_threshold(input int index);
    case (index)
      0: return 63'h0ff52b40a5917f1d;
      1: return 63'h2e5a25d4bf0e400e;
      2: return 63'h489ae26955b04bd6;
      3: return 63'h5d2bc20f621bf185;
      4: return 63'h6bc8694c3cc80ff4;
      5: return 63'h7532d89ac6ba7dce;
      6: return 63'h7ab396cb74436798;
      7: return 63'h7d9e4e916643eb07;
      8: return 63'h7f05495819eb2051;
      9: return 63'h7fa1ce9c0039a957;
      10: return 63'h7fdfb3f212e8c4e8;
      11: return 63'h7ff5e6f9d2314fcc;
      12: return 63'h7ffd1f97bc4406a2;
      13: return 63'h7fff40fa0088d11d;
      14: return 63'h7fffd2e835e1c57d;
      15: return 63'h7ffff6524386ff1e;
      16: return 63'h7ffffe1db4769da5;
      17: return 63'h7fffffac0a1dcb08;
      default: return 63'h7ffffff428673853;
    endcase
  endfunction

endpackage
