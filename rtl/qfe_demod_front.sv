// Demodulator front: per-channel bin FIFO, shared Farrow interpolator and Gardner timing loops.
module qfe_demod_front #(
  parameter int CHANNELS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [CHANNELS-1:0]    restart,
  input  logic [CHANNELS*24-1:0] chan_rate,
  input  logic [3:0]             timing_kp_shift,
  input  logic [3:0]             timing_ki_shift,
  input  logic signed [8:0]      gain_term_i [CHANNELS],
  input  logic signed [8:0]      gain_term_q [CHANNELS],
  input  logic                   bin_valid,
  input  logic [3:0]             bin_channel,
  input  logic signed [15:0]     bin_i,
  input  logic signed [15:0]     bin_q,
  output logic                   front_valid,
  input  logic                   front_ready,
  output logic [3:0]             front_channel,
  output logic signed [15:0]     front_i,
  output logic signed [15:0]     front_q,
  output logic                   front_on_time
);

  // Four bin FIFO entries form the window. A channel that waits for its turn
  // behind every other one (CHANNELS slots, 72 cycles at most) can take one
  // more bin meanwhile, and one entry covers the start after a restart.
  localparam int INDEX_BITS = (CHANNELS > 8) ? 4 : 3;
  localparam int DEPTH = 6;
  localparam int FARROW_STAGES = 6;

  typedef logic [INDEX_BITS-1:0] index_t;

  // BIN FIFOS
  logic signed [15:0] fifo_i [CHANNELS][DEPTH];
  logic signed [15:0] fifo_q [CHANNELS][DEPTH];
  logic [2:0]         write_pointer [CHANNELS];
  logic [2:0]         read_pointer [CHANNELS];
  logic [2:0]         fill [CHANNELS];

  function automatic logic [2:0] wrap(input logic [3:0] entry);
    if (entry >= 4'(DEPTH)) begin
      return 3'(entry - 4'(DEPTH));
    end
    return 3'(entry);
  endfunction

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (bin_valid && bin_channel == 4'(c)) begin
        fifo_i[c][write_pointer[c]] <= bin_i;
        fifo_q[c][write_pointer[c]] <= bin_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (rst_n && bin_valid && bin_channel == 4'(c)) begin
        assert (fill[c] != 3'(DEPTH)) else $error("bin FIFO of channel %0d overflows", c);
      end
    end
  end

  // STEPS
  logic                step_write;
  logic [3:0]          step_channel;
  logic [25:0]         step_value;
  logic [25:0]         step [CHANNELS];
  logic [CHANNELS-1:0] step_valid;

  qfe_timing_divider #(.CHANNELS(CHANNELS)) u_divider (
    .clk          (clk),
    .rst_n        (rst_n),
    .restart      (restart),
    .chan_rate    (chan_rate),
    .step_write   (step_write),
    .step_channel (step_channel),
    .step_value   (step_value)
  );

  // ISSUE
  logic                   head_valid;
  logic                   tail_valid;
  logic                   fetch_valid;
  logic [1:0]             fetch_count;
  logic [FARROW_STAGES:0] stage_valid;
  logic [2:0]             occupied;
  logic [CHANNELS-1:0]    busy;
  logic [CHANNELS-1:0]    eligible;
  index_t                 last_pick;
  index_t                 pick;
  logic                   issue;
  logic [23:0]            mu [CHANNELS];
  logic [CHANNELS-1:0]    on_time;
  logic                   done_valid;
  logic [3:0]             done_channel;

  // Issue only while the pipeline and the output pair can hold every sample
  // in flight, so that a result never waits inside the pipeline.
  always_comb begin
    occupied = 3'(head_valid) + 3'(tail_valid) + 3'(fetch_valid);
    for (int stage = 0; stage <= FARROW_STAGES; stage++) begin
      occupied = occupied + 3'(stage_valid[stage]);
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      eligible[c] = step_valid[c] && !busy[c] && fill[c] >= 3'd4 && !restart[c];
    end
  end

  // Round robin from the channel after the last one issued.
  always_comb begin
    pick  = '0;
    issue = 1'b0;
    for (int offset = CHANNELS; offset >= 1; offset--) begin
      if (eligible[(int'(last_pick) + offset) % CHANNELS]) begin
        pick  = index_t'((int'(last_pick) + offset) % CHANNELS);
        issue = occupied < 3'd2 && (!fetch_valid || fetch_count == 2'd3);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_pick <= '0;
    end else if (issue) begin
      last_pick <= pick;
    end
  end

  // NCO STEP
  // The step of the issued channel is added over the next two cycles. Its
  // busy flag keeps the channel from another issue meanwhile.
  logic signed [20:0] correction [CHANNELS];
  logic               advance_valid;
  index_t             advance_channel;
  logic               apply_valid;
  index_t             apply_channel;
  logic [25:0]        position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance_valid <= 1'b0;
      apply_valid   <= 1'b0;
    end else begin
      advance_valid <= issue;
      apply_valid   <= advance_valid && !restart[advance_channel];
    end
    advance_channel <= pick;
    apply_channel   <= advance_channel;
    position        <= 26'(mu[advance_channel]) + step[advance_channel]
                       + 26'(correction[advance_channel]);
  end

  // CHANNEL STATE
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst_n || restart[c]) begin
        write_pointer[c] <= '0;
        read_pointer[c]  <= '0;
        fill[c]          <= '0;
        mu[c]            <= '0;
        on_time[c]       <= 1'b1;
        busy[c]          <= 1'b0;
        step_valid[c]    <= 1'b0;
      end else begin
        if (bin_valid && bin_channel == 4'(c)) begin
          write_pointer[c] <= wrap(4'(write_pointer[c]) + 4'd1);
        end
        fill[c] <= fill[c] + 3'(bin_valid && bin_channel == 4'(c))
                   - ((apply_valid && apply_channel == index_t'(c)) ? 3'(position[25:24]) : 3'd0);
        if (step_write && step_channel == 4'(c)) begin
          step[c]       <= step_value;
          step_valid[c] <= 1'b1;
        end
        if (issue && pick == index_t'(c)) begin
          on_time[c] <= !on_time[c];
          busy[c]    <= 1'b1;
        end
        if (apply_valid && apply_channel == index_t'(c)) begin
          read_pointer[c] <= wrap(4'(read_pointer[c]) + 4'(position[25:24]));
          mu[c]           <= position[23:0];
        end
        if (done_valid && done_channel == 4'(c)) begin
          busy[c] <= 1'b0;
        end
      end
    end
  end

  // WINDOW FETCH
  // One FIFO entry a cycle, so that a single read multiplexer serves all channels.
  index_t             fetch_channel;
  logic [2:0]         fetch_base;
  logic [9:0]         fetch_mu;
  logic               fetch_on_time;
  logic [2:0]         fetch_entry;
  logic signed [15:0] window_i [4];
  logic signed [15:0] window_q [4];
  logic [9:0]         window_mu;
  index_t             stage_channel [FARROW_STAGES+1];
  logic               stage_on_time [FARROW_STAGES+1];

  assign fetch_entry = wrap(4'(fetch_base) + 4'(fetch_count));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_count <= '0;
    end else if (issue) begin
      fetch_valid <= 1'b1;
      fetch_count <= '0;
    end else if (fetch_valid) begin
      fetch_valid <= fetch_count != 2'd3 && !restart[fetch_channel];
      fetch_count <= fetch_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      fetch_channel <= pick;
      fetch_base    <= read_pointer[pick];
      fetch_mu      <= mu[pick][23:14];
      fetch_on_time <= on_time[pick];
    end
    if (fetch_valid) begin
      window_i[fetch_count] <= fifo_i[fetch_channel][fetch_entry];
      window_q[fetch_count] <= fifo_q[fetch_channel][fetch_entry];
    end
    if (fetch_valid && fetch_count == 2'd3) begin
      window_mu <= fetch_mu;
    end
  end

  // PIPELINE TAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid[0] <= fetch_valid && fetch_count == 2'd3 && !restart[fetch_channel];
      for (int stage = 1; stage <= FARROW_STAGES; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1] && !restart[stage_channel[stage-1]];
      end
    end
    stage_channel[0] <= fetch_channel;
    stage_on_time[0] <= fetch_on_time;
    for (int stage = 1; stage <= FARROW_STAGES; stage++) begin
      stage_channel[stage] <= stage_channel[stage-1];
      stage_on_time[stage] <= stage_on_time[stage-1];
    end
  end

  // INTERPOLATOR
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic               sample_valid;
  logic [3:0]         sample_channel;
  logic               sample_on_time;

  qfe_farrow u_farrow (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (stage_valid[0]),
    .window_i (window_i),
    .window_q (window_q),
    .mu       (window_mu),
    .out_i    (sample_i),
    .out_q    (sample_q)
  );

  assign sample_valid   = stage_valid[FARROW_STAGES] && !restart[stage_channel[FARROW_STAGES]];
  assign sample_channel = 4'(stage_channel[FARROW_STAGES]);
  assign sample_on_time = stage_on_time[FARROW_STAGES];

  // TIMING LOOP
  qfe_timing_loop #(.CHANNELS(CHANNELS)) u_loop (
    .clk            (clk),
    .rst_n          (rst_n),
    .restart        (restart),
    .kp_shift       (timing_kp_shift),
    .ki_shift       (timing_ki_shift),
    .sample_valid   (sample_valid),
    .sample_channel (sample_channel),
    .sample_on_time (sample_on_time),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .gain_term_i    (gain_term_i),
    .gain_term_q    (gain_term_q),
    .done_valid     (done_valid),
    .done_channel   (done_channel),
    .correction     (correction)
  );

  // OUTPUT PAIR
  logic [36:0] tail;
  logic [36:0] sample_word;
  logic        pop;

  assign sample_word = {sample_channel, sample_on_time, sample_i, sample_q};
  assign pop         = front_valid && front_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (!head_valid || pop) begin
        head_valid <= tail_valid || sample_valid;
        tail_valid <= tail_valid && sample_valid;
      end else begin
        tail_valid <= tail_valid || sample_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid || pop) begin
      if (tail_valid) begin
        {front_channel, front_on_time, front_i, front_q} <= tail;
      end else begin
        {front_channel, front_on_time, front_i, front_q} <= sample_word;
      end
      if (tail_valid) begin
        tail <= sample_word;
      end
    end else if (sample_valid) begin
      tail <= sample_word;
    end
  end

  assign front_valid = head_valid;

endmodule
