// The broadcast carries beats, noise, the hold and the core reset along the south strip to
// the six lanes. Every path has the same number of registers, so all lanes see a beat or a
// hold in the same cycle, and the reset five cycles after the merge and the west region. Beats and the reset run from the west region through a
// shared trunk into a west branch (lanes 0 to 2) and an east branch (lanes 3 to 5), with a
// register about every lane pitch. The hold starts at the output buffer in the centre.
module broadcast
  import enc_top_pkg::*;
(
  input  logic                  clk,

  input  logic                  reset_n,
  output logic                  top_rst_n,
  output logic                  centre_rst_n,

  input  logic                  intake_valid,
  input  logic [2:0]            intake_kind,
  input  logic [55:0]           intake_data,
  input  logic                  command_pending,
  input  logic [2:0]            command_code,
  output logic                  command_taken,
  input  logic                  constant_pending,
  input  logic [17:0]           constant_value,
  input  logic [1:0]            constant_register,
  input  logic [5:0]            constant_lanes,
  output logic                  constant_taken,
  input  logic                  gauss_valid,
  input  logic [5:0]            gauss_sample,
  input  logic                  ternary_valid,
  input  logic [5:0]            ternary_sample,
  input  logic                  hold,

  output logic [LANES-1:0]       lane_rst_n,
  output logic [LANES-1:0]       bc_valid,
  output logic [LANES-1:0][2:0]  bc_kind,
  output logic [LANES-1:0][63:0] bc_data,
  output logic [LANES-1:0]       bc_noise_valid,
  output logic [LANES-1:0][7:0]  bc_noise,
  output logic [LANES-1:0]       bc_hold
);

  localparam int TRUNK = 3;
  localparam int BRANCH = 2;
  localparam int LANE_DELAY = 5;

  // beat is {kind, data}, noise is {e, value}
  logic                    source_valid;
  logic [58:0]             source_beat;
  logic                    source_noise_valid;
  logic [6:0]              source_noise;

  logic [TRUNK-1:0]        trunk_valid_q;
  logic [TRUNK-1:0][58:0]  trunk_beat_q;
  logic [TRUNK-1:0]        trunk_noise_valid_q;
  logic [TRUNK-1:0][6:0]   trunk_noise_q;
  logic [BRANCH-1:0]       west_valid_q;
  logic [BRANCH-1:0][58:0] west_beat_q;
  logic [BRANCH-1:0]       west_noise_valid_q;
  logic [BRANCH-1:0][6:0]  west_noise_q;
  logic [BRANCH-1:0]       east_valid_q;
  logic [BRANCH-1:0][58:0] east_beat_q;
  logic [BRANCH-1:0]       east_noise_valid_q;
  logic [BRANCH-1:0][6:0]  east_noise_q;

  logic [BRANCH-1:0]       hold_west_q;
  logic [BRANCH-1:0]       hold_east_q;

  logic [TRUNK-1:0]        reset_trunk_q;
  logic [LANE_DELAY-1:0]   reset_delay_q;
  logic [BRANCH-1:0]       reset_west_q;
  logic [BRANCH-1:0]       reset_east_q;
  logic [BRANCH:0]         reset_centre_q;
  logic [TRUNK+BRANCH:0]   reset_top_q;

  // source, slot and image beats first
  assign command_taken = command_pending && !intake_valid;
  assign constant_taken = constant_pending && !intake_valid && !command_pending;
  assign source_valid = intake_valid || command_pending || constant_pending;

  always_comb begin
    if (intake_valid) begin
      source_beat = {intake_kind, intake_data};
    end else if (command_pending) begin
      source_beat = {KIND_COMMAND, 53'd0, command_code};
    end else begin
      source_beat = {KIND_CONSTANT, constant_lanes, 30'd0, constant_register, constant_value};
    end
  end

  assign source_noise_valid = gauss_valid || ternary_valid;
  assign source_noise = gauss_valid ? {1'b1, gauss_sample} : {1'b0, ternary_sample};

  // trunk
  always_ff @(posedge clk) begin
    trunk_valid_q[0] <= source_valid;
    trunk_noise_valid_q[0] <= source_noise_valid;
    for (int i = 1; i < TRUNK; i++) begin
      trunk_valid_q[i] <= trunk_valid_q[i-1];
      trunk_noise_valid_q[i] <= trunk_noise_valid_q[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (source_valid) begin
      trunk_beat_q[0] <= source_beat;
    end
    if (source_noise_valid) begin
      trunk_noise_q[0] <= source_noise;
    end
    for (int i = 1; i < TRUNK; i++) begin
      if (trunk_valid_q[i-1]) begin
        trunk_beat_q[i] <= trunk_beat_q[i-1];
      end
      if (trunk_noise_valid_q[i-1]) begin
        trunk_noise_q[i] <= trunk_noise_q[i-1];
      end
    end
  end

  // West and east branches. Every copy of a register is kept, because synthesis would
  // otherwise merge equal registers and undo the tree. This holds for the hold and reset
  // trees below as well.
  (* keep *)
  always_ff @(posedge clk) begin
    west_valid_q[0] <= trunk_valid_q[TRUNK-1];
    west_noise_valid_q[0] <= trunk_noise_valid_q[TRUNK-1];
    if (trunk_valid_q[TRUNK-1]) begin
      west_beat_q[0] <= trunk_beat_q[TRUNK-1];
    end
    if (trunk_noise_valid_q[TRUNK-1]) begin
      west_noise_q[0] <= trunk_noise_q[TRUNK-1];
    end
    for (int i = 1; i < BRANCH; i++) begin
      west_valid_q[i] <= west_valid_q[i-1];
      west_noise_valid_q[i] <= west_noise_valid_q[i-1];
      if (west_valid_q[i-1]) begin
        west_beat_q[i] <= west_beat_q[i-1];
      end
      if (west_noise_valid_q[i-1]) begin
        west_noise_q[i] <= west_noise_q[i-1];
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    east_valid_q[0] <= trunk_valid_q[TRUNK-1];
    east_noise_valid_q[0] <= trunk_noise_valid_q[TRUNK-1];
    if (trunk_valid_q[TRUNK-1]) begin
      east_beat_q[0] <= trunk_beat_q[TRUNK-1];
    end
    if (trunk_noise_valid_q[TRUNK-1]) begin
      east_noise_q[0] <= trunk_noise_q[TRUNK-1];
    end
    for (int i = 1; i < BRANCH; i++) begin
      east_valid_q[i] <= east_valid_q[i-1];
      east_noise_valid_q[i] <= east_noise_valid_q[i-1];
      if (east_valid_q[i-1]) begin
        east_beat_q[i] <= east_beat_q[i-1];
      end
      if (east_noise_valid_q[i-1]) begin
        east_noise_q[i] <= east_noise_q[i-1];
      end
    end
  end

  // hold from the centre
  (* keep *)
  always_ff @(posedge clk) begin
    hold_west_q[0] <= hold;
    for (int i = 1; i < BRANCH; i++) begin
      hold_west_q[i] <= hold_west_q[i-1];
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    hold_east_q[0] <= hold;
    for (int i = 1; i < BRANCH; i++) begin
      hold_east_q[i] <= hold_east_q[i-1];
    end
  end

  // Reset tree. Each lane registers rst_n at its pin, so the top's own leaves are one
  // stage deeper than the lane pins. The lanes' branches start five stages later, so
  // that an image word taken at the slot port up to the second edge of a reset still
  // reaches its table before the lane's registers are cleared.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_trunk_q[0] <= reset_n;
    for (int i = 1; i < TRUNK; i++) begin
      reset_trunk_q[i] <= reset_trunk_q[i-1];
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_delay_q[0] <= reset_trunk_q[TRUNK-1];
    for (int i = 1; i < LANE_DELAY; i++) begin
      reset_delay_q[i] <= reset_delay_q[i-1];
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_west_q[0] <= reset_delay_q[LANE_DELAY-1];
    for (int i = 1; i < BRANCH; i++) begin
      reset_west_q[i] <= reset_west_q[i-1];
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_east_q[0] <= reset_delay_q[LANE_DELAY-1];
    for (int i = 1; i < BRANCH; i++) begin
      reset_east_q[i] <= reset_east_q[i-1];
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_centre_q[0] <= reset_trunk_q[TRUNK-1];
    for (int i = 1; i <= BRANCH; i++) begin
      reset_centre_q[i] <= reset_centre_q[i-1];
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_top_q[0] <= reset_n;
    for (int i = 1; i <= TRUNK + BRANCH; i++) begin
      reset_top_q[i] <= reset_top_q[i-1];
    end
  end

  assign top_rst_n = reset_top_q[TRUNK+BRANCH];
  assign centre_rst_n = reset_centre_q[BRANCH];

  // lane taps
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    if (lane < LANES / 2) begin : g_west
      assign lane_rst_n[lane] = reset_west_q[BRANCH-1];
      assign bc_valid[lane] = west_valid_q[BRANCH-1];
      assign bc_kind[lane] = west_beat_q[BRANCH-1][58:56];
      assign bc_data[lane] = {8'd0, west_beat_q[BRANCH-1][55:0]};
      assign bc_noise_valid[lane] = west_noise_valid_q[BRANCH-1];
      assign bc_noise[lane] = {1'b0, west_noise_q[BRANCH-1]};
      assign bc_hold[lane] = hold_west_q[BRANCH-1];
    end else begin : g_east
      assign lane_rst_n[lane] = reset_east_q[BRANCH-1];
      assign bc_valid[lane] = east_valid_q[BRANCH-1];
      assign bc_kind[lane] = east_beat_q[BRANCH-1][58:56];
      assign bc_data[lane] = {8'd0, east_beat_q[BRANCH-1][55:0]};
      assign bc_noise_valid[lane] = east_noise_valid_q[BRANCH-1];
      assign bc_noise[lane] = {1'b0, east_noise_q[BRANCH-1]};
      assign bc_hold[lane] = hold_east_q[BRANCH-1];
    end
  end

endmodule
