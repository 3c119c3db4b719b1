// Stall coverage of the grade's new stages, bound into the design

// calibration sum stage
bind eca_calibration g166_stall_cover #(
  .STAGE ("calibration"),
  .WIDTH (160)
) u_stall_cover (
  .clk     (clk),
  .rst_n   (rst_n),
  .advance (advance),
  .valid   (partial_valid),
  .kind    (partial_kind),
  .state   ({partial_valid, partial_kind, partial_odd, partial_channel, partial_target, partial_value,
             u_in_phase.partial_sum, u_in_phase.partial_carry,
             u_quadrature.partial_sum, u_quadrature.partial_carry})
);

// mixing sum stage
bind eca_mixing g166_stall_cover #(
  .STAGE ("mixing"),
  .WIDTH (131)
) u_stall_cover (
  .clk     (clk),
  .rst_n   (rst_n),
  .advance (advance),
  .valid   (partial_valid),
  .kind    (partial_kind),
  .state   ({partial_valid, partial_kind,
             u_in_phase.partial_sum, u_in_phase.partial_carry,
             u_quadrature.partial_sum, u_quadrature.partial_carry})
);

// The split difference of the axial pass holds the item one stage ahead of the line weight, which
// is stage LINE_STAGE - 1 of the item line in the back.
bind eca_back g166_stall_cover #(
  .STAGE ("interpolation"),
  .WIDTH (125)
) u_stall_cover (
  .clk     (clk),
  .rst_n   (rst_n),
  .advance (advance),
  .valid   (stage_valid[LINE_STAGE - 1]),
  .kind    (stage_kind[LINE_STAGE - 1]),
  .state   ({stage_valid[LINE_STAGE - 1], stage_kind[LINE_STAGE - 1],
             u_interpolation.g_part[0].step_base, u_interpolation.g_part[0].step_low,
             u_interpolation.g_part[0].step_previous, u_interpolation.g_part[0].step_current,
             u_interpolation.g_part[1].step_base, u_interpolation.g_part[1].step_low,
             u_interpolation.g_part[1].step_previous, u_interpolation.g_part[1].step_current})
);
