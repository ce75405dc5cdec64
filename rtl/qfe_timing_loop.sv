// Gardner timing error detector and proportional-integral loop filter for every channel.
module qfe_timing_loop #(
  parameter int CHANNELS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [CHANNELS-1:0] restart,
  input  logic [3:0]          kp_shift,
  input  logic [3:0]          ki_shift,
  input  logic                sample_valid,
  input  logic [3:0]          sample_channel,
  input  logic                sample_on_time,
  input  logic signed [15:0]  sample_i,
  input  logic signed [15:0]  sample_q,
  input  logic signed [8:0]   gain_term_i [CHANNELS],   // core gain of each channel, limited
  input  logic signed [8:0]   gain_term_q [CHANNELS],
  output logic                done_valid,     // the sample has updated its channel
  output logic [3:0]          done_channel,
  output logic signed [20:0]  correction [CHANNELS]
);

  localparam logic signed [38:0] LIMIT = 39'sd1048576;
  localparam logic [16:0]        SCALE_LIMIT = 17'd65535;
  localparam int                 STAGES = 5;
  localparam int                 INDEX_BITS = (CHANNELS > 8) ? 4 : 3;
  localparam int                 TRACK_BITS = 10;           // 1,024 symbols of the wide loop after a restart
  localparam logic [4:0]         TRACK_NARROW = 5'd2;       // extra shift of both paths in tracking

  typedef logic [INDEX_BITS-1:0] index_t;

  logic signed [15:0] previous_i [CHANNELS];
  logic signed [15:0] previous_q [CHANNELS];
  logic signed [11:0] middle_i [CHANNELS];   // top bits of the midpoint sample
  logic signed [11:0] middle_q [CHANNELS];
  logic signed [20:0] integral [CHANNELS];
  logic [TRACK_BITS:0] settle_count [CHANNELS];  // loop updates since restart; the top bit ends the count

  logic [3:0]         channel [STAGES];
  logic               valid [STAGES];
  logic               on_time [STAGES];
  index_t             sample_index;

  assign sample_index = index_t'(sample_channel);

  function automatic logic signed [20:0] limit(input logic signed [38:0] value);
    if (value >= LIMIT) begin
      return 21'(LIMIT - 39'sd1);
    end else if (value < -LIMIT) begin
      return 21'(-LIMIT);
    end
    return 21'(value);
  endfunction

  // TAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '{default: 1'b0};
    end else begin
      valid[0] <= sample_valid && !restart[sample_index];
      for (int stage = 1; stage < STAGES; stage++) begin
        valid[stage] <= valid[stage-1] && !restart[index_t'(channel[stage-1])];
      end
    end
    channel[0] <= sample_channel;
    on_time[0] <= sample_on_time;
    for (int stage = 1; stage < STAGES; stage++) begin
      channel[stage] <= channel[stage-1];
      on_time[stage] <= on_time[stage-1];
    end
  end

  // DIFFERENCE AND MIDPOINT
  // The detector works on the top twelve bits of its operands.
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic signed [11:0] midpoint_i;
  logic signed [11:0] midpoint_q;

  assign difference_i = 17'(previous_i[sample_index]) - 17'(sample_i);
  assign difference_q = 17'(previous_q[sample_index]) - 17'(sample_q);

  // LEVEL SCALE
  // The Gardner product goes with the square of the channel level. It is scaled by |g|^2 of the
  // core's gain, which goes with the inverse square. The bound on the scale keeps the loop gain
  // within reach while the AGC gain runs to its rail after a lock loss.
  logic signed [8:0]  term_i;
  logic signed [8:0]  term_q;
  logic [15:0]        square_i;
  logic [15:0]        square_q;
  logic [16:0]        square_sum;
  logic [15:0]        scale;

  assign square_sum = 17'(square_i) + 17'(square_q);

  always_ff @(posedge clk) begin
    term_i   <= gain_term_i[sample_index];
    term_q   <= gain_term_q[sample_index];
    square_i <= 16'(term_i * term_i);
    square_q <= 16'(term_q * term_q);
    scale    <= (square_sum > SCALE_LIMIT) ? 16'hffff : square_sum[15:0];
  end

  // PRODUCTS AND ERROR
  // The scale multiply has a stage of its own.
  logic signed [11:0] coarse_i;
  logic signed [11:0] coarse_q;
  logic signed [23:0] product_i;
  logic signed [23:0] product_q;
  logic signed [24:0] product_sum;
  logic signed [40:0] scaled;
  logic signed [38:0] error;

  assign scaled = product_sum * $signed({1'b0, scale});

  always_ff @(posedge clk) begin
    coarse_i    <= difference_i[16:5];
    coarse_q    <= difference_q[16:5];
    midpoint_i  <= middle_i[sample_index];
    midpoint_q  <= middle_q[sample_index];
    product_i   <= coarse_i * midpoint_i;
    product_q   <= coarse_q * midpoint_q;
    product_sum <= 25'(product_i) + 25'(product_q);
    error       <= 39'(scaled >>> 2);
  end

  // LOOP SHIFTS
  // At roll-offs near 0.13 the Gardner self-noise jitters the wide loop by about 1.5% of a symbol,
  // too much for 256-QAM without an inner code, so both shifts grow by TRACK_NARROW once the loop
  // has pulled in. The shifts are chosen a stage ahead so that the shifters start from flops.
  logic [3:0] kp_track;
  logic [3:0] ki_track;
  logic [3:0] kp_now;
  logic [3:0] ki_now;
  logic       tracking;

  assign tracking = settle_count[index_t'(channel[2])][TRACK_BITS];

  always_ff @(posedge clk) begin
    kp_track <= (5'(kp_shift) + TRACK_NARROW > 5'd15) ? 4'd15 : 4'(5'(kp_shift) + TRACK_NARROW);
    ki_track <= (5'(ki_shift) + TRACK_NARROW > 5'd15) ? 4'd15 : 4'(5'(ki_shift) + TRACK_NARROW);
    kp_now   <= tracking ? kp_track : kp_shift;
    ki_now   <= tracking ? ki_track : ki_shift;
  end

  // LOOP FILTER
  logic signed [20:0] integral_next;
  logic signed [38:0] proportional;

  always_ff @(posedge clk) begin
    integral_next <= limit(39'(integral[index_t'(channel[3])]) + (error >>> ki_now));
    proportional  <= error >>> kp_now;
  end

  // CHANNEL STATE
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst_n || restart[c]) begin
        previous_i[c] <= '0;
        previous_q[c] <= '0;
        middle_i[c]   <= '0;
        middle_q[c]   <= '0;
        integral[c]     <= '0;
        correction[c]   <= '0;
        settle_count[c] <= '0;
      end else begin
        if (sample_valid && sample_channel == 4'(c)) begin
          if (sample_on_time) begin
            previous_i[c] <= sample_i;
            previous_q[c] <= sample_q;
          end else begin
            middle_i[c] <= sample_i[15:4];
            middle_q[c] <= sample_q[15:4];
          end
        end
        if (valid[STAGES-1] && on_time[STAGES-1] && channel[STAGES-1] == 4'(c)) begin
          integral[c]   <= integral_next;
          correction[c] <= limit(proportional + 39'(integral_next));
          if (!settle_count[c][TRACK_BITS]) begin
            settle_count[c] <= settle_count[c] + 1'b1;
          end
        end
      end
    end
  end

  assign done_valid   = valid[STAGES-1];
  assign done_channel = channel[STAGES-1];

endmodule
