module qfe_demod_core_tb;

  parameter  int CHANNELS     = 8;
  localparam int SLOT         = (CHANNELS <= 8) ? 9 : (CHANNELS == 9) ? 8 : 7;
  localparam int DELAY        = 4;         // symbols from an on-time sample to its decision
  localparam int CHECKED      = 1000;
  localparam int FEED_DEPTH   = 65536;
  localparam int SYMBOL_DEPTH = 32768;
  localparam int MAX_CYCLES   = 1000000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // DUT
  logic [CHANNELS-1:0] restart;
  logic [CHANNELS-1:0] restart_pulse = '0;
  logic [CHANNELS-1:0] restart_at_take = '0;
  logic [CHANNELS-1:0] chan_qam256 = '0;
  logic [3:0]          kp_shift = 4'd4;
  logic [3:0]          ki_shift = 4'd10;
  logic [3:0]          lms_shift = 4'd11;
  logic [3:0]          agc_shift = 4'd8;
  logic                front_valid = 1'b0;
  logic                front_ready;
  logic [3:0]          front_channel = '0;
  logic [15:0]         front_i = '0;
  logic [15:0]         front_q = '0;
  logic                front_on_time = 1'b0;
  logic                symbol_valid;
  logic [3:0]          symbol_channel;
  logic [9:0]          symbol_i;
  logic [9:0]          symbol_q;
  logic [CHANNELS-1:0] lock;
  logic signed [8:0]   gain_term_i [CHANNELS];
  logic signed [8:0]   gain_term_q [CHANNELS];
  logic [31:0]         busy_cycles;
  logic [31:0]         samples_taken;

  // a take restart hits the channel in the very cycle its sample is taken
  assign restart = restart_pulse | ((front_valid && front_ready) ? restart_at_take : '0);

  qfe_demod_core #(.CHANNELS(CHANNELS)) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .restart          (restart),
    .chan_qam256      (chan_qam256),
    .carrier_kp_shift (kp_shift),
    .carrier_ki_shift (ki_shift),
    .lms_shift        (lms_shift),
    .agc_shift        (agc_shift),
    .front_valid      (front_valid),
    .front_ready      (front_ready),
    .front_channel    (front_channel),
    .front_i          (front_i),
    .front_q          (front_q),
    .front_on_time    (front_on_time),
    .symbol_valid     (symbol_valid),
    .symbol_channel   (symbol_channel),
    .symbol_i         (symbol_i),
    .symbol_q         (symbol_q),
    .lock             (lock),
    .gain_term_i      (gain_term_i),
    .gain_term_q      (gain_term_q),
    .busy_cycles      (busy_cycles),
    .samples_taken    (samples_taken)
  );

  // CASE DATA
  logic [39:0] feed        [FEED_DEPTH];
  logic [15:0] sent        [SYMBOL_DEPTH];
  logic [59:0] expected    [SYMBOL_DEPTH];
  logic [31:0] lock_change [64];
  logic [31:0] setup       [64];
  string       data_dir;
  int          entries;
  int          symbols;
  int          active;

  function automatic int symbol_start(input int channel);
    return int'(setup[7 + 4 * channel]);
  endfunction

  function automatic int symbol_total(input int channel);
    return int'(setup[8 + 4 * channel]);
  endfunction

  // FEEDER
  // entries: channel and on-time flag with a sample; f and a cycle count for a gap;
  // e and a channel for a restart pulse; d and a channel for a restart in the take cycle
  int fed = 0;
  int offered = 0;
  int idle_left = 0;
  int feed_cycle = 0;
  bit feeding = 1'b0;
  bit go = 1'b0;

  // feeding starts one cycle after a slot start, which the model assumes
  always @(posedge clk) begin
    restart_pulse <= '0;
    if (front_valid && front_ready) begin
      restart_at_take <= '0;
    end
    if (go && !feeding && front_ready) begin
      feeding    <= 1'b1;
      feed_cycle <= 0;
    end
    if (feeding) begin
      feed_cycle <= feed_cycle + 1;
      if (idle_left > 0) begin
        idle_left <= idle_left - 1;
      end else if (!front_valid || front_ready) begin
        front_valid <= 1'b0;
        if (fed < entries) begin
          fed <= fed + 1;
          case (feed[fed][39:36])
            4'hf: idle_left <= int'(feed[fed][35:0]) - 1;
            4'he: restart_pulse[feed[fed][3:0]] <= 1'b1;
            4'hd: restart_at_take[feed[fed][3:0]] <= 1'b1;
            default: begin
              front_valid   <= 1'b1;
              front_channel <= feed[fed][39:36];
              front_on_time <= feed[fed][32];
              front_i       <= feed[fed][31:16];
              front_q       <= feed[fed][15:0];
              offered       <= offered + 1;
            end
          endcase
        end
      end
    end
  end

  // CHECKS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  function automatic int level_of(input logic signed [9:0] value, input bit dense);
    int level;
    int top;
    level = 2 * (int'(value) >>> 5) + 1;
    top   = dense ? 15 : 7;
    if (level > top) level = top;
    if (level < -top) level = -top;
    return level;
  endfunction

  // GAIN TERMS
  // At each symbol the terms of its channel must follow the gain, shifted by 9 at 256-QAM and by
  // 8 at 64-QAM and limited to +/-255.
  int term_misses = 0;

  function automatic int term_of(input logic signed [19:0] gain, input bit dense);
    int term;
    term = dense ? (int'(gain) >>> 9) : (int'(gain) >>> 8);
    if (term > 255) term = 255;
    if (term < -255) term = -255;
    return term;
  endfunction

  always @(posedge clk) begin
    if (feeding && symbol_valid) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (int'(gain_term_i[c]) != term_of(dut.gain_i[c], chan_qam256[c])
            || int'(gain_term_q[c]) != term_of(dut.gain_q[c], chan_qam256[c])) begin
          term_misses++;
        end
      end
    end
  end

  // SYMBOLS
  // Every soft symbol must equal the model's, in the same cycle; the decisions of the
  // last CHECKED symbols must also match what was sent, up to a 90 degree turn.
  int received [CHANNELS];
  int mismatches [CHANNELS][4];
  bit locked_early [CHANNELS];
  int exact_misses = 0;
  int last_symbol = -1000;
  int closest = 1000;

  always @(posedge clk) begin
    if (feeding && symbol_valid) begin
      int channel;
      int position;
      int index;
      int decided_i;
      int decided_q;
      int sent_i;
      int sent_q;
      int turned_i;
      logic [59:0] want;
      channel  = int'(symbol_channel);
      position = received[channel];
      received[channel]++;
      if (feed_cycle - last_symbol < closest) begin
        closest = feed_cycle - last_symbol;
      end
      last_symbol = feed_cycle;
      if (position == 100) begin
        locked_early[channel] = lock[channel];
      end
      if (channel < active && position < symbol_total(channel)) begin
        want = expected[symbol_start(channel) + position];
        if (symbol_i != want[19:10] || symbol_q != want[9:0] || feed_cycle != int'(want[59:36])) begin
          exact_misses++;
          if (exact_misses <= 5) begin
            $display("channel %0d symbol %0d: got %0d %0d in cycle %0d, model %0d %0d in cycle %0d",
                     channel, position, $signed(symbol_i), $signed(symbol_q), feed_cycle,
                     $signed(want[19:10]), $signed(want[9:0]), want[59:36]);
          end
        end
        index = int'(want[35:20]);
        if (position >= symbol_total(channel) - CHECKED && index >= DELAY) begin
          decided_i = level_of(symbol_i, chan_qam256[channel]);
          decided_q = level_of(symbol_q, chan_qam256[channel]);
          sent_i    = int'($signed(sent[channel * symbols + index - DELAY][15:8]));
          sent_q    = int'($signed(sent[channel * symbols + index - DELAY][7:0]));
          for (int turn = 0; turn < 4; turn++) begin
            if (decided_i != sent_i || decided_q != sent_q) begin
              mismatches[channel][turn]++;
            end
            turned_i = -sent_q;
            sent_q   = sent_i;
            sent_i   = turned_i;
          end
        end
      end
    end
  end

  // LOCK
  // Lock changes must come in the model's cycles; a restart drops lock in the next cycle.
  logic [CHANNELS-1:0] restarted = '0;
  logic [CHANNELS-1:0] lock_seen = '0;
  int                  lock_drops = 0;
  int                  lock_events = 0;
  int                  lock_misses = 0;

  always @(posedge clk) begin
    restarted <= restart;
    lock_seen <= lock;
    if (feeding) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (lock[c] != lock_seen[c]) begin
          logic [31:0] want;
          want = lock_change[lock_events];
          if (lock_events >= int'(setup[4]) || want[31:8] != 24'(feed_cycle) || want[7:4] != 4'(c)
              || want[0] != lock[c]) begin
            lock_misses++;
            $display("lock of channel %0d went %0d in cycle %0d, model: channel %0d to %0d in cycle %0d",
                     c, lock[c], feed_cycle, want[7:4], want[0], want[31:8]);
          end
          lock_events++;
        end
        if (restarted[c]) begin
          check(!lock[c], $sformatf("channel %0d still locked after its restart", c));
        end
        if (restart[c] && lock[c]) begin
          lock_drops++;
        end
      end
    end
  end

  // WATCHDOG
  int cycles = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL: watchdog after %0d cycles", cycles);
      $display("%0d passed, %0d failed", passed, failed + 1);
      $display("BENCH FAIL");
      $error("watchdog");
      $finish;
    end
  end

  // ONE CASE
  task automatic run_case(input string name);
    string prefix;
    bit    converge;

    prefix = {data_dir, "/", name, "_"};
    $readmemh({prefix, "front.hex"}, feed);
    $readmemh({prefix, "sent.hex"}, sent);
    $readmemh({prefix, "expected.hex"}, expected);
    $readmemh({prefix, "setup.hex"}, setup);
    $readmemh({prefix, "lock.hex"}, lock_change);
    if ($isunknown(setup[0])) begin
      $display("FAIL: no stimulus in %s, model/demod_core_ref.py writes it", data_dir);
      $display("%0d passed, %0d failed", passed, failed + 1);
      $display("BENCH FAIL");
      $error("no stimulus");
      $finish;
    end
    entries  = int'(setup[0]);
    symbols  = int'(setup[1]);
    active   = int'(setup[2]);
    converge = setup[5][0];
    if (int'(setup[3]) != CHANNELS) begin
      $display("FAIL: case %s made for %0d channels, bench has %0d", name, setup[3], CHANNELS);
      failed++;
    end
    {kp_shift, ki_shift, lms_shift, agc_shift} = setup[6][15:0];
    for (int c = 0; c < CHANNELS; c++) begin
      received[c]     = 0;
      locked_early[c] = 1'b0;
      for (int turn = 0; turn < 4; turn++) begin
        mismatches[c][turn] = 0;
      end
      chan_qam256[c] = (c < active) ? setup[9 + 4 * c][0] : 1'b0;
    end
    fed          = 0;
    offered      = 0;
    exact_misses = 0;
    term_misses = 0;
    lock_events  = 0;
    lock_misses  = 0;
    lock_drops   = 0;
    last_symbol  = -1000;
    closest      = 1000;

    // reset, a plan-change restart, then feed from a slot start
    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    check(!front_ready, "front_ready low in reset");
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    check(busy_cycles == 0 && samples_taken == 0, "counters clear after reset");
    restart_pulse <= '1;
    @(posedge clk);
    restart_pulse <= '0;
    go <= 1'b1;
    wait (feeding);
    wait (fed >= entries && !front_valid && idle_left == 0);
    repeat (40 * SLOT) @(posedge clk);
    go      <= 1'b0;
    feeding <= 1'b0;
    @(posedge clk);

    // results
    check(exact_misses == 0, $sformatf("%s: %0d soft symbols differ from the model", name, exact_misses));
    check(term_misses == 0, $sformatf("%s: gain terms differ from the gain at %0d symbols", name, term_misses));
    check(lock_misses == 0 && lock_events == int'(setup[4]),
          $sformatf("%s: %0d of %0d lock changes differ from the model's %0d", name, lock_misses,
                    lock_events, setup[4]));
    check(closest >= 2 * SLOT, $sformatf("%s: symbols %0d cycles apart", name, closest));
    for (int c = 0; c < CHANNELS; c++) begin
      int best;
      best = mismatches[c][0];
      for (int turn = 1; turn < 4; turn++) begin
        if (mismatches[c][turn] < best) begin
          best = mismatches[c][turn];
        end
      end
      if (c < active) begin
        check(received[c] == symbol_total(c),
              $sformatf("%s: channel %0d gave %0d symbols, model %0d", name, c, received[c], symbol_total(c)));
        check(lock[c] == setup[10 + 4 * c][0],
              $sformatf("%s: channel %0d lock %0d, model %0d", name, c, lock[c], setup[10 + 4 * c][0]));
        if (converge) begin
          check(best == 0, $sformatf("channel %0d has %0d decision errors in its last %0d symbols", c, best, CHECKED));
          check(!locked_early[c], $sformatf("channel %0d locked within 100 symbols", c));
          check(lock[c], $sformatf("channel %0d is not locked", c));
          $display("channel %0d: %0d symbols, errors by rotation %0d %0d %0d %0d, lock %0d",
                   c, received[c], mismatches[c][0], mismatches[c][1], mismatches[c][2], mismatches[c][3], lock[c]);
        end
      end else begin
        check(received[c] == 0, $sformatf("%s: idle channel %0d gave %0d symbols", name, c, received[c]));
        check(!lock[c], $sformatf("%s: idle channel %0d is locked", name, c));
      end
    end
    if (converge) begin
      check(lock_drops == 1, $sformatf("%0d restarts of a locked channel, stimulus has one", lock_drops));
    end
    check(samples_taken == 32'(offered), $sformatf("%s: samples_taken %0d, offered %0d", name, samples_taken, offered));
    check(busy_cycles == 32'(SLOT) * samples_taken,
          $sformatf("%s: busy_cycles %0d for %0d samples", name, busy_cycles, samples_taken));
    $display("%s: %0d samples, %0d busy cycles, closest symbols %0d cycles apart",
             name, samples_taken, busy_cycles, closest);
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("data=%s", data_dir)) begin
      data_dir = "tests/cases/unit_qfe_demod_core";
    end
    run_case("converge");
    run_case("stress");
    run_case("stress_turn");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("bench failed");
    end
    $finish;
  end

endmodule
