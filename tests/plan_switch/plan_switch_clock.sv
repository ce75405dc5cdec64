`timescale 1ps / 1fs

module plan_switch_clock #(
  parameter real PERIOD = 1000.0
) (
  input  logic go,
  output logic clk
);

  real offset = 0.0;
  real pending_step = 0.0;
  real last_rise = -1.0;

  // Edges are placed from an accumulated real time, so rounding never drifts the period.
  // A phase step stretches one low phase, which models a slow PLL phase drift.
  initial begin
    real edge_time;
    clk = 1'b0;
    wait (go);
    edge_time = offset;
    forever begin
      #(edge_time - $realtime);
      clk = !clk;
      edge_time += PERIOD / 2.0;
      if (clk) begin
        last_rise = $realtime;
      end else begin
        edge_time += pending_step;
        pending_step = 0.0;
      end
    end
  end

  task automatic shift_phase(input real step);
    pending_step = step;
    wait (pending_step == 0.0);
  endtask

endmodule
