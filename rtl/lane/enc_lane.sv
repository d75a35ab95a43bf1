// One residue lane of Damani-ENC, which runs the slot transform mod t, the lift,
// the forward transforms and the output products for one 18-bit prime. Broadcast
// beats fill the constants, the table SRAMs and the staging SRAMs. Commands run a
// stage schedule over the butterflies, and the output phases return one
// coefficient a cycle. Every port is registered at the lane's edge.
module enc_lane
  import enc_lane_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic [2:0]  lane_id,
  input  logic        bc_valid,
  input  logic [2:0]  bc_kind,
  input  logic [63:0] bc_data,
  input  logic        bc_noise_valid,
  input  logic [7:0]  bc_noise,
  input  logic        bc_hold,
  output logic        res_valid,
  output logic [17:0] res_data,
  output logic        st_busy,
  output logic        st_done,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Reset register at the pin; the lane's reset tree starts here.
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  // Scan chains are stitched in the flow.
  assign scan_out = '0;

  // Input registers
  logic [2:0]  lane_id_q;
  logic        beat_valid;
  logic [2:0]  beat_kind;
  logic [63:0] beat_data;
  logic        noise_valid;
  logic [7:0]  noise;
  logic        hold;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      noise_valid <= 1'b0;
      hold <= 1'b0;
    end else begin
      beat_valid <= bc_valid;
      noise_valid <= bc_noise_valid;
      hold <= bc_hold;
    end
  end

  always_ff @(posedge core_clk) begin
    lane_id_q <= lane_id;
    beat_kind <= bc_kind;
    beat_data <= bc_data;
    noise <= bc_noise;
  end

  // Control
  logic                         command_valid;
  logic [2:0]                   command_code;
  logic                         inputs_pending;
  logic                         busy_next;
  logic                         finish;
  logic                         clear;
  logic                         advance;
  logic                         plain;
  logic                         gang_x;
  logic                         polarity;
  logic [3:0]                   stride;
  logic                         x_locked;
  logic                         y_locked;
  logic                         x_write_back;
  logic                         y_write_back;
  logic [5:0]                   read_valid;
  logic [5:0][1:0]              read_code;
  logic [5:0][7:0]              read_row;
  logic [5:0]                   write_valid;
  logic [5:0]                   write_collected;
  logic [5:0][7:0]              write_row;
  logic                         twiddle_read;
  logic [7:0]                   twiddle_row;
  logic [4:0]                   key_read;
  logic [4:0][7:0]              key_row;
  logic                         twcap2_load;
  logic [1:0]                   twcap2_base;
  logic                         twcap1_load;
  logic                         twcap1_half;
  logic                         e1_valid;
  logic [2:0]                   e1_pair;
  logic [7:0]                   e1_row;
  logic [BUTTERFLIES-1:0]       op_valid;
  logic [BUTTERFLIES-1:0][2:0]  op_class;
  logic [BUTTERFLIES-1:0][3:0]  op_position;
  logic [BUTTERFLIES-1:0][3:0]  op_twiddle;
  logic [4:0][BUTTERFLIES-1:0][3:0] key_pick_position;
  logic [2:0][BUTTERFLIES-1:0][3:0] plain_pick_twiddle;
  logic [2:0]                   view_a_direct;
  logic [2:0]                   view_b_direct;

  enc_lane_control u_control (
    .clk             (core_clk),
    .rst_n           (reset_n),
    .command_valid   (command_valid),
    .command_code    (command_code),
    .hold            (hold),
    .inputs_pending  (inputs_pending),
    .busy_next       (busy_next),
    .finish          (finish),
    .clear           (clear),
    .advance         (advance),
    .plain           (plain),
    .gang_x          (gang_x),
    .polarity        (polarity),
    .stride          (stride),
    .x_locked        (x_locked),
    .y_locked        (y_locked),
    .x_write_back    (x_write_back),
    .y_write_back    (y_write_back),
    .read_valid      (read_valid),
    .read_code       (read_code),
    .read_row        (read_row),
    .write_valid     (write_valid),
    .write_collected (write_collected),
    .write_row       (write_row),
    .twiddle_read    (twiddle_read),
    .twiddle_row     (twiddle_row),
    .key_read        (key_read),
    .key_row         (key_row),
    .twcap2_load     (twcap2_load),
    .twcap2_base     (twcap2_base),
    .twcap1_load     (twcap1_load),
    .twcap1_half     (twcap1_half),
    .e1_valid        (e1_valid),
    .e1_pair         (e1_pair),
    .e1_row          (e1_row),
    .op_valid        (op_valid),
    .op_class        (op_class),
    .op_position     (op_position),
    .op_twiddle      (op_twiddle),
    .key_pick_position (key_pick_position),
    .plain_pick_twiddle (plain_pick_twiddle),
    .view_a_direct   (view_a_direct),
    .view_b_direct   (view_b_direct)
  );

  // Intake
  logic [17:0]          modulus;
  logic [17:0]          minv;
  logic [17:0]          lift;
  logic [1:0][17:0]     e1_value;
  logic [2:0]           y_request;
  logic [2:0][7:0]      y_row;
  logic [2:0]           y_grant;
  logic [2:0][5:0]      y_slot_load;
  logic [5:0][17:0]     y_slot_value;
  logic [2:0]           x_request;
  logic [2:0]           x_write;
  logic [2:0][7:0]      x_row;
  logic [2:0]           x_grant;
  logic [2:0]           x_data_valid;
  logic [2:0]           x_word_load;
  logic [2:0][127:0]    x_word;
  logic [1:0][6:0]      key_slot_load;
  logic [6:0][17:0]     key_slot_value;
  logic [2:0]           residue_first;
  logic [2:0]           residue_write;
  logic [2:0]           plain_first;
  logic [2:0]           plain_write;
  logic [7:0]           twiddle_write_row;
  logic [4:0]           key_first;
  logic [4:0]           key_write;
  logic [7:0]           key_write_row;
  logic [2:0][5:0]      y_image_loaded;
  logic [4:0][6:0]      key_image_loaded;
  logic [2:0][127:0]    x_read;
  logic [2:0][127:0]    y_read_full;
  logic [2:0][107:0]    y_read;
  logic [2:0][127:0]    residue_read;
  logic [2:0][127:0]    plain_read;
  logic [4:0][127:0]    key_read_data;

  enc_lane_intake u_intake (
    .clk               (core_clk),
    .rst_n             (reset_n),
    .lane_id           (lane_id_q),
    .beat_valid        (beat_valid),
    .beat_kind         (beat_kind),
    .beat_data         (beat_data),
    .noise_valid       (noise_valid),
    .noise             (noise),
    .clear             (clear),
    .x_locked          (x_locked),
    .y_locked          (y_locked),
    .e1_valid          (e1_valid),
    .e1_pair           (e1_pair),
    .e1_row            (e1_row),
    .e1_value          (e1_value),
    .modulus           (modulus),
    .minv              (minv),
    .lift              (lift),
    .command_valid     (command_valid),
    .command_code      (command_code),
    .pending           (inputs_pending),
    .y_request         (y_request),
    .y_row             (y_row),
    .y_grant           (y_grant),
    .y_slot_load       (y_slot_load),
    .y_slot_value      (y_slot_value),
    .x_request         (x_request),
    .x_write           (x_write),
    .x_row             (x_row),
    .x_grant           (x_grant),
    .x_data_valid      (x_data_valid),
    .x_read            (x_read),
    .x_word_load       (x_word_load),
    .x_word            (x_word),
    .key_slot_load     (key_slot_load),
    .key_slot_value    (key_slot_value),
    .residue_first     (residue_first),
    .residue_write     (residue_write),
    .plain_first       (plain_first),
    .plain_write       (plain_write),
    .twiddle_write_row (twiddle_write_row),
    .key_first         (key_first),
    .key_write         (key_write),
    .key_write_row     (key_write_row),
    .y_image_loaded    (y_image_loaded),
    .key_image_loaded  (key_image_loaded)
  );

  // Butterflies and crossbar
  logic [BUTTERFLIES-1:0][17:0] operand_a;
  logic [BUTTERFLIES-1:0][17:0] operand_b;
  logic [BUTTERFLIES-1:0][17:0] operand_w;
  logic [BUTTERFLIES-1:0]       result_valid;
  logic [BUTTERFLIES-1:0][2:0]  result_class;
  logic [BUTTERFLIES-1:0][3:0]  result_position;
  logic [BUTTERFLIES-1:0][17:0] result_lo;
  logic [BUTTERFLIES-1:0][17:0] result_hi;
  logic [15:0]                  word_load;
  logic [15:0][17:0]            word_value;
  logic                         product_valid;
  logic [17:0]                  product_value;
  logic [2:0][1:0]              x_capture;
  logic [2:0][1:0]              y_capture;

  for (genvar i = 0; i < BUTTERFLIES; i++) begin : gen_butterfly
    enc_lane_butterfly u_butterfly (
      .clk             (core_clk),
      .rst_n           (reset_n),
      .advance         (advance),
      .plain           (plain),
      .lane_modulus    (modulus),
      .lane_minv       (minv),
      .op_valid        (op_valid[i]),
      .op_class        (op_class[i]),
      .op_position     (op_position[i]),
      .a               (operand_a[i]),
      .b               (operand_b[i]),
      .w               (operand_w[i]),
      .result_valid    (result_valid[i]),
      .result_class    (result_class[i]),
      .result_position (result_position[i]),
      .result_lo       (result_lo[i]),
      .result_hi       (result_hi[i])
    );
  end

  enc_lane_crossbar u_crossbar (
    .clk             (core_clk),
    .advance         (advance),
    .view_gang_x     (gang_x),
    .plain           (plain),
    .polarity        (polarity),
    .stride          (stride),
    .modulus         (modulus),
    .lift            (lift),
    .x_read          (x_read),
    .y_read          (y_read),
    .residue_read    (residue_read),
    .plain_read      (plain_read),
    .key_read        (key_read_data),
    .x_capture       (x_capture),
    .y_capture       (y_capture),
    .view_a_direct   (view_a_direct),
    .view_b_direct   (view_b_direct),
    .op_class        (op_class),
    .op_position     (op_position),
    .op_twiddle      (op_twiddle),
    .key_pick_position (key_pick_position),
    .plain_pick_twiddle (plain_pick_twiddle),
    .twcap2_load     (twcap2_load),
    .twcap2_base     (twcap2_base),
    .twcap1_load     (twcap1_load),
    .twcap1_half     (twcap1_half),
    .e1_step         (e1_valid),
    .e1_pair         (e1_pair),
    .collect_move    (write_collected[2:0] | write_collected[5:3]),
    .operand_a       (operand_a),
    .operand_b       (operand_b),
    .operand_w       (operand_w),
    .result_valid    (result_valid),
    .result_class    (result_class),
    .result_position (result_position),
    .result_lo       (result_lo),
    .result_hi       (result_hi),
    .word_load       (word_load),
    .word_value      (word_value),
    .e1_value        (e1_value),
    .product_valid   (product_valid),
    .product_value   (product_value)
  );

  // Staging ports
  logic [2:0]        x_chip_enable;
  logic [2:0]        x_write_enable;
  logic [2:0][7:0]   x_address;
  logic [2:0][127:0] x_write_data;
  logic [2:0]        y_chip_enable;
  logic [2:0]        y_write_enable;
  logic [2:0][7:0]   y_address;
  logic [2:0][127:0] y_write_data;

  for (genvar k = 0; k < 3; k++) begin : gen_staging
    logic [5:0]       x_result_load;
    logic [5:0]       y_result_load;
    logic [5:0][17:0] result_value;
    logic [6:0]       x_slot_load;
    logic [107:0]     y_write_word;

    always_comb begin
      for (int s = 0; s < 6; s++) begin
        x_result_load[s] = gang_x & word_load[word_base(k) + s % word_slots(k)];
        y_result_load[s] = ~gang_x & word_load[word_base(k) + s % word_slots(k)];
        result_value[s] = word_value[word_base(k) + s % word_slots(k)];
      end
    end

    assign x_slot_load = (k < 2) ? key_slot_load[k % 2] : 7'd0;

    enc_lane_staging_port #(
      .WIDTH (128),
      .SLOTS (word_slots(k))
    ) u_x_port (
      .clk                    (core_clk),
      .rst_n                  (reset_n),
      .engine_read            (read_valid[k]),
      .engine_read_code       (read_code[k]),
      .engine_read_row        (read_row[k]),
      .engine_write           (write_valid[k]),
      .engine_write_row       (write_row[k]),
      .write_back             (x_write_back),
      .result_load            (x_result_load[word_slots(k)-1:0]),
      .result_value           (result_value[word_slots(k)-1:0]),
      .input_request          (x_request[k]),
      .input_write            (x_write[k]),
      .input_row              (x_row[k]),
      .input_grant            (x_grant[k]),
      .input_word_load        (x_word_load[k]),
      .input_word             (x_word[k]),
      .input_slot_load        (x_slot_load),
      .input_slot_value       (key_slot_value),
      .chip_enable            (x_chip_enable[k]),
      .write_enable           (x_write_enable[k]),
      .address                (x_address[k]),
      .write_data             (x_write_data[k]),
      .capture_code           (x_capture[k]),
      .input_data_valid       (x_data_valid[k])
    );

    enc_lane_staging_port #(
      .WIDTH (18 * word_slots(k)),
      .SLOTS (word_slots(k))
    ) u_y_port (
      .clk                    (core_clk),
      .rst_n                  (reset_n),
      .engine_read            (read_valid[3 + k]),
      .engine_read_code       (read_code[3 + k]),
      .engine_read_row        (read_row[3 + k]),
      .engine_write           (write_valid[3 + k]),
      .engine_write_row       (write_row[3 + k]),
      .write_back             (y_write_back),
      .result_load            (y_result_load[word_slots(k)-1:0]),
      .result_value           (result_value[word_slots(k)-1:0]),
      .input_request          (y_request[k]),
      .input_write            (1'b1),
      .input_row              (y_row[k]),
      .input_grant            (y_grant[k]),
      .input_word_load        (1'b0),
      .input_word             ('0),
      .input_slot_load        (y_slot_load[k][word_slots(k)-1:0]),
      .input_slot_value       (y_slot_value[word_slots(k)-1:0]),
      .chip_enable            (y_chip_enable[k]),
      .write_enable           (y_write_enable[k]),
      .address                (y_address[k]),
      .write_data             (y_write_word[18 * word_slots(k) - 1:0]),
      .capture_code           (y_capture[k]),
      .input_data_valid       ()
    );

    if (k == 2) begin : gen_short_word
      assign y_write_word[107:72] = '0;
    end

    assign y_write_data[k] = {20'd0, y_write_word};
    assign y_read[k] = y_read_full[k][107:0];
  end

  // Table ports
  logic [2:0]      residue_chip_enable;
  logic [2:0]      residue_write_enable;
  logic [2:0][7:0] residue_address;
  logic [2:0]      plain_chip_enable;
  logic [2:0]      plain_write_enable;
  logic [2:0][7:0] plain_address;
  logic [4:0]      key_chip_enable;
  logic [4:0]      key_write_enable;
  logic [4:0][7:0] key_address;

  for (genvar k = 0; k < 3; k++) begin : gen_twiddle_ports
    enc_lane_table_port u_residue_port (
      .clk          (core_clk),
      .rst_n        (reset_n),
      .engine_read  (twiddle_read & ~plain),
      .engine_row   (twiddle_row),
      .image_first  (residue_first[k]),
      .image_write  (residue_write[k]),
      .image_row    (twiddle_write_row),
      .chip_enable  (residue_chip_enable[k]),
      .write_enable (residue_write_enable[k]),
      .address      (residue_address[k])
    );

    enc_lane_table_port u_plain_port (
      .clk          (core_clk),
      .rst_n        (reset_n),
      .engine_read  (twiddle_read & plain),
      .engine_row   (twiddle_row),
      .image_first  (plain_first[k]),
      .image_write  (plain_write[k]),
      .image_row    (twiddle_write_row),
      .chip_enable  (plain_chip_enable[k]),
      .write_enable (plain_write_enable[k]),
      .address      (plain_address[k])
    );
  end

  for (genvar j = 0; j < 5; j++) begin : gen_key_ports
    enc_lane_table_port u_key_port (
      .clk          (core_clk),
      .rst_n        (reset_n),
      .engine_read  (key_read[j]),
      .engine_row   (key_row[j]),
      .image_first  (key_first[j]),
      .image_write  (key_write[j]),
      .image_row    (key_write_row),
      .chip_enable  (key_chip_enable[j]),
      .write_enable (key_write_enable[j]),
      .address      (key_address[j])
    );
  end

  // Table write words. A slot that the image has not loaded since the table
  // word was read keeps the word's old value, which that read left at the
  // SRAM's output.
  logic [2:0][127:0] residue_write_data;
  logic [2:0][127:0] plain_write_data;
  logic [4:0][127:0] key_write_data;

  for (genvar k = 0; k < 3; k++) begin : gen_twiddle_merge
    always_comb begin
      residue_write_data[k] = y_write_data[k];
      plain_write_data[k] = y_write_data[k];
      for (int s = 0; s < word_slots(k); s++) begin
        if (!y_image_loaded[k][s]) begin
          residue_write_data[k][18 * s +: 18] = residue_read[k][18 * s +: 18];
          plain_write_data[k][18 * s +: 18] = plain_read[k][18 * s +: 18];
        end
      end
    end
  end

  for (genvar j = 0; j < 5; j++) begin : gen_key_merge
    localparam int SLOTS = (j == 4) ? 4 : 7;

    always_comb begin
      key_write_data[j] = x_write_data[j % 2];
      for (int s = 0; s < SLOTS; s++) begin
        if (!key_image_loaded[j][s]) begin
          key_write_data[j][18 * s +: 18] = key_read_data[j][18 * s +: 18];
        end
      end
    end
  end

  // Staging SRAMs
  sram_256x128 u_stage_x_ram0 (
    .clk          (core_clk),
    .test_enable  (scan_en),
    .chip_enable  (x_chip_enable[0]),
    .write_enable (x_write_enable[0]),
    .address      (x_address[0]),
    .write_data   (x_write_data[0]),
    .read_data    (x_read[0])
  );

  sram_256x128 u_stage_x_ram1 (
    .clk          (core_clk),
    .test_enable  (scan_en),
    .chip_enable  (x_chip_enable[1]),
    .write_enable (x_write_enable[1]),
    .address      (x_address[1]),
    .write_data   (x_write_data[1]),
    .read_data    (x_read[1])
  );

  sram_256x128 u_stage_x_ram2 (
    .clk          (core_clk),
    .test_enable  (scan_en),
    .chip_enable  (x_chip_enable[2]),
    .write_enable (x_write_enable[2]),
    .address      (x_address[2]),
    .write_data   (x_write_data[2]),
    .read_data    (x_read[2])
  );

  sram_256x128 u_stage_y_ram0 (
    .clk          (core_clk),
    .test_enable  (scan_en),
    .chip_enable  (y_chip_enable[0]),
    .write_enable (y_write_enable[0]),
    .address      (y_address[0]),
    .write_data   (y_write_data[0]),
    .read_data    (y_read_full[0])
  );

  sram_256x128 u_stage_y_ram1 (
    .clk          (core_clk),
    .test_enable  (scan_en),
    .chip_enable  (y_chip_enable[1]),
    .write_enable (y_write_enable[1]),
    .address      (y_address[1]),
    .write_data   (y_write_data[1]),
    .read_data    (y_read_full[1])
  );

  sram_256x128 u_stage_y_ram2 (
    .clk          (core_clk),
    .test_enable  (scan_en),
    .chip_enable  (y_chip_enable[2]),
    .write_enable (y_write_enable[2]),
    .address      (y_address[2]),
    .write_data   (y_write_data[2]),
    .read_data    (y_read_full[2])
  );

  // The twiddle SRAMs take their write words from the Y ports and the key SRAMs
  // from X ports 0 and 1, merged above, because tables are written only while
  // the lane is idle.
  sram_256x128 u_twiddle_q_ram0 (
    .clk          (core_clk),
    .test_enable  (scan_en),
    .chip_enable  (residue_chip_enable[0]),
    .write_enable (residue_write_enable[0]),
    .address      (residue_address[0]),
    .write_data   (residue_write_data[0]),
    .read_data    (residue_read[0])
  );

  sram_256x128 u_twiddle_q_ram1 (
    .clk          (core_clk),
    .test_enable  (scan_en),
    .chip_enable  (residue_chip_enable[1]),
    .write_enable (residue_write_enable[1]),
    .address      (residue_address[1]),
    .write_data   (residue_write_data[1]),
    .read_data    (residue_read[1])
  );

  sram_256x128 u_twiddle_q_ram2 (
    .clk          (core_clk),
    .test_enable  (scan_en),
    .chip_enable  (residue_chip_enable[2]),
    .write_enable (residue_write_enable[2]),
    .address      (residue_address[2]),
    .write_data   (residue_write_data[2]),
    .read_data    (residue_read[2])
  );

  sram_256x128 u_twiddle_t_ram0 (
    .clk          (core_clk),
    .test_enable  (scan_en),
    .chip_enable  (plain_chip_enable[0]),
    .write_enable (plain_write_enable[0]),
    .address      (plain_address[0]),
    .write_data   (plain_write_data[0]),
    .read_data    (plain_read[0])
  );

  sram_256x128 u_twiddle_t_ram1 (
    .clk          (core_clk),
    .test_enable  (scan_en),
    .chip_enable  (plain_chip_enable[1]),
    .write_enable (plain_write_enable[1]),
    .address      (plain_address[1]),
    .write_data   (plain_write_data[1]),
    .read_data    (plain_read[1])
  );

  sram_256x128 u_twiddle_t_ram2 (
    .clk          (core_clk),
    .test_enable  (scan_en),
    .chip_enable  (plain_chip_enable[2]),
    .write_enable (plain_write_enable[2]),
    .address      (plain_address[2]),
    .write_data   (plain_write_data[2]),
    .read_data    (plain_read[2])
  );

  sram_256x128 u_key_ram0 (
    .clk          (core_clk),
    .test_enable  (scan_en),
    .chip_enable  (key_chip_enable[0]),
    .write_enable (key_write_enable[0]),
    .address      (key_address[0]),
    .write_data   (key_write_data[0]),
    .read_data    (key_read_data[0])
  );

  sram_256x128 u_key_ram1 (
    .clk          (core_clk),
    .test_enable  (scan_en),
    .chip_enable  (key_chip_enable[1]),
    .write_enable (key_write_enable[1]),
    .address      (key_address[1]),
    .write_data   (key_write_data[1]),
    .read_data    (key_read_data[1])
  );

  sram_256x128 u_key_ram2 (
    .clk          (core_clk),
    .test_enable  (scan_en),
    .chip_enable  (key_chip_enable[2]),
    .write_enable (key_write_enable[2]),
    .address      (key_address[2]),
    .write_data   (key_write_data[2]),
    .read_data    (key_read_data[2])
  );

  sram_256x128 u_key_ram3 (
    .clk          (core_clk),
    .test_enable  (scan_en),
    .chip_enable  (key_chip_enable[3]),
    .write_enable (key_write_enable[3]),
    .address      (key_address[3]),
    .write_data   (key_write_data[3]),
    .read_data    (key_read_data[3])
  );

  sram_256x128 u_key_ram4 (
    .clk          (core_clk),
    .test_enable  (scan_en),
    .chip_enable  (key_chip_enable[4]),
    .write_enable (key_write_enable[4]),
    .address      (key_address[4]),
    .write_data   (key_write_data[4]),
    .read_data    (key_read_data[4])
  );

  // Output registers. The reset register also gates the valid and status
  // outputs, so that they are low from the first edge of a reset, one cycle
  // before the registers themselves are cleared.
  logic res_valid_q;
  logic st_busy_q;
  logic st_done_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      res_valid_q <= 1'b0;
      res_data <= '0;
      st_busy_q <= 1'b0;
      st_done_q <= 1'b0;
    end else begin
      res_valid_q <= product_valid;
      if (product_valid) begin
        res_data <= product_value;
      end
      st_busy_q <= busy_next;
      st_done_q <= finish;
    end
  end

  assign res_valid = res_valid_q && reset_n;
  assign st_busy = st_busy_q && reset_n;
  assign st_done = st_done_q && reset_n;

endmodule
