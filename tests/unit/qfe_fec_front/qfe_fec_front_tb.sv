module qfe_fec_front_tb;

  localparam int CHANNELS = 8;
  localparam int MAX_EVENTS = 262144;
  localparam int MAX_EXPECTED = 131072;
  localparam int WATCHDOG = 4_000_000;
  localparam int B_SPACING = 12;         // closest Annex B output symbols

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic [CHANNELS-1:0]   restart = '0;
  logic [CHANNELS*2-1:0] chan_annex;
  logic [CHANNELS-1:0]   chan_qam256;
  logic                  symbol_valid = 1'b0;
  logic [3:0]            symbol_channel = '0;
  logic [9:0]            symbol_i = '0;
  logic [9:0]            symbol_q = '0;
  logic                  dl_valid;
  logic [3:0]            dl_channel;
  logic [7:0]            dl_data;
  logic                  dl_frame;
  logic [CHANNELS-1:0]   sync_locked;

  always #1 clk = ~clk;

  qfe_fec_front #(.CHANNELS(CHANNELS)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .restart        (restart),
    .chan_annex     (chan_annex),
    .chan_qam256    (chan_qam256),
    .symbol_valid   (symbol_valid),
    .symbol_channel (symbol_channel),
    .symbol_i       (symbol_i),
    .symbol_q       (symbol_q),
    .dl_valid       (dl_valid),
    .dl_channel     (dl_channel),
    .dl_data        (dl_data),
    .dl_frame       (dl_frame),
    .sync_locked    (sync_locked)
  );

  // TEN-CHANNEL UNIT
  // The Annex B streams run again through a unit built for 10 channels, moved up by four channels so
  // that channels 8 and 9 take part. Symbols of different channels come every two 7-cycle slots, the
  // closest spacing of the symbol stream at 10 channels. Once a single stream is left, its symbols come
  // in pairs one cycle apart, so that the second waits while the first finishes.
  localparam int WIDE = 10;
  localparam int WIDE_SPACING = 14;
  localparam int WIDE_SHIFT = 4;

  logic [WIDE-1:0]   wide_restart = '0;
  logic [WIDE*2-1:0] wide_annex;
  logic [WIDE-1:0]   wide_qam256;
  logic              wide_valid = 1'b0;
  logic [3:0]        wide_channel = '0;
  logic [9:0]        wide_i = '0;
  logic [9:0]        wide_q = '0;
  logic              wide_dl_valid;
  logic [3:0]        wide_dl_channel;
  logic [7:0]        wide_dl_data;
  logic              wide_dl_frame;
  logic [WIDE-1:0]   wide_locked;
  logic [CHANNELS-1:0] b_mask;       // Annex B channels of the plan

  always_comb begin
    for (int c = 0; c < WIDE; c++) begin
      wide_annex[2*c +: 2] = 2'd0;
      wide_qam256[c] = 1'b0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      wide_annex[2*((c + WIDE_SHIFT) % WIDE) +: 2] = b_mask[c] ? 2'd1 : 2'd0;
      wide_qam256[(c + WIDE_SHIFT) % WIDE] = chan_qam256[c];
    end
  end

  qfe_fec_front #(.CHANNELS(WIDE)) wide (
    .clk            (clk),
    .rst_n          (rst_n),
    .restart        (wide_restart),
    .chan_annex     (wide_annex),
    .chan_qam256    (wide_qam256),
    .symbol_valid   (wide_valid),
    .symbol_channel (wide_channel),
    .symbol_i       (wide_i),
    .symbol_q       (wide_q),
    .dl_valid       (wide_dl_valid),
    .dl_channel     (wide_dl_channel),
    .dl_data        (wide_dl_data),
    .dl_frame       (wide_dl_frame),
    .sync_locked    (wide_locked)
  );

  // VECTORS
  logic [31:0] config_words [7];
  logic [32:0] events [MAX_EVENTS];
  logic [11:0] expected_words [MAX_EXPECTED];
  logic [8:0]  queue [CHANNELS][$];
  int          passed = 0;
  int          failed = 0;
  int          reported = 0;
  int          received [CHANNELS];
  logic [CHANNELS-1:0] ever_locked = '0;
  logic [CHANNELS-1:0] last_locked = '0;
  int          falls [CHANNELS];
  int          overflows = 0;
  longint      cycle = 0;
  longint      last_b_output = -1;
  longint      closest_b = 0;
  logic [32:0] wide_events [CHANNELS][$];
  logic [8:0]  wide_queue [CHANNELS][$];
  int          wide_received [CHANNELS];
  logic [WIDE-1:0] wide_last_locked = '0;
  int          wide_falls [CHANNELS];
  int          wide_overflows = 0;
  int          wide_symbols = 0;
  int          wide_repeats = 0;
  longint      wide_busy = 0;
  longint      wide_cycles = 0;
  longint      wide_last_symbol = -1;
  logic [3:0]  wide_last_channel = '0;
  longint      wide_closest = 0;
  logic        wide_done = 1'b0;

  initial begin
    $readmemh("tests/cases/unit_qfe_fec_front/config.hex", config_words);
    $readmemh("tests/cases/unit_qfe_fec_front/stimulus.hex", events);
    $readmemh("tests/cases/unit_qfe_fec_front/expected.hex", expected_words);
    for (int item = 0; item < int'(config_words[5]); item++) begin
      queue[expected_words[item][11:9]].push_back(expected_words[item][8:0]);
    end

    // the Annex B channels' events and items again, for the ten-channel unit
    for (int c = 0; c < CHANNELS; c++) begin
      b_mask[c] = config_words[0][2*c +: 2] == 2'd1;
    end
    for (int index = 0; index < int'(config_words[4]); index++) begin
      if (b_mask[events[index][23:21]]) begin
        wide_events[events[index][23:21]].push_back(events[index]);
      end
    end
    for (int item = 0; item < int'(config_words[5]); item++) begin
      if (b_mask[expected_words[item][11:9]]) begin
        wide_queue[expected_words[item][11:9]].push_back(expected_words[item][8:0]);
      end
    end
  end

  assign chan_annex = config_words[0][CHANNELS*2-1:0];
  assign chan_qam256 = config_words[1][CHANNELS-1:0];

  // CHECKER
  always @(posedge clk) begin
    // the trellis input FIFO must never turn a symbol away
    if (rst_n && dut.u_trellis.symbol_valid && !dut.u_trellis.push) begin
      overflows++;
    end
    if (rst_n && dut.u_sync_b.group_valid && dut.u_sync_b.fifo_count == 4'd8) begin
      overflows++;
    end
    if (rst_n) begin
      ever_locked <= ever_locked | sync_locked;
      last_locked <= sync_locked;
      for (int c = 0; c < CHANNELS; c++) begin
        if (last_locked[c] && !sync_locked[c]) begin
          falls[c]++;
        end
      end
    end
    cycle <= cycle + 1;
    if (rst_n && dl_valid && chan_annex[2*dl_channel[2:0] +: 2] == 2'd1) begin
      if (last_b_output >= 0 && (closest_b == 0 || cycle - last_b_output < closest_b)) begin
        closest_b = cycle - last_b_output;
      end
      last_b_output = cycle;
    end
    if (rst_n && dl_valid) begin
      logic [8:0] want;
      logic       b_channel;
      b_channel = chan_annex[2*dl_channel[2:0] +: 2] == 2'd1;
      if (queue[dl_channel[2:0]].size() == 0) begin
        failed++;
        if (reported < 10) begin
          $display("channel %0d: unexpected item %0d %02x", dl_channel, dl_frame, dl_data);
          reported++;
        end
      end else begin
        want = queue[dl_channel[2:0]].pop_front();
        // an Annex B item with bit 7 set is checked for its frame mark only
        if (want == {dl_frame, dl_data} || (b_channel && want[7] && want[8] == dl_frame)) begin
          passed++;
        end else begin
          failed++;
          if (reported < 10) begin
            $display("channel %0d item %0d: got %0d %02x, want %0d %02x", dl_channel,
                     received[dl_channel[2:0]], dl_frame, dl_data, want[8], want[7:0]);
            reported++;
          end
        end
        received[dl_channel[2:0]]++;
      end
    end
  end

  // TEN-CHANNEL CHECKER
  always @(posedge clk) begin
    if (rst_n && wide.u_trellis.symbol_valid && !wide.u_trellis.push) begin
      wide_overflows++;
    end
    if (rst_n && wide.u_sync_b.group_valid && wide.u_sync_b.fifo_count == 4'd8) begin
      wide_overflows++;
    end
    if (rst_n && !wide_done) begin
      wide_cycles++;
      if (wide.u_trellis.busy) begin
        wide_busy++;
      end
    end
    if (rst_n && wide_valid) begin
      if (wide_last_symbol >= 0 && wide_channel != wide_last_channel
          && (wide_closest == 0 || cycle - wide_last_symbol < wide_closest)) begin
        wide_closest = cycle - wide_last_symbol;
      end
      wide_last_symbol = cycle;
      wide_last_channel = wide_channel;
      wide_symbols++;
    end
    if (rst_n) begin
      wide_last_locked <= wide_locked;
      for (int c = 0; c < CHANNELS; c++) begin
        if (wide_last_locked[(c + WIDE_SHIFT) % WIDE] && !wide_locked[(c + WIDE_SHIFT) % WIDE]) begin
          wide_falls[c]++;
        end
      end
    end
    if (rst_n && wide_dl_valid) begin
      logic [8:0] want;
      int         c;
      c = (int'(wide_dl_channel) + WIDE - WIDE_SHIFT) % WIDE;
      if (c >= CHANNELS || wide_queue[c].size() == 0) begin
        failed++;
        if (reported < 10) begin
          $display("ten channels, channel %0d: unexpected item %0d %02x", c, wide_dl_frame, wide_dl_data);
          reported++;
        end
      end else begin
        want = wide_queue[c].pop_front();
        if (want == {wide_dl_frame, wide_dl_data} || (want[7] && want[8] == wide_dl_frame)) begin
          passed++;
        end else begin
          failed++;
          if (reported < 10) begin
            $display("ten channels, channel %0d item %0d: got %0d %02x, want %0d %02x", c,
                     wide_received[c], wide_dl_frame, wide_dl_data, want[8], want[7:0]);
            reported++;
          end
        end
        wide_received[c]++;
      end
    end
  end

  // TEN-CHANNEL DRIVER
  initial begin
    int last;
    int chosen;
    int gap;
    repeat (12) @(negedge clk);
    last = 0;
    forever begin
      logic [32:0] entry;
      // round robin over the streams that have events left
      chosen = -1;
      for (int step = 1; step <= CHANNELS && chosen < 0; step++) begin
        if (wide_events[(last + step) % CHANNELS].size() != 0) begin
          chosen = (last + step) % CHANNELS;
        end
      end
      if (chosen < 0) begin
        break;
      end
      gap = WIDE_SPACING;
      if (chosen == last) begin
        gap = wide_repeats % 2 == 0 ? 2 * WIDE_SPACING + 1 : 1;
        wide_repeats++;
      end
      repeat (gap - 1) @(negedge clk);
      entry = wide_events[chosen].pop_front();
      if (entry[20]) begin
        wide_restart[(chosen + WIDE_SHIFT) % WIDE] = 1'b1;
      end else begin
        wide_valid = 1'b1;
        wide_channel = 4'((chosen + WIDE_SHIFT) % WIDE);
        wide_i = entry[19:10];
        wide_q = entry[9:0];
      end
      last = chosen;
      @(negedge clk);
      wide_restart = '0;
      wide_valid = 1'b0;
    end
    repeat (2000) @(posedge clk);
    wide_done = 1'b1;
  end

  // DRIVER
  initial begin
    // inputs change on the falling edge
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    for (int index = 0; index < int'(config_words[4]); index++) begin
      logic [32:0] entry;
      entry = events[index];
      repeat (int'(entry[32:25]) - 1) @(negedge clk);
      if (entry[20]) begin
        restart[entry[23:21]] = 1'b1;
      end else begin
        symbol_valid = 1'b1;
        symbol_channel = entry[24:21];
        symbol_i = entry[19:10];
        symbol_q = entry[9:0];
      end
      @(negedge clk);
      restart = '0;
      symbol_valid = 1'b0;
    end
    repeat (2000) @(posedge clk);
    wait (wide_done);

    // FINAL CHECKS
    for (int c = 0; c < CHANNELS; c++) begin
      if (queue[c].size() == 0) begin
        passed++;
      end else begin
        failed++;
        $display("channel %0d: %0d expected items never came", c, queue[c].size());
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (falls[c] == int'(config_words[6][4*c +: 4])) begin
        passed++;
      end else begin
        failed++;
        $display("channel %0d lost sync %0d times, want %0d", c, falls[c], config_words[6][4*c +: 4]);
      end
    end
    if (overflows == 0) begin
      passed++;
    end else begin
      failed++;
      $display("%0d symbols or groups found a FIFO full", overflows);
    end
    if (closest_b == B_SPACING) begin
      passed++;
    end else begin
      failed++;
      $display("closest Annex B output symbols %0d cycles apart, want %0d", closest_b, B_SPACING);
    end
    if (ever_locked == config_words[2][CHANNELS-1:0]) begin
      passed++;
    end else begin
      failed++;
      $display("channels ever locked %b, want %b", ever_locked, config_words[2][CHANNELS-1:0]);
    end
    if (sync_locked == config_words[3][CHANNELS-1:0]) begin
      passed++;
    end else begin
      failed++;
      $display("channels locked at the end %b, want %b", sync_locked, config_words[3][CHANNELS-1:0]);
    end

    // ten-channel unit
    for (int c = 0; c < CHANNELS; c++) begin
      if (b_mask[c] && wide_queue[c].size() == 0 && wide_falls[c] == int'(config_words[6][4*c +: 4])) begin
        passed++;
      end else if (b_mask[c]) begin
        failed++;
        $display("ten channels, channel %0d: %0d expected items never came, lost sync %0d times", c,
                 wide_queue[c].size(), wide_falls[c]);
      end
    end
    if (wide_overflows == 0) begin
      passed++;
    end else begin
      failed++;
      $display("ten channels: %0d symbols or groups found a FIFO full", wide_overflows);
    end
    if (wide_closest == WIDE_SPACING) begin
      passed++;
    end else begin
      failed++;
      $display("ten channels: closest symbols of two channels %0d cycles apart, want %0d", wide_closest,
               WIDE_SPACING);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (b_mask[c] && wide_locked[(c + WIDE_SHIFT) % WIDE] == config_words[3][c]) begin
        passed++;
      end else if (b_mask[c]) begin
        failed++;
        $display("ten channels, channel %0d: locked %b at the end, want %b", c,
                 wide_locked[(c + WIDE_SHIFT) % WIDE], config_words[3][c]);
      end
    end
    $display("ten channels: %0d symbols, %0d of them in pairs of one channel, trellis busy %0d of %0d cycles",
             wide_symbols, wide_repeats, wide_busy, wide_cycles);
    finish_bench();
  end

  task automatic finish_bench();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("bench failed");
    end
    $finish;
  endtask

  // WATCHDOG
  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $display("watchdog expired");
    failed++;
    finish_bench();
  end

endmodule
