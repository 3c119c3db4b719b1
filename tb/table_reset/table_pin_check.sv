// Enables and clock of one table memory, which may change only in the time step of a rising edge of clk
module table_pin_check #(
  parameter string MEMORY = "memory"
) (
  input logic clk,
  input logic memory_enable,
  input logic read_enable,
  input logic write_enable,
  input logic gate_enable,
  input logic macro_clk
);

  localparam int REPORTED = 10;

  realtime rise_time = -1.0;
  realtime rise_before = -1.0;
  realtime change_times [$];
  string   change_pins [$];
  int      changes = 0;
  int      violations = 0;

  // Nothing is judged before the first rising edge, where the pins leave x.
  function automatic void note(input string pin);
    if (rise_time < 0.0) return;
    change_times.push_back($realtime);
    change_pins.push_back(pin);
  endfunction

  always @(posedge clk) begin
    rise_before = rise_time;
    rise_time = $realtime;
  end

  always @(memory_enable) note("A_MEN");
  always @(read_enable) note("A_REN");
  always @(write_enable) note("A_WEN");
  always @(gate_enable) note("clock gate enable");
  always @(posedge macro_clk) note("A_CLK rise");

  // A change may come before or after the edge's own event in its time step, so the times are
  // compared only at the falling edge, when every event of the rising edge has settled.
  function automatic void judge();
    while (change_times.size() > 0) begin
      realtime at;
      string pin;
      at = change_times.pop_front();
      pin = change_pins.pop_front();
      changes++;
      if (at != rise_time) begin
        realtime last_rise;
        last_rise = at > rise_time ? rise_time : rise_before;
        violations++;
        if (violations <= REPORTED)
          $display("TABLE RESET FAIL %s: %s changed at %.3f ns, %.3f ns after the rising edge of clk",
                   MEMORY, pin, at, at - last_rise);
      end
    end
  endfunction

  always @(negedge clk) judge();

endmodule
