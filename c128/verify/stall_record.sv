// Record of the stalls that held one pipeline stage, by slot of the line and by stall length
//
// A slot is the place of the stage's item in the stream: the line header, sample position 0 to
// 511 counted from that header, or a configuration echo, which all share one slot. A stall is a
// run of edges with advance low, and it holds the slot of the valid item that the stage keeps
// through it. Stalls of one, two and three edges are recorded apart, and longer ones together.
// The stage's registers must not change across a stalled edge, and every edge at which they do
// is counted.
module c128_stall_record #(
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
  localparam int LENGTHS = 4;

  logic [SLOTS-1:0] held [LENGTHS];
  int               position = -1;
  int               stall_slot = -1;
  int               stall_edges = 0;
  int               unplaced = 0;
  int               changed = 0;
  logic             stalled_before = 1'b0;
  logic [WIDTH-1:0] state_before;

  initial begin
    for (int length = 0; length < LENGTHS; length++) held[length] = '0;
  end

  // -1 for a sample outside a line or a reserved beat
  function automatic int slot_now();
    if (kind == eca_pkg::BEAT_HEADER) return HEADER_SLOT;
    if (kind == eca_pkg::BEAT_CONFIG) return ECHO_SLOT;
    if (kind == eca_pkg::BEAT_SAMPLE && position >= 0 && position < POSITIONS) return position;
    return -1;
  endfunction

  // Slots as names, with runs of sample positions joined, such as "sample0-127 header".
  function automatic string slot_list(input logic [SLOTS-1:0] slots);
    string text;
    int first;
    text = "";
    first = -1;
    for (int slot = 0; slot <= POSITIONS; slot++) begin
      if (slot < POSITIONS && slots[slot]) begin
        if (first < 0) first = slot;
      end else if (first >= 0) begin
        if (first == slot - 1) text = {text, $sformatf(" sample%0d", first)};
        else text = {text, $sformatf(" sample%0d-%0d", first, slot - 1)};
        first = -1;
      end
    end
    if (slots[HEADER_SLOT]) text = {text, " header"};
    if (slots[ECHO_SLOT]) text = {text, " echo"};
    if (text == "") text = " none";
    return text;
  endfunction

  // stalls by slot and length
  always @(posedge clk) begin
    if (!rst_n) begin
      position <= -1;
      stall_edges <= 0;
    end else begin
      if (valid && slot_now() < 0) begin
        unplaced <= unplaced + 1;
      end
      if (!advance && valid && slot_now() >= 0) begin
        stall_edges <= stall_edges + 1;
        stall_slot <= slot_now();
      end else begin
        if (stall_edges > 0) begin
          held[(stall_edges < LENGTHS ? stall_edges : LENGTHS) - 1][stall_slot] <= 1'b1;
        end
        stall_edges <= 0;
      end
      if (valid && advance && kind == eca_pkg::BEAT_HEADER) begin
        position <= 0;
      end else if (valid && advance && kind == eca_pkg::BEAT_SAMPLE && position >= 0) begin
        position <= position + 1;
      end
    end
  end

  // hold across stalled edges
  always @(posedge clk) begin
    if (rst_n && stalled_before && state != state_before) begin
      changed <= changed + 1;
    end
    stalled_before <= rst_n && !advance;
    state_before <= state;
  end

  final begin
    logic [SLOTS-1:0] any;
    any = held[0] | held[1] | held[2] | held[3];
    $display("STALL RECORD %s slots %0d held %0d unplaced %0d changed %0d missed%s", STAGE, SLOTS,
             $countones(any), unplaced, changed, slot_list(~any));
    for (int length = 0; length < LENGTHS; length++) begin
      $display("STALL RECORD %s length %s held %0d missed%s", STAGE,
               length < LENGTHS - 1 ? $sformatf("%0d", length + 1) : "longer", $countones(held[length]),
               slot_list(~held[length]));
    end
  end

endmodule
