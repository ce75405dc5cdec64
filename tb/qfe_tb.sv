`timescale 1ns/1ps

module qfe_tb #(
  parameter int CHANNELS = 8
);

  localparam int PACKET_BYTES = 188;
  localparam int MAX_SAMPLES = 1 << 21;
  localparam int MAX_PACKETS = 512;
  localparam int MAX_CONFIG = 256;
  localparam int PHASE_STEP = 512;
  localparam int PHASE_WRAP = 2125;
  localparam int DL_SYMBOLS = 2048;
  localparam int SCAN_CHAINS = 64;      // chain count S of the current netlist

  // REGISTER MAP
  localparam logic [11:0] INFO       = 12'h000;
  localparam logic [11:0] CTRL       = 12'h004;
  localparam logic [11:0] LOOP       = 12'h008;
  localparam logic [11:0] STATUS     = 12'h100;
  localparam logic [11:0] LOCK       = 12'h104;
  localparam logic [11:0] SYNC       = 12'h108;
  localparam logic [11:0] DROPS      = 12'h10C;
  localparam logic [11:0] EQ_BUSY    = 12'h110;
  localparam logic [11:0] EQ_SAMPLES = 12'h114;
  localparam logic [11:0] SNAP       = 12'h118;
  localparam logic [11:0] BANK_ADDR  = 12'h800;
  localparam logic [11:0] BANK_DATA  = 12'h804;
  localparam logic [11:0] BANK_HIGH  = 12'h808;

  localparam int EQ_SLOT = CHANNELS <= 8 ? 9 : (CHANNELS == 9 ? 8 : 7);
  localparam logic [31:0] INFO_VALUE = 32'({4'(EQ_SLOT), 4'(CHANNELS - 1), 4'(CHANNELS)});
  localparam logic [31:0] LOOP_RESET = 32'h008B_D6A4;
  localparam logic [31:0] CH_CFG_MASK = 32'h0000_171F;

  function automatic logic [11:0] ch_cfg(input int c);
    return 12'(12'h040 + 8 * c);
  endfunction

  function automatic logic [11:0] ch_rate(input int c);
    return 12'(12'h044 + 8 * c);
  endfunction

  function automatic logic [11:0] packets_reg(input int c);
    return 12'(12'h200 + 16 * c);
  endfunction

  function automatic logic [11:0] errored_reg(input int c);
    return 12'(12'h204 + 16 * c);
  endfunction

  function automatic logic [11:0] corrected_reg(input int c);
    return 12'(12'h208 + 16 * c);
  endfunction

  // CLOCKS AND RESETS
  logic ck_a = 1'b0;
  logic ck_b = 1'b0;
  logic ck_scan = 1'b0;
  logic hclk = 1'b0;
  logic ts_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ts_rst_n = 1'b1;
  logic ahb_hresetn = 1'b0;

  // The asynchronous resets fall at time zero, so that the synchronizers' clears see an edge. ck_core
  // is gated off in reset, and a reset that is low from the start would leave the core synchronizer
  // at its power-up value.
  initial begin
    core_rst_n = 1'b0;
    ts_rst_n = 1'b0;
  end

  real ck_a_period = 0.9412;
  real ck_b_period = 1.2549;
  real hclk_period = 4.0;
  real ts_clk_period = 6.4;
  real clock_phase [4];
  logic clocks_go = 1'b0;

  // DUT PORTS
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [9:0]  smp_i = '0;
  logic [9:0]  smp_q = '0;
  logic        smp_valid = 1'b0;
  logic        smp_clk;
  logic [31:0] ts_tdata;
  logic [3:0]  ts_tid;
  logic        ts_tlast;
  logic        ts_tuser;
  logic        ts_tvalid;
  logic        ts_tready;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic [SCAN_CHAINS-1:0] scan_out;

  // The design keeps its own CHANNELS, because netlists and mutants carry no parameters. INFO shows
  // it, and the registers run fails where the bench was built for another count.
  qfe dut (
    .ck_a          (ck_a),
    .ck_b          (ck_b),
    .ck_scan       (ck_scan),
    .core_rst_n    (core_rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_valid     (smp_valid),
    .smp_clk       (smp_clk),
    .ts_clk        (ts_clk),
    .ts_rst_n      (ts_rst_n),
    .ts_tdata      (ts_tdata),
    .ts_tid        (ts_tid),
    .ts_tlast      (ts_tlast),
    .ts_tuser      (ts_tuser),
    .ts_tvalid     (ts_tvalid),
    .ts_tready     (ts_tready),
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

  logic       packet_strobe;
  logic [3:0] packet_channel;
  logic       packet_user;
  logic [7:0] packet_bytes [188];

  qfe_tb_ts_sink #(.CHANNELS(CHANNELS)) sink (
    .ts_clk         (ts_clk),
    .ts_rst_n       (ts_rst_n),
    .ts_tdata       (ts_tdata),
    .ts_tid         (ts_tid),
    .ts_tlast       (ts_tlast),
    .ts_tuser       (ts_tuser),
    .ts_tvalid      (ts_tvalid),
    .ts_tready      (ts_tready),
    .packet_strobe  (packet_strobe),
    .packet_channel (packet_channel),
    .packet_user    (packet_user),
    .packet_bytes   (packet_bytes)
  );

  // CLOCK GENERATION
  // Edges are placed from an accumulated real time to keep the ps rounding of each delay from drifting.
  initial begin : ck_a_generator
    real edge_time;
    wait (clocks_go);
    edge_time = clock_phase[0];
    forever begin
      #(edge_time - $realtime);
      ck_a = !ck_a;
      edge_time += ck_a_period / 2.0;
    end
  end

  initial begin : ck_b_generator
    real edge_time;
    wait (clocks_go);
    edge_time = clock_phase[1];
    forever begin
      #(edge_time - $realtime);
      ck_b = !ck_b;
      edge_time += ck_b_period / 2.0;
    end
  end

  initial begin : hclk_generator
    real edge_time;
    wait (clocks_go);
    edge_time = clock_phase[2];
    forever begin
      #(edge_time - $realtime);
      hclk = !hclk;
      edge_time += hclk_period / 2.0;
    end
  end

  initial begin : ts_clk_generator
    real edge_time;
    wait (clocks_go);
    edge_time = clock_phase[3];
    forever begin
      #(edge_time - $realtime);
      ts_clk = !ts_clk;
      edge_time += ts_clk_period / 2.0;
    end
  end

  // RESULTS
  int passed = 0;
  int failed = 0;

  task automatic expect_true(input logic condition, input string text);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40) begin
        $display("%t FAIL %s", $realtime, text);
      end
    end
  endtask

  // Core clock cycles, counted on the PLL clock of the plan in effect from the core's release on
  real core_cycles = 0.0;
  realtime cycles_since = 0.0;
  logic cycles_on_b = 1'b0;

  task automatic count_cycles(input logic plan_b);
    if (cycles_since > 0.0) begin
      core_cycles += ($realtime - cycles_since) / (cycles_on_b ? ck_b_period : ck_a_period);
    end
    cycles_since = $realtime;
    cycles_on_b = plan_b;
  endtask

  task automatic finish_bench();
    int total_failed;
    count_cycles(cycles_on_b);
    if (test_name != "workload") begin
      $display("FIGURE cycles %0d", longint'(core_cycles));
    end
    $display("%0.1f us simulated, %0d core clock cycles", $realtime / 1000.0, longint'(core_cycles));
    total_failed = failed + ahb.failed + sink.failed;
    $display("ahb: %0d transfers, longest wait %0d cycles", ahb.transfers, ahb.longest_wait);
    $display("ts: %0d beats, %0d packets, %0d partial packets cut by reset", sink.beats_taken,
             sink.packets_taken, sink.partial_discards);
    $display("%0d passed, %0d failed", passed, total_failed);
    if (total_failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // The scan outputs are tied low in RTL and carry the chains' last flops in a stitched netlist, so
  // the bench never judges them.

  // CASE DATA
  logic [19:0] samples_0 [MAX_SAMPLES];
  logic [19:0] samples_1 [MAX_SAMPLES];
  logic [7:0]  expected [2][CHANNELS][MAX_PACKETS * PACKET_BYTES];
  logic [1:0]  flags [2][CHANNELS][MAX_PACKETS];
  logic [7:0]  corrections [2][CHANNELS][MAX_PACKETS];  // symbols the RS decoder corrects in a packet
  int          expected_count [2][CHANNELS];
  int          sync_due [2][CHANNELS];    // input sample by which frame sync shows, 0 for none
  int          sync_from [2][CHANNELS];   // input sample before which it cannot show, 0 for no bound
  int          first_due [2][CHANNELS];   // input sample by which the first packet has left, 0 for none
  int          first_place [2][CHANNELS]; // place in the list of the first packet to leave, -1 where not fixed
  logic [7:0]  dl_expected [2][CHANNELS][DL_SYMBOLS];   // Annex B symbols from the frame mark on
  logic        dl_listed [2][CHANNELS];
  int          sample_count [2];
  int          case_plan [2];
  logic [31:0] config_list [2][2 * MAX_CONFIG];
  string       case_name [2];
  string       case_root = "tests/cases";
  logic        packet_form = 1'b0;        // +form=packets: plan_b runs on to the Annex B 256-QAM packets

  logic [7:0]  packet_file [MAX_PACKETS * PACKET_BYTES];
  logic [7:0]  flag_file [MAX_PACKETS];
  logic [7:0]  correction_file [MAX_PACKETS];
  logic [31:0] count_file [2 + CHANNELS];
  logic [31:0] sync_file [2 * CHANNELS];
  logic [31:0] first_file [2 * CHANNELS];
  logic [7:0]  dl_file [DL_SYMBOLS];
  logic [31:0] config_file [2 * MAX_CONFIG];

  task automatic load_case(input int slot, input string name);
    string folder;
    folder = {case_root, "/", name, "/"};
    case_name[slot] = name;

    for (int i = 0; i < 2 + CHANNELS; i++) begin
      count_file[i] = '0;
    end
    $readmemh({folder, "counts.hex"}, count_file);
    sample_count[slot] = int'(count_file[0]);
    case_plan[slot] = int'(count_file[1]);
    if (sample_count[slot] > MAX_SAMPLES || sample_count[slot] <= 0) begin
      expect_true(1'b0, $sformatf("case %s has %0d samples", name, sample_count[slot]));
      sample_count[slot] = 0;
    end

    if (slot == 0) begin
      $readmemh({folder, "samples.hex"}, samples_0);
    end else begin
      $readmemh({folder, "samples.hex"}, samples_1);
    end

    for (int i = 0; i < 2 * MAX_CONFIG; i++) begin
      config_file[i] = '1;
    end
    $readmemh({folder, "config.hex"}, config_file);
    config_list[slot] = config_file;

    for (int i = 0; i < 2 * CHANNELS; i++) begin
      sync_file[i] = '1;
    end
    $readmemh({folder, "sync.hex"}, sync_file);
    for (int c = 0; c < CHANNELS; c++) begin
      expect_true(sync_file[c] != '1 && sync_file[CHANNELS + c] != '1,
                  $sformatf("case %s gives the sync times of channel %0d", name, c));
      sync_due[slot][c] = int'(sync_file[c]);
      sync_from[slot][c] = int'(sync_file[CHANNELS + c]);
    end

    // only the packet form's case bounds the first packet
    if (packet_form) begin
      for (int i = 0; i < 2 * CHANNELS; i++) begin
        first_file[i] = '1;
      end
      $readmemh({folder, "first.hex"}, first_file);
      for (int c = 0; c < CHANNELS; c++) begin
        expect_true(first_file[c] != '1, $sformatf("case %s gives the first packet time of channel %0d", name, c));
        first_due[slot][c] = int'(first_file[c]);
        first_place[slot][c] = first_file[CHANNELS + c] == '1 ? -1 : int'(first_file[CHANNELS + c]);
      end
    end

    for (int c = 0; c < CHANNELS; c++) begin
      logic [31:0] setting;
      setting = configured(slot, ch_cfg(c), 32'h0);
      dl_listed[slot][c] = setting[8] && setting[10:9] == 2'd1;
      if (dl_listed[slot][c]) begin
        for (int n = 0; n < DL_SYMBOLS; n++) begin
          dl_file[n] = 8'hFF;
        end
        $readmemh($sformatf("%sdl_c%0d.hex", folder, c), dl_file);
        expect_true(dl_file[DL_SYMBOLS - 1] != 8'hFF,
                    $sformatf("case %s lists the deinterleaver input of channel %0d", name, c));
        for (int n = 0; n < DL_SYMBOLS; n++) begin
          dl_expected[slot][c][n] = dl_file[n];
        end
      end
    end

    for (int c = 0; c < CHANNELS; c++) begin
      expected_count[slot][c] = int'(count_file[2 + c]);
      if (expected_count[slot][c] > MAX_PACKETS) begin
        $display("case %s channel %0d: %0d packets, %0d kept", name, c, expected_count[slot][c], MAX_PACKETS);
        expected_count[slot][c] = MAX_PACKETS;
      end
      if (expected_count[slot][c] > 0) begin
        $readmemh($sformatf("%spackets_c%0d.hex", folder, c), packet_file);
        for (int i = 0; i < MAX_PACKETS; i++) begin
          flag_file[i] = '0;
        end
        $readmemh($sformatf("%sflags_c%0d.hex", folder, c), flag_file);
        for (int i = 0; i < MAX_PACKETS; i++) begin
          correction_file[i] = 8'hFF;
        end
        $readmemh($sformatf("%scorrected_c%0d.hex", folder, c), correction_file);
        expect_true(correction_file[expected_count[slot][c] - 1] != 8'hFF,
                    $sformatf("case %s lists the corrections of channel %0d", name, c));
        for (int i = 0; i < expected_count[slot][c] * PACKET_BYTES; i++) begin
          expected[slot][c][i] = packet_file[i];
        end
        for (int p = 0; p < expected_count[slot][c]; p++) begin
          flags[slot][c][p] = flag_file[p][1:0];
          corrections[slot][c][p] = correction_file[p];
        end
      end
    end
    $display("case %s: %0d samples, plan %s", name, sample_count[slot], case_plan[slot] != 0 ? "B" : "A");
  endtask

  function automatic logic [CHANNELS-1:0] carrying_mask(input int slot);
    logic [CHANNELS-1:0] mask;
    for (int c = 0; c < CHANNELS; c++) begin
      mask[c] = expected_count[slot][c] > 0;
    end
    return mask;
  endfunction

  // SAMPLE PLAYER
  // The DDC neighbour runs on smp_clk and changes its outputs on the falling edge, half a cycle clear
  // of the capture edge in zero-delay RTL and netlist runs. ck_core stops low during a plan switch,
  // so the player stops with it. +player_clock=pll runs it on the plan's PLL clock instead, which
  // loses samples at every switch and must fail the capture check below.
  logic playing = 1'b0;
  logic player_on_pll = 1'b0;
  logic pll_plan_b = 1'b0;
  int play_slot = 0;
  int play_index = 0;
  int play_phase = 0;
  int presented = 0;                    // valid samples put on the pins since time zero
  int taken = 0;                        // of those, seen at a rising edge of smp_clk

  task automatic next_sample();
    play_phase += PHASE_STEP;
    if (play_phase >= PHASE_WRAP && playing && play_index < sample_count[play_slot]) begin
      logic [19:0] word;
      play_phase -= PHASE_WRAP;
      word = play_slot == 0 ? samples_0[play_index] : samples_1[play_index];
      smp_i = word[19:10];
      smp_q = word[9:0];
      smp_valid = 1'b1;
      play_index++;
      presented++;
    end else begin
      if (play_phase >= PHASE_WRAP) begin
        play_phase -= PHASE_WRAP;
      end
      smp_valid = 1'b0;
      smp_i = 10'($urandom);
      smp_q = 10'($urandom);
    end
  endtask

  always @(negedge smp_clk) begin
    if (!player_on_pll) begin
      next_sample();
    end
  end

  always begin
    wait (player_on_pll);
    if (pll_plan_b) begin
      @(negedge ck_b);
    end else begin
      @(negedge ck_a);
    end
    next_sample();
  end

  // CORE CLOCK WATCH
  // smp_clk is ck_core at the port. No phase may be shorter than ck_a high (470 ps), and a plan
  // switch may stop the clock for at most four ck_b periods between rising edges. A gap of more than
  // 1.5 ck_b periods counts as a stop, and every change of plan must show one. Core resets stop the
  // clock for longer, so a reset edge starts the measurement again. Nothing is judged before the
  // resets held from time zero have closed the gates.
  real shortest_phase_ns = 0.469;       // 470 ps less the ps rounding of the edges
  real longest_stop_ns = 0.0;           // 0 for four ck_b periods
  real stop_ns = 0.0;                   // 0 for 1.5 ck_b periods
  realtime smp_rise_time = -1.0;
  realtime smp_fall_time = -1.0;
  realtime smp_period = 0.0;
  int clock_stops = 0;
  int reset_edges = 0;
  int reset_edges_seen = 0;

  always @(posedge core_rst_n or negedge core_rst_n) begin
    reset_edges++;
  end

  // These run at every edge of smp_clk, so the message is formatted only when the check fails
  task automatic expect_phase(input real length_ns, input string level);
    if (length_ns >= shortest_phase_ns) begin
      passed++;
    end else begin
      expect_true(1'b0, $sformatf("smp_clk %s for %0.3f ns", level, length_ns));
    end
  endtask

  always @(posedge smp_clk) begin
    if (reset_edges != reset_edges_seen || !ahb.armed) begin
      reset_edges_seen = reset_edges;
      smp_rise_time = -1.0;
      smp_fall_time = -1.0;
    end
    if (smp_fall_time >= 0.0 && smp_fall_time > smp_rise_time) begin
      expect_phase($realtime - smp_fall_time, "low");
    end
    if (smp_rise_time >= 0.0) begin
      smp_period = $realtime - smp_rise_time;
      if (smp_period > (stop_ns > 0.0 ? stop_ns : 1.5 * ck_b_period)) begin
        clock_stops++;
        expect_true(smp_period <= (longest_stop_ns > 0.0 ? longest_stop_ns : 4.0 * ck_b_period + 0.002),
                    $sformatf("smp_clk stopped for %0.3f ns between rising edges", smp_period));
      end
    end
    smp_rise_time = $realtime;

    // Every sample put on the pins is taken at exactly one rising edge
    if (smp_valid) begin
      taken++;
    end
    if (taken != presented) begin
      expect_true(1'b0, $sformatf("%0d samples presented, %0d taken at smp_clk", presented, taken));
      taken = presented;
    end
  end

  always @(negedge smp_clk) begin
    if (smp_rise_time >= 0.0 && reset_edges == reset_edges_seen && ahb.armed) begin
      expect_phase($realtime - smp_rise_time, "high");
    end
    smp_fall_time = $realtime;
  end

  // Once a switch is over, smp_clk runs at the period of the plan's PLL clock
  task automatic check_core_period(input logic plan_b);
    real expected;
    expected = plan_b ? ck_b_period : ck_a_period;
    repeat (3) @(posedge smp_clk);
    expect_true(smp_period > expected - 0.002 && smp_period < expected + 0.002,
                $sformatf("smp_clk period %0.4f ns in plan %s, expected %0.4f", smp_period, plan_b ? "B" : "A",
                          expected));
  endtask

  task automatic start_playing(input int slot);
    play_slot = slot;
    play_index = 0;
    playing = 1'b1;
  endtask

  function automatic logic samples_done();
    return play_index >= sample_count[play_slot];
  endfunction

  // SCOREBOARD
  localparam int TRACK_OFF = 0;
  localparam int TRACK_ACQUIRE = 1;
  localparam int TRACK_LOCKED = 2;
  localparam int TRACK_DISRUPTED = 3;
  localparam int TRACK_GAP = 4;

  int track_state [CHANNELS];
  int track_slot [CHANNELS];
  int track_next [CHANNELS];
  int pending_slot [CHANNELS];
  int received [CHANNELS];
  int received_user [CHANNELS];
  int matched [CHANNELS];
  int matched_base [CHANNELS];
  int skipped [CHANNELS];
  int unmatched [CHANNELS];
  int padded [CHANNELS];
  int beyond [CHANNELS];
  int corrected_in_order [CHANNELS];    // symbols corrected in the packets matched so far
  int first_match_at [CHANNELS];        // input samples played when the first packet matched
  int first_matched [CHANNELS];         // place of that packet in the list
  int flagged_matched = 0;
  logic allow_gaps = 1'b0;
  logic forbid_user = 1'b0;

  // strict scoring state
  logic strict_scoring = 1'b0;
  int wrong [CHANNELS];                 // packets without ts_tuser that were never sent
  int missing [CHANNELS];
  int flagged_seen [CHANNELS];

  task automatic clear_scoreboard();
    for (int c = 0; c < CHANNELS; c++) begin
      track_state[c] = TRACK_OFF;
      track_slot[c] = 0;
      track_next[c] = 0;
      pending_slot[c] = 0;
      received[c] = 0;
      received_user[c] = 0;
      matched[c] = 0;
      matched_base[c] = 0;
      skipped[c] = 0;
      unmatched[c] = 0;
      padded[c] = 0;
      beyond[c] = 0;
      corrected_in_order[c] = 0;
      first_match_at[c] = -1;
      first_matched[c] = -1;
      wrong[c] = 0;
      missing[c] = 0;
      flagged_seen[c] = 0;
    end
    for (int s = 0; s < 2; s++) begin
      sample_count[s] = 0;
      case_plan[s] = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        expected_count[s][c] = 0;
        sync_due[s][c] = 0;
        sync_from[s][c] = 0;
        first_due[s][c] = 0;
        first_place[s][c] = -1;
      end
    end
  endtask

  function automatic logic same_bytes(input int slot, input int channel, input int index);
    for (int i = 0; i < PACKET_BYTES; i++) begin
      if (packet_bytes[i] != expected[slot][channel][index * PACKET_BYTES + i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Flag 0 must arrive intact, 1 with ts_tuser, 2 either way
  function automatic logic fits_expected(input int slot, input int channel, input int index);
    logic [1:0] flag;
    if (index >= expected_count[slot][channel]) begin
      return 1'b0;
    end
    flag = flags[slot][channel][index];
    if (flag == 2'd1) begin
      return packet_user;
    end
    if (packet_user) begin
      return flag == 2'd2;
    end
    return same_bytes(slot, channel, index);
  endfunction

  function automatic int find_intact(input int slot, input int channel, input int from, input int span);
    int last;
    if (packet_user) begin
      return -1;
    end
    last = expected_count[slot][channel];
    if (span > 0 && from + span < last) begin
      last = from + span;
    end
    for (int k = from; k < last; k++) begin
      if (flags[slot][channel][k] != 2'd1 && same_bytes(slot, channel, k)) begin
        return k;
      end
    end
    return -1;
  endfunction

  // An uncorrectable codeword leaves its packet with the sent byte errors and no others, so a flagged
  // packet after a gap is placed where it differs from a flagged packet of the case in a few bytes.
  localparam int FLAGGED_BYTES = 16;

  function automatic int find_flagged(input int slot, input int channel, input int from, input int span);
    int last;
    int differ;
    last = expected_count[slot][channel];
    if (from + span < last) begin
      last = from + span;
    end
    for (int k = from; k < last; k++) begin
      if (flags[slot][channel][k] == 2'd1) begin
        differ = 0;
        for (int i = 0; i < PACKET_BYTES; i++) begin
          differ += int'(packet_bytes[i] != expected[slot][channel][k * PACKET_BYTES + i]);
        end
        if (differ <= FLAGGED_BYTES) begin
          return k;
        end
      end
    end
    return -1;
  endfunction

  // A padded packet starts like the expected one and carries zeros after the cut
  function automatic logic starts_like(input int slot, input int channel, input int index);
    if (index >= expected_count[slot][channel]) begin
      return 1'b0;
    end
    for (int i = 0; i < 4; i++) begin
      if (packet_bytes[i] != expected[slot][channel][index * PACKET_BYTES + i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic zero_after_cut(input int slot, input int channel, input int index);
    logic cut = 1'b0;
    for (int i = 0; i < PACKET_BYTES; i++) begin
      if (packet_bytes[i] != expected[slot][channel][index * PACKET_BYTES + i]) begin
        cut = 1'b1;
      end
      if (cut && packet_bytes[i] != 8'h00) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic take_match(input int channel, input int index);
    if (first_match_at[channel] < 0) begin
      first_match_at[channel] = play_index;
      first_matched[channel] = index;
    end
    matched[channel]++;
    corrected_in_order[channel] += int'(corrections[track_slot[channel]][channel][index]);
    if (flags[track_slot[channel]][channel][index] == 2'd1) begin
      flagged_matched++;
    end
    track_next[channel] = index + 1;
    track_state[channel] = TRACK_LOCKED;
  endtask

  task automatic score_packet();
    int channel;
    int slot;
    int next;
    int found;
    channel = int'(packet_channel);
    if (channel >= CHANNELS) begin
      return;
    end
    received[channel]++;
    if (packet_user) begin
      received_user[channel]++;
    end
    if (strict_scoring) begin
      score_strict(channel);
      return;
    end
    slot = track_slot[channel];
    next = track_next[channel];

    if (track_state[channel] == TRACK_DISRUPTED) begin
      logic cut;
      if (fits_expected(slot, channel, next)) begin
        matched[channel]++;
        track_next[channel] = next + 1;
        return;
      end
      // A packet of the new case can start with the same four bytes, so a cut packet also needs its
      // zero padding or its ts_tuser flag.
      cut = starts_like(slot, channel, next) && !same_bytes(slot, channel, next)
            && (zero_after_cut(slot, channel, next) || packet_user);
      if (cut) begin
        expect_true(packet_user, $sformatf("channel %0d: cut packet %0d has ts_tuser", channel, next));
        expect_true(zero_after_cut(slot, channel, next),
                    $sformatf("channel %0d: cut packet %0d padded with zeros", channel, next));
        padded[channel]++;
        next++;
      end
      if (pending_slot[channel] != slot) begin
        next = 0;
      end
      slot = pending_slot[channel];
      track_slot[channel] = slot;
      track_next[channel] = next;
      track_state[channel] = expected_count[slot][channel] > 0 ? TRACK_ACQUIRE : TRACK_OFF;
      if (cut) begin
        return;
      end
    end

    case (track_state[channel])
      TRACK_OFF: begin
        expect_true(1'b0, $sformatf("packet on channel %0d, which carries none", channel));
      end

      TRACK_ACQUIRE: begin
        found = find_intact(slot, channel, next, 0);
        if (found >= 0) begin
          $display("%t channel %0d acquired at packet %0d of %s", $realtime, channel, found, case_name[slot]);
          take_match(channel, found);
        end else begin
          unmatched[channel]++;
        end
      end

      TRACK_LOCKED: begin
        // The case lists only packets sure to leave before its samples end
        if (next >= expected_count[slot][channel]) begin
          beyond[channel]++;
        end else if (fits_expected(slot, channel, next)) begin
          expect_true(!(forbid_user && packet_user), $sformatf("channel %0d: no ts_tuser", channel));
          take_match(channel, next);
        end else begin
          found = !allow_gaps ? -1 : packet_user ? find_flagged(slot, channel, next + 1, 64)
                                                 : find_intact(slot, channel, next + 1, 64);
          if (found >= 0) begin
            skipped[channel] += found - next;
            take_match(channel, found);
          end else begin
            expect_true(1'b0, $sformatf("channel %0d: packet %0d of %s (user %0d, first bytes %h %h %h %h)",
                                        channel, next, case_name[slot], packet_user, packet_bytes[0],
                                        packet_bytes[1], packet_bytes[2], packet_bytes[3]));
            found = find_intact(slot, channel, 0, 0);
            if (found >= 0) begin
              $display("%t channel %0d: that packet is number %0d", $realtime, channel, found);
              track_next[channel] = found + 1;
            end else begin
              track_next[channel] = next + 1;
            end
          end
        end
      end

      TRACK_GAP: begin
        found = find_intact(slot, channel, next, 0);
        if (next >= expected_count[slot][channel]) begin
          beyond[channel]++;
        end else if (found >= 0) begin
          skipped[channel] += found - next;
          take_match(channel, found);
        end else if (packet_user && fits_expected(slot, channel, next)) begin
          take_match(channel, next);
        end else begin
          expect_true(1'b0, $sformatf("channel %0d: packet after TS reset not in the case", channel));
        end
      end

      default: begin
      end
    endcase
  endtask

  // STRICT SCORING
  // A packet without ts_tuser must be one of the case's, later than the last one matched. A flagged
  // packet is counted and otherwise ignored, because its bytes can come from codewords on either side
  // of a gap. Listed packets that are not flagged and were passed over count as missing.

  function automatic int bytes_apart(input int slot, input int channel, input int index);
    int differ = 0;
    for (int i = 1; i < PACKET_BYTES; i++) begin
      differ += int'(packet_bytes[i] != expected[slot][channel][index * PACKET_BYTES + i]);
    end
    return differ;
  endfunction

  task automatic score_strict(input int channel);
    int slot;
    int next;
    int found;
    slot = track_slot[channel];
    next = track_next[channel];
    if (packet_user) begin
      flagged_seen[channel]++;
      return;
    end
    if (first_match_at[channel] >= 0 && next >= expected_count[slot][channel]) begin
      beyond[channel]++;
      return;
    end
    found = find_intact(slot, channel, next, 0);
    if (found < 0) begin
      wrong[channel]++;
      while (next < expected_count[slot][channel] - 1 && flags[slot][channel][next] == 2'd1) begin
        next++;
      end
      if (wrong[channel] <= 8) begin
        $display("%t channel %0d: packet without ts_tuser that was not sent, %0d of bytes 1 to 187 apart from packet %0d",
                 $realtime, channel, bytes_apart(slot, channel, next), next);
      end
      return;
    end
    if (first_match_at[channel] < 0) begin
      $display("%t channel %0d acquired at packet %0d of %s", $realtime, channel, found, case_name[slot]);
    end else begin
      for (int k = next; k < found; k++) begin
        missing[channel] += int'(flags[slot][channel][k] != 2'd1);
      end
    end
    take_match(channel, found);
  endtask

  int packets_scored = 0;

  always @(packet_strobe) begin
    if (sink.packets_taken != packets_scored) begin
      packets_scored = sink.packets_taken;
      score_packet();
    end
  end

  task automatic track_case(input int slot);
    for (int c = 0; c < CHANNELS; c++) begin
      track_slot[c] = slot;
      pending_slot[c] = slot;
      track_next[c] = 0;
      track_state[c] = expected_count[slot][c] > 0 ? TRACK_ACQUIRE : TRACK_OFF;
    end
  endtask

  // After a restart a channel first finishes what it had in order, then acquires again
  task automatic disrupt_channels(input int new_slot);
    for (int c = 0; c < CHANNELS; c++) begin
      pending_slot[c] = new_slot;
      if (track_state[c] == TRACK_LOCKED || track_state[c] == TRACK_GAP) begin
        track_state[c] = TRACK_DISRUPTED;
      end else if (track_state[c] != TRACK_DISRUPTED) begin
        if (track_slot[c] != new_slot) begin
          track_next[c] = 0;
        end
        track_slot[c] = new_slot;
        track_state[c] = expected_count[new_slot][c] > 0 ? TRACK_ACQUIRE : TRACK_OFF;
      end
    end
  endtask

  task automatic disrupt_channel(input int channel, input int new_slot);
    pending_slot[channel] = new_slot;
    if (track_state[channel] == TRACK_LOCKED || track_state[channel] == TRACK_GAP) begin
      track_state[channel] = TRACK_DISRUPTED;
    end
  endtask

  task automatic gap_channels();
    for (int c = 0; c < CHANNELS; c++) begin
      if (track_state[c] == TRACK_LOCKED) begin
        track_state[c] = TRACK_GAP;
      end
    end
  endtask

  task automatic mark_matches();
    for (int c = 0; c < CHANNELS; c++) begin
      matched_base[c] = matched[c];
    end
  endtask

  function automatic int fewest_matches(input logic [CHANNELS-1:0] mask);
    int fewest = 1 << 30;
    for (int c = 0; c < CHANNELS; c++) begin
      if (mask[c] && matched[c] - matched_base[c] < fewest) begin
        fewest = matched[c] - matched_base[c];
      end
    end
    return fewest;
  endfunction

  function automatic int total(input int counts [CHANNELS]);
    int sum = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      sum += counts[c];
    end
    return sum;
  endfunction

  task automatic show_tracking();
    for (int c = 0; c < CHANNELS; c++) begin
      $display("channel %0d: state %0d, %0d received, %0d with ts_tuser, %0d matched, %0d skipped, %0d unmatched, %0d padded, %0d past the list, next %0d",
               c, track_state[c], received[c], received_user[c], matched[c], skipped[c], unmatched[c],
               padded[c], beyond[c], track_next[c]);
    end
  endtask

  // Waits until every channel of the mask has the matches, the samples run out or the time is up
  task automatic wait_for_matches(input logic [CHANNELS-1:0] mask, input int count, input real until_ns);
    while (fewest_matches(mask) < count && !samples_done() && $realtime < until_ns) begin
      #1000;
    end
  endtask

  task automatic drain(input real quiet_ns, input real limit_ns);
    realtime start;
    start = $realtime;
    #(quiet_ns);
    while (($realtime - sink.last_beat_time < quiet_ns || sink.open_packets() != 0) &&
           $realtime - start < limit_ns) begin
      #(quiet_ns / 4.0);
    end
  endtask

  // REGISTER ACCESS
  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic error;
    ahb.write(address, data, error);
    expect_true(!error, $sformatf("write %h answered OKAY", address));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    logic error;
    ahb.read(address, data, error);
    expect_true(!error, $sformatf("read %h answered OKAY", address));
  endtask

  task automatic check_reg(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_reg(address, data);
    expect_true(data == value, $sformatf("%s: %h reads %h, expected %h", what, address, data, value));
  endtask

  task automatic expect_error(input logic write, input logic [11:0] address, input logic [2:0] size,
                              input string what);
    logic [31:0] data;
    logic error;
    ahb.transfer(write, address, size, 32'($urandom), data, error);
    expect_true(error, $sformatf("%s: %h answered ERROR", what, address));
  endtask

  // Polls STATUS until the core runs the plan with no switch in progress. A change of plan must have
  // stopped ck_core on the way.
  logic plan_in_effect = 1'b0;
  int stops_in_plan = 0;

  task automatic wait_for_plan(input logic plan_b);
    logic [31:0] data;
    logic error;
    int polls;
    polls = 0;
    do begin
      #50;
      ahb.read(STATUS, data, error);
      polls++;
    end while ((error || data[1:0] != {1'b0, plan_b}) && polls < 100);
    expect_true(!error && data[1:0] == {1'b0, plan_b},
                $sformatf("STATUS shows plan %s in effect after a switch (%h)", plan_b ? "B" : "A", data));
    count_cycles(plan_b);
    check_core_period(plan_b);
    if (plan_b != plan_in_effect) begin
      expect_true(clock_stops > stops_in_plan,
                  $sformatf("smp_clk stopped during the switch to plan %s", plan_b ? "B" : "A"));
    end
    plan_in_effect = plan_b;
    stops_in_plan = clock_stops;
    pll_plan_b = plan_b;
  endtask

  logic        loop_given = 1'b0;       // +loop replaces the LOOP word of a case, to see its runs fail
  logic [31:0] loop_word;

  task automatic apply_config(input int slot);
    logic [11:0] address;
    logic [31:0] data;
    for (int i = 0; i < MAX_CONFIG; i++) begin
      if (config_list[slot][2 * i] == 32'hFFFF_FFFF) begin
        break;
      end
      address = config_list[slot][2 * i][11:0];
      data = config_list[slot][2 * i + 1];
      if (address == LOOP && loop_given) begin
        data = loop_word;
      end
      write_reg(address, data);
    end
    write_reg(CTRL, 32'(case_plan[slot] != 0));
    wait_for_plan(case_plan[slot] != 0);
  endtask

  // RESET SEQUENCES
  real core_release_time = 0.0;

  task automatic random_delay(input real span_ns);
    #(span_ns * real'($urandom_range(999)) / 1000.0);
  endtask

  // Checks are armed only once the resets held from time zero have acted
  task automatic start_up();
    #60;
    ahb.armed = 1'b1;
    sink.armed = 1'b1;
    random_delay(10.0);
    ts_rst_n = 1'b1;
    random_delay(10.0);
    core_rst_n = 1'b1;
    core_release_time = $realtime;
    count_cycles(1'b0);
    @(negedge hclk);
    ahb_hresetn = 1'b1;
    wait_for_core();
  endtask

  // Core-side registers answer ERROR until the core is out of reset, then OKAY for good
  task automatic wait_for_core();
    logic [31:0] data;
    logic error;
    int polls;
    polls = 0;
    do begin
      ahb.read(STATUS, data, error);
      polls++;
    end while (error && polls < 40);
    expect_true(!error, "core-side access OKAY after core reset");
    for (int i = 0; i < 3; i++) begin
      ahb.read(STATUS, data, error);
      expect_true(!error, "core-side access stays OKAY after the first OKAY");
    end
  endtask

  // COUNTERS
  task automatic check_packet_counters();
    logic [31:0] data;
    for (int c = 0; c < CHANNELS; c++) begin
      read_reg(packets_reg(c), data);
      expect_true(data == 32'(received[c]),
                  $sformatf("PACKETS(%0d) %0d, received %0d", c, data, received[c]));
      read_reg(errored_reg(c), data);
      expect_true(data == 32'(received_user[c]),
                  $sformatf("ERRORED(%0d) %0d, received with ts_tuser %0d", c, data, received_user[c]));
    end
  endtask

  task automatic check_status_bits(input logic [CHANNELS-1:0] mask);
    logic [31:0] data;
    read_reg(LOCK, data);
    expect_true(data == 32'(mask), $sformatf("LOCK %h, expected %h", data, mask));
    read_reg(SYNC, data);
    expect_true(data == 32'(mask), $sformatf("SYNC %h, expected %h", data, mask));
  endtask

  // FRAME SYNC WATCH
  // A carrying channel shows frame sync once the case's sync sample is played and keeps it until it
  // restarts. A channel that carries nothing never shows it. Where the case blanks the sync bytes
  // ahead of a known one, sync cannot show before that byte has been played, because it is declared
  // at the third sync byte received.
  logic watch_sync = 1'b0;
  logic sync_reading = 1'b0;
  int due_shift = 0;                    // +sync_shift moves every sync time, to see the checks fail
  logic [CHANNELS-1:0] sync_seen;
  logic [CHANNELS-1:0] sync_judged;
  int sync_shown_at [CHANNELS];

  task automatic start_sync_watch();
    sync_seen = '0;
    sync_judged = '0;
    watch_sync = 1'b1;
  endtask

  // Resets and restarts wait until the watch has no transfer of its own on the bus
  task automatic stop_sync_watch();
    watch_sync = 1'b0;
    wait (!sync_reading);
  endtask

  initial begin : sync_watch
    logic [31:0] data;
    logic error;
    int played;
    forever begin
      #5000;
      if (watch_sync) begin
        played = play_index;
        sync_reading = 1'b1;
        ahb.read(SYNC, data, error);
        sync_reading = 1'b0;
        if (watch_sync && !error) begin
          for (int c = 0; c < CHANNELS; c++) begin
            if (sync_due[play_slot][c] == 0) begin
              if (data[c]) begin
                expect_true(1'b0, $sformatf("channel %0d carries nothing but shows frame sync", c));
              end
            end else begin
              if (sync_seen[c] && !data[c]) begin
                expect_true(1'b0, $sformatf("channel %0d lost frame sync at sample %0d", c, played));
              end
              if (data[c] && !sync_seen[c]) begin
                sync_shown_at[c] = played;
                if (sync_from[play_slot][c] != 0) begin
                  expect_true(play_index >= sync_from[play_slot][c] + due_shift,
                              $sformatf("channel %0d shows frame sync at sample %0d, not before %0d", c,
                                        play_index, sync_from[play_slot][c] + due_shift));
                end
              end
              sync_seen[c] |= data[c];
              if (!sync_judged[c] && played >= sync_due[play_slot][c] + due_shift) begin
                sync_judged[c] = 1'b1;
                expect_true(data[c], $sformatf("channel %0d shows frame sync by sample %0d", c,
                                               sync_due[play_slot][c] + due_shift));
                $display("%t channel %0d: frame sync at sample %0d at the latest, due by %0d", $realtime, c,
                         sync_seen[c] ? sync_shown_at[c] : -1, sync_due[play_slot][c]);
              end
            end
          end
        end
      end
    end
  end

  function automatic logic sync_all_judged(input logic [CHANNELS-1:0] mask);
    return (sync_judged & mask) == mask;
  endfunction

  // SAMPLE RATE
  // A running channel gives RATE / 2^24 T/2 samples a bin sample, and a bin sample comes every 16
  // input samples. EQ_SAMPLES over a window between two snapshots must match that for every enabled
  // channel, within the samples the front can hold and the timing loop's small pull.
  logic [31:0] rate_count_start;
  int rate_played_start;
  real rate_tolerance = 0.001;          // share of the expected count, on top of the front's FIFOs

  task automatic mark_sample_rate();
    write_reg(SNAP, 32'h1);
    rate_played_start = play_index;
    read_reg(EQ_SAMPLES, rate_count_start);
  endtask

  task automatic check_sample_rate(input int slot, input string what);
    logic [31:0] count;
    logic [31:0] setting;
    int played;
    int running;
    real expected;
    real allowed;
    write_reg(SNAP, 32'h1);
    played = play_index;
    read_reg(EQ_SAMPLES, count);
    expected = 0.0;
    running = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      setting = configured(slot, ch_cfg(c), 32'h0);
      if (setting[8]) begin
        running++;
        expected += real'(configured(slot, ch_rate(c), 32'h0) & 32'h00FF_FFFF) / real'(1 << 24) *
                    real'(played - rate_played_start) / 16.0;
      end
    end
    allowed = rate_tolerance * expected + 8.0 * real'(running);
    $display("%t %s: %0d equalizer samples for %0d input samples, %0.1f expected", $realtime, what,
             count - rate_count_start, played - rate_played_start, expected);
    expect_true(real'(count - rate_count_start) >= expected - allowed &&
                real'(count - rate_count_start) <= expected + allowed,
                $sformatf("%s: equalizer samples %0d within %0.1f of %0.1f", what, count - rate_count_start,
                          allowed, expected));
  endtask

  task automatic snap_figure(input logic print_figure);
    logic [31:0] busy;
    logic [31:0] samples;
    real ratio;
    write_reg(SNAP, 32'h1);
    read_reg(EQ_BUSY, busy);
    read_reg(EQ_SAMPLES, samples);
    ratio = samples != 0 ? real'(busy) / real'(samples) : 1.0e9;
    $display("equalizer: %0d busy cycles, %0d samples", busy, samples);
    if (print_figure) begin
      $display("FIGURE eq_cycles_per_sample %0.3f", ratio);
    end
    expect_true(samples != 0 && ratio <= 9.0, $sformatf("eq cycles per sample %0.3f at most 9", ratio));
  endtask

  task automatic check_drops(input logic [31:0] value);
    logic [31:0] data;
    read_reg(DROPS, data);
    expect_true(data == value, $sformatf("DROPS %0d, expected %0d", data, value));
  endtask

  // Writes clear the read-clear counters
  task automatic clear_counters();
    for (int c = 0; c < CHANNELS; c++) begin
      write_reg(packets_reg(c), 32'($urandom));
      write_reg(errored_reg(c), 32'($urandom));
      write_reg(corrected_reg(c), 32'($urandom));
      check_reg(packets_reg(c), 32'h0, "PACKETS cleared by a write");
      check_reg(errored_reg(c), 32'h0, "ERRORED cleared by a write");
      check_reg(corrected_reg(c), 32'h0, "CORRECTED cleared by a write");
    end
    write_reg(DROPS, 32'($urandom));
    check_reg(DROPS, 32'h0, "DROPS cleared by a write");
  endtask

  task automatic require_matches(input logic [CHANNELS-1:0] mask, input int count, input string what);
    for (int c = 0; c < CHANNELS; c++) begin
      if (mask[c]) begin
        expect_true(matched[c] - matched_base[c] >= count,
                    $sformatf("%s: channel %0d matched %0d packets, at least %0d", what, c,
                              matched[c] - matched_base[c], count));
      end
    end
  endtask

  string test_name = "workload";
  int seed = 1;
  string player_clock = "smp_clk";
  real budget_ns = 1.0e6;

  real budget_override_us = 0.0;
  real drop_window_ns = 120000.0;       // ts_tready low in rs_errors

  task automatic set_budget(input real default_ns);
    budget_ns = budget_override_us > 0.0 ? budget_override_us * 1000.0 : default_ns;
  endtask

  // time to play a case at its own core clock
  function automatic real case_length_ns(input int slot);
    return real'(sample_count[slot]) * real'(PHASE_WRAP) / real'(PHASE_STEP) *
           (case_plan[slot] != 0 ? ck_b_period : ck_a_period);
  endfunction

  // WORKLOAD
  localparam int WORKLOAD_MATCHES = 4;  // packets in order on every channel, as the case lists them

  task automatic run_workload();
    logic [CHANNELS-1:0] mask;
    load_case(0, "workload");
    set_budget(case_length_ns(0) + 60000.0);
    mask = carrying_mask(0);
    track_case(0);
    forbid_user = 1'b1;
    start_up();
    apply_config(0);
    start_playing(0);
    start_sync_watch();
    #20000;
    mark_sample_rate();

    wait_for_matches(mask, WORKLOAD_MATCHES, budget_ns - 40000.0);
    check_sample_rate(0, "workload");
    check_status_bits(mask);
    snap_figure(1'b1);
    $display("FIGURE cycles %0d", longint'(($realtime - core_release_time) / ck_a_period));
    playing = 1'b0;

    drain(10000.0, 30000.0);
    stop_sync_watch();
    show_tracking();
    require_matches(mask, WORKLOAD_MATCHES, "workload");
    expect_true(sync_all_judged(mask), "frame sync judged on every channel");
    check_drops(32'h0);
    check_packet_counters();
    clear_counters();
  endtask

  // PLAN B
  task automatic run_plan_b(input string name);
    logic [CHANNELS-1:0] mask;
    logic stopped;
    logic short_form;
    load_case(0, name);
    set_budget(case_length_ns(0) + 60000.0);
    mask = carrying_mask(0);
    track_case(0);
    start_up();
    apply_config(0);
    start_playing(0);
    start_sync_watch();
    #20000;
    mark_sample_rate();

    // A budget short of the packets ends the run once every channel's frame sync is judged and the
    // Annex B channels have filled their banks for the readback
    short_form = budget_ns < case_length_ns(0);
    while (fewest_matches(mask) < 6 && !samples_done() && $realtime < budget_ns - 40000.0 &&
           !(short_form && sync_all_judged(mask) && banks_filled(0))) begin
      #1000;
    end
    stopped = fewest_matches(mask) < 6 && !samples_done();
    if (stopped) begin
      $display("plan_b stopped after %0d of %0d samples", play_index, sample_count[0]);
    end
    check_sample_rate(0, "plan_b");
    snap_figure(1'b0);
    playing = 1'b0;

    // The short form has no packets to wait for, only the symbols still in the pipeline
    drain(short_form ? 5000.0 : 20000.0, 30000.0);
    stop_sync_watch();
    show_tracking();
    expect_true(sync_all_judged(mask), "frame sync judged on every channel");
    if (short_form) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (dl_listed[0][c]) begin
          check_dl_banks(0, c);
        end
      end
    end
    if (!stopped) begin
      require_matches(mask, 6, "plan_b");
    end
    check_drops(32'h0);
    check_packet_counters();
  endtask

  // PLAN B PACKETS
  // The packet form plays the plan_b case on until every channel that the case gives a first packet
  // time has its packets in order. The Annex B 64-QAM channels have none within the run, so they are
  // held to frame sync alone. Every first packet must leave by the case's time for it, and on an Annex B
  // channel it must be the packet that the case gives, the one after the third checksum match.
  localparam int PLAN_B_PACKET_MATCHES = 3;
  int first_shift = 0;                  // +first_shift moves every first packet time, to see the check fail

  function automatic logic [CHANNELS-1:0] sync_mask(input int slot);
    logic [CHANNELS-1:0] mask;
    for (int c = 0; c < CHANNELS; c++) begin
      mask[c] = sync_due[slot][c] != 0;
    end
    return mask;
  endfunction

  function automatic logic [CHANNELS-1:0] first_mask(input int slot);
    logic [CHANNELS-1:0] mask;
    for (int c = 0; c < CHANNELS; c++) begin
      mask[c] = first_due[slot][c] != 0 && expected_count[slot][c] > 0;
    end
    return mask;
  endfunction

  function automatic logic [CHANNELS-1:0] place_mask(input int slot);
    logic [CHANNELS-1:0] mask;
    for (int c = 0; c < CHANNELS; c++) begin
      mask[c] = first_place[slot][c] >= 0;
    end
    return mask;
  endfunction

  task automatic check_first_packets(input int slot, input logic [CHANNELS-1:0] mask);
    for (int c = 0; c < CHANNELS; c++) begin
      if (mask[c]) begin
        $display("channel %0d: first packet at sample %0d, due by %0d, number %0d of the list", c,
                 first_match_at[c], first_due[slot][c], first_matched[c]);
        expect_true(first_match_at[c] >= 0 && first_match_at[c] <= first_due[slot][c] + first_shift,
                    $sformatf("channel %0d: first packet at sample %0d, due by %0d", c, first_match_at[c],
                              first_due[slot][c] + first_shift));
        expect_true(unmatched[c] == 0, $sformatf("channel %0d: %0d packets ahead of the first match", c,
                                                 unmatched[c]));
        if (first_place[slot][c] >= 0) begin
          expect_true(first_matched[c] == first_place[slot][c],
                      $sformatf("channel %0d: first packet is number %0d of the list, %0d expected", c,
                                first_matched[c], first_place[slot][c]));
        end
      end
    end
  endtask

  task automatic run_plan_b_packets();
    logic [CHANNELS-1:0] mask;
    logic [CHANNELS-1:0] synced;
    logic [CHANNELS-1:0] locked;
    logic [31:0] data;
    realtime next_poll;
    load_case(0, "plan_b");
    set_budget(case_length_ns(0) + 60000.0);
    mask = first_mask(0);
    synced = sync_mask(0);
    expect_true(mask != '0, "plan_b gives a first packet time for some channel");
    expect_true(place_mask(0) != '0, "plan_b gives the first packet of some Annex B channel");
    track_case(0);
    start_up();
    apply_config(0);
    start_playing(0);
    start_sync_watch();
    #20000;
    mark_sample_rate();

    // LOCK is only shown, to tell acquisition from the rest of the wait
    locked = '0;
    next_poll = $realtime;
    while (fewest_matches(mask) < PLAN_B_PACKET_MATCHES && !samples_done() && $realtime < budget_ns - 40000.0) begin
      if (locked != synced && $realtime >= next_poll) begin
        read_reg(LOCK, data);
        for (int c = 0; c < CHANNELS; c++) begin
          if (synced[c] && data[c] && !locked[c]) begin
            $display("%t channel %0d: LOCK at sample %0d", $realtime, c, play_index);
          end
        end
        locked |= data[CHANNELS-1:0] & synced;
        next_poll = $realtime + 5000.0;
      end
      #1000;
    end
    check_sample_rate(0, "plan_b packets");
    snap_figure(1'b0);
    playing = 1'b0;

    drain(20000.0, 30000.0);
    stop_sync_watch();
    show_tracking();
    expect_true(sync_all_judged(synced), "frame sync judged on every channel");
    check_first_packets(0, mask);
    require_matches(mask, PLAN_B_PACKET_MATCHES, "plan_b packets");
    check_drops(32'h0);
    check_packet_counters();
    counter_write_under_ahb_reset(3);
  endtask

  // RS ERRORS
  task automatic run_rs_errors();
    logic [CHANNELS-1:0] mask;
    logic [31:0] corrected;
    logic [31:0] drops;
    int corrected_total;
    int flagged_before;
    logic stopped;
    load_case(0, "rs_errors");
    set_budget(case_length_ns(0) + 60000.0);
    mask = carrying_mask(0);
    track_case(0);
    start_up();
    apply_config(0);
    start_playing(0);
    start_sync_watch();
    #20000;
    mark_sample_rate();

    // ts_tready is held low from the first packets on, long enough for a channel's staging to overflow
    wait_for_matches(mask, 1, budget_ns - 40000.0);
    if (fewest_matches(mask) >= 1) begin
      allow_gaps = 1'b1;
      sink.ready_mode = 2;
      #(drop_window_ns);
      sink.ready_mode = 0;
      read_reg(DROPS, drops);
      $display("%t DROPS %0d after %0.0f ns of ts_tready low", $realtime, drops, drop_window_ns);
      expect_true(drops > 0, "codewords dropped while ts_tready was held low");
      #2000;
      check_drops(drops);
    end

    wait_for_matches(mask, 12, budget_ns - 40000.0);
    stopped = fewest_matches(mask) < 12 && !samples_done();
    if (stopped) begin
      $display("rs_errors stopped by its budget after %0d of %0d samples", play_index, sample_count[0]);
    end
    check_sample_rate(0, "rs_errors");
    playing = 1'b0;
    drain(10000.0, 30000.0);
    stop_sync_watch();
    show_tracking();
    expect_true(sync_all_judged(mask), "frame sync judged on every channel");
    require_matches(mask, stopped ? 1 : 12, "rs_errors");
    expect_true(flagged_matched > 0, $sformatf("%0d uncorrectable packets seen in order", flagged_matched));
    read_reg(DROPS, drops);
    $display("DROPS %0d, packets missing in order %0d", drops, total(skipped));
    expect_true(drops == 32'(total(skipped)),
                $sformatf("DROPS %0d equals packets missing in order %0d", drops, total(skipped)));
    check_packet_counters();

    corrected_total = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      read_reg(corrected_reg(c), corrected);
      $display("CORRECTED(%0d) %0d", c, corrected);
      corrected_total += int'(corrected);
      expect_true(corrected == 32'(corrected_in_order[c]),
                  $sformatf("CORRECTED(%0d) %0d, the packets received carried %0d correctable errors", c,
                            corrected, corrected_in_order[c]));
    end
    expect_true(corrected_total > 0, "RS decoder corrected symbols");

    // Resets in traffic, TS side first and with the FIFO full, then the core with packets open
    if (fewest_matches(mask) >= 1) begin
      playing = 1'b1;
      wait_for_open_packet(60000.0);
      sink.ready_mode = 2;
      #3000;
      ts_reset_pulse();
      sink.ready_mode = 0;
      #1000;
      wait_for_open_packet(60000.0);
      sink.ready_mode = 2;
      expect_true(sink.open_packets() != 0, "a packet open on the port when the core reset asserts");
      flagged_before = total(received_user);
      core_reset_with_bank_read();
      sink.ready_mode = 0;
      playing = 1'b0;
      drain(5000.0, 20000.0);
      show_tracking();
      expect_true(sink.open_packets() == 0 && total(received_user) > flagged_before,
                  "the open packet ends with ts_tuser after the core reset");
    end
  endtask

  // RESETS
  function automatic logic time_for(input real span_ns);
    return $realtime + span_ns <= budget_ns - 40000.0;
  endfunction

  task automatic wait_for_open_packet(input real limit_ns);
    realtime start;
    start = $realtime;
    while (sink.open_packets() == 0 && $realtime - start < limit_ns) begin
      @(negedge ts_clk);
    end
  endtask

  task automatic ts_reset_pulse();
    ts_rst_n = 1'b0;
    gap_channels();
    random_delay(200.0);
    #20;
    @(negedge ts_clk);
    random_delay(ts_clk_period);
    ts_rst_n = 1'b1;
  endtask

  // A BANK_DATA read is left waiting when the core reset asserts, and must end with ERROR
  task automatic core_reset_with_bank_read();
    logic [31:0] data;
    logic error;
    logic pending;
    logic okay_seen;
    pending = 1'b0;
    write_reg(BANK_ADDR, 32'(($urandom_range(6) << 16) | $urandom_range(2047)));
    fork
      ahb.read(BANK_DATA, data, error);
      begin
        wait (ahb.in_data_phase);
        @(negedge hclk);
        random_delay(hclk_period);
        pending = ahb.in_data_phase;
        core_rst_n = 1'b0;
      end
    join
    expect_true(pending, "BANK_DATA read still waiting when the core reset asserted");
    expect_true(error, "waiting BANK_DATA read ends with ERROR under core reset");
    disrupt_channels(0);

    expect_error(1'b0, STATUS, 3'd2, "core in reset");
    expect_error(1'b1, BANK_DATA, 3'd2, "core in reset");
    check_reg(ch_cfg(0), configured(0, ch_cfg(0), 32'h0), "CH_CFG(0) kept under core reset");
    check_reg(INFO, INFO_VALUE, "INFO under core reset");
    random_delay(100.0);
    #3000;

    // Accesses start in the first hclk cycle after the release. ERROR may last until hclk sees it.
    core_rst_n = 1'b1;
    @(negedge hclk);
    okay_seen = 1'b0;
    for (int i = 0; i < 30; i++) begin
      ahb.transfer(1'b0, STATUS, 3'd2, 32'h0, data, error, i == 0);
      if (okay_seen) begin
        expect_true(!error, "core-side access stays OKAY after core reset");
      end
      okay_seen |= !error;
    end
    expect_true(okay_seen, "core-side access OKAY after core reset");
    check_reg(DROPS, 32'h0, "DROPS back to 0 after core reset");
    for (int c = 0; c < CHANNELS; c++) begin
      check_reg(packets_reg(c), 32'h0, "PACKETS back to 0 after core reset");
      check_reg(errored_reg(c), 32'h0, "ERRORED back to 0 after core reset");
      check_reg(corrected_reg(c), 32'h0, "CORRECTED back to 0 after core reset");
    end
  endtask

  task automatic ahb_reset_pulse();
    logic [31:0] data;
    logic error;
    logic [31:0] packets_before;
    read_reg(packets_reg(0), packets_before);
    @(negedge hclk);
    ahb_hresetn = 1'b0;
    disrupt_channels(0);
    repeat (2 + $urandom_range(3)) @(negedge hclk);
    ahb_hresetn = 1'b1;
    ahb.transfer(1'b0, ch_cfg(0), 3'd2, 32'h0, data, error, 1'b1);
    expect_true(ahb.last_accept_delay == 0, "read in the first cycle after AHB reset taken at once");
    expect_true(!error && data == 32'h0, $sformatf("CH_CFG(0) back to 0 after AHB reset (%h)", data));
    check_reg(CTRL, 32'h0, "CTRL after AHB reset");
    check_reg(LOOP, LOOP_RESET, "LOOP after AHB reset");
    read_reg(packets_reg(0), data);
    expect_true(data >= packets_before, "core-side counters keep their values over an AHB reset");
  endtask

  task automatic run_resets();
    logic [CHANNELS-1:0] mask;
    logic [31:0] data;
    int received_before;
    load_case(0, "workload");
    set_budget(2.0 * case_length_ns(0) + 60000.0);
    mask = carrying_mask(0);
    track_case(0);
    start_up();
    apply_config(0);
    start_playing(0);

    // Without time for traffic the resets come early, while the samples flow
    if (budget_ns < 1.5 * case_length_ns(0)) begin
      #20000;
      $display("resets: budget too short for packet traffic, resets applied from sample %0d", play_index);
      ts_reset_pulse();
      #5000;
      core_reset_with_bank_read();
      #5000;
      ahb_reset_pulse();
      #5000;
      show_tracking();
      return;
    end

    wait_for_matches(mask, 3, budget_ns);
    require_matches(mask, 3, "before the resets");
    if (fewest_matches(mask) < 3) begin
      show_tracking();
      return;
    end

    // TS reset in the middle of a packet
    mark_matches();
    wait_for_open_packet(100000.0);
    random_delay(50.0);
    ts_reset_pulse();
    wait_for_matches(mask, 3, $realtime + 150000.0);
    require_matches(mask, 3, "after the TS reset");
    read_reg(DROPS, data);
    $display("DROPS %0d after the TS reset", data);

    // The core reset lands in the middle of a packet. The case is played again from its start.
    wait_for_open_packet(100000.0);
    core_reset_with_bank_read();
    play_index = 0;
    #5000;
    track_case(0);
    mark_matches();
    wait_for_matches(mask, 2, budget_ns - 100000.0);
    require_matches(mask, 2, "after the core reset, with the settings kept");

    // AHB reset disables every channel
    ahb_reset_pulse();
    drain(10000.0, 60000.0);
    received_before = total(received);
    #30000;
    expect_true(total(received) == received_before, "no packets once the AHB reset disabled every channel");
    show_tracking();
  endtask

  // COUNTER WRITE CUT BY AN AHB RESET
  // The host clears ERRORED of one channel and ahb_hresetn falls one, two or three hclk edges after
  // the slave takes the address phase, so it meets the core access as it is raised or just after.
  // The core may carry out the clear or drop it, but no other counter may change. The clear reaches
  // a wrong counter only through the skew of the crossing, which zero-delay runs do not have, so
  // this check holds the rule at the ports and the unit bench of the AHB slave holds the crossing.
  task automatic counter_write_under_ahb_reset(input int channel);
    logic [31:0] held [CHANNELS][3];
    logic [31:0] data;
    logic [11:0] address;
    logic error;
    int changed;
    changed = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      read_reg(packets_reg(c), held[c][0]);
      read_reg(errored_reg(c), held[c][1]);
      read_reg(corrected_reg(c), held[c][2]);
    end
    disrupt_channels(0);

    for (int edges = 1; edges <= 3; edges++) begin
      fork
        ahb.write(errored_reg(channel), 32'($urandom), error);
        begin
          wait (ahb.in_data_phase);
          repeat (edges - 1) @(negedge hclk);
          ahb_hresetn = 1'b0;
          @(negedge hclk);
          ahb_hresetn = 1'b1;
        end
      join
      wait_for_plan(1'b0);
      drain(5000.0, 20000.0);

      // The reset disables every channel, which ends an open packet with ts_tuser, so PACKETS and
      // ERRORED follow the packets received. CORRECTED can only have grown.
      for (int c = 0; c < CHANNELS; c++) begin
        held[c][0] = 32'(received[c]);
        held[c][1] = 32'(received_user[c]);
        for (int k = 0; k < 3; k++) begin
          address = k == 0 ? packets_reg(c) : k == 1 ? errored_reg(c) : corrected_reg(c);
          read_reg(address, data);
          if (c == channel && k == 1 && data == 32'h0) begin
            held[c][k] = data;
          end
          if (k == 2 && data > held[c][k]) begin
            held[c][k] = data;
          end
          if (data != held[c][k]) begin
            changed++;
            $display("%t counter %h reads %0d, %0d expected after the write to %h cut by an AHB reset %0d edges in",
                     $realtime, address, data, held[c][k], errored_reg(channel), edges);
          end
        end
      end
    end
    expect_true(changed == 0, "no counter but the one written changes over an AHB reset");
    $display("FAULT 6 counter write cut by an AHB reset: %s, %0d counters changed in 3 tries",
             changed == 0 ? "PASS" : "FAIL", changed);
  endtask

  // SYNC FAULTS
  // Channel 0 receives a failed codeword at group place 3 whose sync byte reads 0xB8. Channel 1
  // receives nine codewords with a wrong sync byte, loses frame sync and finds it again. Both must
  // send no packet without ts_tuser that differs from the one sent, and channel 1 must be back in
  // order by the end of its list.
  task automatic run_sync_faults();
    logic [CHANNELS-1:0] mask;
    logic [31:0] data;
    logic [CHANNELS-1:0] sync_lost;
    logic [CHANNELS-1:0] sync_back;
    logic [CHANNELS-1:0] sync_now;
    logic pass_false_inverted;
    logic pass_sync_gap;
    load_case(0, "sync_faults");
    set_budget(case_length_ns(0) + 60000.0);
    mask = carrying_mask(0);
    track_case(0);
    strict_scoring = 1'b1;
    start_up();
    apply_config(0);
    start_playing(0);

    sync_now = '0;
    sync_lost = '0;
    sync_back = '0;
    while (!samples_done() && $realtime < budget_ns - 40000.0) begin
      #5000;
      read_reg(SYNC, data);
      sync_lost |= sync_now & ~data[CHANNELS-1:0];
      sync_back |= sync_lost & data[CHANNELS-1:0];
      sync_now = data[CHANNELS-1:0];
    end
    playing = 1'b0;
    drain(10000.0, 30000.0);
    show_tracking();
    check_drops(32'h0);
    check_packet_counters();

    pass_false_inverted = flagged_seen[0] > 0 && wrong[0] == 0 && missing[0] == 0 &&
                          track_next[0] == expected_count[0][0] && !sync_lost[0];
    $display("FAULT 1 0xB8 in a failed codeword: %s, channel 0 sent %0d packets without ts_tuser that differ, %0d missing, %0d flagged, %0d of %0d in order",
             pass_false_inverted ? "PASS" : "FAIL", wrong[0], missing[0], flagged_seen[0], track_next[0],
             expected_count[0][0]);
    expect_true(pass_false_inverted, "channel 0 intact after a failed codeword with 0xB8");

    pass_sync_gap = sync_back[1] && wrong[1] == 0 && track_next[1] == expected_count[0][1];
    $display("FAULT 2 frame sync lost and found: %s, channel 1 sync %s, sent %0d packets without ts_tuser that differ, %0d flagged, %0d of %0d in order",
             pass_sync_gap ? "PASS" : "FAIL", sync_back[1] ? "dropped and back" : sync_lost[1] ? "dropped" : "kept",
             wrong[1], flagged_seen[1], track_next[1], expected_count[0][1]);
    expect_true(pass_sync_gap, "channel 1 intact after frame sync returns");
  endtask

  // ACQUISITION
  // The case lists each channel's packets as if it had locked at the retry, 8,192 symbols after its
  // restart, so the last packet listed is the latest that a channel within the plan's bounds sends.
  // Every channel must send it, with no flagged packet and none missing on the way.
  localparam logic [7:0] LEVEL_CHANNELS     = 8'b0010_1110;
  localparam logic [7:0] NEIGHBOUR_CHANNELS = 8'b0001_0000;

  function automatic logic delivered(input int slot, input int c);
    return first_match_at[c] >= 0 && wrong[c] == 0 && missing[c] == 0 && flagged_seen[c] == 0 &&
           track_next[c] == expected_count[slot][c];
  endfunction

  task automatic acquisition_verdict(input int fault, input string what, input int slot, input logic [7:0] channels);
    logic [31:0] corrected;
    logic all_delivered;
    string detail;
    all_delivered = 1'b1;
    detail = "";
    for (int c = 0; c < CHANNELS && c < 8; c++) begin
      if (channels[c]) begin
        read_reg(corrected_reg(c), corrected);
        all_delivered &= delivered(slot, c);
        detail = {detail, $sformatf(" c%0d %0d of %0d in order, first at sample %0d, %0d flagged, %0d wrong, %0d corrected;",
                                    c, track_next[c], expected_count[slot][c], first_match_at[c], flagged_seen[c],
                                    wrong[c], corrected)};
        expect_true(delivered(slot, c), $sformatf("%s: channel %0d delivers its packets", what, c));
      end
    end
    $display("FAULT %0d %s: %s,%s", fault, what, all_delivered ? "PASS" : "FAIL", detail);
  endtask

  // LOCK DEADLINES
  // LOCK is read every 2 us, so it rose after the last poll that saw it clear, and a channel is in
  // time if that poll came before its deadline. A channel that misses its first attempt needs 1,024
  // quiet symbols after the retry before LOCK, far more than one poll interval.
  localparam real LOCK_POLL_NS = 2000.0;

  int lock_due [CHANNELS];              // input sample by which LOCK first shows, 0 for no deadline
  int lock_seen_at [CHANNELS];          // samples played at the first poll that saw LOCK, -1 before
  int lock_clear_at [CHANNELS];         // samples played at the last poll that saw it clear
  logic [31:0] lock_file [CHANNELS];

  function automatic logic [CHANNELS-1:0] load_lock_due(input string name);
    logic [CHANNELS-1:0] timed;
    for (int c = 0; c < CHANNELS; c++) begin
      lock_file[c] = '1;
    end
    $readmemh({case_root, "/", name, "/lock.hex"}, lock_file);
    for (int c = 0; c < CHANNELS; c++) begin
      lock_due[c] = lock_file[c] == '1 ? 0 : int'(lock_file[c]);
      timed[c] = lock_due[c] > 0;
      lock_seen_at[c] = -1;
      lock_clear_at[c] = 0;
    end
    return timed;
  endfunction

  task automatic poll_lock(input logic [CHANNELS-1:0] timed);
    logic [31:0] data;
    int played;
    played = play_index;
    read_reg(LOCK, data);
    for (int c = 0; c < CHANNELS; c++) begin
      if (timed[c] && lock_seen_at[c] < 0) begin
        if (data[c]) begin
          lock_seen_at[c] = play_index;
          $display("%t channel %0d: LOCK at sample %0d", $realtime, c, play_index);
        end else begin
          lock_clear_at[c] = played;
        end
      end
    end
  endtask

  function automatic logic locked_in_time(input int c);
    return lock_seen_at[c] >= 0 && lock_clear_at[c] < lock_due[c];
  endfunction

  task automatic lock_verdict(input int fault, input string what, input logic [CHANNELS-1:0] timed);
    logic all_in_time;
    string detail;
    all_in_time = 1'b1;
    detail = "";
    for (int c = 0; c < CHANNELS; c++) begin
      if (timed[c]) begin
        all_in_time &= locked_in_time(c);
        if (lock_seen_at[c] >= 0) begin
          detail = {detail, $sformatf(" c%0d LOCK at sample %0d (clear at %0d, due by %0d);", c, lock_seen_at[c],
                                      lock_clear_at[c], lock_due[c])};
        end else begin
          detail = {detail, $sformatf(" c%0d no LOCK (due by %0d);", c, lock_due[c])};
        end
        expect_true(locked_in_time(c), $sformatf("%s: channel %0d shows LOCK by sample %0d", what, c, lock_due[c]));
      end
    end
    $display("FAULT %0d %s, first lock: %s,%s", fault, what, all_in_time ? "PASS" : "FAIL", detail);
  endtask

  // Plays a loaded case to its end and checks the counters once the TS port is quiet
  task automatic play_case(input int slot, input logic [CHANNELS-1:0] timed, input real until_ns);
    logic [31:0] lock;
    logic [31:0] sync;
    start_playing(slot);
    while (!samples_done() && $realtime < until_ns) begin
      #(LOCK_POLL_NS);
      if (timed != '0) begin
        poll_lock(timed);
      end
    end
    if (timed != '0) begin
      poll_lock(timed);
    end
    read_reg(LOCK, lock);
    read_reg(SYNC, sync);
    $display("%t LOCK %h, SYNC %h at the end of the samples", $realtime, lock, sync);
    playing = 1'b0;
    drain(10000.0, 30000.0);
    show_tracking();
    check_drops(32'h0);
    check_packet_counters();
  endtask

  task automatic run_acquisition();
    load_case(0, "acquisition");
    set_budget(case_length_ns(0) + 60000.0);
    track_case(0);
    strict_scoring = 1'b1;
    start_up();
    apply_config(0);
    play_case(0, '0, budget_ns - 40000.0);
    acquisition_verdict(4, "levels 6 dB either way", 0, LEVEL_CHANNELS);
    acquisition_verdict(5, "stronger neighbours", 0, NEIGHBOUR_CHANNELS);
  endtask

  // CARRIER OFFSET
  // Slot 0 holds the plan A case and slot 1 the plan B case, played one after the other
  task automatic offset_verdicts(input int slot, input logic [CHANNELS-1:0] timed);
    string what;
    what = $sformatf("carrier 1 to 2 kHz off, plan %s", case_plan[slot] != 0 ? "B" : "A");
    lock_verdict(3, what, timed);
    acquisition_verdict(3, {what, ", packets"}, slot, 8'(carrying_mask(slot)));
  endtask

  task automatic restart_scoring(input int slot);
    for (int c = 0; c < CHANNELS; c++) begin
      received[c] = 0;
      received_user[c] = 0;
      matched[c] = 0;
      matched_base[c] = 0;
      skipped[c] = 0;
      unmatched[c] = 0;
      padded[c] = 0;
      beyond[c] = 0;
      corrected_in_order[c] = 0;
      first_match_at[c] = -1;
      first_matched[c] = -1;
      wrong[c] = 0;
      missing[c] = 0;
      flagged_seen[c] = 0;
    end
    flagged_matched = 0;
    track_case(slot);
  endtask

  task automatic run_carrier_offset();
    logic [CHANNELS-1:0] timed;
    logic [31:0] lock;
    load_case(0, "carrier_offset");
    load_case(1, "carrier_offset_b");
    set_budget(case_length_ns(0) + case_length_ns(1) + 160000.0);
    expect_true(case_plan[0] == 0 && case_plan[1] != 0, "carrier_offset on plan A, carrier_offset_b on plan B");
    track_case(0);
    strict_scoring = 1'b1;
    start_up();

    // PLAN A
    timed = load_lock_due("carrier_offset");
    expect_true(timed != '0, "case carrier_offset gives LOCK deadlines");
    apply_config(0);
    play_case(0, timed, budget_ns - case_length_ns(1) - 120000.0);
    offset_verdicts(0, timed);

    // PLAN B
    // The counters are cleared with the TS port quiet and no sample playing, so every packet counted
    // from here on belongs to the plan B case.
    clear_counters();
    restart_scoring(1);
    timed = load_lock_due("carrier_offset_b");
    expect_true(timed != '0, "case carrier_offset_b gives LOCK deadlines");

    // The deadlines count from the first sample of the plan B case. It is played only after the
    // switch to plan B has restarted every channel, and no sample reaches the core in between, so
    // the count is the same as one from the restart.
    apply_config(1);
    read_reg(LOCK, lock);
    expect_true((lock & 32'(timed)) == 0, $sformatf("LOCK %h clear after the switch to plan B", lock));
    play_case(1, timed, budget_ns - 40000.0);
    offset_verdicts(1, timed);
  endtask

  // PLAN SWITCH
  task automatic switch_plan(input int slot, input logic plan_b);
    disrupt_channels(slot);
    play_slot = slot;
    play_index = 0;
    apply_config(slot);
  endtask

  // Channels of a case outside Annex B, whose deinterleaver fills in about a millisecond
  function automatic logic [CHANNELS-1:0] quick_mask(input int slot);
    logic [CHANNELS-1:0] mask;
    mask = carrying_mask(slot);
    for (int c = 0; c < CHANNELS; c++) begin
      if ((configured(slot, ch_cfg(c), 32'h0) & 32'h0000_0600) == 32'h0000_0200) begin
        mask[c] = 1'b0;
      end
    end
    return mask;
  endfunction

  task automatic run_plan_switch();
    logic [CHANNELS-1:0] mask;
    logic [31:0] samples_before;
    logic [31:0] samples_after;
    logic [31:0] data;
    logic deep;
    real dwell_end;
    load_case(0, "workload");
    load_case(1, "plan_b");
    set_budget(2.4e6);
    deep = budget_ns >= 2.0e6;
    if (!deep) begin
      $display("plan_switch: budget too short to acquire after the last switches");
    end
    track_case(0);
    allow_gaps = 1'b1;
    start_up();
    apply_config(0);
    start_playing(0);
    #(5000.0 + real'($urandom_range(5000)));

    for (int n = 1; n <= 10; n++) begin
      logic plan_b;
      int slot;
      plan_b = n % 2 == 1;
      slot = plan_b ? 1 : 0;
      sink.ready_mode = n % 4 < 2 ? 1 : 0;
      write_reg(SNAP, 32'h1);
      read_reg(EQ_SAMPLES, samples_before);
      random_delay(ck_b_period * 3.0);
      switch_plan(slot, plan_b);
      read_reg(STATUS, data);
      expect_true(data[1:0] == {1'b0, plan_b}, $sformatf("switch %0d: plan %0d in effect", n, plan_b));
      if (n < 9 || !deep) begin
        #(4000.0 + real'($urandom_range(6000)));
      end else begin
        sink.ready_mode = 0;
        mask = quick_mask(slot);
        mark_matches();
        dwell_end = n == 9 ? $realtime + 0.55 * (budget_ns - $realtime) : budget_ns - 40000.0;
        wait_for_matches(mask, 2, dwell_end);
        require_matches(mask, 2, $sformatf("after switch %0d", n));
      end
      write_reg(SNAP, 32'h1);
      read_reg(EQ_SAMPLES, samples_after);
      expect_true(samples_after > samples_before, $sformatf("switch %0d: samples flow on", n));
    end

    // A retune restarts its own channel and leaves the others running
    if (deep && fewest_matches(quick_mask(0)) >= 2) begin
      int retuned;
      retuned = $urandom_range(CHANNELS - 1);
      mask = quick_mask(0);
      mask[retuned] = 1'b0;
      disrupt_channel(retuned, 0);
      write_reg(ch_cfg(retuned), configured(0, ch_cfg(retuned), 32'h0));
      mark_matches();
      wait_for_matches(mask, 2, budget_ns - 30000.0);
      require_matches(mask, 2, $sformatf("channels running on while channel %0d restarts", retuned));
    end
    sink.ready_mode = 0;
    drain(5000.0, 30000.0);
    show_tracking();
  endtask

  // BACKPRESSURE
  task automatic run_backpressure();
    logic [CHANNELS-1:0] mask;
    logic [31:0] drops_high_start;
    logic [31:0] drops_high_end;
    logic [31:0] drops;
    int stretches;
    load_case(0, "workload");
    set_budget(case_length_ns(0) + 60000.0);
    mask = carrying_mask(0);
    track_case(0);
    start_up();
    apply_config(0);
    start_playing(0);

    if (budget_ns < 0.7 * case_length_ns(0)) begin
      $display("backpressure: budget too short for packet traffic, ts_tready toggled on an idle port");
      sink.ready_mode = 1;
      #(budget_ns - $realtime - 50000.0);
      sink.ready_mode = 0;
      check_drops(32'h0);
      return;
    end

    wait_for_matches(mask, 2, budget_ns);
    require_matches(mask, 2, "before backpressure");
    if (fewest_matches(mask) < 2) begin
      show_tracking();
      return;
    end
    check_drops(32'h0);
    allow_gaps = 1'b1;

    // fast random toggling
    // A channel sends a packet about every 29 us, so the window spans at least two.
    mark_matches();
    sink.ready_mode = 1;
    sink.ready_percent = 30 + $urandom_range(40);
    #70000;
    sink.ready_mode = 0;
    #2000;
    check_drops(32'h0);
    require_matches(mask, 1, "under random ts_tready");

    // long stretches low, as many as the budget allows
    stretches = 0;
    while (stretches == 0 || time_for(180000.0)) begin
      sink.ready_mode = 2;
      #(65000.0 + real'($urandom_range(20000)));
      sink.ready_mode = 0;
      #1000;
      read_reg(DROPS, drops_high_start);
      #(25000.0 + real'($urandom_range(10000)));
      read_reg(DROPS, drops_high_end);
      expect_true(drops_high_end == drops_high_start,
                  $sformatf("DROPS still while ts_tready high (%0d to %0d)", drops_high_start, drops_high_end));
      stretches++;
    end
    $display("%0d stretches of ts_tready low", stretches);

    mark_matches();
    wait_for_matches(mask, 2, budget_ns - 30000.0);
    playing = 1'b0;
    drain(20000.0, 30000.0);
    show_tracking();
    require_matches(mask, 1, "after backpressure");
    read_reg(DROPS, drops);
    $display("DROPS %0d, packets missing in order %0d", drops, total(skipped));
    expect_true(drops > 0, "codewords dropped while ts_tready was held low");
    expect_true(drops == 32'(total(skipped)),
                $sformatf("DROPS %0d equals packets missing in order %0d", drops, total(skipped)));
    check_packet_counters();
  endtask

  // REGISTERS
  function automatic logic [31:0] configured(input int slot, input logic [11:0] address, input logic [31:0] value);
    logic [31:0] last = value;
    for (int i = 0; i < MAX_CONFIG; i++) begin
      if (config_list[slot][2 * i] == 32'hFFFF_FFFF) begin
        break;
      end
      if (config_list[slot][2 * i][11:0] == address) begin
        last = config_list[slot][2 * i + 1];
      end
    end
    return last;
  endfunction

  // mask of writable bits for a read/write register, 0 for anything else
  function automatic logic [31:0] writable(input logic [11:0] address);
    if (address == CTRL) return 32'h0000_0001;
    if (address == LOOP) return 32'h00FF_FFFF;
    if (address == BANK_ADDR) return 32'h000F_07FF;
    if (address == BANK_HIGH) return 32'h0000_007F;
    for (int c = 0; c < CHANNELS; c++) begin
      if (address == ch_cfg(c)) return CH_CFG_MASK;
      if (address == ch_rate(c)) return 32'h00FF_FFFF;
    end
    return 32'h0;
  endfunction

  function automatic logic mapped(input logic [11:0] address);
    if (address == INFO || address == CTRL || address == LOOP || writable(address) != 0) return 1'b1;
    if (address >= STATUS && address <= SNAP) return 1'b1;
    if (address == BANK_DATA) return 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      if (address == packets_reg(c) || address == errored_reg(c) || address == corrected_reg(c)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Channel settings stay inside the defined annexes, and only bins that exist
  function automatic logic [31:0] random_setting(input logic [11:0] address);
    logic [31:0] value;
    value = $urandom & writable(address);
    for (int c = 0; c < CHANNELS; c++) begin
      if (address == ch_cfg(c) && value[10:9] == 2'd3) begin
        value[10:9] = 2'($urandom_range(2));
      end
    end
    if (address == BANK_ADDR) begin
      value[19:16] = 4'($urandom_range(6));
    end
    if (address == CTRL) begin
      value = 32'h0;
    end
    return value;
  endfunction

  task automatic check_reset_values(input string what);
    check_reg(INFO, INFO_VALUE, what);
    check_reg(CTRL, 32'h0, what);
    check_reg(LOOP, LOOP_RESET, what);
    for (int c = 0; c < CHANNELS; c++) begin
      check_reg(ch_cfg(c), 32'h0, what);
      check_reg(ch_rate(c), 32'h0, what);
    end
    check_reg(BANK_ADDR, 32'h0, what);
    check_reg(BANK_HIGH, 32'h0, what);
  endtask

  // BANK WORDS BY REGION
  // Channel c owns the bank words from c * 1704 on. Annex B keeps its branch pointers in words 0 to 25
  // of the region, and its staging starts at word 26.
  localparam int REGION_WORDS = 1704;
  localparam int POINTER_WORDS = 26;

  task automatic write_bank(input int address, input logic [38:0] value);
    write_reg(BANK_ADDR, 32'(((address / 2048) << 16) | (address % 2048)));
    write_reg(BANK_HIGH, 32'(value[38:32]));
    write_reg(BANK_DATA, value[31:0]);
  endtask

  task automatic read_bank(input int address, output logic [38:0] value);
    logic [31:0] low;
    logic [31:0] high;
    write_reg(BANK_ADDR, 32'(((address / 2048) << 16) | (address % 2048)));
    read_reg(BANK_DATA, low);
    read_reg(BANK_HIGH, high);
    value = {high[6:0], low};
  endtask

  // A CH_CFG write restarts its channel, which clears the channel's pointer words and nothing else.
  // A bank read that arrives during the clear waits for it.
  task automatic check_pointer_clear(input int channel);
    int base;
    int first;
    logic [38:0] pattern [POINTER_WORDS + 2];
    logic [38:0] value;
    base = channel * REGION_WORDS;
    first = channel == 0 ? 0 : -1;
    for (int k = first; k <= POINTER_WORDS; k++) begin
      pattern[k + 1] = {7'($urandom), 32'($urandom)} | 39'h1;
      write_bank(base + k, pattern[k + 1]);
    end
    // Annex B, so that all 26 words are pointer words
    write_reg(BANK_ADDR, 32'(((base / 2048) << 16) | (base % 2048)));
    write_reg(ch_cfg(channel), 32'h0000_0200);
    read_reg(BANK_DATA, value[31:0]);
    expect_true(value[31:0] == 32'h0 || value[31:0] == pattern[1][31:0],
                $sformatf("channel %0d pointer word 0 during its clear reads %h", channel, value[31:0]));
    #2000;
    for (int k = first; k <= POINTER_WORDS; k++) begin
      read_bank(base + k, value);
      if (k >= 0 && k < POINTER_WORDS) begin
        expect_true(value == 39'h0, $sformatf("channel %0d pointer word %0d cleared by a restart (%h)",
                                             channel, k, value));
      end else begin
        expect_true(value == pattern[k + 1], $sformatf("bank word %0d next to channel %0d pointers kept (%h)",
                                                       base + k, channel, value));
      end
    end
    write_reg(ch_cfg(channel), 32'h0);
  endtask

  // ANNEX B DEINTERLEAVER INPUT
  // Symbol n after the frame mark goes to branch j = n mod 128 at offset n / 128 of that branch's FIFO,
  // modulo its 127 - j symbols, and the pointer word keeps the branch's next offset. The FIFOs of
  // branches 0 to 126 follow each other from word 78 of the region, five symbols a word. With the
  // samples stopped, the symbols in the banks must be the case's, but for the symbols that the trellis
  // decodes while it settles on the new group alignment and the few errors that the RS code absorbs.
  localparam int FIFO_BASE_B = 78;
  localparam int FIRST_GROUP = 120;      // 24 trellis groups of settling after the mark
  localparam int FILL_SAMPLES = 10000;   // some 260 symbols past the sync sample

  function automatic logic banks_filled(input int slot);
    for (int c = 0; c < CHANNELS; c++) begin
      if (dl_listed[slot][c] && play_index < sync_due[slot][c] + FILL_SAMPLES) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // wrong symbols allowed in every 128 of the readback, and once more
  int dl_tolerance = 3;

  task automatic check_dl_banks(input int slot, input int channel);
    int base;
    int pointer [127];
    int ahead;
    int rounds;
    int start;
    int depth;
    int count;
    int checked;
    int wrong;
    int cached;
    logic cached_high;
    logic [38:0] word;
    logic [31:0] high;
    logic [6:0] symbol;

    base = channel * REGION_WORDS;
    for (int w = 0; w < POINTER_WORDS; w++) begin
      read_bank(base + w, word);
      for (int lane = 0; lane < 5; lane++) begin
        if (5 * w + lane < 127) begin
          pointer[5 * w + lane] = int'(word[7 * lane +: 7]);
        end
      end
    end

    // Branches ahead of the first one with a lower offset have taken one symbol more
    rounds = pointer[0];
    ahead = 127;
    for (int j = 126; j > 0; j--) begin
      if (pointer[j] != rounds % (127 - j)) begin
        ahead = j;
      end
    end
    for (int j = 0; j < 127; j++) begin
      count = j < ahead ? rounds : rounds - 1;
      expect_true(count >= 0 && pointer[j] == count % (127 - j),
                  $sformatf("channel %0d branch %0d pointer %0d after %0d rounds", channel, j, pointer[j], rounds));
    end

    checked = 0;
    wrong = 0;
    cached = -1;
    start = 0;
    for (int j = 0; j < 127; j++) begin
      depth = 127 - j;
      count = j < ahead ? rounds : rounds - 1;
      for (int k = count > depth ? count - depth : 0; k < count; k++) begin
        int n;
        int position;
        n = 128 * k + j;
        position = start + k % depth;
        if (n < FIRST_GROUP || n >= DL_SYMBOLS) begin
          continue;
        end
        // BANK_HIGH is read only for the fifth lane, which is the only one that reaches bit 32
        if (FIFO_BASE_B + position / 5 != cached) begin
          cached = FIFO_BASE_B + position / 5;
          cached_high = 1'b0;
          write_reg(BANK_ADDR, 32'((((base + cached) / 2048) << 16) | ((base + cached) % 2048)));
          read_reg(BANK_DATA, word[31:0]);
        end
        if (position % 5 == 4 && !cached_high) begin
          read_reg(BANK_HIGH, high);
          word[38:32] = high[6:0];
          cached_high = 1'b1;
        end
        symbol = word[7 * (position % 5) +: 7];
        checked++;
        if (symbol != dl_expected[slot][channel][n][6:0]) begin
          wrong++;
          if (wrong <= 4) begin
            $display("channel %0d symbol %0d: %h in the banks, %h sent", channel, n, symbol,
                     dl_expected[slot][channel][n][6:0]);
          end
        end
      end
      start += depth;
    end
    $display("%t channel %0d: %0d symbols after the frame mark, %0d checked in the banks, %0d wrong", $realtime,
             channel, 128 * (rounds - 1) + ahead, checked, wrong);
    expect_true(checked >= 128, $sformatf("channel %0d: %0d deinterleaver symbols checked", channel, checked));
    expect_true(wrong <= dl_tolerance * (checked / 128 + 1),
                $sformatf("channel %0d: %0d of %0d deinterleaver symbols wrong", channel, wrong, checked));
  endtask

  task automatic run_registers();
    logic [11:0] rw_list [$];
    logic [31:0] values [$];
    logic [31:0] data;
    logic error;
    logic okay;
    logic [2:0] size;
    logic [31:0] bank_low [21];
    logic [6:0]  bank_high [21];
    logic [19:0] bank_where [21];
    logic [11:0] unmapped_samples [4] = '{12'h00C, 12'h11C, 12'h20C, 12'h900};
    set_budget(0.3e6);

    // first transfer after the AHB reset
    #60;
    ahb.armed = 1'b1;
    sink.armed = 1'b1;
    ts_rst_n = 1'b1;
    core_rst_n = 1'b1;
    core_release_time = $realtime;
    count_cycles(1'b0);
    #100;
    @(negedge hclk);
    ahb_hresetn = 1'b1;
    ahb.transfer(1'b1, ch_cfg(3), 3'd2, 32'h0000_1105, data, error, 1'b1);
    expect_true(ahb.last_accept_delay == 0 && !error, "NONSEQ write in the first cycle after AHB reset");
    ahb.transfer(1'b0, ch_cfg(3), 3'd2, 32'h0, data, error, 1'b1);
    expect_true(!error && data == 32'h0000_1105, $sformatf("read-back after the first write (%h)", data));
    write_reg(ch_cfg(3), 32'h0);
    wait_for_core();

    // reset values
    check_reset_values("reset value");
    check_reg(STATUS, 32'h0, "STATUS reset value");
    check_reg(LOCK, 32'h0, "LOCK reset value");
    check_reg(SYNC, 32'h0, "SYNC reset value");
    check_reg(DROPS, 32'h0, "DROPS reset value");
    check_reg(EQ_BUSY, 32'h0, "EQ_BUSY reset value");
    check_reg(EQ_SAMPLES, 32'h0, "EQ_SAMPLES reset value");
    for (int c = 0; c < CHANNELS; c++) begin
      check_reg(packets_reg(c), 32'h0, "PACKETS reset value");
      check_reg(errored_reg(c), 32'h0, "ERRORED reset value");
      check_reg(corrected_reg(c), 32'h0, "CORRECTED reset value");
    end

    // IDLE and BUSY
    ahb.idle_transfer(2'b00, okay);
    expect_true(okay, "IDLE transfer zero-wait OKAY");
    ahb.idle_transfer(2'b01, okay);
    expect_true(okay, "BUSY transfer zero-wait OKAY");

    // read and write
    rw_list = {LOOP, BANK_ADDR, BANK_HIGH};
    for (int c = 0; c < CHANNELS; c++) begin
      rw_list.push_back(ch_cfg(c));
      rw_list.push_back(ch_rate(c));
    end
    for (int pass = 0; pass < 3; pass++) begin
      values.delete();
      foreach (rw_list[i]) begin
        logic [31:0] value;
        value = pass == 0 ? writable(rw_list[i]) : (pass == 1 ? 32'h0 : random_setting(rw_list[i]));
        if (rw_list[i] == BANK_ADDR) begin
          value[19:16] = value[19:16] % 4'd7;
        end
        values.push_back(value);
        write_reg(rw_list[i], value | ($urandom & ~writable(rw_list[i])));
      end
      foreach (rw_list[i]) begin
        check_reg(rw_list[i], values[i], "read-back");
      end
    end

    // byte offsets within a word
    read_reg(ch_rate(1), data);
    write_reg(ch_rate(1) | 12'h3, 32'h00AB_CDEF);
    check_reg(ch_rate(1), 32'h00AB_CDEF, "address bits [1:0] ignored on write");
    check_reg(ch_rate(1) | 12'h1, 32'h00AB_CDEF, "address bits [1:0] ignored on read");
    write_reg(ch_rate(1), data);

    // plan bit
    write_reg(CTRL, 32'hFFFF_FFFF);
    check_reg(CTRL, 32'h1, "CTRL read-back");
    wait_for_plan(1'b1);
    write_reg(CTRL, 32'hFFFF_FFFE);
    check_reg(CTRL, 32'h0, "CTRL read-back");
    wait_for_plan(1'b0);

    // read-only and read-clear
    write_reg(INFO, 32'hFFFF_FFFF);
    check_reg(INFO, INFO_VALUE, "INFO ignores writes");
    foreach (rw_list[i]) begin
      check_reg(rw_list[i], values[i], "unchanged by an INFO write");
    end
    for (logic [11:0] address = STATUS; address <= EQ_SAMPLES; address += 4) begin
      write_reg(address, 32'hFFFF_FFFF);
      check_reg(address, 32'h0, "read-only or read-clear register after a write");
    end
    for (int c = 0; c < CHANNELS; c++) begin
      write_reg(packets_reg(c), 32'hFFFF_FFFF);
      write_reg(errored_reg(c), 32'hFFFF_FFFF);
      write_reg(corrected_reg(c), 32'hFFFF_FFFF);
      check_reg(packets_reg(c), 32'h0, "PACKETS after a write");
      check_reg(errored_reg(c), 32'h0, "ERRORED after a write");
      check_reg(corrected_reg(c), 32'h0, "CORRECTED after a write");
    end
    write_reg(SNAP, 32'h0);
    check_reg(EQ_SAMPLES, 32'h0, "EQ_SAMPLES with no channel running");

    // sizes other than a word
    for (int n = 0; n < 8; n++) begin
      logic [11:0] address;
      size = 3'(n);
      if (size == 3'd2) begin
        continue;
      end
      address = rw_list[$urandom_range(rw_list.size() - 1)];
      expect_error(1'b1, address, size, $sformatf("hsize %0d write", size));
      expect_error(1'b0, address, size, $sformatf("hsize %0d read", size));
      expect_error(1'b1, CTRL, size, $sformatf("hsize %0d write", size));
      expect_error(1'b1, packets_reg(0), size, $sformatf("hsize %0d write", size));
    end
    check_reg(CTRL, 32'h0, "CTRL unchanged by an ERROR write");
    foreach (rw_list[i]) begin
      check_reg(rw_list[i], values[i], "unchanged by ERROR writes");
    end

    // unmapped addresses, one address bit away from a register
    for (int a = 0; a < 12'h900; a += 4) begin
      logic [11:0] address;
      address = 12'(a);
      if (!mapped(address)) begin
        continue;
      end
      for (int bit_index = 2; bit_index < 12; bit_index++) begin
        logic [11:0] neighbour;
        neighbour = address ^ (12'h1 << bit_index);
        if (mapped(neighbour) || (neighbour[11:8] != 4'h0 && neighbour[3:0] != 4'h0 && $urandom_range(3) != 0)) begin
          continue;
        end
        write_reg(neighbour, 32'hFFFF_FFFF);
        expect_true(ahb.last_wait == 0, $sformatf("unmapped write %h without wait state", neighbour));
        check_reg(neighbour, 32'h0, "unmapped address reads 0");
        expect_true(ahb.last_wait == 0, $sformatf("unmapped read %h without wait state", neighbour));
      end
    end
    check_reg(CTRL, 32'h0, "CTRL unchanged by unmapped writes");
    foreach (rw_list[i]) begin
      check_reg(rw_list[i], values[i], "unchanged by unmapped writes");
    end

    // bank port
    for (int c = 0; c < CHANNELS; c++) begin
      write_reg(ch_cfg(c), 32'h0);
    end
    #3000;
    for (int i = 0; i < 21; i++) begin
      int word;
      word = i % 3 == 0 ? 0 : (i % 3 == 1 ? 2047 : $urandom_range(1, 2046));
      bank_where[i] = 20'(((i / 3) << 16) | word);
      bank_low[i] = $urandom;
      bank_high[i] = 7'($urandom);
      write_reg(BANK_ADDR, 32'(bank_where[i]));
      write_reg(BANK_HIGH, 32'(bank_high[i]));
      write_reg(BANK_DATA, bank_low[i]);
    end
    for (int i = 20; i >= 0; i--) begin
      write_reg(BANK_ADDR, 32'(bank_where[i]));
      write_reg(BANK_HIGH, 32'(~bank_high[i]) & 32'h7F);
      check_reg(BANK_DATA, bank_low[i], $sformatf("bank %0d word %0d low bits", bank_where[i][19:16], bank_where[i][10:0]));
      check_reg(BANK_HIGH, 32'(bank_high[i]), $sformatf("bank %0d word %0d high bits", bank_where[i][19:16], bank_where[i][10:0]));
    end

    check_pointer_clear($urandom_range(CHANNELS - 1));

    // core-side access under core reset
    write_reg(ch_cfg(5), 32'h0000_0107);
    random_delay(10.0);
    core_rst_n = 1'b0;
    #40;
    expect_error(1'b0, STATUS, 3'd2, "core in reset");
    expect_error(1'b0, DROPS, 3'd2, "core in reset");
    write_reg(BANK_ADDR, 32'h0003_0123);
    check_reg(BANK_ADDR, 32'h0003_0123, "BANK_ADDR is an hclk register under core reset");
    expect_error(1'b0, BANK_DATA, 3'd2, "core in reset");
    expect_error(1'b0, packets_reg(7), 3'd2, "core in reset");
    check_reg(INFO, INFO_VALUE, "INFO under core reset");
    check_reg(ch_cfg(5), 32'h0000_0107, "CH_CFG under core reset");
    foreach (unmapped_samples[i]) begin
      write_reg(unmapped_samples[i], 32'hFFFF_FFFF);
      check_reg(unmapped_samples[i], 32'h0, "unmapped address under core reset");
      expect_true(ahb.last_wait == 0, $sformatf("unmapped %h without wait state under core reset", unmapped_samples[i]));
    end
    random_delay(20.0);
    core_rst_n = 1'b1;
    core_release_time = $realtime;
    wait_for_core();
    check_reg(ch_cfg(5), 32'h0000_0107, "CH_CFG kept over a core reset");

    // AHB reset returns every register
    foreach (rw_list[i]) begin
      write_reg(rw_list[i], random_setting(rw_list[i]) | 32'h1);
    end
    write_reg(CTRL, 32'h1);
    wait_for_plan(1'b1);
    @(negedge hclk);
    ahb_hresetn = 1'b0;
    repeat (3) @(negedge hclk);
    ahb_hresetn = 1'b1;
    check_reset_values("after AHB reset");
    wait_for_plan(1'b0);
  endtask

  // TEST SELECTION
  initial begin : main
    real period;
    string form_name;
    if ($value$plusargs("period_ns=%f", period)) begin
      ck_a_period = period;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("budget_us=%f", budget_override_us));
    void'($value$plusargs("sync_shift=%d", due_shift));
    void'($value$plusargs("first_shift=%d", first_shift));
    if ($value$plusargs("form=%s", form_name)) begin
      packet_form = form_name == "packets";
      expect_true(packet_form, $sformatf("unknown form %s", form_name));
    end
    void'($value$plusargs("drop_window_ns=%f", drop_window_ns));
    void'($value$plusargs("rate_tolerance=%f", rate_tolerance));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("shortest_phase_ns=%f", shortest_phase_ns));
    void'($value$plusargs("longest_stop_ns=%f", longest_stop_ns));
    void'($value$plusargs("stop_ns=%f", stop_ns));
    if ($value$plusargs("loop=%h", loop_word)) begin
      loop_given = 1'b1;
    end
    if ($value$plusargs("player_clock=%s", player_clock) && player_clock == "pll") begin
      player_on_pll = 1'b1;
    end
    void'($urandom(seed));
    for (int i = 0; i < 4; i++) begin
      clock_phase[i] = 0.5 + 6.4 * real'($urandom_range(999)) / 1000.0;
    end
    $display("test %s, seed %0d, ck_a %0.4f ns", test_name, seed, ck_a_period);
    clear_scoreboard();
    clocks_go = 1'b1;

    case (test_name)
      "workload":     run_workload();
      "plan_b": begin
        if (packet_form) begin
          run_plan_b_packets();
        end else begin
          run_plan_b("plan_b");
        end
      end
      "plan_b_noise": begin
        dl_tolerance = 0;
        run_plan_b("plan_b_noise");
      end
      "rs_errors":    run_rs_errors();
      "sync_faults":  run_sync_faults();
      "acquisition":  run_acquisition();
      "carrier_offset": run_carrier_offset();
      "resets":       run_resets();
      "plan_switch":  run_plan_switch();
      "backpressure": run_backpressure();
      "registers":    run_registers();
      default:        expect_true(1'b0, $sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

  // WATCHDOG
  initial begin : watchdog
    wait (clocks_go);
    #1;
    #(budget_ns * 1.2 + 20000.0);
    $display("%t watchdog expired", $realtime);
    show_tracking();
    failed++;
    finish_bench();
  end

endmodule
