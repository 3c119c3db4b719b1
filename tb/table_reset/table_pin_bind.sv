// Pin checkers of the calibration and mixing tables, at the macro's pins and its clock gate

bind eca_calibration table_pin_check #(
  .MEMORY ("u_cal_ram")
) u_table_pins (
  .clk           (clk),
  .memory_enable (u_cal_ram.u_macro.A_MEN),
  .read_enable   (u_cal_ram.u_macro.A_REN),
  .write_enable  (u_cal_ram.u_macro.A_WEN),
  .gate_enable   (u_cal_ram.u_macro_gate.enable),
  .macro_clk     (u_cal_ram.u_macro.A_CLK)
);

bind eca_mixing table_pin_check #(
  .MEMORY ("u_mix_ram")
) u_table_pins (
  .clk           (clk),
  .memory_enable (u_mix_ram.u_macro.A_MEN),
  .read_enable   (u_mix_ram.u_macro.A_REN),
  .write_enable  (u_mix_ram.u_macro.A_WEN),
  .gate_enable   (u_mix_ram.u_macro_gate.enable),
  .macro_clk     (u_mix_ram.u_macro.A_CLK)
);
