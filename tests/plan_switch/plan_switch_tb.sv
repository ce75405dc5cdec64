`timescale 1ps / 1fs

module plan_switch_tb;

  localparam real PERIOD_A    = 1.0e6 / 1062.5;
  localparam real PERIOD_B    = 1.0e6 / 796.875;
  localparam real PERIOD_HCLK = 4000.0;
  localparam real PERIOD_TS   = 6400.0;
  localparam real PERIOD_SCAN = 10000.0;
  localparam int  EVENTS      = 10;

  // REGISTER MAP
  localparam logic [11:0] CTRL       = 12'h004;
  localparam logic [11:0] STATUS     = 12'h100;
  localparam logic [11:0] EQ_SAMPLES = 12'h114;
  localparam logic [11:0] SNAP       = 12'h118;

  function automatic logic [11:0] ch_cfg(input int c);
    return 12'(12'h040 + 8 * c);
  endfunction

  function automatic logic [11:0] ch_rate(input int c);
    return 12'(12'h044 + 8 * c);
  endfunction

  // SETTINGS
  string test_name = "switch";
  int    seed = 1;
  real   min_phase = 470.0;                // ps
  real   max_stop = 4.0 * PERIOD_B;        // ps
  real   dwell = 10000.0e3;                // ps of traffic after each event
  int    halt_samples_after = EVENTS + 1;  // event after which the sample source stops
  real   assert_wait = 1.0;                // ps from core_rst_n low to the core reset, at most

  // CLOCKS
  logic clocks_go = 1'b0;
  logic ck_a;
  logic ck_b;
  logic hclk;
  logic ts_clk;
  logic ck_scan;

  plan_switch_clock #(.PERIOD(PERIOD_A))    clock_a    (.go(clocks_go), .clk(ck_a));
  plan_switch_clock #(.PERIOD(PERIOD_B))    clock_b    (.go(clocks_go), .clk(ck_b));
  plan_switch_clock #(.PERIOD(PERIOD_HCLK)) clock_hclk (.go(clocks_go), .clk(hclk));
  plan_switch_clock #(.PERIOD(PERIOD_TS))   clock_ts   (.go(clocks_go), .clk(ts_clk));
  logic scan_clock_go = 1'b0;
  plan_switch_clock #(.PERIOD(PERIOD_SCAN)) clock_scan (.go(scan_clock_go), .clk(ck_scan));

  // DUT
  logic        core_rst_n = 1'b0;
  logic        ts_rst_n = 1'b0;
  logic        ahb_hresetn = 1'b0;
  logic [9:0]  smp_i = '0;
  logic [9:0]  smp_q = '0;
  logic        smp_valid = 1'b0;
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
  logic [63:0] scan_out;

  qfe dut (
    .ck_a          (ck_a),
    .ck_b          (ck_b),
    .ck_scan       (ck_scan),
    .core_rst_n    (core_rst_n),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (64'h0),
    .scan_out      (scan_out),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_valid     (smp_valid),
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
    .ahb_hready    (ahb_hreadyout),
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

  // The probe names the mux output and the gate pins in the RTL or in the netlist.
  logic ck_core;
  logic gate_a;
  logic gate_b;
  logic enable_a;
  logic enable_b;
  logic core_released;

  plan_switch_probe probe (
    .core_clock    (ck_core),
    .gate_a        (gate_a),
    .gate_b        (gate_b),
    .enable_a      (enable_a),
    .enable_b      (enable_b),
    .core_released (core_released)
  );

  // RESULTS
  int passed = 0;
  int failed = 0;
  int monitor_reports = 0;
  string stage = "start";

  task automatic check(input logic condition, input string text);
    if (condition === 1'b1) begin
      passed++;
    end else begin
      failed++;
      if (failed - monitor_reports <= 40) begin
        $display("FAIL at %0.3f ns (seed %0d): %s", $realtime / 1000.0, seed, text);
      end
    end
  endtask

  // A broken clock fails the monitors on every edge, so only their first reports are printed.
  task automatic monitor_fail(input string text);
    failed++;
    monitor_reports++;
    if (monitor_reports <= 6) begin
      $display("FAIL at %0.3f ns (seed %0d): %s", $realtime / 1000.0, seed, text);
    end
  endtask

  function automatic real random_real(input real span);
    return span * real'($urandom) / 4294967296.0;
  endfunction

  // CORE CLOCK MONITOR
  logic armed = 1'b0;
  real  last_rise = -1.0;
  real  last_fall = -1.0;
  int   pulses_a = 0;
  int   pulses_b = 0;
  int   short_phases = 0;
  int   unknowns = 0;
  int   overlaps = 0;
  real  shortest_high = 1.0e9;
  real  shortest_low = 1.0e9;
  real  window_high;
  real  window_low;
  real  window_stop;
  logic steady = 1'b0;
  real  steady_high = 1.0e9;
  real  steady_low = 1.0e9;

  task automatic open_window();
    window_high = 1.0e9;
    window_low = 1.0e9;
    window_stop = 0.0;
  endtask

  always @(ck_core) begin
    real now;
    real phase;
    now = $realtime;
    if (armed) begin
      if (ck_core === 1'b1 && last_fall >= 0.0) begin
        phase = now - last_fall;
        shortest_low = phase < shortest_low ? phase : shortest_low;
        window_low = phase < window_low ? phase : window_low;
        window_stop = phase > window_stop ? phase : window_stop;
        steady_low = steady && phase < steady_low ? phase : steady_low;
        if (phase < min_phase) begin
          short_phases++;
          monitor_fail($sformatf("ck_core low phase %0.1f ps, bound %0.1f ps", phase, min_phase));
        end
      end else if (ck_core === 1'b0 && last_rise >= 0.0) begin
        phase = now - last_rise;
        shortest_high = phase < shortest_high ? phase : shortest_high;
        window_high = phase < window_high ? phase : window_high;
        steady_high = steady && phase < steady_high ? phase : steady_high;
        if (phase < min_phase) begin
          short_phases++;
          monitor_fail($sformatf("ck_core high phase %0.1f ps, bound %0.1f ps", phase, min_phase));
        end
      end else if (ck_core !== 1'b0 && ck_core !== 1'b1) begin
        unknowns++;
        monitor_fail("ck_core unknown");
      end
    end
    if (ck_core === 1'b1) begin
      last_rise = now;
    end else if (ck_core === 1'b0) begin
      last_fall = now;
    end
  end

  always @(posedge gate_a) begin
    pulses_a++;
  end

  always @(posedge gate_b) begin
    pulses_b++;
  end

  always @(gate_a or gate_b) begin
    if (armed && gate_a === 1'b1 && gate_b === 1'b1) begin
      overlaps++;
      monitor_fail("both gated clocks high");
    end
  end

  // Rising edges of ck_core while gate B has been open
  real open_b_time = -1.0;
  int  rises_open_b = 0;

  always @(posedge enable_b) begin
    open_b_time = $realtime;
    rises_open_b = 0;
  end

  always @(negedge enable_b) begin
    rises_open_b = 0;
  end

  always @(posedge ck_core) begin
    if (enable_b === 1'b1) begin
      rises_open_b++;
    end
  end

  // SAMPLE SOURCE
  // Samples leave on the falling edge of ck_core, as from a neighbour clocked by the same mux,
  // at about one in 4.15 cycles.
  logic playing = 1'b0;
  int   sample_phase = 0;
  int   samples_sent = 0;

  always @(negedge ck_core) begin
    sample_phase += 512;
    if (sample_phase >= 2125) begin
      sample_phase -= 2125;
      smp_valid = playing;
      samples_sent += int'(playing);
    end else begin
      smp_valid = 1'b0;
    end
    smp_i = 10'($urandom);
    smp_q = 10'($urandom);
  end

  int beats = 0;

  always @(posedge ts_clk) begin
    if (ts_tvalid === 1'b1) begin
      beats++;
    end
  end

  // REGISTER ACCESS
  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic error;
    ahb.write(address, data, error);
    check(!error, $sformatf("write %h answered OKAY", address));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    logic error;
    ahb.read(address, data, error);
    check(!error, $sformatf("read %h answered OKAY", address));
  endtask

  task automatic wait_for_core(input string where);
    logic [31:0] data;
    logic error;
    int polls;
    polls = 0;
    do begin
      ahb.read(STATUS, data, error);
      polls++;
    end while (error !== 1'b0 && polls < 40);
    check(!error, {where, ": core-side registers answer after the core reset"});
  endtask

  task automatic wait_for_plan(input logic plan_b, input string where);
    logic [31:0] data;
    logic error;
    int polls;
    polls = 0;
    do begin
      #(20000.0);
      ahb.read(STATUS, data, error);
      polls++;
    end while ((error !== 1'b0 || data[1:0] !== {1'b0, plan_b}) && polls < 100);
    check(!error && data[1:0] === {1'b0, plan_b},
          $sformatf("%s: STATUS shows plan %s in effect (%h)", where, plan_b ? "B" : "A", data));
  endtask

  // Delay from the selected PLL's rising edge to that of ck_core, zero unless delays are annotated
  real lag_a = -1.0;
  real lag_b = -1.0;

  // CHECKS AFTER AN EVENT
  // Eight rising edges of ck_core must come from the selected PLL at its period, with no pulse
  // through the other gate.
  task automatic check_running(input logic on_b, input string where);
    real expected;
    real previous;
    real period;
    int  wrong_period;
    int  wrong_source;
    int  other_before;
    expected = on_b ? PERIOD_B : PERIOD_A;
    other_before = on_b ? pulses_a : pulses_b;
    wrong_period = 0;
    wrong_source = 0;
    stage = {where, ", ck_core running"};
    @(posedge ck_core);
    previous = $realtime;
    repeat (8) begin
      @(posedge ck_core);
      period = $realtime - previous;
      previous = $realtime;
      if (period < expected - 0.5 || period > expected + 0.5) begin
        wrong_period++;
      end
      if ((on_b ? ck_b : ck_a) !== 1'b1) begin
        wrong_source++;
      end
      if (on_b) begin
        lag_b = $realtime - clock_b.last_rise > lag_b ? $realtime - clock_b.last_rise : lag_b;
      end else begin
        lag_a = $realtime - clock_a.last_rise > lag_a ? $realtime - clock_a.last_rise : lag_a;
      end
    end
    check(wrong_period == 0 && wrong_source == 0 && (on_b ? pulses_a : pulses_b) == other_before,
          $sformatf("%s: ck_core runs on ck_%s (%0d periods off, %0d edges from elsewhere, %0d pulses of the other gate)",
                    where, on_b ? "b" : "a", wrong_period, wrong_source,
                    (on_b ? pulses_a : pulses_b) - other_before));
  endtask

  task automatic check_samples(input int event_index, input string where, output int taken);
    logic [31:0] first_count;
    logic [31:0] last_count;
    if (event_index >= halt_samples_after) begin
      playing = 1'b0;
    end
    stage = {where, ", traffic"};
    write_reg(SNAP, 32'h1);
    read_reg(EQ_SAMPLES, first_count);
    steady = 1'b1;
    #(dwell);
    steady = 1'b0;
    write_reg(SNAP, 32'h1);
    read_reg(EQ_SAMPLES, last_count);
    taken = int'(last_count - first_count);
    check(last_count > first_count, $sformatf("%s: samples flow (EQ_SAMPLES %0d to %0d)", where, first_count, last_count));
  endtask

  // START-UP
  localparam logic [4:0] BINS [8] = '{5'd2, 5'd4, 5'd6, 5'd8, 5'd24, 5'd26, 5'd28, 5'd30};

  task automatic start_up();
    int taken;
    stage = "start-up";
    #(50000.0);
    ahb.armed = 1'b1;
    ts_rst_n = 1'b1;
    #(random_real(10000.0));
    core_rst_n = 1'b1;
    @(negedge hclk);
    ahb_hresetn = 1'b1;
    wait (core_released === 1'b1);
    last_rise = -1.0;
    last_fall = -1.0;
    armed = 1'b1;
    wait_for_core("start-up");
    for (int c = 0; c < 8; c++) begin
      write_reg(ch_rate(c), 32'h00DE_76C9);
      write_reg(ch_cfg(c), {19'h0, 13'h1100 | 13'(BINS[c])});
    end
    playing = 1'b1;
    check_running(1'b0, "start-up");
    check_samples(0, "start-up", taken);
    $display("start-up in plan A: %0d samples taken in %0.0f ns", taken, dwell / 1000.0);
  endtask

  // PLAN SWITCH
  int  switches_done = 0;
  real longest_stop_ab = 0.0;
  real longest_stop_ba = 0.0;

  task automatic switch_plan(input int index, input logic to_b);
    real   pll_step;
    real   hclk_step;
    real   written;
    int    taken;
    string where;
    where = $sformatf("switch %0d %s", index, to_b ? "A->B" : "B->A");
    stage = where;

    // The PLL being switched to idles behind its closed gate, so its phase and that of hclk are
    // stepped at random before the write. Without the steps the PLLs would meet at the same few
    // phases on every switch, because their frequencies are exactly 4:3.
    pll_step = random_real(to_b ? PERIOD_B : PERIOD_A);
    hclk_step = random_real(PERIOD_HCLK);
    fork
      if (to_b) clock_b.shift_phase(pll_step);
      else clock_a.shift_phase(pll_step);
      clock_hclk.shift_phase(hclk_step);
    join
    #(random_real(4.0 * PERIOD_HCLK));

    open_window();
    written = $realtime;
    write_reg(CTRL, {31'h0, to_b});
    wait_for_plan(to_b, where);
    check_running(to_b, where);

    if (to_b) begin
      longest_stop_ab = window_stop > longest_stop_ab ? window_stop : longest_stop_ab;
      check(window_stop <= max_stop,
            $sformatf("%s: ck_core stopped %0.1f ps, limit %0.1f ps", where, window_stop, max_stop));
    end else begin
      longest_stop_ba = window_stop > longest_stop_ba ? window_stop : longest_stop_ba;
    end
    $display("%s at %0.3f ns: step %0.1f ps on ck_%s, %0.1f ps on hclk; shortest high %0.1f ps, shortest low %0.1f ps, stop %0.1f ps",
             where, written / 1000.0, pll_step, to_b ? "b" : "a", hclk_step, window_high, window_low,
             window_stop);

    check_samples(index, where, taken);
    $display("%s: %0d samples taken in %0.0f ns", where, taken, dwell / 1000.0);
    switches_done++;
  endtask

  task automatic run_switches();
    start_up();
    for (int n = 1; n <= EVENTS; n++) begin
      switch_plan(n, n % 2 == 1);
    end
    $display("figures: %0d switches, shortest high %0.1f ps, shortest low %0.1f ps, longest stop A->B %0.1f ps (limit %0.1f), B->A %0.1f ps",
             switches_done, shortest_high, shortest_low, longest_stop_ab, max_stop, longest_stop_ba);
    check(switches_done == EVENTS, $sformatf("%0d of %0d switches done", switches_done, EVENTS));
  endtask

  // CORE RESET IN PLAN B
  int  resets_done = 0;
  real longest_release = 0.0;
  real longest_assert = 0.0;

  task automatic core_reset(input int index);
    real   a_step;
    real   hclk_step;
    real   asserted;
    real   width;
    real   ended;
    real   released;
    real   phase_a;
    real   phase_b;
    real   latency;
    int    pulses_a_before;
    int    edges_open;
    int    taken;
    string where;
    where = $sformatf("reset %0d", index);
    stage = where;

    a_step = random_real(PERIOD_A);
    hclk_step = random_real(PERIOD_HCLK);
    fork
      clock_a.shift_phase(a_step);
      clock_hclk.shift_phase(hclk_step);
    join
    #(random_real(4.0 * PERIOD_B));

    // assertion
    open_window();
    pulses_a_before = pulses_a;
    asserted = $realtime;
    phase_a = asserted - clock_a.last_rise;
    phase_b = asserted - clock_b.last_rise;
    // The wait polls instead of forking, because a fork would draw on this process's random numbers.
    core_rst_n = 1'b0;
    do begin
      #(1.0);
    end while (core_released !== 1'b0 && $realtime - asserted < assert_wait);
    latency = $realtime - asserted;
    longest_assert = latency > longest_assert ? latency : longest_assert;
    check(core_released === 1'b0, {where, ": core reset asserts at once"});
    // Every other pulse is shorter than two ck_b periods and can end before gate B closes.
    width = index % 2 == 0 ? 300.0 + random_real(2.0 * PERIOD_B) : 2.0 * PERIOD_B + random_real(30000.0);
    #(width > latency ? width - latency : 0.0);

    // release
    core_rst_n = 1'b1;
    ended = $realtime;
    wait (core_released === 1'b1);
    released = $realtime;
    #(1.0);
    edges_open = rises_open_b;
    check(enable_b === 1'b1 && enable_a === 1'b0 && open_b_time > asserted && open_b_time < released,
          $sformatf("%s: gate B open before the core reset releases (enable_a %b, enable_b %b, opened %0.3f ns)",
                    where, enable_a, enable_b, open_b_time / 1000.0));
    check(edges_open >= 2,
          $sformatf("%s: core reset releases after %0d ck_core edges through gate B, at least 2", where, edges_open));
    check(pulses_a == pulses_a_before, $sformatf("%s: %0d pulses through gate A", where, pulses_a - pulses_a_before));
    longest_release = released - ended > longest_release ? released - ended : longest_release;
    check_running(1'b1, where);

    $display("%s at %0.3f ns: %0.1f ps after a ck_a edge, %0.1f ps after a ck_b edge, width %0.1f ps, core reset %0.1f ps later; gate B open %0.1f ps and core reset released %0.1f ps after core_rst_n rose, %0d ck_core edges apart; shortest high %0.1f ps, shortest low %0.1f ps",
             where, asserted / 1000.0, phase_a, phase_b, width, latency, open_b_time - ended, released - ended,
             edges_open, window_high, window_low);

    wait_for_core(where);
    wait_for_plan(1'b1, where);
    check_samples(index, where, taken);
    $display("%s: %0d samples taken in %0.0f ns", where, taken, dwell / 1000.0);
    resets_done++;
  endtask

  task automatic run_resets();
    start_up();
    switch_plan(0, 1'b1);
    for (int n = 1; n <= EVENTS; n++) begin
      core_reset(n);
    end
    $display("figures: %0d core resets in plan B, shortest high %0.1f ps, shortest low %0.1f ps, longest release %0.1f ps",
             resets_done, shortest_high, shortest_low, longest_release);
    $display("assertion: core reset at most %0.1f ps after core_rst_n", longest_assert);
    check(resets_done == EVENTS, $sformatf("%0d of %0d core resets done", resets_done, EVENTS));
  endtask

  // CLOSING
  task automatic finish_bench();
    int total_failed;
    check(short_phases == 0 && unknowns == 0 && overlaps == 0,
          $sformatf("%0d short phases, %0d unknown values, %0d gate overlaps", short_phases, unknowns, overlaps));
    total_failed = failed + ahb.failed;
    $display("delays: ck_core follows ck_a by %0.1f ps and ck_b by %0.1f ps", lag_a, lag_b);
    $display("steady: shortest high %0.1f ps, shortest low %0.1f ps in the traffic windows", steady_high, steady_low);
    $display("traffic: %0d samples sent, %0d beats on the TS port, %0d AHB transfers", samples_sent, beats,
             ahb.transfers);
    $display("%0d passed, %0d failed", passed, total_failed);
    if (total_failed == 0) begin
      $display("RESULT PASS");
    end else begin
      $display("RESULT FAIL");
    end
    $finish;
  endtask

  // MAIN
  initial begin : main
    real dwell_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("min_phase_ps=%f", min_phase));
    void'($value$plusargs("max_stop_ps=%f", max_stop));
    void'($value$plusargs("halt_samples_after=%d", halt_samples_after));
    void'($value$plusargs("assert_wait_ps=%f", assert_wait));
    if ($value$plusargs("dwell_ns=%f", dwell_ns)) begin
      dwell = dwell_ns * 1000.0;
    end
    void'($urandom(seed));

    clock_a.offset = random_real(PERIOD_A);
    clock_b.offset = random_real(PERIOD_B);
    clock_hclk.offset = random_real(PERIOD_HCLK);
    clock_ts.offset = random_real(PERIOD_TS);
    clock_scan.offset = random_real(PERIOD_SCAN);
    $display("test %s, seed %0d, offsets ck_a %0.1f ps, ck_b %0.1f ps, hclk %0.1f ps, traffic %0.0f ns an event",
             test_name, seed, clock_a.offset, clock_b.offset, clock_hclk.offset, dwell / 1000.0);
    clocks_go = 1'b1;
    // The tester drives ck_scan in shift only; +scan_clock_off holds it low, as in the chip's functional modes.
    scan_clock_go = !$test$plusargs("scan_clock_off");

    case (test_name)
      "switch": run_switches();
      "reset":  run_resets();
      default:  check(1'b0, {"unknown test ", test_name});
    endcase
    finish_bench();
  end

  // WATCHDOG
  initial begin : watchdog
    wait (clocks_go);
    #(100000.0 + (EVENTS + 2) * (2.0 * dwell + 400000.0));
    check(1'b0, {"watchdog expired in ", stage});
    finish_bench();
  end

endmodule
