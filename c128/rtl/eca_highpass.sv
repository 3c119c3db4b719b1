// Axial high-pass with one 24-bit state for each position and component.
// The state of a sample is read while the sample sits in the stream registers,
// the difference e is formed two stages later and the output one stage after
// that. The new state is summed beside the output stage and written back one
// stage later. Items other than samples pass unchanged, and the high-pass fields
// of the control register are taken from echoes at the stage that uses them.
module eca_highpass (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,

  input  logic        in_valid,
  input  logic [33:0] in_beat,
  input  logic [eca_pkg::POSITION_BITS-1:0] in_position,

  output logic        out_valid,
  output logic [33:0] out_beat,
  output logic [eca_pkg::POSITION_BITS-1:0] out_position
);

  logic        stage_valid [1:3];
  logic [33:0] stage_beat [1:3];
  logic [eca_pkg::POSITION_BITS-1:0] stage_position [1:3];

  logic        state_read;
  logic        state_write;
  logic [23:0] ram_state [2];
  logic [24:0] difference [2];
  logic [24:0] stage_diff [2];
  logic [23:0] state_old [2];
  logic [24:0] step_next [2];
  logic [23:0] base_next [2];
  logic [24:0] step [2];
  logic [23:0] base [2];
  logic [23:0] state_next [2];
  logic [15:0] filtered [2];
  logic        write_valid;
  logic [eca_pkg::POSITION_BITS-1:0] write_position;

  logic        stage_clk;
  logic        sample_in;
  logic        sample_late;
  logic        header_late;
  logic        control_late;
  logic [1:0]  line_count;
  logic        first_line;
  logic        enable;
  logic [3:0]  shift;

  // slot kinds
  assign sample_in = in_valid & (in_beat[33:32] == eca_pkg::BEAT_SAMPLE);
  assign sample_late = stage_valid[3] & (stage_beat[3][33:32] == eca_pkg::BEAT_SAMPLE);
  assign header_late = stage_valid[3] & (stage_beat[3][33:32] == eca_pkg::BEAT_HEADER);
  assign control_late = stage_valid[3] & (stage_beat[3][33:32] == eca_pkg::BEAT_CONFIG)
                      & (stage_beat[3][31:28] == eca_pkg::TARGET_CONTROL);

  // state memories
  assign state_read = advance & sample_in;
  assign state_write = advance & write_valid;

  eca_sram_2p #(
    .READ_BITS (24)
  ) u_hp_i_ram (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .take          (advance),
    .read          (state_read),
    .read_address  (in_position),
    .read_data     (ram_state[0]),
    .write         (state_write),
    .write_address (write_position),
    .write_data    ({8'd0, state_next[0]})
  );

  eca_sram_2p #(
    .READ_BITS (24)
  ) u_hp_q_ram (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .take          (advance),
    .read          (state_read),
    .read_address  (in_position),
    .read_data     (ram_state[1]),
    .write         (state_write),
    .write_address (write_position),
    .write_data    ({8'd0, state_next[1]})
  );

  // control state
  assign first_line = line_count == 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid[1] <= 1'b0;
      stage_valid[2] <= 1'b0;
      stage_valid[3] <= 1'b0;
      out_valid <= 1'b0;
      write_valid <= 1'b0;
      line_count <= 2'd0;
      enable <= 1'b0;
      shift <= 4'd0;
    end else if (advance) begin
      stage_valid[1] <= in_valid;
      stage_valid[2] <= stage_valid[1];
      stage_valid[3] <= stage_valid[2];
      out_valid <= stage_valid[3];
      write_valid <= out_valid & (out_beat[33:32] == eca_pkg::BEAT_SAMPLE);
      if (header_late && line_count != 2'd2) begin
        line_count <= line_count + 2'd1;
      end
      if (control_late) begin
        enable <= stage_beat[3][eca_pkg::CONTROL_HIGHPASS];
        shift <= stage_beat[3][eca_pkg::CONTROL_SHIFT_HIGH:eca_pkg::CONTROL_SHIFT_LOW];
      end
    end
  end

  // difference, output and update, per component
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [15:0] value;
    logic signed [15:0] value_late;
    logic        borrow;
    logic [16:0] difference_high;
    logic        round_up;
    logic [16:0] rounded;
    logic signed [24:0] shifted;

    assign value = stage_beat[2][16*part+:16];
    assign value_late = stage_beat[3][16*part+:16];

    // e = z*2^8 - s
    assign borrow = ram_state[part][7:0] != 8'd0;
    assign difference_high = {value[15], value} - {ram_state[part][23], ram_state[part][23:8]} - {16'd0, borrow};
    assign difference[part] = {difference_high, 8'd0 - ram_state[part][7:0]};

    // h = sat(rnd(e, 8))
    assign round_up = stage_diff[part][7] & (~stage_diff[part][24] | (stage_diff[part][6:0] != 7'd0));
    assign rounded = stage_diff[part][24:8] + {16'd0, round_up};

    always_comb begin
      if (rounded[16] == rounded[15]) begin
        filtered[part] = rounded[15:0];
      end else if (rounded[16]) begin
        filtered[part] = 16'h8000;
      end else begin
        filtered[part] = 16'h7fff;
      end
    end

    // First line adds z*2^8 to zero.
    assign shifted = $signed(stage_diff[part]) >>> shift;
    assign step_next[part] = first_line ? {value_late[15], value_late, 8'd0} : shifted;
    assign base_next[part] = first_line ? 24'd0 : state_old[part];
  end

  // pipeline registers
  eca_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_beat[1] <= in_beat;
    stage_position[1] <= in_position;
    stage_beat[2] <= stage_beat[1];
    stage_position[2] <= stage_position[1];
    stage_beat[3] <= stage_beat[2];
    stage_position[3] <= stage_position[2];
    out_position <= stage_position[3];
    write_position <= out_position;
    for (int part = 0; part < 2; part++) begin
      stage_diff[part] <= difference[part];
      state_old[part] <= ram_state[part];
      step[part] <= step_next[part];
      base[part] <= base_next[part];
      state_next[part] <= 24'({base[part][23], base[part]} + step[part]);
    end
    if (!sample_late) begin
      out_beat <= stage_beat[3];
    end else if (!enable) begin
      out_beat <= stage_beat[3];
    end else if (first_line) begin
      out_beat <= {eca_pkg::BEAT_SAMPLE, 32'd0};
    end else begin
      out_beat <= {eca_pkg::BEAT_SAMPLE, filtered[1], filtered[0]};
    end
  end

endmodule
