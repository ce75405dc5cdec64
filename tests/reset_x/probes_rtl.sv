module reset_x_probes (
  output logic gate_a_enable,
  output logic gate_b_enable,
  output logic gated_a,
  output logic gated_b,
  output logic ck_core,
  output logic hclk_root,
  output logic ts_clk_root
);

  assign gate_a_enable = reset_x_tb.dut.u_clock_control.u_gate_a.u_icg.ENA;
  assign gate_b_enable = reset_x_tb.dut.u_clock_control.u_gate_b.u_icg.ENA;
  assign gated_a       = reset_x_tb.dut.u_clock_control.u_gate_a.u_icg.GCLK;
  assign gated_b       = reset_x_tb.dut.u_clock_control.u_gate_b.u_icg.GCLK;
  assign ck_core       = reset_x_tb.dut.u_clock_control.u_mux.u_mux.Y;
  assign hclk_root     = reset_x_tb.dut.u_hclk_mux.u_mux.Y;
  assign ts_clk_root   = reset_x_tb.dut.u_ts_clk_mux.u_mux.Y;

endmodule
