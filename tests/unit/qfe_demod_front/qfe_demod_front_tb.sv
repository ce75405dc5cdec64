`timescale 1ns/1ps

module qfe_demod_front_tb;

  localparam int  HOPS        = 4608;
  localparam int  PLAN_WIDTH  = 10;
  localparam int  EXPECTED    = 38224;
  localparam int  SETTLED     = 200;
  localparam real ERROR_LIMIT = -22.0;
  localparam real ERROR_MARGIN = 10.0;
  localparam int  WATCHDOG    = 320000;
  localparam int  LATE        = 50;         // cycle of a restart in traffic within its hop

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.47 clk = !clk;

  logic [35:0]  plan [HOPS * PLAN_WIDTH];
  logic [39:0]  expected [EXPECTED];
  logic [127:0] channels [PLAN_WIDTH];
  int           first_index [PLAN_WIDTH];

  // STIMULUS
  logic [PLAN_WIDTH-1:0]    restart = '0;
  logic [PLAN_WIDTH*24-1:0] chan_rate;
  logic                     bin_valid = 1'b0;
  logic [3:0]               bin_channel = '0;
  logic signed [15:0]       bin_i = '0;
  logic signed [15:0]       bin_q = '0;
  logic                     bin_valid_8;
  logic signed [8:0]        term_i [PLAN_WIDTH];     // core gain of each channel, fixed a run
  logic signed [8:0]        term_q [PLAN_WIDTH];
  logic signed [8:0]        term_i_8 [8];
  logic signed [8:0]        term_q_8 [8];

  assign bin_valid_8 = bin_valid && bin_channel < 4'd8;

  always_comb begin
    for (int c = 0; c < PLAN_WIDTH; c++) begin
      chan_rate[24*c +: 24] = channels[c][103:80];
      term_i[c] = channels[c][124:116];
      term_q[c] = channels[c][112:104];
    end
    for (int c = 0; c < 8; c++) begin
      term_i_8[c] = term_i[c];
      term_q_8[c] = term_q[c];
    end
  end

  // UNITS UNDER TEST
  logic        ready_8;
  logic        valid_8;
  logic [3:0]  channel_8;
  logic signed [15:0] i_8;
  logic signed [15:0] q_8;
  logic        on_time_8;
  logic        ready_10;
  logic        valid_10;
  logic [3:0]  channel_10;
  logic signed [15:0] i_10;
  logic signed [15:0] q_10;
  logic        on_time_10;

  qfe_demod_front #(.CHANNELS(8)) dut_8 (
    .clk, .rst_n, .restart(restart[7:0]), .chan_rate(chan_rate[8*24-1:0]),
    .timing_kp_shift(4'd6), .timing_ki_shift(4'd13),
    .gain_term_i(term_i_8), .gain_term_q(term_q_8),
    .bin_valid(bin_valid_8), .bin_channel, .bin_i, .bin_q,
    .front_valid(valid_8), .front_ready(ready_8), .front_channel(channel_8),
    .front_i(i_8), .front_q(q_8), .front_on_time(on_time_8)
  );

  qfe_demod_front #(.CHANNELS(10)) dut_10 (
    .clk, .rst_n, .restart, .chan_rate,
    .timing_kp_shift(4'd6), .timing_ki_shift(4'd13),
    .gain_term_i(term_i), .gain_term_q(term_q),
    .bin_valid, .bin_channel, .bin_i, .bin_q,
    .front_valid(valid_10), .front_ready(ready_10), .front_channel(channel_10),
    .front_i(i_10), .front_q(q_10), .front_on_time(on_time_10)
  );

  // CORE SLOTS
  int slot_8 = 0;
  int slot_10 = 0;

  always @(posedge clk) begin
    slot_8  <= (slot_8 == 8) ? 0 : slot_8 + 1;
    slot_10 <= (slot_10 == 6) ? 0 : slot_10 + 1;
  end

  assign ready_8  = slot_8 == 0;
  assign ready_10 = slot_10 == 0;

  // CHECKS
  int passed = 0;
  int failed = 0;
  int cycle = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL at cycle %0d: %s", cycle, message);
      end
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG) begin
      $display("%0d passed, %0d failed", passed, failed + 1);
      $error("watchdog expired");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // The same monitor serves both units, 0 for eight channels and 1 for ten.
  int  taken [2][PLAN_WIDTH];
  real error_sum [2][PLAN_WIDTH];
  int  error_count [2][PLAN_WIDTH];
  int  on_count [2][PLAN_WIDTH];
  bit  pending [2][PLAN_WIDTH];     // restarted, new stream not seen yet
  int  allowed [2][PLAN_WIDTH];     // old samples that were waiting at the port
  int  kills = 0;
  logic [36:0] held_8;
  logic [36:0] held_10;
  logic        waiting_8 = 1'b0;
  logic        waiting_10 = 1'b0;

  function automatic real distance(input int value, input int level, input int order);
    real scaled;
    real nearest;
    int  side;
    side = (order == 4) ? 2 : (order == 16) ? 4 : (order == 64) ? 8 : 16;
    scaled = real'(value) / real'(level);
    nearest = 2.0 * $floor(scaled / 2.0) + 1.0;
    if (nearest > side - 1) begin
      nearest = side - 1;
    end
    if (nearest < 1 - side) begin
      nearest = 1 - side;
    end
    return (scaled - nearest) ** 2;
  endfunction

  task automatic take(input int unit, input logic [3:0] channel, input logic on_time,
                      input logic signed [15:0] value_i, input logic signed [15:0] value_q);
    int  units;
    int  count;
    int  first;
    int  level;
    int  order;
    logic [39:0] want;
    units = (unit == 0) ? 8 : 10;
    count = int'(channels[channel][31:16]);
    first = int'(channels[channel][47:32]);
    level = int'(channels[channel][79:64]);
    order = int'(channels[channel][63:48]);
    if (int'(channel) >= units || taken[unit][channel] >= count) begin
      check(1'b0, $sformatf("%0d channels: unexpected sample of channel %0d", units, channel));
      return;
    end
    // After a restart the old stream may end early, where samples in flight
    // were dropped. The new stream starts at the next marked sample.
    want = expected[first_index[channel] + taken[unit][channel]];
    if (pending[unit][channel]) begin
      if ({want[32], want[31:0]} != {on_time, value_i, value_q}) begin
        do begin
          taken[unit][channel]++;
          want = expected[first_index[channel] + taken[unit][channel]];
        end while (!want[33] && taken[unit][channel] < count - 1);
      end else if (!want[33]) begin
        check(allowed[unit][channel] > 0, $sformatf("%0d channels: channel %0d sample %0d escaped a restart",
                                                    units, channel, taken[unit][channel]));
        allowed[unit][channel]--;
      end
    end
    if (want[33]) begin
      pending[unit][channel] = 1'b0;
    end
    check({want[39:36], want[32], want[31:0]} == {channel, on_time, value_i, value_q},
          $sformatf("%0d channels: channel %0d sample %0d is %0d %0d %0d, expected %0d %0d %0d",
                    units, channel, taken[unit][channel], on_time, value_i, value_q,
                    want[32], $signed(want[31:16]), $signed(want[15:0])));
    if (on_time && taken[unit][channel] < first) begin
      if (on_count[unit][channel] >= first / 2 - SETTLED && on_count[unit][channel] < first / 2) begin
        error_sum[unit][channel] += distance(value_i, level, order) + distance(value_q, level, order);
        error_count[unit][channel]++;
      end
      on_count[unit][channel]++;
    end
    taken[unit][channel]++;
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (waiting_8) begin
        check(valid_8 && held_8 == {channel_8, on_time_8, i_8, q_8}, "8 channels: output changed while waiting");
      end
      if (waiting_10) begin
        check(valid_10 && held_10 == {channel_10, on_time_10, i_10, q_10}, "10 channels: output changed while waiting");
      end
      waiting_8  <= valid_8 && !ready_8;
      waiting_10 <= valid_10 && !ready_10;
      held_8     <= {channel_8, on_time_8, i_8, q_8};
      held_10    <= {channel_10, on_time_10, i_10, q_10};
      if (valid_8 && ready_8) begin
        take(0, channel_8, on_time_8, i_8, q_8);
      end
      if (valid_10 && ready_10) begin
        take(1, channel_10, on_time_10, i_10, q_10);
      end
      for (int c = 0; c < PLAN_WIDTH; c++) begin
        if (restart[c]) begin
          pending[0][c] = c < 8;
          pending[1][c] = 1'b1;
          allowed[0][c] = 0;
          allowed[1][c] = 0;
          if (c < 8) begin
            allowed[0][c] += int'(dut_8.head_valid && dut_8.front_channel == 4'(c) && !ready_8);
            allowed[0][c] += int'(dut_8.tail_valid && dut_8.tail[36:33] == 4'(c));
          end
          allowed[1][c] += int'(dut_10.head_valid && dut_10.front_channel == 4'(c) && !ready_10);
          allowed[1][c] += int'(dut_10.tail_valid && dut_10.tail[36:33] == 4'(c));
        end
      end
    end
  end

  // BIN FIFO LEVELS
  localparam int DEPTH = 6;

  int most_8 = 0;
  int most_10 = 0;
  int overflow = 0;

  always @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (int'(dut_8.fill[c]) > most_8) begin
        most_8 <= int'(dut_8.fill[c]);
      end
      if (bin_valid_8 && bin_channel == 4'(c) && int'(dut_8.fill[c]) == DEPTH) begin
        overflow <= overflow + 1;
      end
    end
    for (int c = 0; c < 10; c++) begin
      if (int'(dut_10.fill[c]) > most_10) begin
        most_10 <= int'(dut_10.fill[c]);
      end
      if (bin_valid && bin_channel == 4'(c) && int'(dut_10.fill[c]) == DEPTH) begin
        overflow <= overflow + 1;
      end
    end
  end

  // SAMPLES DROPPED IN FLIGHT
  always @(posedge clk) begin
    for (int stage = 0; stage <= 5; stage++) begin
      if (dut_10.stage_valid[stage] && restart[dut_10.stage_channel[stage]]) begin
        kills <= kills + 1;
      end
    end
    if (dut_10.fetch_valid && restart[dut_10.fetch_channel]) begin
      kills <= kills + 1;
    end
    for (int stage = 0; stage < 5; stage++) begin
      if (dut_10.u_loop.valid[stage] && restart[dut_10.u_loop.channel[stage]]) begin
        kills <= kills + 1;
      end
    end
  end

  // LOOP GEAR
  // The timing correction is sampled as each on-time sample updates it. Once the loop has narrowed,
  // its spread over symbols 1,280 to 1,535 of a segment must be under half of that over symbols
  // 768 to 1,023, where the wide loop has pulled in but still runs.
  localparam int WIDE_FIRST   = 768;
  localparam int NARROW_FIRST = 1280;
  localparam int GEAR_WINDOW  = 256;
  localparam real GEAR_RATIO  = 0.5;
  localparam int GEAR_SEGMENTS = 5;         // segments long enough to reach the narrow window, each unit

  int  loop_updates [2][PLAN_WIDTH];
  real wide_sum [2][PLAN_WIDTH];
  real wide_square [2][PLAN_WIDTH];
  real narrow_sum [2][PLAN_WIDTH];
  real narrow_square [2][PLAN_WIDTH];
  int  gear_checked [2] = '{0, 0};
  bit  noted [2] = '{1'b0, 1'b0};
  int  noted_channel [2];

  function automatic real spread(input real sum, input real square);
    real mean;
    mean = sum / GEAR_WINDOW;
    return $sqrt(square / GEAR_WINDOW - mean * mean);
  endfunction

  task automatic note_correction(input int unit, input int channel, input real value);
    int n;
    n = loop_updates[unit][channel];
    if (n >= WIDE_FIRST && n < WIDE_FIRST + GEAR_WINDOW) begin
      wide_sum[unit][channel] += value;
      wide_square[unit][channel] += value * value;
    end
    if (n >= NARROW_FIRST && n < NARROW_FIRST + GEAR_WINDOW) begin
      narrow_sum[unit][channel] += value;
      narrow_square[unit][channel] += value * value;
    end
    if (n == NARROW_FIRST + GEAR_WINDOW - 1) begin
      $display("%0d channels: channel %0d timing correction spread %.0f wide, %.0f narrow",
               unit == 0 ? 8 : 10, channel, spread(wide_sum[unit][channel], wide_square[unit][channel]),
               spread(narrow_sum[unit][channel], narrow_square[unit][channel]));
      check(spread(narrow_sum[unit][channel], narrow_square[unit][channel])
            < GEAR_RATIO * spread(wide_sum[unit][channel], wide_square[unit][channel]),
            $sformatf("%0d channels: channel %0d timing loop did not narrow", unit == 0 ? 8 : 10, channel));
      gear_checked[unit]++;
    end
    loop_updates[unit][channel]++;
  endtask

  task automatic clear_gear(input int unit, input int channel);
    loop_updates[unit][channel] = 0;
    wide_sum[unit][channel] = 0.0;
    wide_square[unit][channel] = 0.0;
    narrow_sum[unit][channel] = 0.0;
    narrow_square[unit][channel] = 0.0;
  endtask

  // A correction written at one edge is read at the next.
  always @(posedge clk) begin
    if (noted[0]) begin
      note_correction(0, noted_channel[0], real'(dut_8.u_loop.correction[noted_channel[0]]));
    end
    if (noted[1]) begin
      note_correction(1, noted_channel[1], real'(dut_10.u_loop.correction[noted_channel[1]]));
    end
    noted_channel[0] = int'(dut_8.u_loop.channel[4]);
    noted_channel[1] = int'(dut_10.u_loop.channel[4]);
    noted[0] = rst_n && dut_8.u_loop.valid[4] && dut_8.u_loop.on_time[4] && !restart[noted_channel[0]];
    noted[1] = rst_n && dut_10.u_loop.valid[4] && dut_10.u_loop.on_time[4] && !restart[noted_channel[1]];
    for (int c = 0; c < PLAN_WIDTH; c++) begin
      if (!rst_n || restart[c]) begin
        clear_gear(0, c);
        clear_gear(1, c);
      end
    end
  end

  // TIMING ERROR AT THE SYMBOL INSTANTS
  task automatic report_errors(input int unit);
    real energy;
    real error_db;
    real ideal_db;
    int  order;
    int  units;
    units = (unit == 0) ? 8 : 10;
    for (int c = 0; c < units; c++) begin
      order = int'(channels[c][63:48]);
      energy = 2.0 * (order - 1) / 3.0;
      error_db = 10.0 * $log10((error_sum[unit][c] + 1.0e-9) / SETTLED / energy);
      ideal_db = -real'(channels[c][15:0]) / 10.0;
      // An ideal error of 0 dB marks a channel whose rate is out of reach.
      if (channels[c][15:0] != 16'd0) begin
        $display("%0d channels: channel %0d error at on-time samples %.1f dB, ideal %.1f dB",
                 units, c, error_db, ideal_db);
        check(error_count[unit][c] == SETTLED && error_db < ERROR_LIMIT && error_db < ideal_db + ERROR_MARGIN,
              $sformatf("%0d channels: channel %0d timing loop did not settle", units, c));
      end
    end
  endtask

  // BIN STREAM
  initial begin
    int period;
    $readmemh("tests/cases/unit_qfe_demod_front/bins.hex", plan);
    $readmemh("tests/cases/unit_qfe_demod_front/expected.hex", expected);
    $readmemh("tests/cases/unit_qfe_demod_front/channels.hex", channels);
    first_index[0] = 0;
    for (int c = 1; c < PLAN_WIDTH; c++) begin
      first_index[c] = first_index[c-1] + int'(channels[c-1][31:16]);
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (10) @(posedge clk);
    for (int hop = 0; hop < HOPS; hop++) begin
      period = (hop % 5 == 1 || hop % 5 == 3) ? 67 : 66;
      for (int c = 0; c < PLAN_WIDTH; c++) begin
        restart[c] <= plan[hop * PLAN_WIDTH + c][33];
      end
      @(posedge clk);
      restart <= '0;
      for (int c = 0; c < PLAN_WIDTH; c++) begin
        bin_valid   <= plan[hop * PLAN_WIDTH + c][32];
        bin_channel <= 4'(c);
        bin_i       <= plan[hop * PLAN_WIDTH + c][31:16];
        bin_q       <= plan[hop * PLAN_WIDTH + c][15:0];
        @(posedge clk);
      end
      bin_valid <= 1'b0;
      repeat (LATE - PLAN_WIDTH - 1) @(posedge clk);
      for (int c = 0; c < PLAN_WIDTH; c++) begin
        restart[c] <= plan[hop * PLAN_WIDTH + c][34];
      end
      @(posedge clk);
      restart <= '0;
      repeat (period - LATE - 1) @(posedge clk);
    end
    repeat (200) @(posedge clk);
    for (int c = 0; c < PLAN_WIDTH; c++) begin
      if (c < 8) begin
        check(taken[0][c] == int'(channels[c][31:16]),
              $sformatf("8 channels: channel %0d gave %0d of %0d samples", c, taken[0][c], channels[c][31:16]));
      end
      check(taken[1][c] == int'(channels[c][31:16]),
            $sformatf("10 channels: channel %0d gave %0d of %0d samples", c, taken[1][c], channels[c][31:16]));
    end
    report_errors(0);
    report_errors(1);
    $display("bin FIFO peak fill: %0d at 8 channels, %0d at 10 channels", most_8, most_10);
    $display("%0d samples dropped in flight by a restart at 10 channels", kills);
    check(overflow == 0, "bin FIFO overflow");
    check(gear_checked[0] >= GEAR_SEGMENTS && gear_checked[1] >= GEAR_SEGMENTS,
          $sformatf("timing loop gear checked on %0d and %0d segments, %0d needed", gear_checked[0],
                    gear_checked[1], GEAR_SEGMENTS));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d checks failed", failed);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
