// Demodulator core: slot engine with AGC, derotator, T/2 equalizer, slicer and carrier loop.
module qfe_demod_core #(
  parameter int CHANNELS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [CHANNELS-1:0] restart,
  input  logic [CHANNELS-1:0] chan_qam256,
  input  logic [3:0]          carrier_kp_shift,
  input  logic [3:0]          carrier_ki_shift,
  input  logic [3:0]          lms_shift,
  input  logic [3:0]          agc_shift,
  input  logic                front_valid,
  output logic                front_ready,
  input  logic [3:0]          front_channel,
  input  logic [15:0]         front_i,
  input  logic [15:0]         front_q,
  input  logic                front_on_time,
  output logic                symbol_valid,
  output logic [3:0]          symbol_channel,
  output logic [9:0]          symbol_i,
  output logic [9:0]          symbol_q,
  output logic [CHANNELS-1:0] lock,
  output logic signed [8:0]   gain_term_i [CHANNELS],   // gain of each channel for the timing loop
  output logic signed [8:0]   gain_term_q [CHANNELS],
  output logic [31:0]         busy_cycles,
  output logic [31:0]         samples_taken
);

  localparam int SLOT       = (CHANNELS <= 8) ? 9 : (CHANNELS == 9) ? 8 : 7;
  localparam int LINE_WRITE = SLOT + 4;       // stage of the delay-line word write
  localparam int TAP_WRITE  = SLOT + 5;       // stage of the tap word write
  localparam int LAST       = (TAP_WRITE > 15) ? TAP_WRITE : 15;

  // context words of a channel
  localparam logic [1:0] WORD_ON_LINE  = 2'd0;
  localparam logic [1:0] WORD_OFF_LINE = 2'd1;
  localparam logic [1:0] WORD_EVEN     = 2'd2;
  localparam logic [1:0] WORD_ODD      = 2'd3;

  localparam logic signed [19:0] GAIN_256 = 20'sd59492;   // 16 sqrt(85) / 1300
  localparam logic signed [19:0] GAIN_64  = 20'sd29570;   // 16 sqrt(21) / 1300
  localparam logic [10:0]        LOCK_POWER = 11'd120;     // averaged squared error, slicer units
  localparam int                 AVERAGE_SHIFT = 6;        // smoothing of 1/64
  localparam logic [10:0]        ACQUIRE_POWER = 11'd150;  // a fall below ends acquisition
  localparam logic [10:0]        RANDOM_POWER  = 11'd180;  // unlocked rise to this acquires again
  localparam logic signed [15:0] ACQUIRE_STEP  = 16'sd4096; // proportional step while acquiring
  localparam logic [9:0]         WARM          = 10'd255;  // symbols of fast AGC and held taps
  localparam logic [9:0]         HOLD          = 10'd1023; // most symbols taps wait for acquisition
  localparam logic [12:0]        RETRY_SYMBOLS = 13'd8191; // unlocked symbols before a retry
  localparam logic [12:0]        MIDWAY        = 13'd3071; // unacquired symbols before the loops start again
  localparam logic [20:0]        CORNER_256    = 21'd93025;  // 305^2
  localparam logic [20:0]        CORNER_64     = 21'd21904;  // 148^2
  localparam logic signed [9:0]  EDGE_256      = 10'sd339;   // |Q| - |I| of a corner on an axis
  localparam logic signed [9:0]  EDGE_64       = 10'sd158;
  localparam logic signed [16:0] TRACK_LIMIT   = 17'sd6144;   // frequency bound at a tracker write
  localparam logic signed [17:0] NUDGE_STEP    = 18'sd24576;  // largest tracker phase step a symbol

  logic [15:0]         restart_wide;
  logic [15:0]         qam256_wide;
  logic [CHANNELS-1:0] retry;                // a channel restarting itself
  logic [CHANNELS-1:0] midway;               // the same, keeping its frequency and retry count
  logic [CHANNELS-1:0] restart_all;

  assign restart_all  = restart | retry | midway;
  assign restart_wide = 16'(restart_all);
  assign qam256_wide  = 16'(chan_qam256);

  // The loop shifts are quasi-static. They are registered here so that the shifters start from
  // flops. The phase detector only gives +2, 0 or -2, so the carrier steps are shifted in advance.
  logic [3:0]         update_shift;
  logic [3:0]         level_shift;
  logic signed [15:0] proportional_up;
  logic signed [15:0] proportional_down;
  logic signed [15:0] integral_up;
  logic signed [15:0] integral_down;

  always_ff @(posedge clk) begin
    update_shift      <= lms_shift;
    level_shift       <= agc_shift;
    proportional_up   <= 16'sd16384 >>> carrier_kp_shift;
    proportional_down <= -16'sd16384 >>> carrier_kp_shift;
    integral_up       <= 16'sd2048 >>> carrier_ki_shift;
    integral_down     <= -16'sd2048 >>> carrier_ki_shift;
  end

  // SLOT SCHEDULER
  logic [3:0] phase;
  logic       running;
  logic       take;
  logic       slot_busy;

  assign front_ready = running && (phase == 4'd0);
  assign take        = front_valid && front_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase     <= '0;
      running   <= 1'b0;
      slot_busy <= 1'b0;
    end else begin
      running <= 1'b1;
      if (phase == 4'(SLOT - 1)) begin
        phase <= '0;
      end else begin
        phase <= phase + 4'd1;
      end
      if (take) begin
        slot_busy <= 1'b1;
      end else if (phase == 4'(SLOT - 1)) begin
        slot_busy <= 1'b0;
      end
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_cycles   <= '0;
      samples_taken <= '0;
    end else begin
      if ((take || slot_busy) && busy_cycles != 32'hffff_ffff) begin
        busy_cycles <= busy_cycles + 32'd1;
      end
      if (take && samples_taken != 32'hffff_ffff) begin
        samples_taken <= samples_taken + 32'd1;
      end
    end
  end

  // STAGE TAGS
  logic       stage_valid   [1:LAST];
  logic [3:0] stage_channel [1:LAST];
  logic       stage_on      [1:LAST];
  logic       stage_kill    [1:LAST];
  logic [1:0] stage_symbol  [1:13];
  logic       stage_forward [1:4];        // same words as the previous slot's sample
  logic       stage_agc_up  [6:13];
  logic       kill_now      [1:LAST];

  logic       last_valid;
  logic [3:0] last_channel;
  logic       last_on;
  logic [1:0] symbol_count [CHANNELS];
  logic [1:0] take_symbol;
  logic       agc_up;

  always_comb begin
    take_symbol = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (front_channel == 4'(c)) begin
        take_symbol = symbol_count[c];
      end
    end
  end

  always_comb begin
    for (int n = 1; n <= LAST; n++) begin
      kill_now[n] = stage_kill[n] || restart_wide[stage_channel[n]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      for (int n = 1; n <= LAST; n++) begin
        stage_valid[n] <= 1'b0;
      end
    end else begin
      if (phase == 4'd0) begin
        last_valid <= take;
      end
      stage_valid[1] <= take;
      for (int n = 2; n <= LAST; n++) begin
        stage_valid[n] <= stage_valid[n - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      last_channel <= front_channel;
      last_on      <= front_on_time;
    end
    stage_channel[1] <= front_channel;
    stage_on[1]      <= front_on_time;
    stage_kill[1]    <= restart_wide[front_channel];
    stage_symbol[1]  <= take_symbol;
    stage_forward[1] <= last_valid && !kill_now[SLOT] && last_channel == front_channel
                        && last_on == front_on_time;
    stage_agc_up[6]  <= agc_up;
    for (int n = 2; n <= LAST; n++) begin
      stage_channel[n] <= stage_channel[n - 1];
      stage_on[n]      <= stage_on[n - 1];
      stage_kill[n]    <= kill_now[n - 1];
    end
    for (int n = 2; n <= 13; n++) begin
      stage_symbol[n] <= stage_symbol[n - 1];
    end
    for (int n = 2; n <= 4; n++) begin
      stage_forward[n] <= stage_forward[n - 1];
    end
    for (int n = 7; n <= 13; n++) begin
      stage_agc_up[n] <= stage_agc_up[n - 1];
    end
  end

  // CHANNEL STATE
  logic signed [19:0] gain_i       [CHANNELS];
  logic signed [19:0] gain_q       [CHANNELS];
  logic signed [15:0] frequency    [CHANNELS];
  logic [16:0]        power_average [CHANNELS];
  logic [9:0]         quiet_count  [CHANNELS];
  logic [9:0]         warm_count   [CHANNELS];   // symbols since restart, up to HOLD
  logic               acquired     [CHANNELS];
  logic [12:0]        retry_count  [CHANNELS];   // symbols without lock
  logic               error_negative_i  [CHANNELS];
  logic               error_negative_q  [CHANNELS];
  logic [1:0]         error_tag    [CHANNELS];
  logic               pending_even [CHANNELS];
  logic               pending_odd  [CHANNELS];
  logic               fresh_on     [CHANNELS];
  logic               fresh_off    [CHANNELS];
  logic signed [15:0] nudge_take   [CHANNELS];   // tracker phase step of the next symbol
  logic signed [17:0] nudge_rest   [CHANNELS];   // and what it leaves for later ones

  // SAMPLE SCALING
  // One complex multiply a slot on two multipliers: the gain pair swaps after the first
  // cycle, so the same products give the real part and then the imaginary part.
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [15:0] factor_a;
  logic signed [15:0] factor_b;
  logic signed [31:0] product_a;
  logic signed [31:0] product_b;
  logic signed [32:0] scaled;
  logic signed [9:0]  new_i;
  logic signed [9:0]  new_q;

  function automatic logic signed [9:0] round_to_10(input logic signed [32:0] value, input int shift);
    logic signed [32:0] rounded;
    rounded = (value + (33'sd1 <<< (shift - 1))) >>> shift;
    if (rounded > 33'sd511) begin
      return 10'sd511;
    end else if (rounded < -33'sd512) begin
      return -10'sd512;
    end
    return 10'(rounded);
  endfunction

  always_ff @(posedge clk) begin
    if (take) begin
      sample_i <= front_i;
      sample_q <= front_q;
      for (int c = 0; c < CHANNELS; c++) begin
        if (front_channel == 4'(c)) begin
          factor_a <= gain_i[c][19:4];
          factor_b <= gain_q[c][19:4];
        end
      end
    end else if (stage_valid[1]) begin
      factor_a <= factor_b;
      factor_b <= factor_a;
    end
    product_a <= sample_i * factor_a;
    product_b <= sample_q * factor_b;
    if (stage_valid[2]) begin
      scaled <= 33'(product_a) - 33'(product_b);
    end else begin
      scaled <= 33'(product_a) + 33'(product_b);
    end
    if (stage_valid[3]) begin
      new_i <= round_to_10(scaled, 15);
    end
    if (stage_valid[4]) begin
      new_q <= round_to_10(scaled, 15);
    end
  end

  // AGC DIRECTION
  // The scaled on-time sample is compared with the median of |I| + |Q| of the constellation.
  logic [10:0] magnitude;
  logic        level_qam256;

  assign magnitude = 11'(new_i[9] ? -new_i : new_i) + 11'(new_q[9] ? -new_q : new_q);

  always_comb begin
    level_qam256 = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (stage_channel[5] == 4'(c)) begin
        level_qam256 = qam256_wide[c];
      end
    end
    agc_up = magnitude < (level_qam256 ? 11'd256 : 11'd128);
  end

  // CONTEXT RAM
  logic         ram_enable;
  logic         ram_write;
  logic [5:0]   ram_address;
  logic [255:0] ram_write_data;
  logic [255:0] ram_read_data;

  logic signed [9:0]  line_i [10];        // delay line, newest first
  logic signed [9:0]  line_q [10];
  logic signed [15:0] taps_i [8];         // one tap word, tap 7 at the lane end
  logic signed [15:0] taps_q [8];
  logic signed [15:0] next_i [8];         // updated taps on their way back
  logic signed [15:0] next_q [8];
  logic signed [28:0] odd_part_i;
  logic signed [28:0] odd_part_q;
  logic signed [31:0] total_i;
  logic signed [31:0] total_q;
  logic [255:0]       line_word;
  logic [255:0]       tap_word;

  always_comb begin
    line_word = '0;
    for (int k = 0; k < 9; k++) begin
      line_word[20 * k +: 20] = {line_q[k], line_i[k]};
    end
    if (!stage_on[LINE_WRITE]) begin
      line_word[180 +: 29] = total_i[28:0];
      line_word[209 +: 29] = total_q[28:0];
    end
    for (int k = 0; k < 8; k++) begin
      tap_word[32 * k +: 32] = {next_q[k], next_i[k]};
    end
  end

  always_comb begin
    ram_enable     = 1'b0;
    ram_write      = 1'b0;
    ram_address    = '0;
    ram_write_data = line_word;
    if (stage_valid[2]) begin
      ram_enable  = 1'b1;
      ram_address = {stage_channel[2], stage_on[2] ? WORD_EVEN : WORD_ODD};
    end
    if (stage_valid[3]) begin
      ram_enable  = 1'b1;
      ram_address = {stage_channel[3], stage_on[3] ? WORD_ON_LINE : WORD_OFF_LINE};
    end
    if (stage_valid[6] && stage_on[6]) begin
      ram_enable  = 1'b1;
      ram_address = {stage_channel[6], WORD_OFF_LINE};
    end
    if (stage_valid[LINE_WRITE] && !kill_now[LINE_WRITE]) begin
      ram_enable  = 1'b1;
      ram_write   = 1'b1;
      ram_address = {stage_channel[LINE_WRITE], stage_on[LINE_WRITE] ? WORD_ON_LINE : WORD_OFF_LINE};
    end
    if (stage_valid[TAP_WRITE] && !kill_now[TAP_WRITE]) begin
      ram_enable     = 1'b1;
      ram_write      = 1'b1;
      ram_address    = {stage_channel[TAP_WRITE], stage_on[TAP_WRITE] ? WORD_EVEN : WORD_ODD};
      ram_write_data = tap_word;
    end
  end

  qfe_sram_64x256 u_context (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  logic fresh_taps;
  logic fresh_line;
  logic fresh_part;

  always_comb begin
    fresh_taps = 1'b0;
    fresh_line = 1'b0;
    fresh_part = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (stage_channel[3] == 4'(c)) begin
        fresh_taps = stage_on[3] ? fresh_on[c] : fresh_off[c];
      end
      if (stage_channel[4] == 4'(c)) begin
        fresh_line = stage_on[4] ? fresh_on[c] : fresh_off[c];
      end
      if (stage_channel[7] == 4'(c)) begin
        fresh_part = fresh_off[c];
      end
    end
  end

  // READ DATA REGISTERS
  // A sample of the same channel and kind in the next slot reads before this one writes
  // back, so it takes the words from these registers instead of the RAM. The odd half of
  // an on-time sample is read late, after the off-time sample before it has written it.
  always_ff @(posedge clk) begin
    if (stage_valid[7] && stage_on[7]) begin
      odd_part_i <= fresh_part ? '0 : ram_read_data[180 +: 29];
      odd_part_q <= fresh_part ? '0 : ram_read_data[209 +: 29];
    end
    if (stage_valid[3]) begin
      for (int k = 0; k < 8; k++) begin
        if (stage_forward[3]) begin
          taps_i[k] <= next_i[k];
          taps_q[k] <= next_q[k];
        end else if (fresh_taps) begin
          taps_i[k] <= (stage_on[3] && k == 4) ? 16'sd16384 : 16'sd0;
          taps_q[k] <= '0;
        end else begin
          taps_i[k] <= ram_read_data[32 * k +: 16];
          taps_q[k] <= ram_read_data[32 * k + 16 +: 16];
        end
      end
    end else if (stage_valid[5] || stage_valid[6] || stage_valid[7]) begin
      for (int k = 7; k >= 2; k--) begin
        taps_i[k] <= taps_i[k - 2];
        taps_q[k] <= taps_q[k - 2];
      end
    end
    if (stage_valid[5]) begin
      line_i[0] <= new_i;
      line_q[0] <= new_q;
    end
    if (stage_valid[4]) begin
      for (int k = 1; k < 10; k++) begin
        if (stage_forward[4]) begin
          line_i[k] <= line_i[k - 1];
          line_q[k] <= line_q[k - 1];
        end else if (fresh_line) begin
          line_i[k] <= '0;
          line_q[k] <= '0;
        end else begin
          line_i[k] <= ram_read_data[20 * (k - 1) +: 10];
          line_q[k] <= ram_read_data[20 * (k - 1) + 10 +: 10];
        end
      end
    end
  end

  // STORED ERROR
  logic       update_enable;
  logic       update_negative_i;
  logic       update_negative_q;
  logic       update_late;           // error is two symbols old
  logic [1:0] error_age;
  logic       record_pending;
  logic       record_warm;
  logic       record_acquired;
  logic       record_negative_i;
  logic       record_negative_q;
  logic [1:0] record_tag;

  always_comb begin
    record_pending = 1'b0;
    record_warm    = 1'b0;
    record_acquired     = 1'b0;
    record_negative_i   = 1'b0;
    record_negative_q   = 1'b0;
    record_tag     = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (stage_channel[4] == 4'(c)) begin
        record_pending = stage_on[4] ? pending_even[c] : pending_odd[c];
        record_warm    = warm_count[c] >= WARM;
        record_acquired     = acquired[c] || warm_count[c] == HOLD;
        record_negative_i   = error_negative_i[c];
        record_negative_q   = error_negative_q[c];
        record_tag     = error_tag[c];
      end
    end
    error_age = stage_symbol[4] - record_tag;
  end

  // The taps also wait for acquisition, because decisions at a wrong phase pull them away from
  // the channel. A channel whose eye needs the equalizer to open starts them after HOLD symbols.
  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      update_enable <= record_pending && record_warm && record_acquired && !kill_now[4]
                       && (error_age == 2'd1 || error_age == 2'd2);
      update_negative_i  <= record_negative_i;
      update_negative_q  <= record_negative_q;
      update_late   <= error_age == 2'd2;
    end
  end

  // EQUALIZER LANES
  logic [1:0]         step;
  logic               stepping;
  logic [3:0]         lane_index [2];
  logic signed [29:0] lane_sum_i [2];
  logic signed [29:0] lane_sum_q [2];
  logic signed [15:0] lane_next_i [2];
  logic signed [15:0] lane_next_q [2];

  always_comb begin
    stepping = stage_valid[5] || stage_valid[6] || stage_valid[7] || stage_valid[8];
    step = 2'd0;
    if (stage_valid[6]) begin
      step = 2'd1;
    end
    if (stage_valid[7]) begin
      step = 2'd2;
    end
    if (stage_valid[8]) begin
      step = 2'd3;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [3:0] data_index;

    assign lane_index[lane] = 4'(7 - lane) - {1'b0, step, 1'b0};
    assign data_index       = lane_index[lane] + (update_late ? 4'd2 : 4'd1);

    qfe_equalizer_lane u_lane (
      .clk              (clk),
      .first            (stage_valid[6]),
      .tap_i            (taps_i[7 - lane]),
      .tap_q            (taps_q[7 - lane]),
      .sample_i         (line_i[lane_index[lane]]),
      .sample_q         (line_q[lane_index[lane]]),
      .data_i           (line_i[data_index]),
      .data_q           (line_q[data_index]),
      .update           (update_enable && stepping),
      .error_negative_i (update_negative_i),
      .error_negative_q (update_negative_q),
      .lms_shift        (update_shift),
      .tap_next_i       (lane_next_i[lane]),
      .tap_next_q       (lane_next_q[lane]),
      .sum_i            (lane_sum_i[lane]),
      .sum_q            (lane_sum_q[lane])
    );
  end

  always_ff @(posedge clk) begin
    if (stage_valid[6] || stage_valid[7] || stage_valid[8] || stage_valid[9]) begin
      for (int k = 7; k >= 2; k--) begin
        next_i[k] <= next_i[k - 2];
        next_q[k] <= next_q[k - 2];
      end
      next_i[1] <= lane_next_i[0];
      next_q[1] <= lane_next_q[0];
      next_i[0] <= lane_next_i[1];
      next_q[0] <= lane_next_q[1];
    end
  end

  // EQUALIZER OUTPUT
  // For an on-time sample the odd half was summed by the off-time sample before it.
  always_ff @(posedge clk) begin
    if (stage_valid[10]) begin
      total_i <= 32'(lane_sum_i[0]) + 32'(lane_sum_i[1]);
      total_q <= 32'(lane_sum_q[0]) + 32'(lane_sum_q[1]);
      if (stage_on[10]) begin
        total_i <= 32'(lane_sum_i[0]) + 32'(lane_sum_i[1]) + 32'(odd_part_i);
        total_q <= 32'(lane_sum_q[0]) + 32'(lane_sum_q[1]) + 32'(odd_part_q);
      end
    end
  end

  logic signed [9:0] soft_i;
  logic signed [9:0] soft_q;

  always_ff @(posedge clk) begin
    if (stage_valid[11]) begin
      soft_i <= round_to_10(33'(total_i), 14);
      soft_q <= round_to_10(33'(total_q), 14);
    end
  end

  // SYMBOL SPACER
  // On-time samples of different channels can come in back-to-back slots, so symbols
  // wait here and leave at most one every two slots.
  localparam int SPACING = 2 * SLOT;

  logic [3:0] spacer_channel [8];
  logic [9:0] spacer_i       [8];
  logic [9:0] spacer_q       [8];
  logic       spacer_live    [8];
  logic [2:0] spacer_write;
  logic [2:0] spacer_read;
  logic [3:0] spacer_count;
  logic [4:0] spacer_gap;
  logic       spacer_push;
  logic       spacer_pop;

  assign spacer_push = stage_valid[12] && stage_on[12] && !kill_now[12] && spacer_count != 4'd8;
  assign spacer_pop  = spacer_count != 4'd0 && spacer_gap == 5'd0;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (restart_wide[spacer_channel[e]]) begin
        spacer_live[e] <= 1'b0;
      end
    end
    if (spacer_push) begin
      spacer_channel[spacer_write] <= stage_channel[12];
      spacer_i[spacer_write]       <= soft_i;
      spacer_q[spacer_write]       <= soft_q;
      spacer_live[spacer_write]    <= 1'b1;
    end
    if (spacer_pop) begin
      symbol_channel <= spacer_channel[spacer_read];
      symbol_i       <= spacer_i[spacer_read];
      symbol_q       <= spacer_q[spacer_read];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacer_write <= '0;
      spacer_read  <= '0;
      spacer_count <= '0;
      spacer_gap   <= '0;
      symbol_valid <= 1'b0;
    end else begin
      symbol_valid <= spacer_pop && spacer_live[spacer_read] && !restart_wide[spacer_channel[spacer_read]];
      if (spacer_push) begin
        spacer_write <= spacer_write + 3'd1;
      end
      if (spacer_pop) begin
        spacer_read <= spacer_read + 3'd1;
        spacer_gap  <= 5'(SPACING - 1);
      end else if (spacer_gap != 5'd0) begin
        spacer_gap <= spacer_gap - 5'd1;
      end
      spacer_count <= spacer_count + 4'(spacer_push) - 4'(spacer_pop);
    end
  end

  // SLICER
  logic               slice_qam256;
  logic signed [10:0] slice_error_i;
  logic signed [10:0] slice_error_q;
  logic               decision_negative_i;
  logic               decision_negative_q;
  logic signed [10:0] error_i;
  logic signed [10:0] error_q;
  logic               steep;                 // |Q| > |I|
  logic               diagonal;              // |Q| = |I|
  logic [9:0]         size_soft_i;
  logic [9:0]         size_soft_q;
  logic [20:0]        corner_power;
  logic signed [10:0] turn_raw;
  logic signed [10:0] turn_folded;
  logic signed [9:0]  corner_edge;
  logic               corner;                // outer diagonal point
  logic signed [9:0]  turn_units;            // folded |Q| - |I|, limited to the axis
  logic               turn_qam256;

  assign size_soft_i = soft_i[9] ? 10'(-soft_i) : soft_i;
  assign size_soft_q = soft_q[9] ? 10'(-soft_q) : soft_q;

  // CORNER TEST
  assign corner_power = 21'(size_soft_i) * 21'(size_soft_i) + 21'(size_soft_q) * 21'(size_soft_q);
  assign turn_raw     = $signed({1'b0, size_soft_q}) - $signed({1'b0, size_soft_i});
  assign turn_folded  = (soft_i[9] == soft_q[9]) ? turn_raw : -turn_raw;
  assign corner_edge  = slice_qam256 ? EDGE_256 : EDGE_64;

  always_comb begin
    slice_qam256 = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (stage_channel[12] == 4'(c)) begin
        slice_qam256 = qam256_wide[c];
      end
    end
  end

  qfe_slicer u_slicer (
    .soft_i     (soft_i),
    .soft_q     (soft_q),
    .qam256     (slice_qam256),
    .error_i    (slice_error_i),
    .error_q    (slice_error_q)
  );

  always_ff @(posedge clk) begin
    if (stage_valid[12]) begin
      decision_negative_i <= soft_i[9];          // odd levels keep the sign of the soft value
      decision_negative_q <= soft_q[9];
      error_i        <= slice_error_i;
      error_q        <= slice_error_q;
      steep          <= size_soft_q > size_soft_i;
      diagonal       <= size_soft_q == size_soft_i;
      corner         <= corner_power >= (slice_qam256 ? CORNER_256 : CORNER_64);
      turn_qam256    <= slice_qam256;
      if (turn_folded > 11'(corner_edge)) begin
        turn_units <= corner_edge;
      end else if (turn_folded < -11'(corner_edge)) begin
        turn_units <= -corner_edge;
      end else begin
        turn_units <= 10'(turn_folded);
      end
    end
  end

  // CARRIER LOOP
  // The phase detector is the sign form of Im(y conj(d)), built from the signs of the error
  // and the decision. Until a channel has acquired, d is the centre of the quadrant instead,
  // which pulls in from any phase up to 45 degrees where full decisions are mostly wrong. The
  // integral path is held and a larger proportional step is used meanwhile.
  logic               loop_active;
  logic [3:0]         loop_channel;
  logic               phase_up;
  logic               phase_down;
  logic signed [15:0] proportional;
  logic signed [15:0] integral_step;
  logic signed [15:0] frequency_now;
  logic signed [16:0] frequency_sum;
  logic signed [15:0] frequency_next;
  logic signed [16:0] angle_sum;
  logic signed [15:0] angle;
  logic signed [19:0] gain_now_i;
  logic signed [19:0] gain_now_q;
  logic               lock_now;
  logic               warm_now;
  logic               acquired_now;
  logic               decision_up;
  logic               decision_down;
  logic               quadrant_up;
  logic               quadrant_down;
  logic               held_now;
  logic signed [15:0] take_now;
  logic signed [17:0] rest_now;

  assign loop_active  = stage_valid[13] && stage_on[13] && !kill_now[13];
  assign loop_channel = stage_channel[13];

  always_comb begin
    frequency_now = '0;
    gain_now_i    = '0;
    gain_now_q    = '0;
    lock_now      = 1'b0;
    warm_now      = 1'b0;
    held_now      = 1'b0;
    acquired_now  = 1'b0;
    take_now      = '0;
    rest_now      = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (loop_channel == 4'(c)) begin
        frequency_now = frequency[c];
        gain_now_i    = gain_i[c];
        gain_now_q    = gain_q[c];
        lock_now      = lock[c];
        warm_now      = warm_count[c] >= WARM;
        held_now      = warm_count[c] == HOLD;
        acquired_now  = acquired[c];
        take_now      = nudge_take[c];
        rest_now      = nudge_rest[c];
      end
    end
    decision_up    = error_i[10] == decision_negative_q && error_q[10] != decision_negative_i;
    decision_down  = error_i[10] != decision_negative_q && error_q[10] == decision_negative_i;
    quadrant_up    = !diagonal && steep == (decision_negative_i == decision_negative_q);
    quadrant_down  = !diagonal && steep != (decision_negative_i == decision_negative_q);
    phase_up       = acquired_now ? decision_up : quadrant_up;
    phase_down     = acquired_now ? decision_down : quadrant_down;
    proportional   = '0;
    integral_step  = '0;
    if (!acquired_now && warm_now) begin
      proportional = take_now;
    end else if (phase_up) begin
      proportional  = acquired_now ? proportional_up : ACQUIRE_STEP;
      integral_step = acquired_now ? integral_up : 16'sd0;
    end else if (phase_down) begin
      proportional  = acquired_now ? proportional_down : -ACQUIRE_STEP;
      integral_step = acquired_now ? integral_down : 16'sd0;
    end
    frequency_sum  = 17'(frequency_now) + 17'(integral_step);
    frequency_next = (frequency_sum > 17'sd32767) ? 16'sh7fff
                   : (frequency_sum < -17'sd32768) ? 16'sh8000 : 16'(frequency_sum);
    angle_sum      = 17'(frequency_now) + 17'(proportional);
    angle          = (angle_sum > 17'sd32767) ? 16'sh7fff
                   : (angle_sum < -17'sd32768) ? 16'sh8000 : 16'(angle_sum);
  end

  // CORNER TRACKER
  // From the end of the fast AGC until acquisition ends, a second-order loop on the turn of
  // corner symbols holds phase and frequency, and the quadrant steps stop. A corner's phase
  // step joins what is still to take, which later symbols take at most NUDGE_STEP at a time.
  // The step of the next symbol is split off at stage 15, so the angle path sees a register.
  // That symbol reaches stage 13 only after the stage 15 write.
  logic               track_idle;
  logic               track_corner;
  logic signed [20:0] turn_scaled;

  always_comb begin
    track_idle   = acquired_now || !warm_now;
    track_corner = !track_idle && corner;
    turn_scaled  = turn_qam256 ? 21'(turn_units) * 21'sd2320 : 21'(turn_units) * 21'sd4692;
  end

  // stage 14: the scaled turn and what is left to take
  logic               corner_14;
  logic               free_14;
  logic signed [20:0] turn_14;
  logic signed [17:0] left_14;

  always_ff @(posedge clk) begin
    corner_14 <= track_corner;
    free_14   <= held_now;
    turn_14   <= turn_scaled;
    left_14   <= track_idle ? 18'sd0 : rest_now;
  end

  // stage 15: phase step and frequency
  logic               corner_15;
  logic               free_15;
  logic signed [20:0] turn_15;
  logic signed [17:0] left_15;
  logic signed [18:0] nudge_sum;
  logic signed [17:0] nudge_next;
  logic signed [15:0] take_next;
  logic signed [15:0] frequency_held;
  logic signed [16:0] frequency_pulled;
  logic signed [15:0] frequency_tracked;

  always_ff @(posedge clk) begin
    corner_15 <= corner_14;
    free_15   <= free_14;
    turn_15   <= turn_14;
    left_15   <= left_14;
  end

  always_comb begin
    nudge_sum      = corner_15 ? 19'(left_15) + 19'(turn_15 >>> 3) : 19'(left_15);
    nudge_next     = (nudge_sum > 19'sd131071) ? 18'sh1ffff
                   : (nudge_sum < -19'sd131072) ? 18'sh20000 : 18'(nudge_sum);
    take_next      = (nudge_next > NUDGE_STEP) ? 16'(NUDGE_STEP)
                   : (nudge_next < -NUDGE_STEP) ? 16'(-NUDGE_STEP) : 16'(nudge_next);
    frequency_held = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (stage_channel[15] == 4'(c)) begin
        frequency_held = frequency[c];
      end
    end
    frequency_pulled  = 17'(frequency_held) + (free_15 ? 17'(turn_15 >>> 13) : 17'(turn_15 >>> 11));
    frequency_tracked = (frequency_pulled > TRACK_LIMIT) ? 16'(TRACK_LIMIT)
                      : (frequency_pulled < -TRACK_LIMIT) ? 16'(-TRACK_LIMIT) : 16'(frequency_pulled);
  end

  // GAIN UPDATE
  // The complex gain turns by -angle and grows or shrinks by the AGC step. The multiply has
  // a stage of its own, so the sum lands two cycles after the loop. For 255 symbols after a
  // restart the taps stand still and the AGC takes four times its step, so that a front
  // level well off the expected one settles before decision-directed adaptation starts.
  // Until lock the step stays doubled.
  logic signed [15:0] angle_hold;
  logic signed [19:0] gain_hold_i;
  logic signed [19:0] gain_hold_q;
  logic               agc_up_hold;
  logic [1:0]         settle_hold;
  logic signed [31:0] rotate_i;
  logic signed [31:0] rotate_q;
  logic signed [19:0] level_i;
  logic signed [19:0] level_q;
  logic signed [19:0] step_i;
  logic signed [19:0] step_q;

  always_ff @(posedge clk) begin
    angle_hold  <= angle;
    gain_hold_i <= gain_now_i;
    gain_hold_q <= gain_now_q;
    agc_up_hold <= stage_agc_up[13];
    settle_hold <= lock_now ? 2'd2 : warm_now ? 2'd1 : 2'd0;
    rotate_i    <= angle_hold * $signed(gain_hold_q[19:4]);
    rotate_q    <= angle_hold * $signed(gain_hold_i[19:4]);
    level_i     <= agc_up_hold ? step_i : -step_i;
    level_q     <= agc_up_hold ? step_q : -step_q;
  end

  assign step_i = (gain_hold_i >>> level_shift) >>> settle_hold;
  assign step_q = (gain_hold_q >>> level_shift) >>> settle_hold;

  function automatic logic signed [19:0] gain_sum(input logic signed [19:0] gain,
                                                  input logic signed [19:0] level,
                                                  input logic signed [31:0] rotation);
    logic signed [21:0] total;
    total = 22'(gain) + 22'(level) + 22'(rotation >>> 16);
    if (total > 22'sd524287) begin
      return 20'sh7ffff;
    end else if (total < -22'sd524288) begin
      return 20'sh80000;
    end
    return 20'(total);
  endfunction

  // ERROR POWER
  // An error beyond 31 counts as 31 to keep the square within 11 bits.
  logic [4:0]  size_i;
  logic [4:0]  size_q;
  logic [10:0] error_power;

  function automatic logic [4:0] limited(input logic signed [10:0] value);
    logic [10:0] size;
    size = value[10] ? -value : value;
    return (size > 11'd31) ? 5'd31 : size[4:0];
  endfunction

  always_ff @(posedge clk) begin
    size_i      <= limited(error_i);
    size_q      <= limited(error_q);
    error_power <= 11'(size_i * size_i) + 11'(size_q * size_q);
  end

  // GAIN AND LOCK WRITE
  logic               state_write;
  logic [3:0]         state_channel;
  logic [16:0]        average_now;
  logic [9:0]         count_now;
  logic [16:0]        average_next;
  logic signed [19:0] gain_old_i;
  logic signed [19:0] gain_old_q;
  logic signed [19:0] gain_next_i;
  logic signed [19:0] gain_next_q;

  assign state_write   = stage_valid[15] && stage_on[15] && !kill_now[15];
  assign state_channel = stage_channel[15];

  always_comb begin
    average_now = '0;
    count_now   = '0;
    gain_old_i  = '0;
    gain_old_q  = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (state_channel == 4'(c)) begin
        average_now = power_average[c];
        count_now   = quiet_count[c];
        gain_old_i  = gain_i[c];
        gain_old_q  = gain_q[c];
      end
    end
    average_next = average_now - (average_now >> AVERAGE_SHIFT) + 17'(error_power);
    gain_next_i  = gain_sum(gain_old_i, level_i, rotate_i);
    gain_next_q  = gain_sum(gain_old_q, level_q, -rotate_q);
  end

  // GAIN TERMS
  // The shift is one less at 64-QAM, which runs at half the gain, so both orders give a term near
  // 116 at the nominal level.
  function automatic logic signed [8:0] gain_term(input logic signed [19:0] gain, input logic qam256);
    logic signed [19:0] shifted;
    shifted = qam256 ? (gain >>> 9) : (gain >>> 8);
    if (shifted > 20'sd255) begin
      return 9'sd255;
    end else if (shifted < -20'sd255) begin
      return -9'sd255;
    end
    return 9'(shifted);
  endfunction

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      gain_term_i[c] = gain_term(gain_i[c], chan_qam256[c]);
      gain_term_q[c] = gain_term(gain_q[c], chan_qam256[c]);
    end
  end

  // RETRY
  // A channel that stays unlocked for RETRY_SYMBOLS + 1 symbols restarts its own loops and
  // taps as a restart input would. The units behind the core are not told and find sync again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry  <= '0;
      midway <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        retry[c]  <= state_write && state_channel == 4'(c) && !lock[c]
                     && retry_count[c] == RETRY_SYMBOLS;
        midway[c] <= state_write && state_channel == 4'(c) && !lock[c] && !acquired[c]
                     && retry_count[c] == MIDWAY;
      end
    end
  end

  // PER-CHANNEL STATE
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic take_here;
    logic loop_here;
    logic state_here;
    logic record_use;
    logic line_written;

    assign take_here    = take && front_channel == 4'(c);
    assign loop_here    = loop_active && loop_channel == 4'(c);
    assign state_here   = state_write && state_channel == 4'(c);
    assign record_use   = stage_valid[4] && !kill_now[4] && stage_channel[4] == 4'(c);
    assign line_written = stage_valid[LINE_WRITE] && !kill_now[LINE_WRITE]
                          && stage_channel[LINE_WRITE] == 4'(c);

    always_ff @(posedge clk) begin
      if (!rst_n || restart_all[c]) begin
        gain_i[c]           <= chan_qam256[c] ? GAIN_256 : GAIN_64;
        gain_q[c]           <= '0;
        power_average[c]    <= '1;
        quiet_count[c]      <= '0;
        warm_count[c]       <= '0;
        acquired[c]         <= 1'b0;
        lock[c]             <= 1'b0;
        symbol_count[c]     <= '0;
        error_negative_i[c] <= 1'b0;
        error_negative_q[c] <= 1'b0;
        error_tag[c]        <= '0;
        pending_even[c]     <= 1'b0;
        pending_odd[c]      <= 1'b0;
        fresh_on[c]         <= 1'b1;
        fresh_off[c]        <= 1'b1;
        nudge_take[c]       <= '0;
        nudge_rest[c]       <= '0;
        // the midway restart keeps the tracked frequency and the attempt's symbol count
        if (!rst_n || restart[c] || retry[c]) begin
          frequency[c]   <= '0;
          retry_count[c] <= '0;
        end
      end else begin
        if (take_here && front_on_time) begin
          symbol_count[c] <= symbol_count[c] + 2'd1;
        end

        if (line_written) begin
          if (stage_on[LINE_WRITE]) begin
            fresh_on[c] <= 1'b0;
          end else begin
            fresh_off[c] <= 1'b0;
          end
        end

        if (record_use) begin
          if (stage_on[4]) begin
            pending_even[c] <= 1'b0;
          end else begin
            pending_odd[c] <= 1'b0;
          end
        end
        if (loop_here) begin
          error_negative_i[c] <= error_i[10];
          error_negative_q[c] <= error_q[10];
          error_tag[c]        <= stage_symbol[13];
          pending_even[c]     <= 1'b1;
          pending_odd[c]      <= 1'b1;
          frequency[c]        <= frequency_next;
          if (warm_count[c] != HOLD) begin
            warm_count[c] <= warm_count[c] + 10'd1;
          end
        end

        if (state_here) begin
          gain_i[c]        <= gain_next_i;
          gain_q[c]        <= gain_next_q;
          power_average[c] <= average_next;
          // Decisions at a wrong phase or through a closed eye can dip below ACQUIRE_POWER for
          // a while. Back near the level of random decisions the channel acquires again.
          if ((average_next >> AVERAGE_SHIFT) < 17'(ACQUIRE_POWER) && warm_count[c] >= WARM) begin
            acquired[c] <= 1'b1;
          end else if (!lock[c] && (average_next >> AVERAGE_SHIFT) >= 17'(RANDOM_POWER)) begin
            acquired[c] <= 1'b0;
          end
          if (lock[c]) begin
            retry_count[c] <= '0;
          end else if (retry_count[c] != RETRY_SYMBOLS) begin
            retry_count[c] <= retry_count[c] + 13'd1;
          end
          if ((average_next >> AVERAGE_SHIFT) >= 17'(LOCK_POWER)) begin
            quiet_count[c] <= '0;
            lock[c]        <= 1'b0;
          end else if (count_now == 10'd1023) begin
            lock[c] <= 1'b1;
          end else begin
            quiet_count[c] <= count_now + 10'd1;
          end

          nudge_take[c] <= take_next;
          nudge_rest[c] <= nudge_next - 18'(take_next);
          if (corner_15) begin
            frequency[c] <= frequency_tracked;
          end
        end
      end
    end
  end

endmodule
