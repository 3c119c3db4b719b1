// Memory wrappers against the read delivery rule of the pipeline
`timescale 1ns/1ps

module eca_sram_tb #(
  parameter int PORTS = 1,
  parameter bit HOLD = 1'b1,
  parameter int READ_BITS = 32,
  parameter int SEED = 1,
  parameter int RANDOM_EDGES = 4000
);

  localparam int PERIOD_NS = 10;
  localparam int WORDS = 512;
  localparam int ADDRESS_BITS = $clog2(WORDS);
  localparam int WATCHDOG_NS = 1_000_000;
  localparam int CHECK_BITS = PORTS == 1 ? 64 : READ_BITS;
  localparam logic [63:0] WORD_MASK = PORTS == 1 ? '1 : 64'hffff_ffff;
  localparam logic [63:0] CHECK_MASK = CHECK_BITS == 64 ? '1 : (64'd1 << CHECK_BITS) - 64'd1;

  // The direct bank has take tied low, so every one of its edges counts as advancing.
  localparam bit EVERY_EDGE = PORTS == 1 && !HOLD;
  localparam bit STALL_WRITES = PORTS == 2 || EVERY_EDGE;

  // clock and stimulus
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        take = 1'b0;
  logic        read = 1'b0;
  logic        write = 1'b0;
  logic [ADDRESS_BITS-1:0] read_address = '0;
  logic [ADDRESS_BITS-1:0] write_address = '0;
  logic [63:0] write_data = '0;
  logic [63:0] write_mask = '0;
  logic [63:0] read_data;

  always #(PERIOD_NS / 2) clk = ~clk;

  // unit under test
  if (PORTS == 1) begin : g_one_port
    logic [63:0] data;

    eca_sram_1p #(.HOLD(HOLD)) dut (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (1'b0),
      .take       (EVERY_EDGE ? 1'b0 : take),
      .read       (read),
      .write      (write),
      .address    (read ? read_address : write_address),
      .write_data (write_data),
      .write_mask (write_mask),
      .read_data  (data)
    );

    assign read_data = data;
  end else begin : g_two_port
    logic [READ_BITS-1:0] data;

    eca_sram_2p #(.READ_BITS(READ_BITS)) dut (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (1'b0),
      .take          (take),
      .read          (read),
      .read_address  (read_address),
      .read_data     (data),
      .write         (write),
      .write_address (write_address),
      .write_data    (write_data[31:0])
    );

    assign read_data = 64'(data);
  end

  // reference memory and delivery
  logic [63:0] memory [WORDS];
  logic [63:0] outstanding = '0;
  logic        outstanding_valid = 1'b0;
  logic [63:0] expected = '0;
  logic        expected_valid = 1'b0;
  int          edges = 0;
  int          checks = 0;
  int          failures = 0;
  string       section = "reset";

  task automatic complain(input string kind, input string message);
    failures++;
    if (failures <= 10) $display("%s edge %0d in %s: %s", kind, edges, section, message);
  endtask

  always @(posedge clk) begin
    logic [63:0] mask;
    if (rst_n) begin
      edges++;

      if (PORTS == 1 && read && write) complain("RULE", "read and write at one edge");
      if (PORTS == 1 && HOLD && (read || write) && !take) complain("RULE", "access at a stall edge");
      if (PORTS == 2 && read && !take) complain("RULE", "read at a stall edge");
      if (PORTS == 2 && read && write && read_address == write_address)
        complain("RULE", "read and write of one address at one edge");

      if (EVERY_EDGE || take) begin
        if (outstanding_valid) begin
          expected = outstanding;
          expected_valid = 1'b1;
        end
        outstanding_valid = read;
        if (read) outstanding = memory[read_address];
      end

      // the two-port wrapper has no write mask
      if (write) begin
        mask = PORTS == 1 ? write_mask : '1;
        memory[write_address] = ((memory[write_address] & ~mask) | (write_data & mask)) & WORD_MASK;
      end
    end
  end

  // read_data is registered, so one look between edges covers the cycle
  always @(negedge clk) begin
    if (rst_n && expected_valid) begin
      checks++;
      if ((read_data & CHECK_MASK) !== (expected & CHECK_MASK)) begin
        complain("MISMATCH", $sformatf("expected %h, got %h", expected[CHECK_BITS-1:0], read_data[CHECK_BITS-1:0]));
      end
    end
  end

  // sections
  int section_checks;
  int section_failures;

  task automatic open_section(input string name);
    section = name;
    section_checks = checks;
    section_failures = failures;
  endtask

  task automatic close_section();
    int count;
    count = checks - section_checks;
    $display("section %s: %0d checks, %0d failed", section, count, failures - section_failures);
    if (count == 0) complain("EMPTY", "no checks");
  endtask

  // One edge: inputs change at the falling edge and are sampled at the next rising one. Fields
  // that are not in use carry noise, so that a wrapper relying on them is caught.
  task automatic cycle(input bit advance, input bit do_read, input int read_at,
                       input bit do_write, input int write_at,
                       input logic [63:0] data, input logic [63:0] mask);
    take = advance;
    read = do_read;
    write = do_write;
    read_address = do_read ? ADDRESS_BITS'(read_at) : ADDRESS_BITS'($urandom);
    write_address = do_write ? ADDRESS_BITS'(write_at) : ADDRESS_BITS'($urandom);
    write_data = do_write ? data : {$urandom, $urandom};
    write_mask = do_write ? mask : {$urandom, $urandom};
    @(negedge clk);
  endtask

  task automatic stall(input int count);
    repeat (count) cycle(1'b0, 1'b0, 0, 1'b0, 0, '0, '0);
  endtask

  task automatic bubble(input int count = 1);
    repeat (count) cycle(1'b1, 1'b0, 0, 1'b0, 0, '0, '0);
  endtask

  task automatic read_word(input int address);
    cycle(1'b1, 1'b1, address, 1'b0, 0, '0, '0);
  endtask

  task automatic write_word(input bit advance, input int address, input logic [63:0] mask = '1);
    cycle(advance, 1'b0, 0, 1'b1, address, fresh(), mask);
  endtask

  function automatic logic [63:0] fresh();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [63:0] lane_mask();
    logic [63:0] mask;
    for (int lane = 0; lane < 8; lane++) mask[8 * lane +: 8] = {8{$urandom_range(1) == 1}};
    return mask;
  endfunction

  function automatic logic [63:0] partial_mask();
    logic [63:0] mask;
    do mask = $urandom_range(1) == 1 ? fresh() : lane_mask(); while (mask == '0 || mask == '1);
    return mask;
  endfunction

  // two reads, then a stall at every offset and length
  task automatic sweep();
    int base;
    base = 0;
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int offset = -1; offset <= 4; offset++) begin
        for (int length = 1; length <= 5; length++) begin
          if (pattern == 1) bubble();
          for (int step = 0; step < 8; step++) begin
            if (step == offset + 1) stall(length);
            if (pattern == 0 || step < 2 || step > offset) read_word(base + step);
            else bubble();
          end
          bubble(2);
          base = (base + 8) % WORDS;
        end
      end
    end
  endtask

  // stalls longer than a line
  task automatic long_stall();
    for (int round = 0; round < 2; round++) begin
      read_word(10 + round);
      read_word(20 + round);
      for (int edge_count = 0; edge_count < 320; edge_count++) begin
        if (STALL_WRITES && edge_count == 100) cycle(1'b0, 1'b0, 0, 1'b1, 10 + round, fresh(), '1);
        else if (STALL_WRITES && edge_count == 200) cycle(1'b0, 1'b0, 0, 1'b1, 20 + round, fresh(), '1);
        else stall(1);
      end
      if (round == 0) begin
        read_word(30);
      end else begin
        bubble();
        stall(305);
      end
      bubble();
      read_word(10 + round);
      read_word(20 + round);
      bubble(2);
    end
  endtask

  // writes while a word is in flight
  task automatic write_cases();
    for (int gap = 0; gap <= 3; gap++) begin
      for (int kind = 0; kind < 4; kind++) begin
        int first;
        int second;
        int target;
        logic [63:0] mask;
        first = 40 + 2 * kind;
        second = first + 1;
        target = kind[1] ? second : first;
        mask = kind[0] ? partial_mask() : '1;

        // write at the edge that loads the word
        read_word(first);
        stall(gap);
        write_word(1'b1, target, mask);
        stall(gap);
        read_word(target);
        stall(gap);
        bubble(2);

        // two reads in flight, write at the second one's loading edge
        read_word(first);
        read_word(second);
        stall(gap);
        write_word(1'b1, target, mask);
        stall(gap);
        read_word(first);
        read_word(second);
        stall(gap);
        bubble(2);

        // write at the edge that uses the word
        read_word(first);
        stall(gap);
        bubble();
        stall(gap);
        write_word(1'b1, target, partial_mask());
        read_word(target);
        bubble(2);

        // the direct bank also takes writes at edges without take
        if (STALL_WRITES) begin
          read_word(first);
          write_word(1'b0, target, mask);
          stall(gap);
          write_word(1'b0, target, partial_mask());
          read_word(target);
          stall(gap);
          bubble(2);
        end
      end
    end
  endtask

  // write-back and read after write
  task automatic writeback_cases();
    for (int length = 1; length <= 4; length++) begin
      for (int position = 0; position < length; position++) begin
        read_word(60);
        for (int edge_count = 0; edge_count < length; edge_count++) begin
          if (edge_count == position) write_word(1'b0, 60);
          else stall(1);
        end
        cycle(1'b1, 1'b1, 61, 1'b1, 60, fresh(), '1);
        read_word(60);
        bubble(2);
      end

      // read, stall, write-back with the next read, then read again
      read_word(62);
      stall(length);
      cycle(1'b1, 1'b1, 63, 1'b0, 0, '0, '0);
      cycle(1'b1, 1'b1, 64, 1'b1, 62, fresh(), '1);
      read_word(62);
      stall(length);
      bubble(2);

      // a read of the address written at the edge before
      write_word(1'b0, 65);
      read_word(65);
      write_word(1'b1, 66);
      read_word(66);
      stall(length);
      cycle(1'b1, 1'b1, 65, 1'b1, 66, fresh(), '1);
      read_word(66);
      bubble(2);

      // write-backs during a stall with two words outstanding
      read_word(67);
      read_word(68);
      for (int edge_count = 0; edge_count < length; edge_count++) begin
        cycle(1'b0, 1'b0, 0, 1'b1, 67 + edge_count % 2, fresh(), '1);
      end
      bubble();
      read_word(67);
      read_word(68);
      bubble(2);
    end
  endtask

  // random reads, writes, stalls and bubbles, mostly on eight addresses
  task automatic random_run(input int count);
    int stall_left;
    stall_left = 0;
    for (int n = 0; n < count; n++) begin
      bit advance;
      bit do_read;
      bit do_write;
      int read_at;
      int write_at;
      int pick;
      logic [63:0] mask;

      advance = stall_left == 0;
      if (stall_left > 0) stall_left--;
      else if ($urandom_range(99) < 12)
        stall_left = $urandom_range(9) == 0 ? $urandom_range(60, 20) : $urandom_range(6, 1);

      read_at = $urandom_range(9) < 8 ? $urandom_range(7) : $urandom_range(WORDS - 1);
      write_at = $urandom_range(9) < 8 ? $urandom_range(7) : $urandom_range(WORDS - 1);
      pick = $urandom_range(99);
      case ($urandom_range(4))
        0, 1: mask = '1;
        2: mask = lane_mask();
        default: mask = {$urandom, $urandom};
      endcase

      if (PORTS == 1) begin
        do_read = (advance || EVERY_EDGE) && pick < 45;
        do_write = (advance || EVERY_EDGE) && pick >= 45 && pick < 75;
      end else begin
        do_read = advance && pick < 55;
        do_write = $urandom_range(99) < (advance ? 35 : 25);
        if (do_read && do_write && read_at == write_at) write_at = (write_at + 1) % WORDS;
      end

      cycle(advance, do_read, read_at, do_write, write_at, fresh(), mask);
    end
    bubble(2);
  endtask

  // watchdog
  initial begin
    #(WATCHDOG_NS * 1ns);
    $display("watchdog: no end after %0d ns", WATCHDOG_NS);
    $error("watchdog");
    $display("WRAPPER FAIL");
    $finish;
  end

  initial begin
    void'($urandom(SEED));
    if (PORTS == 1) $display("eca_sram_1p HOLD=%0d, seed %0d", HOLD, SEED);
    else $display("eca_sram_2p READ_BITS=%0d, seed %0d", READ_BITS, SEED);

    // reset
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // every word written once, so the memory is known
    section = "fill";
    for (int address = 0; address < WORDS; address++) begin
      cycle(1'b1, 1'b0, 0, 1'b1, address, (fresh() << ADDRESS_BITS) | 64'(address), '1);
    end
    bubble(2);

    open_section("sweep");
    sweep();
    close_section();

    open_section("long");
    long_stall();
    close_section();

    if (PORTS == 1) begin
      open_section("writes");
      write_cases();
      close_section();
    end else begin
      open_section("writeback");
      writeback_cases();
      close_section();
    end

    open_section("random");
    random_run(RANDOM_EDGES);
    close_section();

    $display("total %0d checks over %0d edges, %0d failed", checks, edges, failures);
    if (failures == 0) begin
      $display("WRAPPER PASS");
    end else begin
      $error("%0d failures", failures);
      $display("WRAPPER FAIL");
    end
    $finish;
  end

endmodule
