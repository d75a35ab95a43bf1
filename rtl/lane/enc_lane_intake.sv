// Broadcast intake of the lane. Slot beats and the e1 copy of OUT0 fill staging Y
// word by word, and each finished word waits for a free cycle of its port. Noise
// samples fill row buffers of u and e, and each finished X word is rewritten by
// read-modify-write, so u and e can land in either order. Image beats fill the
// table SRAMs through the staging write words while the lane is idle: the first
// value of a table word reads the word, and every beat then writes it back with
// the values not yet loaded taken from that read, so a load may stop anywhere.
// Any other input closes the word, since a run reuses the write words and reads
// the tables, and the next value of a closed word reads it again.
module enc_lane_intake
  import enc_lane_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [2:0]            lane_id,

  input  logic                  beat_valid,
  input  logic [2:0]            beat_kind,
  input  logic [63:0]           beat_data,
  input  logic                  noise_valid,
  input  logic [7:0]            noise,

  input  logic                  clear,
  input  logic                  x_locked,
  input  logic                  y_locked,
  input  logic                  e1_valid,
  input  logic [2:0]            e1_pair,
  input  logic [7:0]            e1_row,
  input  logic [1:0][17:0]      e1_value,

  output logic [17:0]           modulus,
  output logic [17:0]           minv,
  output logic [17:0]           lift,
  output logic                  command_valid,
  output logic [2:0]            command_code,
  output logic                  pending,

  output logic [2:0]            y_request,
  output logic [2:0][7:0]       y_row,
  input  logic [2:0]            y_grant,
  output logic [2:0][5:0]       y_slot_load,
  output logic [5:0][17:0]      y_slot_value,

  output logic [2:0]            x_request,
  output logic [2:0]            x_write,
  output logic [2:0][7:0]       x_row,
  input  logic [2:0]            x_grant,
  input  logic [2:0]            x_data_valid,
  input  logic [2:0][127:0]     x_read,
  output logic [2:0]            x_word_load,
  output logic [2:0][127:0]     x_word,
  output logic [1:0][6:0]       key_slot_load,
  output logic [6:0][17:0]      key_slot_value,

  output logic [2:0]            residue_first,
  output logic [2:0]            residue_write,
  output logic [2:0]            plain_first,
  output logic [2:0]            plain_write,
  output logic [7:0]            twiddle_write_row,
  output logic [4:0]            key_first,
  output logic [4:0]            key_write,
  output logic [7:0]            key_write_row,
  output logic [2:0][5:0]       y_image_loaded,
  output logic [4:0][6:0]       key_image_loaded
);

  logic        slot_beat;
  logic        image_beat;
  logic        twiddle_image;
  logic        key_image;
  logic [1:0]  image_table;
  logic [11:0] image_index;
  logic        insert;
  logic        insert_pending;
  logic [2:0]  insert_pair;
  logic [7:0]  insert_row;
  logic [17:0] value_even;
  logic [17:0] value_odd;
  logic [10:0] slot_count;
  logic [2:0]  word_done;
  logic        overrun;
  logic        e1_insert;
  logic [2:0]  e1_insert_pair;
  logic [7:0]  e1_insert_row;

  assign slot_beat = beat_valid && beat_kind == BEAT_SLOT;
  assign image_beat = beat_valid && beat_kind == BEAT_IMAGE && beat_data[50 + lane_id];
  assign image_table = beat_data[31:30];
  assign image_index = beat_data[29:18];
  assign twiddle_image = image_beat && (image_table == TABLE_RESIDUE || image_table == TABLE_PLAIN);
  assign key_image = image_beat && image_table == TABLE_KEYS;

  // Constants and commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      modulus <= '0;
      minv <= '0;
      lift <= '0;
    end else if (beat_valid && beat_kind == BEAT_CONSTANT && beat_data[50 + lane_id]) begin
      case (beat_data[19:18])
        CONSTANT_MODULUS: modulus <= beat_data[17:0];
        CONSTANT_MINV:    minv <= beat_data[17:0];
        CONSTANT_LIFT:    lift <= beat_data[17:0];
      endcase
    end
  end

  assign command_valid = beat_valid && beat_kind == BEAT_COMMAND;
  assign command_code = beat_data[2:0];

  // Value pairs into the write words of Y: slots, e1 residues and twiddle images.
  // Slots are below t, so their bit 17 is not part of the value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_insert <= 1'b0;
    end else begin
      e1_insert <= e1_valid;
    end
  end

  always_ff @(posedge clk) begin
    e1_insert_pair <= e1_pair;
    e1_insert_row <= e1_row;
  end

  assign insert = e1_insert | slot_beat | twiddle_image;
  assign insert_pending = e1_insert | slot_beat;
  assign insert_pair = e1_insert ? e1_insert_pair : (slot_beat ? slot_count[2:0] : image_index[2:0]);
  assign insert_row = e1_insert ? e1_insert_row : slot_count[10:3];
  assign value_even = e1_insert ? e1_value[0] : {beat_data[17] & twiddle_image, beat_data[16:0]};
  assign value_odd = e1_insert ? e1_value[1] : {beat_data[49] & twiddle_image, beat_data[48:32]};

  for (genvar s = 0; s < 6; s++) begin : gen_slot_value
    assign y_slot_value[s] = (s % 2 == 1) ? value_odd : value_even;
  end

  for (genvar k = 0; k < 3; k++) begin : gen_slot_load
    for (genvar s = 0; s < 6; s++) begin : gen_slot
      assign y_slot_load[k][s] = insert && s < word_slots(k) && int'(insert_pair) == (word_base(k) + s) / 2;
    end
  end

  assign word_done[0] = insert_pair == 3'd2;
  assign word_done[1] = insert_pair == 3'd5;
  assign word_done[2] = insert_pair == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      slot_count <= '0;
    end else if (slot_beat) begin
      slot_count <= slot_count + 11'd1;
    end
  end

  // Finished Y words wait for their port
  logic [2:0] y_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y_pending <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (insert_pending && word_done[k]) begin
          y_pending[k] <= 1'b1;
          y_row[k] <= insert_row;
        end else if (y_grant[k]) begin
          y_pending[k] <= 1'b0;
        end
      end
    end
  end

  assign y_request = y_pending;

  // A table word is open from the beat that read it until any input other than
  // an image beat: a slot, constant or command beat, a noise sample or an e1
  // value. A run begins with such inputs and reuses the write words and reads
  // the tables, so a word's next value after it finds the word closed and reads
  // it again, as a first value does.
  logic       image_closes;
  logic [2:0] y_open;
  logic [1:0] x_open;

  assign image_closes = (beat_valid && beat_kind != BEAT_IMAGE) || noise_valid || e1_insert;

  // Twiddle images. A word's first pair, or its next pair while it is closed,
  // reads the table word, and the write of that pair follows a cycle later,
  // once the read data stands at the SRAM's output. Every later pair writes in
  // its own cycle.
  logic [2:0] twiddle_lands;
  logic [2:0] twiddle_first;

  assign twiddle_write_row = image_index[10:3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      twiddle_lands[k] = twiddle_image && |y_slot_load[k];
      twiddle_first[k] = twiddle_lands[k] && (int'(insert_pair) == word_base(k) / 2 || !y_open[k]);
      residue_first[k] = twiddle_first[k] && image_table == TABLE_RESIDUE;
      plain_first[k] = twiddle_first[k] && image_table == TABLE_PLAIN;
      residue_write[k] = twiddle_lands[k] && !twiddle_first[k] && image_table == TABLE_RESIDUE;
      plain_write[k] = twiddle_lands[k] && !twiddle_first[k] && image_table == TABLE_PLAIN;
    end
  end

  // Key images: value v of a row goes to key SRAM v / 7, slot v mod 7, and that SRAM's
  // word is held in the write word of X port 0 (even SRAMs) or 1 (odd SRAMs).
  logic [4:0] key_even;
  logic [4:0] key_odd;

  assign key_even = {image_index[3:0], 1'b0};
  assign key_odd = {image_index[3:0], 1'b1};
  assign key_write_row = image_index[11:4];

  logic [13:0] key_load;
  logic [4:0]  key_lands;

  always_comb begin
    key_load = '0;
    key_lands = '0;
    for (int s = 0; s < 7; s++) begin
      key_slot_value[s] = '0;
    end
    for (int v = 0; v < 32; v++) begin
      if (key_image && (key_even == 5'(v) || key_odd == 5'(v))) begin
        key_load[7 * ((v / 7) % 2) + v % 7] = 1'b1;
        key_lands[v / 7] = 1'b1;
        key_slot_value[v % 7] = (v % 2 == 1) ? beat_data[49:32] : beat_data[17:0];
      end
    end
  end

  assign key_slot_load = key_load;

  // A key SRAM's word starts with value 0, 7, 14, 21 or 28 of the row. Even
  // SRAMs share the write word of X port 0 and odd ones that of port 1, so a
  // word's next value reads it again while that write word is closed.
  always_comb begin
    for (int j = 0; j < 5; j++) begin
      key_first[j] = key_lands[j] && (key_even == 5'(7 * j) || key_odd == 5'(7 * j) || !x_open[j % 2]);
      key_write[j] = key_lands[j] && !key_first[j];
    end
  end

  // Slots loaded since the table word was read, for each twiddle word and each
  // key SRAM. The others take the table word's old values when it is written.
  // A key SRAM's own mask lets its delayed write follow the next SRAM's first
  // value on the same write word: word 16r + 15 ends key SRAM 4's word in slots
  // 2 and 3, and word 16r + 16 starts key SRAM 0's word in slots 0 and 1.
  logic [2:0] x_first;
  logic [4:0][6:0] key_load_slots;

  assign x_first = {1'b0, key_first[1] | key_first[3], key_first[0] | key_first[2] | key_first[4]};

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      key_load_slots[j] = key_lands[j] ? key_load[7 * (j % 2) +: 7] : 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || image_closes) begin
      y_open <= '0;
      x_open <= '0;
    end else begin
      y_open <= y_open | twiddle_first;
      x_open <= x_open | x_first[1:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (twiddle_first[k]) begin
        y_image_loaded[k] <= y_slot_load[k];
      end else if (twiddle_lands[k]) begin
        y_image_loaded[k] <= y_image_loaded[k] | y_slot_load[k];
      end
    end
    for (int j = 0; j < 5; j++) begin
      if (key_first[j]) begin
        key_image_loaded[j] <= key_load_slots[j];
      end else if (key_write[j]) begin
        key_image_loaded[j] <= key_image_loaded[j] | key_load_slots[j];
      end
    end
  end

  // A first value's write is due in the next cycle
  logic [2:0] y_write_due;
  logic [4:0] key_write_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y_write_due <= '0;
      key_write_due <= '0;
    end else begin
      y_write_due <= twiddle_first;
      key_write_due <= key_first;
    end
  end

  // Noise row buffers
  logic [31:0]      u_buffer;
  logic [95:0]      e_buffer;
  logic [11:0]      u_count;
  logic [11:0]      e_count;
  logic             u_sample;
  logic             e_sample;
  logic [2:0]       u_done;
  logic [2:0]       e_done;

  assign u_sample = noise_valid && noise[7:6] == NOISE_U;
  assign e_sample = noise_valid && noise[7:6] == NOISE_E;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      u_count <= '0;
      e_count <= '0;
    end else begin
      if (u_sample) begin
        u_count <= u_count + 12'd1;
      end
      if (e_sample) begin
        e_count <= e_count + 12'd1;
      end
    end
  end

  // Each sample lands in its own field, decoded from the count. A part-select at
  // a variable offset reads differently in Yosys and Verilator, so it is avoided.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 16; slot++) begin
      if (u_sample && u_count[3:0] == 4'(slot)) begin
        u_buffer[2 * slot +: 2] <= noise[1:0];
      end
      if (e_sample && e_count[3:0] == 4'(slot)) begin
        e_buffer[6 * slot +: 6] <= noise[5:0];
      end
    end
  end

  // A u word is whole after its last value, an e word after the last bits of its spare field.
  assign u_done = {u_sample && u_count[3:0] == 4'd15, u_sample && u_count[3:0] == 4'd11, u_sample && u_count[3:0] == 4'd5};
  assign e_done = {e_sample && e_count[3:0] == 4'd15, e_sample && e_count[3:0] == 4'd6, e_sample && e_count[3:0] == 4'd3};

  // Read-modify-write of X words
  logic [2:0]  u_waiting;
  logic [2:0]  e_waiting;
  logic [2:0][7:0] u_row;
  logic [2:0][7:0] e_row;
  logic [2:0]  reading;
  logic [2:0]  writing;
  logic [2:0]  merging_e;
  logic [2:0][7:0] merge_row;

  for (genvar k = 0; k < 3; k++) begin : gen_rewrite
    localparam int BASE = word_base(k);
    localparam int SLOTS = word_slots(k);
    localparam int SPARE_LOW = spare_low(k);

    logic choose_e;

    assign choose_e = e_waiting[k];
    assign x_request[k] = writing[k] | (~reading[k] & (u_waiting[k] | e_waiting[k]));
    assign x_write[k] = writing[k];
    assign x_row[k] = writing[k] ? merge_row[k] : (choose_e ? e_row[k] : u_row[k]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        u_waiting[k] <= 1'b0;
        e_waiting[k] <= 1'b0;
        reading[k] <= 1'b0;
        writing[k] <= 1'b0;
      end else begin
        if (u_done[k]) begin
          u_waiting[k] <= 1'b1;
          u_row[k] <= u_count[11:4];
        end else if (x_grant[k] && !writing[k] && !choose_e) begin
          u_waiting[k] <= 1'b0;
        end
        if (e_done[k]) begin
          e_waiting[k] <= 1'b1;
          e_row[k] <= e_count[11:4];
        end else if (x_grant[k] && !writing[k] && choose_e) begin
          e_waiting[k] <= 1'b0;
        end
        if (x_grant[k] && !writing[k]) begin
          reading[k] <= 1'b1;
          merging_e[k] <= choose_e;
          merge_row[k] <= x_row[k];
        end else if (x_data_valid[k]) begin
          reading[k] <= 1'b0;
          writing[k] <= 1'b1;
        end else if (x_grant[k]) begin
          writing[k] <= 1'b0;
        end
      end
    end

    // Merge into the word just read: u replaces the values, e the spare field
    always_comb begin
      x_word[k] = x_read[k];
      if (merging_e[k]) begin
        x_word[k][127:SPARE_LOW] = e_buffer[spare_first(k) +: 128 - SPARE_LOW];
      end else begin
        for (int s = 0; s < SLOTS; s++) begin
          x_word[k][18 * s +: 18] = {{16{u_buffer[2 * (BASE + s) + 1]}}, u_buffer[2 * (BASE + s) +: 2]};
        end
      end
    end

    assign x_word_load[k] = x_data_valid[k];
  end

  assign pending = |y_pending | |u_waiting | |e_waiting | |reading | |writing | |y_write_due | |key_write_due;

  // A buffer refilled before its word was written, or an input into a gang that
  // the running command writes, would lose data.
  assign overrun = (insert_pending && |(word_done & y_pending & ~y_grant))
                   || |(u_done & u_waiting) || |(e_done & e_waiting)
                   || (slot_beat && y_locked) || (noise_valid && x_locked);

  // A write word refilled, in a slot that a first value's delayed write takes
  // from it, by another table word, a slot or an e1 value. On one X write word
  // a beat loads one key SRAM at most.
  logic image_overlap;

  always_comb begin
    image_overlap = 1'b0;
    for (int j = 0; j < 5; j++) begin
      image_overlap |= key_write_due[j] && !key_lands[j]
                       && |(key_load[7 * (j % 2) +: 7] & key_image_loaded[j]);
    end
    for (int k = 0; k < 3; k++) begin
      image_overlap |= y_write_due[k] && (twiddle_first[k] || (insert_pending && |y_slot_load[k]));
    end
  end

  // The check starts once rst_n has been low for 16 cycles in a row, because a
  // random start leaves the lane's state unknown until a full reset reaches it.
  logic [4:0] reset_cycles = '0;
  logic       checking = 1'b0;

  always @(posedge clk) begin
    reset_cycles <= rst_n ? 5'd0 : reset_cycles + 5'(reset_cycles != 5'd16);
    checking <= checking || reset_cycles == 5'd16;
  end

  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!overrun) else $error("lane input overrun: a row buffer or a locked gang was written");
      assert (!image_overlap) else $error("write word refilled before the write of a table word's first value");
    end
  end

endmodule
