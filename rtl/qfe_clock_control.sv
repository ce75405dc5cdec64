// Glitch-free switch of the core clock between the two PLLs, and the core reset.
module qfe_clock_control (
  input  logic ck_a,
  input  logic ck_b,
  input  logic ck_scan,
  input  logic scan_mode,
  input  logic core_rst_n,
  input  logic plan,             // CTRL.PLAN, raw from hclk
  output logic ck_core,
  output logic core_rst_n_sync,
  output logic plan_b_active,
  output logic switching
);

  logic reset_a_n;
  logic reset_b_n;
  logic plan_at_a;
  logic plan_at_b;
  logic token_a;
  logic token_b;
  logic token_a_at_b;
  logic token_b_at_a;
  logic [2:0] settle_a;
  logic [2:0] settle_b;
  logic owner_a;
  logic owner_b;
  logic enable_a;
  logic enable_b;
  logic gated_a;
  logic gated_b;
  logic plan_at_core;

  // RESET SYNCHRONIZERS ON THE RAW CLOCKS
  qfe_reset_sync u_reset_a (
    .clk         (ck_a),
    .reset_in_n  (core_rst_n),
    .release_ok  (1'b1),
    .reset_out_n (reset_a_n)
  );

  qfe_reset_sync u_reset_b (
    .clk         (ck_b),
    .reset_in_n  (core_rst_n),
    .release_ok  (1'b1),
    .reset_out_n (reset_b_n)
  );

  // PLAN SYNCHRONIZERS
  qfe_sync2 u_plan_a (
    .clk      (ck_a),
    .data_in  (plan),
    .data_out (plan_at_a)
  );

  qfe_sync2 u_plan_b (
    .clk      (ck_b),
    .data_in  (plan),
    .data_out (plan_at_b)
  );

  // HANDOVER SYNCHRONIZERS
  // A side hands the clock over by toggling token_a once its gate is closed, and
  // B hands it back by toggling token_b, so at most one side can own the mux
  // however fast the plan bit moves.
  qfe_sync2 u_token_b_at_a (
    .clk      (ck_a),
    .data_in  (token_b),
    .data_out (token_b_at_a)
  );

  qfe_sync2 u_token_a_at_b (
    .clk      (ck_b),
    .data_in  (token_a),
    .data_out (token_a_at_b)
  );

  // A SIDE
  // The settle count keeps a side idle after reset until the other side's reset
  // token has passed its synchronizer.
  assign owner_a = settle_a[2] && (token_a == token_b_at_a);

  always_ff @(posedge ck_a) begin
    if (!reset_a_n) begin
      settle_a <= 3'b000;
      token_a  <= 1'b0;
      enable_a <= 1'b0;
    end else begin
      settle_a <= {settle_a[1:0], 1'b1};
      enable_a <= owner_a && !plan_at_a;
      if (owner_a && plan_at_a) begin
        token_a <= !token_a;
      end
    end
  end

  // B SIDE
  assign owner_b = settle_b[2] && (token_b != token_a_at_b);

  always_ff @(posedge ck_b) begin
    if (!reset_b_n) begin
      settle_b <= 3'b000;
      token_b  <= 1'b0;
      enable_b <= 1'b0;
    end else begin
      settle_b <= {settle_b[1:0], 1'b1};
      enable_b <= owner_b && plan_at_b;
      if (owner_b && !plan_at_b) begin
        token_b <= !token_b;
      end
    end
  end

  // GATES AND MUX
  qfe_clock_gate u_gate_a (
    .clk         (ck_a),
    .enable      (enable_a),
    .test_enable (1'b0),
    .gated_clk   (gated_a)
  );

  qfe_clock_gate u_gate_b (
    .clk         (ck_b),
    .enable      (enable_b),
    .test_enable (1'b0),
    .gated_clk   (gated_b)
  );

  qfe_clock_mux u_mux (
    .gated_a   (gated_a),
    .gated_b   (gated_b),
    .scan_clk  (ck_scan),
    .scan_mode (scan_mode),
    .clk_out   (ck_core)
  );

  // CORE RESET
  // A side's enable counts only outside its own reset. A short core_rst_n pulse can end before the
  // side's next edge, which still passes the gate and would otherwise clock a 1 into the first stage.
  qfe_reset_sync u_reset_core (
    .clk         (ck_core),
    .reset_in_n  (core_rst_n),
    .release_ok  ((enable_a && reset_a_n) || (enable_b && reset_b_n)),
    .reset_out_n (core_rst_n_sync)
  );

  // PLAN IN EFFECT
  qfe_sync2 u_active_b (
    .clk      (ck_core),
    .data_in  (enable_b),
    .data_out (plan_b_active)
  );

  qfe_sync2 u_plan_core (
    .clk      (ck_core),
    .data_in  (plan),
    .data_out (plan_at_core)
  );

  assign switching = plan_at_core != plan_b_active;

endmodule
