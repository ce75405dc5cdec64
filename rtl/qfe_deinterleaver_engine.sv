// Deinterleaver engine of one channel, working through the shared banks.
module qfe_deinterleaver_engine #(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        annex_b,
  input  logic        sync_lost,
  input  logic        ts_ready,
  input  logic        clear_busy,

  // SYMBOL INPUT
  input  logic        symbol_valid,
  input  logic [7:0]  symbol_data,
  input  logic        symbol_frame,

  // ARBITER PORT
  output logic        request,
  output logic        request_write,
  output logic [14:0] request_address,
  output logic [38:0] request_data,
  input  logic        grant,
  input  logic        read_valid,
  input  logic [38:0] read_data,

  // STAGING HANDOVER
  output logic        codeword_waiting,
  output logic        flush_waiting,
  output logic        waiting_half,
  output logic        waiting_annex_b,
  input  logic        take,
  input  logic        half_free,
  input  logic        flush_sent,
  output logic        marker_waiting,
  output logic [7:0]  drop_count,
  input  logic        marker_sent,
  output logic        drop
);

  // REGION LAYOUT
  localparam logic [14:0] REGION_BASE  = 15'(CHANNEL * 1704);
  localparam logic [14:0] STAGING_BASE = REGION_BASE + 15'd26;
  localparam logic [14:0] FIFO_BASE_A  = REGION_BASE + 15'd128;
  localparam logic [14:0] FIFO_BASE_B  = REGION_BASE + 15'd78;

  typedef enum logic [3:0] {
    CLEAR,
    ALIGN,
    IDLE,
    POINTER_READ,
    POINTER_WAIT,
    POINTER_WRITE,
    FIFO_ADDRESS,
    FIFO_READ,
    FIFO_WAIT,
    FIFO_WRITE,
    STAGE_READ,
    STAGE_WAIT,
    STAGE_WRITE,
    ADVANCE
  } state_t;

  typedef enum logic [1:0] {
    HALF_FREE,
    HALF_WAITING,
    HALF_READING
  } half_t;

  state_t      state;
  logic        annex_b_run;
  logic [7:0]  symbol;
  logic [7:0]  result;             // deinterleaved symbol
  logic [6:0]  branch;
  logic        last_branch;        // branch without delay
  logic [4:0]  pointer_word;       // where the branch pointer sits
  logic [2:0]  pointer_lane;
  logic [14:0] start_address;      // first FIFO word of the branch
  logic [2:0]  start_lane;
  logic [7:0]  dividend;           // branch pointer, then branch depth
  logic [5:0]  quotient;
  logic [2:0]  lane;
  logic [14:0] address;
  logic [38:0] word;
  logic [5:0]  stage_word;
  logic [2:0]  stage_lane;
  logic        fill_half;
  logic [6:0]  fill_count;
  half_t       other_state;
  logic        flush_pending;
  logic        loss_pending;       // frame sync lost, marker not yet raised

  // LANE ACCESS
  function automatic logic [7:0] extract(input logic [38:0] value, input logic [2:0] index,
                                         input logic seven);
    logic [7:0] field;
    field = '0;
    for (int k = 0; k < 5; k++) begin
      if (seven && index == 3'(k)) begin
        field = {1'b0, value[k*7 +: 7]};
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (!seven && index[1:0] == 2'(k)) begin
        field = value[k*8 +: 8];
      end
    end
    return field;
  endfunction

  function automatic logic [38:0] insert(input logic [38:0] value, input logic [2:0] index,
                                         input logic [7:0] field, input logic seven);
    logic [38:0] merged;
    merged = value;
    for (int k = 0; k < 5; k++) begin
      if (seven && index == 3'(k)) begin
        merged[k*7 +: 7] = field[6:0];
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (!seven && index[1:0] == 2'(k)) begin
        merged[k*8 +: 8] = field;
      end
    end
    return merged;
  endfunction

  // BRANCH GEOMETRY
  // A pointer word holds the read offset of five (B) or four (A/C) branches,
  // one lane each. The FIFO word and lane of a symbol are the branch start
  // plus the offset divided by the lanes a word.
  logic [7:0]  depth;
  logic [5:0]  divider_quotient;
  logic [2:0]  divider_remainder;
  logic [3:0]  lane_sum;
  logic        lane_carry;
  logic [2:0]  lane_wrapped;
  logic [2:0]  lane_top;
  logic [5:0]  half_words;
  logic [14:0] stage_address;
  logic [7:0]  pointer_read;
  logic [7:0]  pointer_next;
  logic        filled;

  always_comb begin
    if (annex_b_run) begin
      divider_quotient  = 6'(dividend[6:0] / 7'd5);
      divider_remainder = 3'(dividend[6:0] % 7'd5);
    end else begin
      divider_quotient  = dividend[7:2];
      divider_remainder = {1'b0, dividend[1:0]};
    end
  end

  always_comb begin
    if (annex_b_run) begin
      depth = {1'b0, ~branch};
    end else begin
      depth = {4'd11 - branch[3:0], 4'd0} + {4'd0, 4'd11 - branch[3:0]};
    end
  end

  assign lane_top      = annex_b_run ? 3'd4 : 3'd3;
  assign half_words    = annex_b_run ? 6'd26 : 6'd51;
  assign lane_sum      = {1'b0, start_lane} + {1'b0, lane};
  assign lane_carry    = lane_sum > {1'b0, lane_top};
  assign lane_wrapped  = lane_carry ? 3'(lane_sum - {1'b0, lane_top} - 4'd1) : lane_sum[2:0];
  assign filled        = fill_count == (annex_b_run ? 7'd127 : 7'd11);
  assign stage_address = STAGING_BASE + (fill_half ? 15'(half_words) : 15'd0) + 15'(stage_word);
  assign pointer_read  = extract(read_data, lane, annex_b_run);
  assign pointer_next  = (pointer_read + 8'd1 == depth) ? 8'd0 : pointer_read + 8'd1;

  // STAGING POSITION
  logic stage_last;
  logic stage_middle;

  assign stage_last   = annex_b_run ? (stage_word == 6'd25 && stage_lane == 3'd2)
                                    : (stage_word == 6'd50 && stage_lane == 3'd3);
  assign stage_middle = annex_b_run ? (stage_word == 6'd12 && stage_lane == 3'd3)
                                    : (stage_word == 6'd15 && stage_lane == 3'd3);

  // INPUT QUEUE
  // Four symbols are held so that a short burst of one channel is not lost.
  logic [7:0] queue [4];
  logic [1:0] queue_head;
  logic [2:0] queue_count;
  logic [7:0] queue_head_data;
  logic       queue_push;
  logic       queue_pop;
  logic       queue_accept;

  assign queue_push      = symbol_valid && (state == ALIGN ? symbol_frame : state != CLEAR);
  assign queue_pop       = state == IDLE && queue_count != 3'd0;
  assign queue_head_data = queue[queue_head];
  assign queue_accept    = queue_push && queue_count != 3'd4;

  always_ff @(posedge clk) begin
    if (queue_accept) begin
      queue[queue_head + queue_count[1:0]] <= symbol_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      queue_head  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      if (queue_accept && !queue_pop) begin
        queue_count <= queue_count + 3'd1;
      end else if (queue_pop && !queue_accept) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= CLEAR;
      annex_b_run  <= 1'b0;
      branch       <= 7'd0;
      last_branch  <= 1'b0;
      pointer_word <= 5'd0;
      pointer_lane <= 3'd0;
      stage_word   <= 6'd0;
      stage_lane   <= 3'd0;
      fill_count   <= 7'd0;
    end else if (restart) begin
      state        <= CLEAR;
      branch       <= 7'd0;
      last_branch  <= 1'b0;
      pointer_word <= 5'd0;
      pointer_lane <= 3'd0;
      stage_word   <= 6'd0;
      stage_lane   <= 3'd0;
      fill_count   <= 7'd0;
    end else begin
      case (state)
        // A restarted channel stays silent until its old codewords and its
        // flush marker have left, because its new layout can overlap them.
        CLEAR: begin
          if (!clear_busy && other_state == HALF_FREE && !flush_pending) begin
            state <= ALIGN;
          end
        end

        ALIGN: begin
          if (symbol_valid && symbol_frame) begin
            annex_b_run   <= annex_b;
            start_address <= annex_b ? FIFO_BASE_B : FIFO_BASE_A;
            start_lane    <= 3'd0;
            state         <= IDLE;
          end
        end

        IDLE: begin
          if (queue_count != 3'd0) begin
            symbol <= queue_head_data;
            if (last_branch) begin
              result  <= queue_head_data;
              address <= stage_address;
              state   <= STAGE_READ;
            end else begin
              address <= REGION_BASE + 15'(pointer_word);
              lane    <= pointer_lane;
              state   <= POINTER_READ;
            end
          end
        end

        POINTER_READ: begin
          if (grant) begin
            state <= POINTER_WAIT;
          end
        end

        POINTER_WAIT: begin
          if (read_valid) begin
            dividend <= pointer_read;
            word     <= insert(read_data, lane, pointer_next, annex_b_run);
            state    <= POINTER_WRITE;
          end
        end

        POINTER_WRITE: begin
          quotient <= divider_quotient;
          lane     <= divider_remainder;
          if (grant) begin
            state <= FIFO_ADDRESS;
          end
        end

        FIFO_ADDRESS: begin
          address  <= start_address + 15'(quotient) + 15'(lane_carry);
          lane     <= lane_wrapped;
          dividend <= depth;
          state    <= FIFO_READ;
        end

        FIFO_READ: begin
          if (grant) begin
            state <= FIFO_WAIT;
          end
        end

        FIFO_WAIT: begin
          if (read_valid) begin
            result <= extract(read_data, lane, annex_b_run);
            word   <= insert(read_data, lane, symbol, annex_b_run);
            state  <= FIFO_WRITE;
          end
        end

        FIFO_WRITE: begin
          quotient <= divider_quotient;
          lane     <= divider_remainder;
          if (grant) begin
            address <= stage_address;
            state   <= STAGE_READ;
          end
        end

        STAGE_READ: begin
          if (grant) begin
            state <= STAGE_WAIT;
          end
        end

        STAGE_WAIT: begin
          if (read_valid) begin
            word  <= insert(read_data, stage_lane, result, annex_b_run);
            state <= STAGE_WRITE;
          end
        end

        STAGE_WRITE: begin
          if (grant) begin
            state <= ADVANCE;
          end
        end

        ADVANCE: begin
          if (last_branch) begin
            branch        <= 7'd0;
            last_branch   <= 1'b0;
            pointer_word  <= 5'd0;
            pointer_lane  <= 3'd0;
            start_address <= annex_b_run ? FIFO_BASE_B : FIFO_BASE_A;
            start_lane    <= 3'd0;
          end else begin
            branch        <= branch + 7'd1;
            last_branch   <= annex_b_run ? branch == 7'd126 : branch == 7'd10;
            start_address <= start_address + 15'(quotient) + 15'(lane_carry);
            start_lane    <= lane_wrapped;
            if (pointer_lane == lane_top) begin
              pointer_word <= pointer_word + 5'd1;
              pointer_lane <= 3'd0;
            end else begin
              pointer_lane <= pointer_lane + 3'd1;
            end
          end

          if (stage_last) begin
            stage_word <= 6'd0;
            stage_lane <= 3'd0;
          end else if (stage_lane == lane_top) begin
            stage_word <= stage_word + 6'd1;
            stage_lane <= 3'd0;
          end else begin
            stage_lane <= stage_lane + 3'd1;
          end

          if (stage_last && !filled) begin
            fill_count <= fill_count + 7'd1;
          end
          state <= IDLE;
        end

        default: begin
          state <= CLEAR;
        end
      endcase
    end
  end

  // LOSS MARKERS
  // A loss of frame sync goes out as a restart marker once the symbols ahead of it are staged,
  // because the framer has to see it behind the codewords completed before the gap in the stream.
  // Before alignment the restart marker already covers it.
  logic loss_due;

  assign loss_due = state == IDLE && queue_count == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      loss_pending <= 1'b0;
    end else if (sync_lost) begin
      loss_pending <= 1'b1;
    end else if (loss_due || state == CLEAR || state == ALIGN) begin
      loss_pending <= 1'b0;
    end
  end

  // HALF STATES
  // A codeword that completes while the other half is still read out is
  // dropped, and one still waiting there is dropped in its favour.
  half_t other_update;
  logic  drop_now;
  logic  stage_full;
  logic  stage_overflow;

  assign stage_full     = state == ADVANCE && stage_last && filled;
  assign stage_overflow = state == ADVANCE && stage_middle && !ts_ready;

  always_comb begin
    other_update = other_state;
    if (take) begin
      other_update = HALF_READING;
    end
    if (half_free) begin
      other_update = HALF_FREE;
    end
  end

  always_comb begin
    drop_now = 1'b0;
    if (!restart) begin
      if (stage_full) begin
        drop_now = other_update != HALF_FREE;
      end else if (stage_overflow) begin
        drop_now = other_update == HALF_WAITING;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      other_state   <= HALF_FREE;
      fill_half     <= 1'b0;
      flush_pending <= 1'b0;
      drop          <= 1'b0;
    end else begin
      other_state <= other_update;
      drop        <= drop_now;

      if (restart) begin
        flush_pending <= 1'b1;
      end else begin
        if (flush_sent) begin
          flush_pending <= 1'b0;
        end
        if (loss_pending && loss_due) begin
          flush_pending <= 1'b1;
        end

        if (stage_full) begin
          if (other_update != HALF_READING) begin
            other_state <= HALF_WAITING;
            fill_half   <= ~fill_half;
          end
        end else if (drop_now) begin
          other_state <= HALF_FREE;
        end
      end
    end
  end

  // DROP MARKERS
  // The count moves on the same edge as the half states, so its marker is
  // always offered before the codeword that waits behind the dropped one.
  // Past 255 it steps back to 248, which keeps the count modulo 8 that the
  // Annex A/C framer needs and never reads as a restart marker.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (marker_sent) begin
      drop_count <= {7'd0, drop_now};
    end else if (drop_now) begin
      drop_count <= drop_count == 8'd255 ? 8'd248 : drop_count + 8'd1;
    end
  end

  // OUTPUTS
  assign request          = state == POINTER_READ || state == POINTER_WRITE || state == FIFO_READ ||
                            state == FIFO_WRITE || state == STAGE_READ || state == STAGE_WRITE;
  assign request_write    = state == POINTER_WRITE || state == FIFO_WRITE || state == STAGE_WRITE;
  assign request_address  = address;
  assign request_data     = word;
  assign codeword_waiting = other_state == HALF_WAITING;
  assign flush_waiting    = flush_pending && other_state == HALF_FREE;
  assign marker_waiting   = drop_count != 8'd0;
  assign waiting_half     = ~fill_half;
  assign waiting_annex_b  = annex_b_run;

endmodule
