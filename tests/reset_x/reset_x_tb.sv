`timescale 1ns / 1ps

module reset_x_tb;

  localparam real RESET_HOLD = 200.0;
  localparam real SETTLE     = 1000.0;
  localparam real WINDOW     = 2000.0;
  localparam real WATCHDOG   = 20000.0;

  localparam logic [11:0] INFO   = 12'h000;
  localparam logic [11:0] CTRL   = 12'h004;
  localparam logic [11:0] LOOP   = 12'h008;
  localparam logic [11:0] STATUS = 12'h100;
  localparam logic [11:0] LOCK   = 12'h104;

  // CLOCKS
  // Each clock starts at a random phase; ck_scan runs too and must stay off the functional clocks.
  logic ck_a = 1'b0;
  logic ck_b = 1'b0;
  logic ck_scan = 1'b0;
  logic hclk = 1'b0;
  logic ts_clk = 1'b0;

  task automatic run_clock(ref logic clock, input real period);
    #(period * real'($urandom_range(999)) / 1000.0);
    forever begin
      clock = !clock;
      #(period / 2.0);
    end
  endtask

  initial run_clock(ck_a, 0.9412);
  initial run_clock(ck_b, 1.2549);
  initial run_clock(ck_scan, 10.0);
  initial run_clock(hclk, 4.0);
  initial run_clock(ts_clk, 6.4);

  // DEVICE
  logic        core_rst_n;
  logic        ts_rst_n;
  logic        ahb_hresetn;
  logic [63:0] scan_out;
  logic [31:0] ts_tdata;
  logic [3:0]  ts_tid;
  logic        ts_tlast;
  logic        ts_tuser;
  logic        ts_tvalid;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  qfe dut (
    .ck_a          (ck_a),
    .ck_b          (ck_b),
    .ck_scan       (ck_scan),
    .core_rst_n    (core_rst_n),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (64'd0),
    .scan_out      (scan_out),
    .smp_i         (10'd0),
    .smp_q         (10'd0),
    .smp_valid     (1'b0),
    .ts_clk        (ts_clk),
    .ts_rst_n      (ts_rst_n),
    .ts_tdata      (ts_tdata),
    .ts_tid        (ts_tid),
    .ts_tlast      (ts_tlast),
    .ts_tuser      (ts_tuser),
    .ts_tvalid     (ts_tvalid),
    .ts_tready     (1'b1),
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  qfe_tb_ahb_master ahb (
    .hclk      (hclk),
    .hresetn   (ahb_hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  // CLOCK CONTROL PROBES
  logic gate_a_enable;
  logic gate_b_enable;
  logic gated_a;
  logic gated_b;
  logic ck_core;
  logic hclk_root;
  logic ts_clk_root;

  reset_x_probes probes (
    .gate_a_enable (gate_a_enable),
    .gate_b_enable (gate_b_enable),
    .gated_a       (gated_a),
    .gated_b       (gated_b),
    .ck_core       (ck_core),
    .hclk_root     (hclk_root),
    .ts_clk_root   (ts_clk_root)
  );

  reset_x_trace trace ();

  // CONTROL SIGNALS
  localparam int CONTROLS = 13;
  localparam string NAMES [CONTROLS] = '{
    "ts_tvalid", "ts_tlast", "ts_tuser", "ts_tid", "ahb_hreadyout", "ahb_hresp",
    "u_clock_control.u_gate_a ENA", "u_clock_control.u_gate_b ENA", "u_clock_control.u_gate_a GCLK",
    "u_clock_control.u_gate_b GCLK", "ck_core (u_clock_control.u_mux)", "hclk root (u_hclk_mux)",
    "ts_clk root (u_ts_clk_mux)"
  };

  function automatic logic [3:0] control(input int index);
    case (index)
      0: return {3'b0, ts_tvalid};
      1: return {3'b0, ts_tlast};
      2: return {3'b0, ts_tuser};
      3: return ts_tid;
      4: return {3'b0, ahb_hreadyout};
      5: return {3'b0, ahb_hresp};
      6: return {3'b0, gate_a_enable};
      7: return {3'b0, gate_b_enable};
      8: return {3'b0, gated_a};
      9: return {3'b0, gated_b};
      10: return {3'b0, ck_core};
      11: return {3'b0, hclk_root};
      default: return {3'b0, ts_clk_root};
    endcase
  endfunction

  // KNOWN AFTER RESET
  // From the end of the settle time every change of a control signal is checked, and so is its value
  // when the window opens, because a signal stuck at X never changes.
  logic window_open = 1'b0;
  int failures = 0;
  real first_unknown [CONTROLS];
  int unknown_events [CONTROLS];

  wire [15:0] controls = {ts_tvalid, ts_tlast, ts_tuser, ts_tid, ahb_hreadyout, ahb_hresp, gate_a_enable,
                          gate_b_enable, gated_a, gated_b, ck_core, hclk_root, ts_clk_root};

  task automatic check_controls();
    logic [3:0] value;
    for (int i = 0; i < CONTROLS; i++) begin
      value = control(i);
      if ($isunknown(value)) begin
        if (unknown_events[i] == 0) begin
          first_unknown[i] = $realtime;
        end
        unknown_events[i]++;
      end
    end
  endtask

  always @(controls) begin
    if (window_open) begin
      check_controls();
    end
  end

  // TS PORT DURING RESET
  // ts_tvalid is low from the first ts_clk edge with ts_rst_n asserted.
  int tvalid_in_reset = 0;
  logic ts_edge_seen = 1'b0;

  always @(posedge ts_clk) begin
    if (ts_rst_n === 1'b0) begin
      ts_edge_seen <= 1'b1;
    end
  end

  always @(negedge ts_clk) begin
    if (ts_rst_n === 1'b0 && ts_edge_seen && ts_tvalid !== 1'b0) begin
      tvalid_in_reset++;
    end
  end

  initial begin
    #(WATCHDOG);
    $fatal(1, "watchdog: the run did not end by %0.0f ns", WATCHDOG);
  end

  // SEQUENCE
  // The resets start unknown, like the state, and are asserted after the first nanosecond so that the
  // asynchronous ones see an edge. ts_rst_n and core_rst_n are released a few nanoseconds apart, in
  // the order that +release= names (ts_first or core_first), and ahb_hresetn on an hclk edge as the
  // fabric does.
  logic core_first;
  string release_order;

  real release_time;
  int read_failures = 0;

  task automatic read_known(input logic [11:0] address, input string name);
    logic [31:0] data;
    logic error;
    ahb.read(address, data, error);
    if ($isunknown(data) || $isunknown(error)) begin
      read_failures++;
      $display("FAIL: read of %s returns %h, ERROR %b", name, data, error);
    end else begin
      $display("read: %s %h%s", name, data, error ? " ERROR" : "");
    end
  endtask

  function automatic int unknown_bits(input logic [31:0] value);
    int count = 0;
    for (int i = 0; i < 32; i++) begin
      count += $isunknown(value[i]);
    end
    return count;
  endfunction

  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      unknown_events[i] = 0;
    end
    if (!$value$plusargs("release=%s", release_order)) begin
      release_order = "ts_first";
    end
    if (release_order != "ts_first" && release_order != "core_first") begin
      $fatal(1, "unknown release order %s", release_order);
    end
    core_first = release_order == "core_first";

    #1.0;
    core_rst_n = 1'b0;
    ts_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    #(RESET_HOLD);
    if (core_first) begin
      #(10.0 * real'($urandom_range(999)) / 1000.0);
      core_rst_n = 1'b1;
      #(10.0 * real'($urandom_range(999)) / 1000.0);
      ts_rst_n = 1'b1;
    end else begin
      #(10.0 * real'($urandom_range(999)) / 1000.0);
      ts_rst_n = 1'b1;
      #(10.0 * real'($urandom_range(999)) / 1000.0);
      core_rst_n = 1'b1;
    end
    @(negedge hclk);
    ahb_hresetn = 1'b1;
    release_time = $realtime;

    #(SETTLE);
    window_open = 1'b1;
    check_controls();
    $display("data: at %0.1f ns, ts_tdata has %0d unknown bits with ts_tvalid %b, ahb_hrdata %0d idle",
             $realtime, unknown_bits(ts_tdata), ts_tvalid, unknown_bits(ahb_hrdata));

    read_known(INFO, "INFO");
    read_known(CTRL, "CTRL");
    read_known(LOOP, "LOOP");
    read_known(STATUS, "STATUS");
    read_known(LOCK, "LOCK");

    if ($realtime < release_time + SETTLE + WINDOW) begin
      #(release_time + SETTLE + WINDOW - $realtime);
    end
    window_open = 1'b0;
    trace.dump();
    $display("data: at %0.1f ns, ts_tdata has %0d unknown bits with ts_tvalid %b, ahb_hrdata %0d idle",
             $realtime, unknown_bits(ts_tdata), ts_tvalid, unknown_bits(ahb_hrdata));

    // REPORT
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_events[i] != 0) begin
        failures++;
        $display("FAIL: %s unknown from %0.1f ns, at %0d events in the window", NAMES[i], first_unknown[i],
                 unknown_events[i]);
      end
    end
    if (tvalid_in_reset != 0) begin
      failures++;
      $display("FAIL: ts_tvalid not low at %0d ts_clk edges during the TS reset", tvalid_in_reset);
    end
    failures += read_failures;
    $display("reset: %s, released at %0.1f ns, %0d control signals checked from %0.1f to %0.1f ns",
             release_order, release_time, CONTROLS, release_time + SETTLE, release_time + SETTLE + WINDOW);
    if (failures != 0) begin
      $error("%0d failures", failures);
      $display("RESET X FAIL");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
