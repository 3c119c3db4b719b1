// Resets between clock edges while the calibration and mixing tables are read and written
`timescale 1ns/1ps

`ifndef TABLE_RESET_TOP
`define TABLE_RESET_TOP hussar_eca
`endif

module table_reset_tb;
  import eca_pkg::*;

  parameter int RESETS = 200;

  // A run that hit the tables fewer times than this fails, however many resets it was given.
  localparam int MINIMUM_RESETS = 200;

  localparam int TABLE_TARGETS = 8;
  localparam int WRITE_SPACING = 32;
  localparam int AIM_EDGES = 8 * LINE_SAMPLES;
  localparam logic [15:0] STAGES = 16'(1 << CONTROL_CALIBRATION | 1 << CONTROL_MIXING);

  // accesses that the resets are aimed at, in turn
  localparam int CALIBRATION_READ = 0;
  localparam int CALIBRATION_WRITE = 1;
  localparam int MIXING_READ = 2;
  localparam int MIXING_WRITE = 3;
  localparam int AIMS = 4;

  // Clock
  logic clk = 1'b0;
  real period_ns = 7.14;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Design under test
  logic        rst_n = 1'b1;
  logic        in_valid = 1'b0;
  logic [33:0] in_data = '0;
  logic        in_ready;
  logic        out_valid;
  logic [33:0] out_data;
  logic        err_frame;
  logic [7:0]  scan_out;

  `TABLE_RESET_TOP dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (1'b1),
    .err_frame (err_frame),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  task automatic fail(input string message);
    $display("[%0t] TABLE RESET FAIL %s", $realtime, message);
    $error("table_reset: %s", message);
    $finish;
  endtask

  // Beats

  // Index bit 8, which only the 512-sample part has, goes to beat bit 19.
  function automatic logic [33:0] config_beat(input int target, input int index,
                                              input logic [15:0] value);
    logic [8:0] bits;
    bits = 9'(index);
    return {BEAT_CONFIG, 4'(target), bits[7:0], bits[8], 3'b000, value};
  endfunction

  function automatic logic [15:0] table_value(input int target, input int channel);
    return 16'(target * 7919 + channel * 613 + 16384);
  endfunction

  // Input stream: the tables once, then after every reset the stage enables and full lines
  // with a table write every WRITE_SPACING samples, each writing back the value of the fill.
  int   filling = 0;
  logic filled = 1'b0;
  logic control_sent = 1'b0;
  int   line = 0;
  int   sample = -1;
  logic write_sent = 1'b0;
  int   writes = 0;

  task automatic restart_stream();
    control_sent = 1'b0;
    line = 0;
    sample = -1;
    write_sent = 1'b0;
  endtask

  task automatic offer();
    int target;
    int channel;
    if (!filled) begin
      target = filling / LINE_SAMPLES;
      channel = filling % LINE_SAMPLES;
      in_data = config_beat(target, channel, table_value(target, channel));
      filling++;
      filled = filling == TABLE_TARGETS * LINE_SAMPLES;
    end else if (!control_sent) begin
      in_data = config_beat(TARGET_CONTROL, 0, STAGES);
      control_sent = 1'b1;
    end else if (sample < 0) begin
      in_data = {BEAT_HEADER, 16'(line), 16'h0000};
      sample = 0;
    end else if (sample % WRITE_SPACING == WRITE_SPACING / 2 && !write_sent) begin
      target = writes % TABLE_TARGETS;
      channel = $urandom_range(LINE_SAMPLES - 1, 0);
      in_data = config_beat(target, channel, table_value(target, channel));
      writes++;
      write_sent = 1'b1;
    end else begin
      in_data = {BEAT_SAMPLE, 32'($urandom())};
      sample++;
      write_sent = 1'b0;
      if (sample == LINE_SAMPLES) begin
        sample = -1;
        line++;
      end
    end
    in_valid = 1'b1;
  endtask

  // in_ready comes from a flop, so its level at the falling edge decides the next transfer.
  always @(negedge clk) begin
    in_valid = 1'b0;
    if (!rst_n) restart_stream();
    else if (in_ready === 1'b1) offer();
  end

  // Resets

  int resets = 0;
  int calibration_reads = 0;
  int calibration_writes = 0;
  int mixing_reads = 0;
  int mixing_writes = 0;

  function automatic logic in_flight(input int aim);
    case (aim)
      CALIBRATION_READ:  return dut.u_front.u_calibration.u_table_pins.read_enable === 1'b1;
      CALIBRATION_WRITE: return dut.u_front.u_calibration.u_table_pins.write_enable === 1'b1;
      MIXING_READ:       return dut.u_front.u_mixing.u_table_pins.read_enable === 1'b1;
      default:           return dut.u_front.u_mixing.u_table_pins.write_enable === 1'b1;
    endcase
  endfunction

  // somewhere between 3 % and 97 % of the cycle, never at an edge
  task automatic wait_phase();
    #(real'($urandom_range(970, 30)) / 1000.0 * period_ns);
  endtask

  // rst_n falls in a cycle that has the aimed access, stays low for two to four rising edges and
  // rises between two edges.
  task automatic reset_during(input int aim);
    int edges;
    edges = 0;
    forever begin
      @(posedge clk);
      wait_phase();
      if (in_flight(aim)) break;
      edges++;
      if (edges > AIM_EDGES) fail($sformatf("no access of kind %0d in %0d edges", aim, AIM_EDGES));
    end
    // counted before rst_n falls, while the pins still show the access
    calibration_reads += in_flight(CALIBRATION_READ);
    calibration_writes += in_flight(CALIBRATION_WRITE);
    mixing_reads += in_flight(MIXING_READ);
    mixing_writes += in_flight(MIXING_WRITE);
    rst_n = 1'b0;
    resets++;
    repeat ($urandom_range(4, 2)) @(posedge clk);
    wait_phase();
    rst_n = 1'b1;
  endtask

  task automatic finish_run();
    int changes [2];
    int violations [2];
    changes[0] = dut.u_front.u_calibration.u_table_pins.changes;
    changes[1] = dut.u_front.u_mixing.u_table_pins.changes;
    violations[0] = dut.u_front.u_calibration.u_table_pins.violations;
    violations[1] = dut.u_front.u_mixing.u_table_pins.violations;
    $display("table_reset: %0d resets, in flight at a reset: u_cal_ram %0d reads %0d writes, %s",
             resets, calibration_reads, calibration_writes,
             $sformatf("u_mix_ram %0d reads %0d writes", mixing_reads, mixing_writes));
    $display("table_reset: pin changes u_cal_ram %0d, u_mix_ram %0d, off the rising edges of clk %0d and %0d",
             changes[0], changes[1], violations[0], violations[1]);
    if (violations[0] + violations[1] > 0)
      fail($sformatf("%0d table pin changes off the rising edges of clk", violations[0] + violations[1]));
    if (resets < MINIMUM_RESETS
        || calibration_reads < MINIMUM_RESETS / AIMS || calibration_writes < MINIMUM_RESETS / AIMS
        || mixing_reads < MINIMUM_RESETS / AIMS || mixing_writes < MINIMUM_RESETS / AIMS)
      fail($sformatf("too few resets in table accesses, %0d in all and %0d of each kind needed",
                     MINIMUM_RESETS, MINIMUM_RESETS / AIMS));
    if (changes[0] < MINIMUM_RESETS || changes[1] < MINIMUM_RESETS)
      fail($sformatf("fewer than %0d pin changes of a table memory", MINIMUM_RESETS));
    $display("TABLE RESET PASS");
    $finish;
  endtask

  // A falling rst_n before the first edge clears the flops that start at random values.
  initial begin
    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    wait_phase();
    rst_n = 1'b1;
    wait (filled);
    repeat (2 * LINE_SAMPLES) @(posedge clk);
    for (int number = 0; number < RESETS; number++) begin
      repeat ($urandom_range(LINE_SAMPLES + LINE_SAMPLES / 2, 0)) @(posedge clk);
      reset_during(number % AIMS);
    end

    // the last falling edge judges every change before it
    repeat (LINE_SAMPLES) @(posedge clk);
    @(negedge clk);
    #(period_ns / 4.0);
    finish_run();
  end

endmodule
