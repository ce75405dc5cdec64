`timescale 1ps / 1fs

module plan_switch_probe (
  output logic core_clock,
  output logic gate_a,
  output logic gate_b,
  output logic enable_a,
  output logic enable_b,
  output logic core_released
);

  assign core_clock    = plan_switch_tb.dut.u_clock_control.u_mux.u_mux.Y;
  assign gate_a        = plan_switch_tb.dut.u_clock_control.u_gate_a.u_icg.GCLK;
  assign gate_b        = plan_switch_tb.dut.u_clock_control.u_gate_b.u_icg.GCLK;
  assign enable_a      = plan_switch_tb.dut.u_clock_control.u_gate_a.u_icg.ENA;
  assign enable_b      = plan_switch_tb.dut.u_clock_control.u_gate_b.u_icg.ENA;
  assign core_released = plan_switch_tb.dut.u_clock_control.core_rst_n_sync;

endmodule
