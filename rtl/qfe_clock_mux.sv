// Cell level of the core clock mux: two gated PLL clocks and the scan clock.
module qfe_clock_mux (
  input  logic gated_a,
  input  logic gated_b,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic functional;
  logic gates_low;                          // both PLL gates low, or scan mode
  logic scan_low;                           // ck_scan inverted in scan mode, else low

  INVx2_ASAP7_75t_R u_mode_inv (
    .A (scan_mode),
    .Y (functional)
  );

  // PLL PATH
  // Two NOR levels take each PLL edge through one series stack and one single device, so the rise
  // and fall delays of the mux match to well under a picosecond at SS and FF and the ck_core phases
  // keep ck_a's 470.6 ps half period. An AO222 here shortened the low phase by 7 ps at SS. The sizes
  // and the pin order come from rise and fall arrivals at both corners.
  NOR3x1_ASAP7_75t_R u_gates (
    .A (gated_a),
    .B (gated_b),
    .C (scan_mode),
    .Y (gates_low)
  );

  // SCAN PATH
  NOR2x1_ASAP7_75t_R u_scan_gate (
    .A (functional),
    .B (scan_clk),
    .Y (scan_low)
  );

  NOR2x1p5_ASAP7_75t_R u_mux (
    .A (gates_low),
    .B (scan_low),
    .Y (clk_out)
  );

endmodule
