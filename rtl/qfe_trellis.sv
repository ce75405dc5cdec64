// Annex B trellis decoder with two 16-state Viterbi decoders a channel, its context in one macro.
module qfe_trellis #(
  parameter int CHANNELS = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [CHANNELS-1:0]         restart,
  input  logic [CHANNELS-1:0]         chan_qam256,
  input  logic [CHANNELS-1:0]         hunting,
  input  logic                        symbol_valid,
  input  logic [$clog2(CHANNELS)-1:0] symbol_channel,
  input  logic [9:0]                  symbol_i,
  input  logic [9:0]                  symbol_q,
  output logic                        group_valid,
  output logic [$clog2(CHANNELS)-1:0] group_channel,
  output logic                        group_qam256,
  output logic [37:0]                 group_data,
  output logic                        group_frame,
  output logic                        group_late
);

  localparam int INDEX = $clog2(CHANNELS);
  localparam int PATH = 28;             // decision delay in trellis steps, seven groups
  localparam int SLOTS = PATH / 4;
  localparam int WORDS = 6;             // context words a channel
  localparam int RING = 256 + 32*PATH;  // coset ring offset in the context
  localparam int DEPTH = 4;             // input FIFO entries
  localparam bit PAIRED = CHANNELS > 8; // an ACS unit for each axis
  localparam int STEPS = PAIRED ? 14 : 16;        // cycles a symbol
  localparam int LAST = STEPS - 1;
  localparam int WRITE_BACK = PAIRED ? 8 : 9;     // first phase that writes the context back
  localparam int DECIDE = WRITE_BACK + 3;
  localparam int CHOOSE = WRITE_BACK + 4;         // coset choice and trailer verdict
  localparam int FINISH = WRITE_BACK + 5;
  localparam logic [27:0] PATTERN_64 = 28'hAE6AC1B;   // sync bits, the first sent in the MSB
  localparam logic [31:0] PATTERN_256 = 32'h71E84DD4;

  // SOFT VALUES
  // distance to the nearest coset-0 level (1 mod 4), in eighths of a level
  function automatic logic [4:0] coset_cost(input logic [9:0] value, input logic dense);
    logic signed [9:0] limit;
    logic signed [9:0] clipped;
    logic [5:0] offset;
    logic [5:0] distance;
    limit = dense ? 10'sd240 : 10'sd112;
    clipped = $signed(value);
    if (clipped > limit) begin
      clipped = limit;
    end
    if (clipped < -limit) begin
      clipped = -limit;
    end
    offset = clipped[5:0] - 6'd16;
    distance = offset[5] ? 6'd0 - offset : offset;
    if (offset == 6'd32) begin
      distance = 6'd32;
    end
    return 5'(distance >> 1);
  endfunction

  // nearest level index, and whether the value lies above that level
  function automatic logic [4:0] nearest_level(input logic [9:0] value, input logic dense);
    logic signed [10:0] limit;
    logic signed [10:0] clipped;
    logic [10:0] shifted;
    limit = dense ? 11'sd240 : 11'sd112;
    clipped = 11'($signed(value));
    if (clipped > limit) begin
      clipped = limit;
    end
    if (clipped < -limit) begin
      clipped = -limit;
    end
    shifted = 11'(clipped + limit + 11'sd16);
    return {shifted[4], 4'(shifted >> 5)};
  endfunction

  // INPUT FIFO
  logic             fifo_valid [DEPTH];
  logic [INDEX-1:0] fifo_channel [DEPTH];
  logic [9:0]       fifo_cost [DEPTH];       // {Q, I}
  logic [9:0]       fifo_nearest [DEPTH];    // {Q, I}
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       fifo_count;
  logic             pop;
  logic             push;
  logic             push_qam256;

  assign push = symbol_valid && fifo_count != 3'(DEPTH);
  assign push_qam256 = chan_qam256[symbol_channel];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        fifo_valid[entry] <= 1'b0;
        fifo_channel[entry] <= '0;
        fifo_cost[entry] <= '0;
        fifo_nearest[entry] <= '0;
      end
    end else begin
      // a restart voids the channel's waiting symbols
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (restart[fifo_channel[entry]]) begin
          fifo_valid[entry] <= 1'b0;
        end
      end
      if (push) begin
        fifo_valid[write_pointer] <= !restart[symbol_channel];
        fifo_channel[write_pointer] <= symbol_channel;
        fifo_cost[write_pointer] <= {coset_cost(symbol_q, push_qam256), coset_cost(symbol_i, push_qam256)};
        fifo_nearest[write_pointer] <= {nearest_level(symbol_q, push_qam256), nearest_level(symbol_i, push_qam256)};
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fifo_count <= fifo_count + {2'b00, push} - {2'b00, pop};
    end
  end

  // Nothing upstream waits for the queue, so a symbol that finds it full would be lost.
  always_ff @(posedge clk) begin
    if (rst_n && symbol_valid) begin
      assert (fifo_count != 3'(DEPTH))
        else $error("trellis input queue full, symbol of channel %0d lost", symbol_channel);
    end
  end

  // PER-CHANNEL STATE
  logic [2:0] position [CHANNELS];      // symbol within the trellis group
  logic [2:0] slot [CHANNELS];          // coset ring slot of the current group
  logic [2:0] groups_seen [CHANNELS];
  logic [4:0] held_i [CHANNELS];        // coded-bit cost of symbol 3, used with symbol 4
  logic [4:0] held_q [CHANNELS];
  logic [3:0] coder_x [CHANNELS];       // re-encoder states
  logic [3:0] coder_y [CHANNELS];
  logic       previous_x [CHANNELS];
  logic       previous_y [CHANNELS];
  logic       fresh [CHANNELS];
  logic [53:0] recent [CHANNELS];       // hard uncoded labels of the last nine symbols, newest on top
  logic [2:0] mark_count [CHANNELS];    // group ends until the first group of a frame leaves
  logic       mark_late [CHANNELS];

  // SEQUENCER
  logic             busy;
  logic [3:0]       count;
  logic [LAST:0]    phase;          // one-hot copy of count while busy
  logic [INDEX-1:0] channel;
  logic             qam256;
  logic             abort;
  logic [4:0]       cost_i;
  logic [4:0]       cost_q;
  logic [4:0]       held_cost_i;
  logic [4:0]       held_cost_q;
  logic [9:0]       nearest;
  logic [2:0]       current_position;
  logic [2:0]       current_slot;
  logic             current_fresh;
  logic [INDEX-1:0] head_channel;
  logic             discard;
  logic             follow;
  logic             start;

  assign head_channel = fifo_channel[read_pointer];
  assign discard = fifo_count != 3'd0 && !fifo_valid[read_pointer];

  // With two units the next symbol starts on the edge that writes back this channel's state, so a
  // symbol of the same channel waits one more cycle.
  assign follow = PAIRED ? phase[LAST] && head_channel != channel : phase[LAST];
  assign start = fifo_count != 3'd0 && !discard && (!busy || follow);
  assign pop = start || discard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= '0;
      phase <= '0;
      channel <= '0;
      qam256 <= 1'b0;
      abort <= 1'b0;
      cost_i <= '0;
      cost_q <= '0;
      held_cost_i <= '0;
      held_cost_q <= '0;
      nearest <= '0;
      current_position <= '0;
      current_slot <= '0;
      current_fresh <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      count <= '0;
      phase <= STEPS'(1);
      channel <= head_channel;
      qam256 <= chan_qam256[head_channel];
      abort <= restart[head_channel];
      cost_i <= fifo_cost[read_pointer][4:0];
      cost_q <= fifo_cost[read_pointer][9:5];
      held_cost_i <= held_i[head_channel];
      held_cost_q <= held_q[head_channel];
      nearest <= fifo_nearest[read_pointer];
      current_position <= position[head_channel];
      current_slot <= slot[head_channel];
      current_fresh <= fresh[head_channel];
    end else if (busy) begin
      count <= count + 4'd1;
      phase <= {phase[LAST-1:0], 1'b0};
      if (phase[LAST]) begin
        busy <= 1'b0;
      end
      if (restart[channel]) begin
        abort <= 1'b1;
      end
    end
  end

  // CONTEXT MACRO
  logic          memory_enable;
  logic          memory_write;
  logic [5:0]    memory_address;
  logic [255:0]  memory_write_data;
  logic [255:0]  memory_read_data;
  logic [1535:0] state_words;
  logic [2:0]    word;
  logic          reading;
  logic          loading;
  logic          writing;
  logic          rotating;

  // words load into the top and shift down, and leave from word 0 while the context rotates
  assign reading = |phase[5:0];
  assign loading = |phase[6:1];
  assign rotating = |phase[WRITE_BACK +: 6];
  assign writing = rotating && !abort;
  assign word = reading ? count[2:0] : 3'(count - 4'(WRITE_BACK));
  assign memory_enable = reading || writing;
  assign memory_write = writing;
  assign memory_address = 6'(channel * WORDS + {3'b000, word});
  assign memory_write_data = state_words[255:0];

  qfe_sram_64x256 u_context (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

  // ADD COMPARE SELECT
  logic               acs_q;
  logic               acs_step;
  logic [127:0]       acs_metrics;
  logic [16*PATH-1:0] acs_paths;
  logic [127:0]       acs_next_metrics;
  logic [16*PATH-1:0] acs_next_paths;
  logic [4:0]         acs_cost;
  logic [4:0]         acs_held;
  logic [127:0]       second_next_metrics;
  logic [16*PATH-1:0] second_next_paths;

  assign acs_q = !PAIRED && phase[8];
  assign acs_step = (phase[7] || acs_q) && current_position != 3'd3;
  assign acs_metrics = acs_q ? state_words[128 +: 128] : state_words[0 +: 128];
  assign acs_paths = acs_q ? state_words[256 + 16*PATH +: 16*PATH] : state_words[256 +: 16*PATH];
  assign acs_cost = acs_q ? cost_q : cost_i;
  assign acs_held = acs_q ? held_cost_q : held_cost_i;

  qfe_trellis_acs #(.PATH(PATH)) u_acs (
    .metrics      (acs_metrics),
    .paths        (acs_paths),
    .cost_g2_zero (acs_cost),
    .cost_g2_one  (5'd16 - acs_cost),
    .use_g1       (current_position == 3'd4),
    .cost_g1_zero (acs_held),
    .cost_g1_one  (5'd16 - acs_held),
    .next_metrics (acs_next_metrics),
    .next_paths   (acs_next_paths)
  );

  // SECOND UNIT FOR THE Q AXIS
  if (PAIRED) begin : g_second
    qfe_trellis_acs #(.PATH(PATH)) u_acs_q (
      .metrics      (state_words[128 +: 128]),
      .paths        (state_words[256 + 16*PATH +: 16*PATH]),
      .cost_g2_zero (cost_q),
      .cost_g2_one  (5'd16 - cost_q),
      .use_g1       (current_position == 3'd4),
      .cost_g1_zero (held_cost_q),
      .cost_g1_one  (5'd16 - held_cost_q),
      .next_metrics (second_next_metrics),
      .next_paths   (second_next_paths)
    );
  end else begin : g_shared
    assign second_next_metrics = '0;
    assign second_next_paths = '0;
  end

  // CONTEXT REGISTER
  // The coset ring is written at constant offsets, because Yosys writes a variable-offset store as
  // a select at a negative offset, which Verilator then reads as offset zero.
  logic [5:0] entry;

  assign entry = 6'(current_slot * 5) + {3'b000, current_position};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_words <= '0;
    end else if (loading) begin
      // a fresh channel starts from zero metrics, whatever the macro holds
      state_words <= {current_fresh ? 256'd0 : memory_read_data, state_words[1535:256]};
    end else if (rotating) begin
      state_words <= {state_words[255:0], state_words[1535:256]};
    end else if (acs_step && !acs_q) begin
      state_words[0 +: 128] <= acs_next_metrics;
      state_words[256 +: 16*PATH] <= acs_next_paths;
      if (PAIRED) begin
        state_words[128 +: 128] <= second_next_metrics;
        state_words[256 + 16*PATH +: 16*PATH] <= second_next_paths;
      end
      for (int ring_entry = 0; ring_entry < 5*SLOTS; ring_entry++) begin
        if (entry == 6'(ring_entry)) begin
          state_words[RING + 10*ring_entry +: 10] <= nearest;
        end
      end
    end else if (acs_step) begin
      state_words[128 +: 128] <= acs_next_metrics;
      state_words[256 + 16*PATH +: 16*PATH] <= acs_next_paths;
    end else if (phase[7]) begin
      for (int ring_entry = 0; ring_entry < 5*SLOTS; ring_entry++) begin
        if (entry == 6'(ring_entry)) begin
          state_words[RING + 10*ring_entry +: 10] <= nearest;
        end
      end
    end
  end

  // BEST STATE
  // metrics wrap modulo 256, so the sign of the difference decides
  function automatic logic smaller(input logic [7:0] left, input logic [7:0] right);
    return $signed(8'(left - right)) < 8'sd0;
  endfunction

  logic [7:0] half_metric [2][8];
  logic [3:0] half_state [2][8];
  logic [7:0] pair_metric [2][2];
  logic [3:0] pair_state [2][2];
  logic [3:0] best [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int axis = 0; axis < 2; axis++) begin
        for (int member = 0; member < 8; member++) begin
          half_metric[axis][member] <= '0;
          half_state[axis][member] <= '0;
        end
        for (int member = 0; member < 2; member++) begin
          pair_metric[axis][member] <= '0;
          pair_state[axis][member] <= '0;
        end
        best[axis] <= '0;
      end
    end else begin
      for (int axis = 0; axis < 2; axis++) begin
        if (phase[WRITE_BACK]) begin
          for (int member = 0; member < 8; member++) begin
            logic [7:0] even;
            logic [7:0] odd;
            even = state_words[128*axis + 16*member +: 8];
            odd = state_words[128*axis + 16*member + 8 +: 8];
            half_metric[axis][member] <= smaller(odd, even) ? odd : even;
            half_state[axis][member] <= 4'(2*member) + {3'b000, smaller(odd, even)};
          end
        end
        if (phase[WRITE_BACK + 1]) begin
          for (int member = 0; member < 2; member++) begin
            logic [7:0] left_metric;
            logic [3:0] left_state;
            logic [7:0] right_metric;
            logic [3:0] right_state;
            left_metric = half_metric[axis][4*member];
            left_state = half_state[axis][4*member];
            if (smaller(half_metric[axis][4*member + 1], left_metric)) begin
              left_metric = half_metric[axis][4*member + 1];
              left_state = half_state[axis][4*member + 1];
            end
            right_metric = half_metric[axis][4*member + 2];
            right_state = half_state[axis][4*member + 2];
            if (smaller(half_metric[axis][4*member + 3], right_metric)) begin
              right_metric = half_metric[axis][4*member + 3];
              right_state = half_state[axis][4*member + 3];
            end
            pair_metric[axis][member] <= smaller(right_metric, left_metric) ? right_metric : left_metric;
            pair_state[axis][member] <= smaller(right_metric, left_metric) ? right_state : left_state;
          end
        end
        if (phase[WRITE_BACK + 2]) begin
          best[axis] <= smaller(pair_metric[axis][1], pair_metric[axis][0]) ? pair_state[axis][1] : pair_state[axis][0];
        end
      end
    end
  end

  // DECIDED GROUP
  logic [3:0]  decided_x;
  logic [3:0]  decided_y;
  logic [49:0] decided_nearest;
  logic [2:0]  oldest_slot;

  logic [1535:0] unrotated;

  // three words have rotated out by the time the group is read
  assign unrotated = {state_words[767:0], state_words[1535:768]};

  assign oldest_slot = current_slot == 3'(SLOTS - 1) ? 3'd0 : current_slot + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided_x <= '0;
      decided_y <= '0;
      decided_nearest <= '0;
    end else if (phase[DECIDE]) begin
      // the oldest four survivor bits are the inputs of the group leaving the ring
      for (int step = 0; step < 4; step++) begin
        decided_x[step] <= unrotated[256 + PATH*best[0] + PATH - 1 - step];
        decided_y[step] <= unrotated[256 + 16*PATH + PATH*best[1] + PATH - 1 - step];
      end
      for (int ring_slot = 0; ring_slot < SLOTS; ring_slot++) begin
        if (oldest_slot == 3'(ring_slot)) begin
          decided_nearest <= unrotated[RING + 50*ring_slot +: 50];
        end
      end
    end
  end

  // RE-ENCODING AND COSET CHOICE
  function automatic logic [4:0] reencode(input logic [3:0] state, input logic [3:0] bits);
    logic [4:0] window;
    logic [3:0] running;
    logic [4:0] coded;
    running = state;
    for (int step = 0; step < 4; step++) begin
      window = {running, bits[step]};
      if (step == 3) begin
        coded[3] = window[4] ^ window[2] ^ window[0];
        coded[4] = ^window;
      end else begin
        coded[step] = ^window;
      end
      running = window[3:0];
    end
    return coded;
  endfunction

  // nearest level of one coset: the nearest level itself, or its neighbour on the value's side
  function automatic logic [3:0] coset_level(input logic [4:0] item, input logic coset, input logic dense);
    logic [3:0] level;
    logic [3:0] top;
    level = item[3:0];
    top = dense ? 4'd15 : 4'd7;
    if (level[0] == coset) begin
      return level;
    end
    if (level == top) begin
      return top - 4'd1;
    end
    if (level == 4'd0) begin
      return 4'd1;
    end
    return item[4] ? level + 4'd1 : level - 4'd1;
  endfunction

  logic [3:0] level_i [5];
  logic [3:0] level_q [5];
  logic [4:0] coded_i;
  logic [4:0] coded_q;

  assign coded_i = reencode(coder_x[channel], decided_x);
  assign coded_q = reencode(coder_y[channel], decided_y);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int symbol = 0; symbol < 5; symbol++) begin
        level_i[symbol] <= '0;
        level_q[symbol] <= '0;
      end
    end else if (phase[CHOOSE]) begin
      for (int symbol = 0; symbol < 5; symbol++) begin
        level_i[symbol] <= coset_level(decided_nearest[10*symbol +: 5], coded_i[symbol], qam256);
        level_q[symbol] <= coset_level(decided_nearest[10*symbol + 5 +: 5], coded_q[symbol], qam256);
      end
    end
  end

  // UNCODED LABELS AND DIFFERENTIAL DECODING
  function automatic logic [5:0] uncoded_label(input logic [3:0] index_i, input logic [3:0] index_q,
                                               input logic dense);
    logic       sign_i;
    logic       sign_q;
    logic [2:0] magnitude_i;
    logic [2:0] magnitude_q;
    logic [2:0] across;
    logic [2:0] up;
    if (dense) begin
      sign_i = index_i[3];
      sign_q = index_q[3];
      magnitude_i = sign_i ? index_i[2:0] : ~index_i[2:0];
      magnitude_q = sign_q ? index_q[2:0] : ~index_q[2:0];
    end else begin
      sign_i = index_i[2];
      sign_q = index_q[2];
      magnitude_i = {1'b0, sign_i ? index_i[1:0] : ~index_i[1:0]};
      magnitude_q = {1'b0, sign_q ? index_q[1:0] : ~index_q[1:0]};
    end
    // rotate into the first quadrant
    if (sign_i == sign_q) begin
      across = magnitude_i;
      up = magnitude_q;
    end else begin
      across = magnitude_q;
      up = magnitude_i;
    end
    if (dense) begin
      return {up, across};
    end
    return {2'b00, up[0], across[0], up[1], across[1]};
  endfunction

  logic [37:0] assembled;
  logic [1:0]  last_xy;

  always_comb begin
    logic        x_previous;
    logic        y_previous;
    logic [3:0]  w;
    logic [3:0]  z;
    logic [14:0] uncoded_i;
    logic [14:0] uncoded_q;
    x_previous = previous_x[channel];
    y_previous = previous_y[channel];
    for (int step = 0; step < 4; step++) begin
      logic common;
      z[step] = decided_x[step] ^ x_previous ^ decided_y[step] ^ y_previous;
      common = z[step] & (x_previous ^ y_previous);
      w[step] = decided_x[step] ^ x_previous ^ common;
      x_previous = decided_x[step];
      y_previous = decided_y[step];
    end
    last_xy = {x_previous, y_previous};
    uncoded_i = '0;
    uncoded_q = '0;
    for (int symbol = 0; symbol < 5; symbol++) begin
      logic [5:0] label;
      label = uncoded_label(level_i[symbol], level_q[symbol], qam256);
      if (qam256) begin
        uncoded_i[3*symbol +: 3] = label[2:0];
        uncoded_q[3*symbol +: 3] = label[5:3];
      end else begin
        uncoded_i[2*symbol +: 2] = label[1:0];
        uncoded_q[2*symbol +: 2] = label[3:2];
      end
    end
    if (qam256) begin
      assembled = {z, uncoded_q, w, uncoded_i};
    end else begin
      assembled = {10'd0, z, uncoded_q[9:0], w, uncoded_i[9:0]};
    end
  end

  // TRAILER SEARCH
  // Each symbol is tried as the last of a trellis group, on hard decisions. A group whose uncoded
  // bits carry the trailer's sync bits moves the group boundary there, and the frame starts with the
  // next group (or 14 bits into it, for every other 64-QAM frame).
  logic [5:0]  hard_label;    // {Q, I} uncoded bits of the nearest point
  logic [25:0] differ_256;
  logic [25:0] wrong_256;     // sync bits decided wrong at 256-QAM
  logic        found_aligned;
  logic        found_late;
  logic        aligned_64;
  logic        late_64;
  logic        found_256;
  logic        trailer_hit;
  logic        trailer_late;

  always_comb begin
    logic [5:0]  label;
    logic [59:0] span;        // ten symbols, the current one on top
    logic [14:0] group_i;
    logic [14:0] group_q;
    logic [9:0]  earlier_q;
    label = uncoded_label(nearest[3:0], nearest[8:5], qam256);
    hard_label = qam256 ? label : {1'b0, label[3:2], 1'b0, label[1:0]};
    span = {hard_label, recent[channel]};
    group_i = '0;
    group_q = '0;
    earlier_q = '0;
    for (int symbol = 0; symbol < 5; symbol++) begin
      if (qam256) begin
        group_i[3*symbol +: 3] = span[30 + 6*symbol +: 3];
        group_q[3*symbol +: 3] = span[33 + 6*symbol +: 3];
      end else begin
        group_i[2*symbol +: 2] = span[30 + 6*symbol +: 2];
        group_q[2*symbol +: 2] = span[33 + 6*symbol +: 2];
      end
      earlier_q[2*symbol +: 2] = span[3 + 6*symbol +: 2];
    end

    // sync bits 2 to 16 and 21 to 31 at 256-QAM
    for (int k = 0; k < 15; k++) begin
      differ_256[k] = group_i[k] != PATTERN_256[29 - k];
    end
    for (int k = 0; k < 11; k++) begin
      differ_256[15 + k] = group_q[k] != PATTERN_256[10 - k];
    end

    // sync bits 0 to 9 and 14 to 23 at 64-QAM, over two groups or within one
    found_aligned = 1'b1;
    found_late = 1'b1;
    for (int k = 0; k < 10; k++) begin
      if (earlier_q[k] != PATTERN_64[27 - k] || group_i[k] != PATTERN_64[13 - k]) begin
        found_aligned = 1'b0;
      end
      if (group_i[k] != PATTERN_64[27 - k] || group_q[k] != PATTERN_64[13 - k]) begin
        found_late = 1'b0;
      end
    end
  end

  // Two wrong bits of 26 are let through at 256-QAM, where the first trailer can arrive while the
  // equalizer still settles. Random data passes about once in 190,000 symbols.
  always_comb begin
    int errors;
    errors = 0;
    for (int k = 0; k < 26; k++) begin
      errors = errors + int'(wrong_256[k]);
    end
    found_256 = errors <= 2;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wrong_256 <= '0;
      aligned_64 <= 1'b0;
      late_64 <= 1'b0;
      trailer_hit <= 1'b0;
      trailer_late <= 1'b0;
    end else begin
      if (phase[DECIDE]) begin
        wrong_256 <= differ_256;
        aligned_64 <= found_aligned;
        late_64 <= found_late;
      end
      if (phase[CHOOSE]) begin
        trailer_hit <= hunting[channel] && (qam256 ? found_256 : aligned_64 || late_64);
        trailer_late <= !qam256 && late_64;
      end
    end
  end

  // GROUP OUTPUT
  logic finishing;

  assign finishing = phase[FINISH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_channel <= '0;
      group_qam256 <= 1'b0;
      group_data <= '0;
      group_frame <= 1'b0;
      group_late <= 1'b0;
    end else begin
      group_valid <= finishing && !abort && current_position == 3'd4 && groups_seen[channel] == 3'(SLOTS - 1);
      group_channel <= channel;
      group_qam256 <= qam256;
      group_data <= assembled;
      group_frame <= mark_count[channel] == 3'd1;
      group_late <= mark_late[channel];
    end
  end

  // PER-CHANNEL UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        position[c] <= '0;
        slot[c] <= '0;
        groups_seen[c] <= '0;
        held_i[c] <= '0;
        held_q[c] <= '0;
        coder_x[c] <= '0;
        coder_y[c] <= '0;
        previous_x[c] <= 1'b0;
        previous_y[c] <= 1'b0;
        fresh[c] <= 1'b1;
        recent[c] <= '0;
        mark_count[c] <= '0;
        mark_late[c] <= 1'b0;
      end
    end else begin
      if (finishing && !abort) begin
        fresh[channel] <= 1'b0;
        recent[channel] <= {hard_label, recent[channel][53:6]};
        position[channel] <= current_position == 3'd4 || trailer_hit ? 3'd0 : current_position + 3'd1;

        // A cut group keeps its ring slot, which the next group overwrites, and its steps leave the
        // survivors within the decision delay, ahead of the frame mark. The group after the cut is
        // re-encoded from a garbled state, so some of its symbols can come out wrong.
        if (trailer_hit) begin
          mark_count[channel] <= 3'(SLOTS);
          mark_late[channel] <= trailer_late;
        end else if (current_position == 3'd4 && mark_count[channel] != 3'd0) begin
          mark_count[channel] <= mark_count[channel] - 3'd1;
        end
        if (current_position == 3'd3) begin
          held_i[channel] <= cost_i;
          held_q[channel] <= cost_q;
        end
        if (current_position == 3'd4) begin
          slot[channel] <= oldest_slot;
          if (groups_seen[channel] != 3'(SLOTS - 1)) begin
            groups_seen[channel] <= groups_seen[channel] + 3'd1;
          end else begin
            coder_x[channel] <= {decided_x[0], decided_x[1], decided_x[2], decided_x[3]};
            coder_y[channel] <= {decided_y[0], decided_y[1], decided_y[2], decided_y[3]};
            previous_x[channel] <= last_xy[1];
            previous_y[channel] <= last_xy[0];
          end
        end
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (restart[c]) begin
          position[c] <= '0;
          slot[c] <= '0;
          groups_seen[c] <= '0;
          held_i[c] <= '0;
          held_q[c] <= '0;
          coder_x[c] <= '0;
          coder_y[c] <= '0;
          previous_x[c] <= 1'b0;
          previous_y[c] <= 1'b0;
          fresh[c] <= 1'b1;
          recent[c] <= '0;
          mark_count[c] <= '0;
          mark_late[c] <= 1'b0;
        end
      end
    end
  end

endmodule
