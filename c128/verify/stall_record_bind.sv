// Stall record of the derivative, bound into the design at the stages where speed grade 166 adds
// its registers

// calibration sum
bind eca_calibration c128_stall_record #(
  .STAGE ("calibration"),
  .WIDTH (99)
) u_stall_record (
  .clk     (clk),
  .rst_n   (rst_n),
  .advance (advance),
  .valid   (total_valid),
  .kind    (total_kind),
  .state   ({total_valid, total_kind, total_odd, total_channel, total_target, total_value,
             u_in_phase.total, u_quadrature.total})
);

// mixing sum
bind eca_mixing c128_stall_record #(
  .STAGE ("mixing"),
  .WIDTH (69)
) u_stall_record (
  .clk     (clk),
  .rst_n   (rst_n),
  .advance (advance),
  .valid   (sum_valid),
  .kind    (sum_kind),
  .state   ({sum_valid, sum_kind, u_in_phase.total, u_quadrature.total})
);

// The axial difference and the line weight hold the item of stage LINE_STAGE of the item line.
bind eca_back c128_stall_record #(
  .STAGE ("interpolation"),
  .WIDTH (109)
) u_stall_record (
  .clk     (clk),
  .rst_n   (rst_n),
  .advance (advance),
  .valid   (stage_valid[LINE_STAGE]),
  .kind    (stage_kind[LINE_STAGE]),
  .state   ({stage_valid[LINE_STAGE], stage_kind[LINE_STAGE], u_interpolation.line_weight,
             u_interpolation.g_part[0].line_base, u_interpolation.g_part[0].line_step,
             u_interpolation.g_part[1].line_base, u_interpolation.g_part[1].line_step})
);
