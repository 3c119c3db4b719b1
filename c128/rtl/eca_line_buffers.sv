// Line buffers of banks 1 to 3 and their access schedule.
// Three high-pass lines rotate through slot 0 of the banks, the newest being written
// while the two before it are read for the vertical sum, and two baselined lines
// alternate through slot 1 of banks 1 and 2. A pair toggle gives the high-pass streams
// one cycle of each pair and the baselined streams the other. Each stream issues its
// access in the cycle of its pair that has its phase, and a word read one cycle early
// waits in a holding register, so every stream delivers at a fixed stage.
module eca_line_buffers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,

  // stream registers
  input  logic        lead_header,
  input  logic        lead_sample,
  input  logic [eca_pkg::POSITION_BITS-1:0] lead_position,

  // high-pass output stage
  input  logic        high_header,
  input  logic        high_sample,
  input  logic [eca_pkg::POSITION_BITS-1:0] high_position,
  input  logic [31:0] high_data,
  output logic [31:0] high_now,
  output logic [31:0] high_prev,

  // baselined stages, four stages apart
  input  logic        base_lead_header,
  input  logic        base_lead_sample,
  input  logic        base_header,
  input  logic        base_sample,
  input  logic [31:0] base_data,
  output logic [31:0] base_prev
);

  localparam int POSITION_BITS = eca_pkg::POSITION_BITS;
  localparam int WORD_BITS = eca_pkg::WORD_BITS;
  localparam logic [POSITION_BITS-1:0] LAST_POSITION = POSITION_BITS'(eca_pkg::LINE_SAMPLES - 1);

  typedef struct packed {
    logic       early;
    logic       cached;
    logic       index;
    logic [1:0] now_bank;
    logic       zero;
  } high_read_t;

  typedef struct packed {
    logic early;
    logic cached;
    logic index;
    logic bank;
    logic zero;
  } base_read_t;

  // pair toggle, 0 for high-pass
  logic        pair_phase;

  // line rotation and counts
  logic [1:0]  lead_bank;
  logic [1:0]  lead_bank_next;
  logic [1:0]  lead_count;
  logic [1:0]  lead_count_next;
  logic [1:0]  high_bank;
  logic        base_lead_bank;
  logic        base_lead_bank_next;
  logic [1:0]  base_lead_count;
  logic [1:0]  base_lead_count_next;
  logic        base_bank;
  logic [POSITION_BITS-1:0] base_lead_position;
  logic [POSITION_BITS-1:0] base_position;

  // next slot of the reading stages
  logic        lead_next_sample;
  logic [WORD_BITS-1:0] lead_next_word;
  logic        base_lead_next_sample;
  logic [WORD_BITS-1:0] base_lead_next_word;

  // accesses of the coming cycle
  logic        read_high_go;
  logic        write_high_go;
  logic        read_base_go;
  logic        write_base_go;
  high_read_t  read_high_next;
  base_read_t  read_base_next;
  logic [2:0]  hit_write_high;
  logic [2:0]  hit_read_now;
  logic [2:0]  hit_read_prev;
  logic [2:0]  hit_write_base;
  logic [2:0]  hit_read_base;
  logic [2:0]  bank_read_next;
  logic [2:0]  bank_write_next;
  logic [POSITION_BITS-1:0] bank_address_next [3];

  // bank commands
  logic [2:0]  bank_read;
  logic [2:0]  bank_write;
  logic [POSITION_BITS-1:0] bank_address [2];
  logic [WORD_BITS-1:0] spare_bank_address;
  logic        write_high_from_data;
  logic        write_base_from_data;
  logic [1:0]  high_cache_write;
  logic [1:0]  base_cache_write;

  // write words
  logic [31:0] high_low;
  logic [31:0] high_hold;
  logic [31:0] base_low;
  logic [31:0] base_hold;
  logic [63:0] high_word;
  logic [63:0] base_word;
  logic [63:0] write_word;

  // read words
  logic [63:0] bank_data [3];
  logic        read_high_valid [3];
  high_read_t  read_high [3];
  logic        read_base_valid [3];
  base_read_t  read_base [3];
  logic        high_after_valid [2];
  logic        high_after_early;
  logic        base_after_valid [2];
  logic        base_after_early;
  logic [63:0] high_now_word;
  logic [63:0] high_prev_word;
  logic [63:0] base_prev_word;
  logic [31:0] now_low;
  logic [31:0] now_high;
  logic [31:0] prev_low;
  logic [31:0] prev_high;
  logic [31:0] base_prev_low;
  logic [31:0] base_prev_high;
  logic        high_load_direct;
  logic        high_load_low;
  logic        high_load;
  logic        base_load_direct;
  logic        base_load_low;
  logic        base_load;

  logic        command_clk;
  logic        high_low_clk;
  logic        high_hold_clk;
  logic        base_low_clk;
  logic        base_hold_clk;
  logic [1:0]  high_cache_clk;
  logic [1:0]  base_cache_clk;
  logic        high_arrive_clk;
  logic        base_arrive_clk;
  logic        high_load_clk;
  logic        base_load_clk;

  function automatic logic [1:0] bank_after(logic [1:0] bank);
    return (bank == 2'd2) ? 2'd0 : bank + 2'd1;
  endfunction

  function automatic logic [1:0] bank_before(logic [1:0] bank);
    return (bank == 2'd0) ? 2'd2 : bank - 2'd1;
  endfunction

  function automatic logic [1:0] count_after(logic [1:0] count);
    return (count == 2'd3) ? count : count + 2'd1;
  endfunction

  // next slot of each reader
  assign lead_next_sample = lead_header | (lead_sample & (lead_position != LAST_POSITION));
  assign lead_next_word = lead_header ? '0 : lead_position[POSITION_BITS-1:1] + WORD_BITS'(lead_position[0]);
  assign lead_bank_next = lead_header ? bank_after(lead_bank) : lead_bank;
  assign lead_count_next = lead_header ? count_after(lead_count) : lead_count;

  assign base_lead_next_sample = base_lead_header
                               | (base_lead_sample & (base_lead_position != LAST_POSITION));
  assign base_lead_next_word = base_lead_header ? '0
                             : base_lead_position[POSITION_BITS-1:1] + WORD_BITS'(base_lead_position[0]);
  assign base_lead_bank_next = base_lead_header ? ~base_lead_bank : base_lead_bank;
  assign base_lead_count_next = base_lead_header ? count_after(base_lead_count) : base_lead_count;

  // The first two words of the line just written are read from a copy, because
  // the tail of that line is still being written into the same bank.
  assign read_high_go = pair_phase & lead_next_sample;
  assign read_high_next.early = lead_header | lead_position[0];
  assign read_high_next.cached = lead_next_word[WORD_BITS-1:1] == '0;
  assign read_high_next.index = lead_next_word[0];
  assign read_high_next.now_bank = bank_before(lead_bank_next);
  assign read_high_next.zero = lead_count_next == 2'd2;

  assign write_high_go = pair_phase & high_sample;

  assign read_base_go = ~pair_phase & base_lead_next_sample;
  assign read_base_next.early = base_lead_header | base_lead_position[0];
  assign read_base_next.cached = base_lead_next_word[WORD_BITS-1:1] == '0;
  assign read_base_next.index = base_lead_next_word[0];
  assign read_base_next.bank = base_lead_bank_next;
  assign read_base_next.zero = base_lead_count_next == 2'd2;

  assign write_base_go = ~pair_phase & base_sample;

  // bank commands of the coming cycle
  for (genvar bank = 0; bank < 3; bank++) begin : g_command
    assign hit_write_high[bank] = write_high_go & (high_bank == 2'(bank));
    assign hit_read_now[bank] = read_high_go & ~read_high_next.cached
                              & (read_high_next.now_bank == 2'(bank));
    assign hit_read_prev[bank] = read_high_go & (bank_after(lead_bank_next) == 2'(bank));
    if (bank < 2) begin : g_base
      assign hit_write_base[bank] = write_base_go & (base_bank == 1'(bank));
      assign hit_read_base[bank] = read_base_go & ~read_base_next.cached
                                 & (read_base_next.bank == 1'(bank));
    end else begin : g_spare
      assign hit_write_base[bank] = 1'b0;
      assign hit_read_base[bank] = 1'b0;
    end

    assign bank_read_next[bank] = hit_read_now[bank] | hit_read_prev[bank] | hit_read_base[bank];
    assign bank_write_next[bank] = hit_write_high[bank] | hit_write_base[bank];

    assign bank_address_next[bank] =
        ({POSITION_BITS{hit_write_high[bank]}} & {1'b0, high_position[POSITION_BITS-1:1]})
      | ({POSITION_BITS{hit_read_now[bank] | hit_read_prev[bank]}} & {1'b0, lead_next_word})
      | ({POSITION_BITS{hit_write_base[bank]}} & {1'b1, base_position[POSITION_BITS-1:1]})
      | ({POSITION_BITS{hit_read_base[bank]}} & {1'b1, base_lead_next_word});

    // one access per bank and cycle
    assert property (@(posedge clk) disable iff (!rst_n)
      advance |-> (2'(hit_write_high[bank]) + 2'(hit_read_now[bank]) + 2'(hit_read_prev[bank])
                   + 2'(hit_write_base[bank]) + 2'(hit_read_base[bank])) <= 2'd1);
  end

  // control state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_phase <= 1'b0;
      lead_bank <= 2'd2;
      lead_count <= 2'd0;
      high_bank <= 2'd2;
      base_lead_bank <= 1'b1;
      base_lead_count <= 2'd0;
      base_bank <= 1'b0;
      base_lead_position <= '0;
      base_position <= '0;
      bank_read <= 3'd0;
      bank_write <= 3'd0;
      high_cache_write <= 2'd0;
      base_cache_write <= 2'd0;
      for (int stage = 0; stage < 3; stage++) begin
        read_high_valid[stage] <= 1'b0;
        read_high[stage] <= '0;
        read_base_valid[stage] <= 1'b0;
        read_base[stage] <= '0;
      end
      high_after_valid[0] <= 1'b0;
      high_after_valid[1] <= 1'b0;
      high_after_early <= 1'b0;
      base_after_valid[0] <= 1'b0;
      base_after_valid[1] <= 1'b0;
      base_after_early <= 1'b0;
    end else if (advance) begin
      pair_phase <= ~pair_phase;
      lead_bank <= lead_bank_next;
      lead_count <= lead_count_next;
      if (high_header) begin
        high_bank <= bank_after(high_bank);
      end
      base_lead_bank <= base_lead_bank_next;
      base_lead_count <= base_lead_count_next;
      if (base_header) begin
        base_bank <= ~base_bank;
      end
      base_lead_position <= base_lead_header ? '0 : base_lead_position + POSITION_BITS'(1);
      base_position <= base_header ? '0 : base_position + POSITION_BITS'(1);

      bank_read <= bank_read_next;
      bank_write <= bank_write_next;
      high_cache_write[0] <= write_high_go & (high_position[POSITION_BITS-1:1] == WORD_BITS'(0));
      high_cache_write[1] <= write_high_go & (high_position[POSITION_BITS-1:1] == WORD_BITS'(1));
      base_cache_write[0] <= write_base_go & (base_position[POSITION_BITS-1:1] == WORD_BITS'(0));
      base_cache_write[1] <= write_base_go & (base_position[POSITION_BITS-1:1] == WORD_BITS'(1));

      // read issue, wait and arrival
      read_high_valid[0] <= read_high_go;
      read_high[0] <= read_high_next;
      read_base_valid[0] <= read_base_go;
      read_base[0] <= read_base_next;
      for (int stage = 1; stage < 3; stage++) begin
        read_high_valid[stage] <= read_high_valid[stage-1];
        read_high[stage] <= read_high[stage-1];
        read_base_valid[stage] <= read_base_valid[stage-1];
        read_base[stage] <= read_base[stage-1];
      end

      // samples after arrival
      high_after_valid[0] <= read_high_valid[2];
      high_after_early <= read_high[2].early;
      high_after_valid[1] <= high_after_valid[0] & high_after_early;
      base_after_valid[0] <= read_base_valid[2];
      base_after_early <= read_base[2].early;
      base_after_valid[1] <= base_after_valid[0] & base_after_early;
    end
  end

  // addresses and write selects
  eca_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    bank_address[0] <= bank_address_next[0];
    bank_address[1] <= bank_address_next[1];
    spare_bank_address <= bank_address_next[2][WORD_BITS-1:0];
  end

  // The layout copies these registers for their fanout, and a copy agrees with its source
  // from the reset on only if both are reset.
  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_high_from_data <= 1'b0;
      write_base_from_data <= 1'b0;
    end else begin
      write_high_from_data <= ~high_position[0];
      write_base_from_data <= ~base_position[0];
    end
  end

  // halves of the written words
  eca_clock_gate u_high_low_gate (
    .clk       (clk),
    .enable    (advance & high_sample & ~high_position[0]),
    .scan_en   (scan_en),
    .gated_clk (high_low_clk)
  );

  eca_clock_gate u_high_hold_gate (
    .clk       (clk),
    .enable    (advance & high_sample & high_position[0]),
    .scan_en   (scan_en),
    .gated_clk (high_hold_clk)
  );

  eca_clock_gate u_base_low_gate (
    .clk       (clk),
    .enable    (advance & base_sample & ~base_position[0]),
    .scan_en   (scan_en),
    .gated_clk (base_low_clk)
  );

  eca_clock_gate u_base_hold_gate (
    .clk       (clk),
    .enable    (advance & base_sample & base_position[0]),
    .scan_en   (scan_en),
    .gated_clk (base_hold_clk)
  );

  always_ff @(posedge high_low_clk) begin
    high_low <= high_data;
  end

  always_ff @(posedge high_hold_clk) begin
    high_hold <= high_data;
  end

  always_ff @(posedge base_low_clk) begin
    base_low <= base_data;
  end

  always_ff @(posedge base_hold_clk) begin
    base_hold <= base_data;
  end

  assign high_word = {write_high_from_data ? high_data : high_hold, high_low};
  assign base_word = {write_base_from_data ? base_data : base_hold, base_low};
  assign write_word = pair_phase ? base_word : high_word;

  // copies of words 0 and 1
  for (genvar index = 0; index < 2; index++) begin : g_cache
    eca_clock_gate u_high_cache_gate (
      .clk       (clk),
      .enable    (advance & high_cache_write[index]),
      .scan_en   (scan_en),
      .gated_clk (high_cache_clk[index])
    );

    eca_clock_gate u_base_cache_gate (
      .clk       (clk),
      .enable    (advance & base_cache_write[index]),
      .scan_en   (scan_en),
      .gated_clk (base_cache_clk[index])
    );

    logic [63:0] high_copy;
    logic [63:0] base_copy;

    always_ff @(posedge high_cache_clk[index]) begin
      high_copy <= high_word;
    end

    always_ff @(posedge base_cache_clk[index]) begin
      base_copy <= base_word;
    end
  end

  // banks
  eca_sram_1p u_lb1_ram (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .take       (advance),
    .read       (bank_read[0] & advance),
    .write      (bank_write[0] & advance),
    .address    (bank_address[0]),
    .write_data (write_word),
    .write_mask ({64{1'b1}}),
    .read_data  (bank_data[0])
  );

  eca_sram_1p u_lb2_ram (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .take       (advance),
    .read       (bank_read[1] & advance),
    .write      (bank_write[1] & advance),
    .address    (bank_address[1]),
    .write_data (write_word),
    .write_mask ({64{1'b1}}),
    .read_data  (bank_data[1])
  );

  eca_sram_1p u_lb3_ram (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .take       (advance),
    .read       (bank_read[2] & advance),
    .write      (bank_write[2] & advance),
    .address    ({1'b0, spare_bank_address}),
    .write_data (write_word),
    .write_mask ({64{1'b1}}),
    .read_data  (bank_data[2])
  );

  // words on arrival
  always_comb begin
    if (read_high[2].cached) begin
      high_now_word = read_high[2].index ? g_cache[1].high_copy : g_cache[0].high_copy;
    end else begin
      case (read_high[2].now_bank)
        2'd0: high_now_word = bank_data[0];
        2'd1: high_now_word = bank_data[1];
        default: high_now_word = bank_data[2];
      endcase
    end

    if (read_high[2].zero) begin
      high_prev_word = 64'd0;
    end else begin
      case (bank_before(read_high[2].now_bank))
        2'd0: high_prev_word = bank_data[0];
        2'd1: high_prev_word = bank_data[1];
        default: high_prev_word = bank_data[2];
      endcase
    end

    if (read_base[2].zero) begin
      base_prev_word = 64'd0;
    end else if (read_base[2].cached) begin
      base_prev_word = read_base[2].index ? g_cache[1].base_copy : g_cache[0].base_copy;
    end else begin
      base_prev_word = read_base[2].bank ? bank_data[1] : bank_data[0];
    end
  end

  // A word read a cycle early waits in the low holding register.
  assign high_load_direct = read_high_valid[2] & ~read_high[2].early;
  assign high_load_low = high_after_valid[0] & high_after_early;
  assign high_load = high_load_direct | high_after_valid[0] | high_after_valid[1];
  assign base_load_direct = read_base_valid[2] & ~read_base[2].early;
  assign base_load_low = base_after_valid[0] & base_after_early;
  assign base_load = base_load_direct | base_after_valid[0] | base_after_valid[1];

  eca_clock_gate u_high_arrive_gate (
    .clk       (clk),
    .enable    (advance & read_high_valid[2]),
    .scan_en   (scan_en),
    .gated_clk (high_arrive_clk)
  );

  eca_clock_gate u_base_arrive_gate (
    .clk       (clk),
    .enable    (advance & read_base_valid[2]),
    .scan_en   (scan_en),
    .gated_clk (base_arrive_clk)
  );

  eca_clock_gate u_high_load_gate (
    .clk       (clk),
    .enable    (advance & high_load),
    .scan_en   (scan_en),
    .gated_clk (high_load_clk)
  );

  eca_clock_gate u_base_load_gate (
    .clk       (clk),
    .enable    (advance & base_load),
    .scan_en   (scan_en),
    .gated_clk (base_load_clk)
  );

  always_ff @(posedge high_arrive_clk) begin
    now_low <= high_now_word[31:0];
    now_high <= high_now_word[63:32];
    prev_low <= high_prev_word[31:0];
    prev_high <= high_prev_word[63:32];
  end

  always_ff @(posedge base_arrive_clk) begin
    base_prev_low <= base_prev_word[31:0];
    base_prev_high <= base_prev_word[63:32];
  end

  always_ff @(posedge high_load_clk) begin
    if (high_load_direct) begin
      high_now <= high_now_word[31:0];
      high_prev <= high_prev_word[31:0];
    end else if (high_load_low) begin
      high_now <= now_low;
      high_prev <= prev_low;
    end else begin
      high_now <= now_high;
      high_prev <= prev_high;
    end
  end

  always_ff @(posedge base_load_clk) begin
    if (base_load_direct) begin
      base_prev <= base_prev_word[31:0];
    end else if (base_load_low) begin
      base_prev <= base_prev_low;
    end else begin
      base_prev <= base_prev_high;
    end
  end

  // Reads are planned a cycle ahead, so a header's samples must follow in order.
  assert property (@(posedge clk) disable iff (!rst_n)
    advance && lead_header |=> lead_sample && lead_position == '0);
  assert property (@(posedge clk) disable iff (!rst_n)
    advance && lead_sample && lead_position != LAST_POSITION
    |=> lead_sample && lead_position == $past(lead_position) + POSITION_BITS'(1));

endmodule
