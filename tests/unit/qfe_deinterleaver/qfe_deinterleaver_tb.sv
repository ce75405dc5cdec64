module qfe_deinterleaver_tb #(
  parameter int CHANNELS = 8
);

  localparam int STREAMS   = 4;
  localparam int MAX_CYCLE = 1_600_000;
  localparam string FOLDER = "tests/cases/unit_qfe_deinterleaver/";

  // CASE, AS WRITTEN BY THE MODEL
  localparam int STREAM_LENGTH [STREAMS]   = '{17792, 17792, 14484, 20604};
  localparam int CODEWORD_COUNT [STREAMS]  = '{12, 12, 60, 90};
  localparam int CODEWORD_LENGTH [STREAMS] = '{128, 128, 204, 204};
  localparam logic [1:0] ANNEX [STREAMS]   = '{2'd1, 2'd1, 2'd0, 2'd2};
  localparam int STREAM_SPAN   = 21000;
  localparam int CODEWORD_SPAN = 18360;

  // EVENTS, IN SYMBOLS SENT
  localparam int FIRST_RESTART  = 204 * 14 + 100;
  localparam int HOLD_AT        = 204 * 30;
  localparam int STARVE_CYCLES  = 30000;
  localparam int STUCK_AT       = 204 * 38;
  localparam int STUCK_CYCLES   = 12000;
  localparam int SECOND_RESTART = 204 * 45;
  localparam int STALL_CYCLES   = 120000;
  localparam int B_STARVE_AT    = 128 * 131;
  localparam int B_STARVE       = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // DUT
  logic [CHANNELS-1:0]   restart = '0;
  logic [CHANNELS*2-1:0] chan_annex;
  logic                  dl_valid = 1'b0;
  logic [3:0]            dl_channel = '0;
  logic [7:0]            dl_data = '0;
  logic                  dl_frame = 1'b0;
  logic                  cw_valid;
  logic                  cw_ready;
  logic [3:0]            cw_channel;
  logic                  cw_annex_b;
  logic                  cw_first;
  logic                  cw_last;
  logic [7:0]            cw_data;
  logic                  cw_flush;
  logic                  ts_ready = 1'b1;
  logic                  drop;
  logic                  bank_request = 1'b0;
  logic                  bank_write = 1'b0;
  logic [3:0]            bank_select = '0;
  logic [10:0]           bank_word = '0;
  logic [38:0]           bank_write_data = '0;
  logic                  bank_done;
  logic [38:0]           bank_read_data;

  always_comb begin
    chan_annex = '0;
    for (int s = 0; s < STREAMS; s++) begin
      chan_annex[s*2 +: 2] = ANNEX[s];
    end
  end

  qfe_deinterleaver #(
    .CHANNELS (CHANNELS)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .restart         (restart),
    .sync_lost       ('0),
    .chan_annex      (chan_annex),
    .dl_valid        (dl_valid),
    .dl_channel      (dl_channel),
    .dl_data         (dl_data),
    .dl_frame        (dl_frame),
    .cw_valid        (cw_valid),
    .cw_ready        (cw_ready),
    .cw_channel      (cw_channel),
    .cw_annex_b      (cw_annex_b),
    .cw_first        (cw_first),
    .cw_last         (cw_last),
    .cw_data         (cw_data),
    .cw_flush        (cw_flush),
    .ts_ready        (ts_ready),
    .drop            (drop),
    .bank_request    (bank_request),
    .bank_write      (bank_write),
    .bank_select     (bank_select),
    .bank_word       (bank_word),
    .bank_write_data (bank_write_data),
    .bank_done       (bank_done),
    .bank_read_data  (bank_read_data)
  );

  // RESULTS
  int passed = 0;
  int failed = 0;
  int cycle = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // STIMULUS MEMORIES
  logic [8:0] stream [STREAMS * STREAM_SPAN];
  logic [7:0] expected [STREAMS * CODEWORD_SPAN];

  initial begin
    for (int s = 0; s < STREAMS; s++) begin
      $readmemh($sformatf("%sstream_%0d.hex", FOLDER, s), stream, s * STREAM_SPAN,
                s * STREAM_SPAN + STREAM_LENGTH[s] - 1);
      $readmemh($sformatf("%scodewords_%0d.hex", FOLDER, s), expected, s * CODEWORD_SPAN,
                s * CODEWORD_SPAN + CODEWORD_COUNT[s] * CODEWORD_LENGTH[s] - 1);
    end
  end

  // DL SCHEDULER
  // Streams take turns, one symbol every 9 to 14 cycles in total, with an
  // occasional burst of four symbols of one stream at the 9-cycle minimum. A
  // finished stream keeps its turn idle so that no engine is fed faster than
  // in traffic.
  int  sent [STREAMS];
  bit  streams_done = 1'b0;

  initial begin
    int turn;
    int gap;
    int burst;
    for (int s = 0; s < STREAMS; s++) begin
      sent[s] = 0;
    end
    wait (rst_n);
    repeat (20) @(posedge clk);
    turn = 0;
    burst = 0;
    forever begin
      bit any;
      any = 1'b0;
      for (int s = 0; s < STREAMS; s++) begin
        any = any || sent[s] < STREAM_LENGTH[s];
      end
      if (!any) begin
        break;
      end
      if (sent[turn] >= STREAM_LENGTH[turn]) begin
        turn = (turn + 1) % STREAMS;
        repeat (10) @(posedge clk);
        continue;
      end
      dl_valid   <= 1'b1;
      dl_channel <= 4'(turn);
      dl_data    <= stream[turn * STREAM_SPAN + sent[turn]][7:0];
      dl_frame   <= stream[turn * STREAM_SPAN + sent[turn]][8];
      sent[turn] = sent[turn] + 1;
      if (burst > 0) begin
        burst--;
      end else if ($urandom_range(31, 0) == 0) begin
        burst = 3;
      end
      if (burst == 0) begin
        turn = (turn + 1) % STREAMS;
      end
      @(posedge clk);
      dl_valid <= 1'b0;
      dl_frame <= 1'b0;
      gap = (burst > 0) ? 8 : $urandom_range(13, 8);
      repeat (gap) @(posedge clk);
    end
    streams_done = 1'b1;
  end

  // OVERRUN WATCH
  int deepest = 0;
  int queued [STREAMS];

  for (genvar s = 0; s < STREAMS; s++) begin : g_overrun
    always @(posedge clk) begin
      if (rst_n && dut.g_engine[s].u_engine.queue_push && !dut.g_engine[s].u_engine.queue_accept) begin
        check(1'b0, $sformatf("engine %0d overrun", s));
      end
      queued[s] = dut.g_engine[s].u_engine.queue_count;
      if (dut.g_engine[s].u_engine.queue_count > deepest) begin
        deepest = dut.g_engine[s].u_engine.queue_count;
      end
    end
  end

  // BACKPRESSURE AND RESTARTS
  // The first restart hits channel 2 in flowing traffic. Later the stream is
  // held with ts_ready high from the last symbol of a codeword on, so that no
  // codeword is being read. Once a channel has passed the middle of a half
  // with a codeword waiting, ts_ready falls as well and that half overflows
  // at its end. Then a codeword of channel 2 is stuck on the stream after its
  // first symbol for longer than a codeword takes to arrive, so that the next
  // one overflows while the first is still read. Channel 3 is restarted while
  // its last symbol sits unaccepted on the stream, and the stream stays
  // stalled long enough for the channel to refill before its flush marker can
  // leave. Last, the Annex B channels are starved from the first symbol of a
  // codeword of channel 1 on, until channels 0 and 3 wait together and round
  // robin must serve 3 first.
  bit hold = 1'b0;
  int catch_channel = -1;
  bit catch_first = 1'b0;
  bit ready_random = 1'b1;
  bit restarted [CHANNELS];
  int complete_before [CHANNELS];    // codewords complete when the restart came
  int drops_seen = 0;
  int drops_high = 0;

  always @(posedge clk) begin
    ready_random <= ($urandom_range(3, 0) != 0);
  end

  logic half_past_middle;

  assign half_past_middle = (dut.codeword_waiting[2] && dut.g_engine[2].u_engine.stage_word > 6'd16) ||
                            (dut.codeword_waiting[3] && dut.g_engine[3].u_engine.stage_word > 6'd16);

  assign cw_ready = !hold && ready_random &&
                    !(cw_valid && cw_channel == 4'(catch_channel) && (catch_first ? cw_first : cw_last));

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      restarted[c] = 1'b0;
    end
    wait (sent[2] >= FIRST_RESTART);
    @(posedge clk);
    restart[2] <= 1'b1;
    restarted[2] = 1'b1;
    complete_before[2] = (sent[2] - queued[2]) / CODEWORD_LENGTH[2] - 11;
    @(posedge clk);
    restart <= '0;
  end

  initial begin
    wait (sent[3] >= HOLD_AT);
    catch_channel = 2;
    @(posedge clk iff (cw_valid && cw_last && !cw_flush && cw_channel == 4'd2));
    hold = 1'b1;
    catch_channel = -1;
    wait (half_past_middle);
    ts_ready <= 1'b0;
    repeat (STARVE_CYCLES) @(posedge clk);
    hold = 1'b0;
    repeat (2000) @(posedge clk);
    ts_ready <= 1'b1;

    wait (sent[3] >= STUCK_AT);
    catch_channel = 2;
    catch_first = 1'b1;
    @(posedge clk iff (cw_valid && cw_first && !cw_flush && cw_channel == 4'd2));
    hold = 1'b1;
    catch_channel = -1;
    catch_first = 1'b0;
    ts_ready <= 1'b0;
    repeat (STUCK_CYCLES) @(posedge clk);
    hold = 1'b0;
    repeat (2000) @(posedge clk);
    ts_ready <= 1'b1;

    wait (sent[3] >= SECOND_RESTART);
    catch_channel = 3;
    @(posedge clk iff (cw_valid && cw_last && !cw_flush && cw_channel == 4'd3));
    hold = 1'b1;
    catch_channel = -1;
    ts_ready <= 1'b0;
    restart[3] <= 1'b1;
    restarted[3] = 1'b1;
    complete_before[3] = (sent[3] - queued[3]) / CODEWORD_LENGTH[3] - 11;
    @(posedge clk);
    restart <= '0;
    repeat (STALL_CYCLES) @(posedge clk);
    hold = 1'b0;
    repeat (2000) @(posedge clk);
    ts_ready <= 1'b1;

    wait (sent[0] >= B_STARVE_AT);
    catch_channel = 1;
    catch_first = 1'b1;
    @(posedge clk iff (cw_valid && cw_first && !cw_flush && cw_channel == 4'd1));
    hold = 1'b1;
    catch_channel = -1;
    catch_first = 1'b0;
    ts_ready <= 1'b0;
    repeat (B_STARVE) @(posedge clk);
    fork
      repeat (B_STARVE) @(posedge clk);
      wait (dut.codeword_waiting[0] && dut.codeword_waiting[3]);
    join_any
    disable fork;
    hold = 1'b0;
    repeat (2000) @(posedge clk);
    ts_ready <= 1'b1;
  end

  // ARBITER ORDER
  // A second arbiter sees random requests that are held until granted, and
  // its grants are compared with a round-robin reference.
  localparam int REQUESTERS = CHANNELS + 2;

  logic [REQUESTERS-1:0]    probe_request = '0;
  logic [REQUESTERS-1:0]    probe_write = '0;
  logic [REQUESTERS*15-1:0] probe_address;
  logic [REQUESTERS*39-1:0] probe_data;
  logic [REQUESTERS-1:0]    probe_grant;
  logic                     probe_valid;
  logic                     probe_access_write;
  logic [14:0]              probe_access_address;
  logic [38:0]              probe_access_data;
  logic [3:0]               probe_source;
  int                       probe_last = REQUESTERS - 1;
  int                       probe_expected = -1;
  logic                     probe_write_taken = 1'b0;

  always_comb begin
    for (int i = 0; i < REQUESTERS; i++) begin
      probe_address[i*15 +: 15] = 15'(i * 1000 + 7);
      probe_data[i*39 +: 39] = 39'(i * 77 + 5);
    end
  end

  qfe_arbiter #(
    .REQUESTERS (REQUESTERS)
  ) u_probe (
    .clk             (clk),
    .rst_n           (rst_n),
    .request         (probe_request),
    .request_write   (probe_write),
    .request_address (probe_address),
    .request_data    (probe_data),
    .grant           (probe_grant),
    .access_valid    (probe_valid),
    .access_write    (probe_access_write),
    .access_address  (probe_access_address),
    .access_data     (probe_access_data),
    .access_source   (probe_source)
  );

  always @(posedge clk) begin
    if (rst_n && cycle < 30000) begin
      int pick;
      pick = -1;
      for (int k = 1; k <= REQUESTERS && pick < 0; k++) begin
        if (probe_request[(probe_last + k) % REQUESTERS]) begin
          pick = (probe_last + k) % REQUESTERS;
        end
      end
      if (probe_request != '0) begin
        check(probe_grant == (REQUESTERS'(1) << pick), "arbiter grant order");
        probe_last = pick;
      end else begin
        check(probe_grant == '0, "arbiter idle");
      end
      if (probe_expected >= 0) begin
        check(probe_valid && probe_source == 4'(probe_expected) &&
              probe_access_write == probe_write_taken &&
              probe_access_address == 15'(probe_expected * 1000 + 7) &&
              probe_access_data == 39'(probe_expected * 77 + 5), "arbiter access");
      end else begin
        check(!probe_valid, "arbiter access idle");
      end
      probe_expected = pick;
      probe_write_taken = (pick >= 0) ? probe_write[pick] : 1'b0;
      for (int i = 0; i < REQUESTERS; i++) begin
        if (probe_grant[i] || !probe_request[i]) begin
          probe_request[i] <= ($urandom_range(2, 0) == 0);
          probe_write[i] <= $urandom_range(1, 0);
        end
      end
    end
  end

  // READER ORDER
  // Channels with a codeword or a flush marker waiting are served round robin.
  int served_last = CHANNELS - 1;

  always @(posedge clk) begin
    if (rst_n && dut.u_reader.pick != '0) begin
      int pick;
      pick = -1;
      for (int k = 1; k <= CHANNELS && pick < 0; k++) begin
        if (dut.u_reader.candidate[(served_last + k) % CHANNELS]) begin
          pick = (served_last + k) % CHANNELS;
        end
      end
      check(dut.u_reader.pick == (CHANNELS'(1) << pick), "reader channel order");
      served_last = pick;
    end
  end

  // ARBITER FAIRNESS
  int waited [CHANNELS + 2];
  int longest_wait = 0;

  always @(posedge clk) begin
    for (int i = 0; i < CHANNELS + 2; i++) begin
      if (!rst_n || !dut.request[i] || dut.grant[i]) begin
        waited[i] = 0;
      end else if (dut.grant != '0) begin
        waited[i]++;
        longest_wait = (waited[i] > longest_wait) ? waited[i] : longest_wait;
      end
    end
  end

  // A drop falls just after a channel takes the 64th symbol of a half or its
  // last one. Symbols taken from the input queue are counted from the restart
  // on, because the engine aligns on a frame symbol.
  int drops_middle = 0;
  int taken [STREAMS];

  always @(posedge clk) begin
    if (rst_n && drop) begin
      drops_seen++;
      if (ts_ready) begin
        drops_high++;
      end
    end
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_drop
    always @(posedge clk) begin
      if (!rst_n || restart[s]) begin
        taken[s] = 0;
      end else begin
        if (dut.engine_drop[s]) begin
          check(taken[s] % CODEWORD_LENGTH[s] == 64 || taken[s] % CODEWORD_LENGTH[s] == 0,
                $sformatf("channel %0d dropped after symbol %0d", s, taken[s] % CODEWORD_LENGTH[s]));
          drops_middle += (taken[s] % CODEWORD_LENGTH[s] == 64);
        end
        taken[s] += dut.g_engine[s].u_engine.queue_pop;
      end
    end
  end

  // STREAM RULES
  logic        held_valid = 1'b0;
  logic [15:0] held_payload;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid) begin
        check(cw_valid && {cw_channel, cw_annex_b, cw_first, cw_last, cw_data, cw_flush} == held_payload,
              "codeword stream held while not ready");
      end
      held_valid <= cw_valid && !cw_ready;
      held_payload <= {cw_channel, cw_annex_b, cw_first, cw_last, cw_data, cw_flush};
    end
  end

  // Every granted read returns exactly four cycles later.
  logic [CHANNELS+1:0] read_grant [4];

  always @(posedge clk) begin
    read_grant[0] <= dut.grant & ~dut.request_write;
    for (int k = 1; k < 4; k++) begin
      read_grant[k] <= read_grant[k - 1];
    end
    if (rst_n && cycle > 20 && (dut.read_valid != '0 || read_grant[3] != '0)) begin
      check(dut.read_valid == read_grant[3], "read return latency");
    end
  end

  // CODEWORD SCOREBOARD
  // The symbols sent while a channel is cleared after reset are lost, so its
  // first codeword may be the second one sent. After a restart marker any later
  // codeword may follow. Elsewhere the next codeword must be exactly the one
  // after the last, plus the count of any drop markers in between.
  int  next_index [CHANNELS];
  int  flushes [CHANNELS];
  bit  may_jump [CHANNELS];
  int  received [CHANNELS];
  int  refilled [CHANNELS];          // codewords after a flush marker
  int  skipped = 0;
  int  drop_markers = 0;
  int  merged_markers = 0;         // drop markers that carry more than one drop
  int  position = 0;
  int  open_channel = -1;
  logic [7:0] gathered [204];

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      next_index[c] = 0;
      flushes[c] = 0;
      may_jump[c] = 1'b1;
      received[c] = 0;
      refilled[c] = 0;
    end
  end

  function automatic bit codeword_matches(input int s, input int index);
    int length;
    length = CODEWORD_LENGTH[s];
    for (int k = 0; k < length; k++) begin
      if (gathered[k] !== expected[s * CODEWORD_SPAN + index * length + k]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic close_codeword(input int c);
    int found;
    found = -1;
    if (c >= STREAMS) begin
      check(1'b0, $sformatf("codeword of idle channel %0d", c));
      return;
    end
    if (may_jump[c]) begin
      for (int k = next_index[c]; k < CODEWORD_COUNT[c] && found < 0; k++) begin
        if (codeword_matches(c, k)) begin
          found = k;
        end
      end
    end else if (next_index[c] < CODEWORD_COUNT[c] && codeword_matches(c, next_index[c])) begin
      found = next_index[c];
    end
    check(found >= 0, $sformatf("channel %0d codeword %0d content", c, next_index[c]));
    if (received[c] == 0) begin
      check(found == 0 || found == 1, $sformatf("channel %0d aligned on codeword %0d", c, found));
    end
    if (found >= 0) begin
      next_index[c] = found + 1;
      received[c]++;
      refilled[c] += (flushes[c] > 0);
    end
    may_jump[c] = 1'b0;
  endtask

  always @(posedge clk) begin
    if (rst_n && cw_valid && cw_ready) begin
      if (cw_flush && cw_data != 8'd0) begin
        check(cw_first && cw_last && position == 0, "drop marker framing");
        check(cw_channel < STREAMS, $sformatf("drop marker of idle channel %0d", cw_channel));
        if (cw_channel < STREAMS) begin
          check(cw_annex_b == (ANNEX[cw_channel] == 2'd1), "drop marker annex flag");
          next_index[cw_channel] += int'(cw_data);
        end
        skipped += int'(cw_data);
        drop_markers++;
        merged_markers += (cw_data > 8'd1);
      end else if (cw_flush) begin
        check(cw_first && cw_last && !cw_annex_b && position == 0, "flush marker framing");
        check(restarted[cw_channel], "flush marker channel");
        check(next_index[cw_channel] == complete_before[cw_channel],
              $sformatf("flush after codeword %0d, %0d were complete", next_index[cw_channel] - 1,
                        complete_before[cw_channel]));
        flushes[cw_channel]++;
        may_jump[cw_channel] = 1'b1;
      end else begin
        if (position == 0) begin
          check(cw_first, "first flag");
          open_channel = cw_channel;
          if (cw_channel < STREAMS) begin
            check(cw_annex_b == (ANNEX[cw_channel] == 2'd1), "annex flag");
          end
        end else begin
          check(!cw_first && cw_channel == 4'(open_channel), "codeword continuity");
        end
        gathered[position] = cw_data;
        if (cw_last) begin
          check(open_channel < STREAMS && position == CODEWORD_LENGTH[open_channel] - 1,
                "last flag position");
          close_codeword(open_channel);
          position = 0;
        end else begin
          position++;
        end
      end
    end
  end

  // HOST ACCESS DURING TRAFFIC
  // Words past the last region and in the region of the last, idle channel are free to use.
  localparam int IDLE_FIRST = (CHANNELS - 1) * 1704;
  localparam int TAIL_FIRST = CHANNELS * 1704;
  localparam int TAIL_LAST  = (CHANNELS - 1) * 2048 - 1;

  semaphore host_port = new(1);
  int host_accesses = 0;

  task automatic host_access(input bit write, input logic [14:0] where, input logic [38:0] value,
                             output logic [38:0] data, output int latency);
    host_port.get(1);
    @(posedge clk);
    bank_request    <= 1'b1;
    bank_write      <= write;
    bank_select     <= where[14:11];
    bank_word       <= where[10:0];
    bank_write_data <= value;
    @(posedge clk);
    bank_request <= 1'b0;
    latency = 1;
    while (!bank_done) begin
      @(posedge clk);
      latency++;
    end
    data = bank_read_data;
    host_accesses++;
    host_port.put(1);
  endtask

  initial begin
    logic [38:0] value;
    logic [38:0] data;
    logic [14:0] where;
    int latency;
    int worst;
    worst = 0;
    wait (rst_n);
    repeat (500) @(posedge clk);
    while (!streams_done) begin
      repeat ($urandom_range(3000, 1000)) @(posedge clk);
      where = ($urandom_range(1, 0) != 0) ? 15'($urandom_range(TAIL_LAST, TAIL_FIRST))
                                           : 15'($urandom_range(TAIL_FIRST - 1, IDLE_FIRST));
      value = {$urandom(), $urandom()};
      host_access(1'b1, where, value, data, latency);
      worst = (latency > worst) ? latency : worst;
      host_access(1'b0, where, '0, data, latency);
      worst = (latency > worst) ? latency : worst;
      check(data === value, $sformatf("bank word %0d read back", where));
      host_access(1'b0, 15'((CHANNELS - 1) * 2048 + 5), '0, data, latency);
      check(data === '0, "missing bank reads zero");
    end
    check(worst <= 40, $sformatf("bank access latency %0d", worst));
  end

  // An access right after reset waits for one channel clear, not for all.
  initial begin
    logic [38:0] data;
    int latency;
    wait (rst_n);
    host_access(1'b0, 15'(TAIL_FIRST), '0, data, latency);
    check(latency > 26 && latency <= 40, $sformatf("host access waited %0d cycles after reset", latency));
  end

  // A host access queued with a restart waits for the pointer clear.
  initial begin
    logic [38:0] data;
    int latency;
    wait (sent[2] >= FIRST_RESTART);
    host_access(1'b0, 15'(2 * 1704), '0, data, latency);
    check(latency > 26 && latency <= 100, $sformatf("host access waited %0d cycles behind the clear", latency));
    check(data === '0, "pointer word cleared");
  end

  // RUN
  initial begin
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    fork
      begin
        wait (streams_done);
        repeat (20000) @(posedge clk);
      end
      begin
        wait (cycle >= MAX_CYCLE);
        check(1'b0, "watchdog");
      end
    join_any

    for (int s = 0; s < STREAMS; s++) begin
      check(next_index[s] == CODEWORD_COUNT[s],
            $sformatf("channel %0d ended at codeword %0d of %0d", s, next_index[s], CODEWORD_COUNT[s]));
      $display("channel %0d: %0d codewords, %0d after a flush", s, received[s], refilled[s]);
    end
    check(flushes[2] == 1 && flushes[3] == 1, "one flush marker a restart");
    check(host_accesses > 300 && host_port.try_get(1) != 0, $sformatf("%0d bank accesses done", host_accesses));
    check(drops_middle > 0 && drops_seen > drops_middle, "drops at the middle and at the end of a half");
    check(drops_high == 0, "no drop with ts_ready high");
    check(skipped == drops_seen, $sformatf("%0d codewords marked dropped for %0d drops", skipped, drops_seen));
    check(drop_markers > 0 && merged_markers > 0 && drop_markers > merged_markers,
          $sformatf("%0d drop markers, %0d of them merged", drop_markers, merged_markers));
    check(refilled[2] >= 10 && refilled[3] >= 10, "refill after restart");
    check(longest_wait <= CHANNELS + 1, $sformatf("a request waited %0d grants", longest_wait));
    $display("input queue depth reached %0d", deepest);
    $display("%0d channels, %0d drops, %0d at the middle, %0d cycles", CHANNELS, drops_seen, drops_middle, cycle);
    $display("%0d drop markers, %0d with more than one drop", drop_markers, merged_markers);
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
