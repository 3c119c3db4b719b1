// Stall coverage of one pipeline stage, by slot of its line
//
// A slot is the place of the stage's item in the stream: the line header, sample position 0 to 255
// counted from that header, or a configuration echo, which all share one slot. The stage covers a
// slot when it holds a valid item of that slot at an edge with advance low. Its registers must not
// change across such an edge, and every edge at which they do is counted.
module g166_stall_cover #(
  parameter string STAGE = "stage",
  parameter int    WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,
  input  logic             valid,
  input  logic [1:0]       kind,
  input  logic [WIDTH-1:0] state
);

  localparam int POSITIONS = eca_pkg::LINE_SAMPLES;
  localparam int HEADER_SLOT = POSITIONS;
  localparam int ECHO_SLOT = POSITIONS + 1;
  localparam int SLOTS = POSITIONS + 2;

  logic [SLOTS-1:0] stalled = '0;
  int               position = -1;
  int               unplaced = 0;
  int               changed = 0;
  logic             held = 1'b0;
  logic [WIDTH-1:0] state_before;

  function automatic string slot_name(input int slot);
    if (slot == HEADER_SLOT) return "header";
    if (slot == ECHO_SLOT) return "echo";
    return $sformatf("sample%0d", slot);
  endfunction

  // -1 for a sample outside a line or a reserved beat
  function automatic int slot_now();
    if (kind == eca_pkg::BEAT_HEADER) return HEADER_SLOT;
    if (kind == eca_pkg::BEAT_CONFIG) return ECHO_SLOT;
    if (kind == eca_pkg::BEAT_SAMPLE && position >= 0 && position < POSITIONS) return position;
    return -1;
  endfunction

  // stalls by slot
  always @(posedge clk) begin
    if (!rst_n) begin
      position <= -1;
    end else if (valid) begin
      if (slot_now() < 0) begin
        unplaced <= unplaced + 1;
      end else if (!advance) begin
        stalled[slot_now()] <= 1'b1;
      end
      if (advance && kind == eca_pkg::BEAT_HEADER) begin
        position <= 0;
      end else if (advance && kind == eca_pkg::BEAT_SAMPLE && position >= 0) begin
        position <= position + 1;
      end
    end
  end

  // hold across stalled edges
  always @(posedge clk) begin
    if (rst_n && held && state != state_before) begin
      changed <= changed + 1;
    end
    held <= rst_n && !advance;
    state_before <= state;
  end

  final begin
    string missed;
    int covered;
    missed = "";
    covered = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (stalled[slot]) covered++;
      else missed = {missed, " ", slot_name(slot)};
    end
    if (missed == "") missed = " none";
    $display("STALL COVER %s slots %0d covered %0d unplaced %0d changed %0d missed%s", STAGE, SLOTS,
             covered, unplaced, changed, missed);
  end

endmodule
