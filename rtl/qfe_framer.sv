// Transport framer: Annex A/C derandomizing, Annex B checksum sync, packets as 32-bit beats.
module qfe_framer #(
  parameter int CHANNELS = 8,
  parameter int HUNTERS = 2,
  parameter int HUNT_LIMIT = 65535
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        dec_valid,
  output logic        dec_ready,
  input  logic [3:0]  dec_channel,
  input  logic        dec_annex_b,
  input  logic        dec_first,
  input  logic        dec_last,
  input  logic [7:0]  dec_data,
  input  logic        dec_failed,
  input  logic        dec_flush,

  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [31:0] beat_data,
  output logic [3:0]  beat_channel,
  output logic        beat_last,
  output logic        beat_user,

  input  logic        ts_side_reset,

  output logic        packet_done,
  output logic [3:0]  packet_channel,
  output logic        packet_errored
);

  localparam int INDEX_BITS = CHANNELS > 8 ? 4 : 3;
  localparam logic [7:0]  SYNC_BYTE = 8'h47;
  localparam logic [7:0]  SYNC_INVERTED = 8'hB8;
  localparam logic [14:0] PRBS_INIT = 15'b100101010000000;
  localparam logic [7:0]  LAST_BYTE = 8'd187;
  localparam logic [10:0] LAST_BIT = 11'd1503;
  localparam logic [2:0]  LOSS_MISSES = 3'd7;     // eighth miss in a row

  typedef enum logic [1:0] {
    HUNT,
    VERIFY,
    LOCK
  } sync_t;

  // INPUT REGISTER
  logic        in_valid;
  logic [3:0]  in_channel;
  logic        in_annex_b;
  logic        in_first;
  logic        in_last;
  logic [7:0]  in_data;
  logic        in_failed;
  logic        in_flush;
  logic        take;
  logic        busy;

  assign take = in_valid & ~busy;
  assign dec_ready = ~in_valid | ~busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (dec_ready) begin
      in_valid <= dec_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (dec_valid && dec_ready) begin
      in_channel <= dec_channel;
      in_annex_b <= dec_annex_b;
      in_first <= dec_first;
      in_last <= dec_last;
      in_data <= dec_data;
      in_failed <= dec_failed;
      in_flush <= dec_flush;
    end
  end

  // CHANNEL STATE
  logic        open [CHANNELS];
  logic [7:0]  count [CHANNELS];
  logic [23:0] partial [CHANNELS];
  logic        errored [CHANNELS];
  logic [14:0] prbs [CHANNELS];
  logic [2:0]  group [CHANNELS];
  logic        prbs_valid [CHANNELS];
  sync_t       sync [CHANNELS];
  logic [2:0]  misses [CHANNELS];
  logic [10:0] position [CHANNELS];
  logic [7:0]  check [CHANNELS];
  logic [6:0]  head [CHANNELS];
  logic [6:0]  residue [CHANNELS];

  logic [CHANNELS-1:0] hunting;
  logic [CHANNELS-1:0] release_channel;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_hunting
    assign hunting[c] = sync[c] == HUNT;
  end

  // ITEM IN WORK
  logic [INDEX_BITS-1:0] in_lane;
  logic [INDEX_BITS-1:0] lane;
  logic        known;
  logic [3:0]  item_channel;
  logic        item_annex_b;
  logic        item_first;
  logic        item_last;
  logic [7:0]  item_data;
  logic        item_failed;
  logic        item_flush;
  logic [6:0]  item_match;
  logic [7:0]  match_bits;
  logic [2:0]  bit_index;

  logic        cur_open;
  logic [7:0]  cur_count;
  logic [23:0] cur_partial;
  logic        cur_errored;
  logic [14:0] cur_prbs;
  logic [2:0]  cur_group;
  logic        cur_prbs_valid;
  sync_t       cur_sync;
  logic [2:0]  cur_misses;
  logic [10:0] cur_position;
  logic [7:0]  cur_check;
  logic [6:0]  cur_head;
  logic [6:0]  cur_residue;

  assign in_lane = in_channel[INDEX_BITS-1:0];
  assign lane = item_channel[INDEX_BITS-1:0];
  assign known = int'(item_channel) < CHANNELS;

  // HUNTER POOL
  // A free hunter takes a hunting channel that no other hunter has, the lowest free one first.
  logic [HUNTERS-1:0] hunter_busy;
  logic [3:0]         hunter_owner [HUNTERS];
  logic [6:0]         hunter_match [HUNTERS];
  logic [HUNTERS-1:0] hunter_allowed;

  always_comb begin
    logic claimed;
    claimed = 1'b0;
    for (int h = 0; h < HUNTERS; h++) begin
      if (hunter_busy[h] && hunter_owner[h] == in_channel) begin
        claimed = 1'b1;
      end
    end
    for (int h = 0; h < HUNTERS; h++) begin
      hunter_allowed[h] = !claimed;
      for (int lower = 0; lower < h; lower++) begin
        if (!hunter_busy[lower]) begin
          hunter_allowed[h] = 1'b0;
        end
      end
    end
    item_match = '0;
    for (int h = 0; h < HUNTERS; h++) begin
      item_match = item_match | hunter_match[h];
    end
  end

  for (genvar h = 0; h < HUNTERS; h++) begin : g_hunter
    qfe_framer_hunter #(.CHANNELS(CHANNELS), .HUNT_LIMIT(HUNT_LIMIT)) u_hunter (
      .clk             (clk),
      .rst_n           (rst_n),
      .advance         (take),
      .symbol_valid    (in_valid & in_annex_b & ~in_flush),
      .symbol_channel  (in_channel),
      .symbol          (in_data[6:0]),
      .hunting         (hunting),
      .allowed         (hunter_allowed[h]),
      .release_channel (release_channel),
      .busy            (hunter_busy[h]),
      .owner           (hunter_owner[h]),
      .match           (hunter_match[h])
    );
  end

  // STEP
  logic        next_open;
  logic [7:0]  next_count;
  logic [23:0] next_partial;
  logic        next_errored;
  logic [14:0] next_prbs;
  logic [2:0]  next_group;
  logic        next_prbs_valid;
  sync_t       next_sync;
  logic [2:0]  next_misses;
  logic [10:0] next_position;
  logic [7:0]  next_check;
  logic [6:0]  next_head;
  logic [6:0]  next_residue;

  logic        byte_valid;
  logic [7:0]  byte_value;
  logic [7:0]  byte_index;
  logic        finish;
  logic        space;

  logic [7:0]  scrambler;
  logic [14:0] prbs_stepped;
  logic        bit_in;
  logic        extra;
  logic [7:0]  syndrome;
  logic        boundary;
  logic        in_packet;

  // eight PRBS steps for one byte
  always_comb begin
    prbs_stepped = cur_prbs;
    for (int k = 0; k < 8; k++) begin
      scrambler[7-k] = prbs_stepped[1] ^ prbs_stepped[0];
      prbs_stepped = {prbs_stepped[1] ^ prbs_stepped[0], prbs_stepped[14:1]};
    end
  end

  // checksum taps that reach back into the window head
  always_comb begin
    case (cur_position[2:0])
      3'd1:    extra = cur_head[0];
      3'd2:    extra = cur_head[1] ^ cur_head[0];
      3'd3:    extra = cur_head[2] ^ cur_head[1];
      3'd4:    extra = cur_head[3] ^ cur_head[2] ^ cur_head[0];
      3'd5:    extra = cur_head[4] ^ cur_head[3] ^ cur_head[1];
      3'd6:    extra = cur_head[5] ^ cur_head[4] ^ cur_head[2];
      3'd7:    extra = cur_head[6] ^ cur_head[5] ^ cur_head[3];
      default: extra = 1'b0;
    endcase
    if (cur_position[10:3] != 8'd0) begin
      extra = 1'b0;
    end
  end

  // DROPPED PACKETS
  // A drop marker of an Annex A/C channel moves the group on by the count it
  // carries, and the PRBS to where it stands after that packet of the group.
  // A packet that ends a group needs no state, because the next one reloads.
  logic        skip;
  logic [2:0]  skip_group;
  logic [14:0] skip_prbs;

  assign skip = item_flush && !item_annex_b && item_data != 8'd0;
  assign skip_group = cur_group + item_data[2:0];

  always_comb begin
    case (skip_group)
      3'd0:    skip_prbs = 15'b010111011010001;
      3'd1:    skip_prbs = 15'b101000011011110;
      3'd2:    skip_prbs = 15'b101100000010101;
      3'd3:    skip_prbs = 15'b001000000010101;
      3'd4:    skip_prbs = 15'b010110100011101;
      3'd5:    skip_prbs = 15'b000110010101111;
      3'd6:    skip_prbs = 15'b001100010000000;
      default: skip_prbs = cur_prbs;
    endcase
  end

  assign match_bits = {1'b0, item_match};
  assign bit_in = item_data[3'd6 - bit_index];
  assign boundary = cur_position == 11'd7;
  assign in_packet = cur_open && cur_position >= 11'd8;
  assign syndrome = {cur_check[6:0],
                     bit_in ^ extra ^ cur_check[0] ^ cur_check[4] ^ cur_check[5] ^ cur_check[7]};

  always_comb begin
    next_open = cur_open;
    next_count = cur_count;
    next_partial = cur_partial;
    next_errored = cur_errored;
    next_prbs = cur_prbs;
    next_group = cur_group;
    next_prbs_valid = cur_prbs_valid;
    next_sync = cur_sync;
    next_misses = cur_misses;
    next_position = cur_position;
    next_check = cur_check;
    next_head = cur_head;
    next_residue = cur_residue;
    byte_valid = 1'b0;
    byte_value = SYNC_BYTE;
    byte_index = '0;
    finish = 1'b1;

    // Annex A/C: one byte
    if (!item_annex_b) begin
      next_prbs = prbs_stepped;
      if (item_first) begin
        // The sync byte of a failed codeword may be wrong, so it never starts a group.
        if ((item_data == SYNC_INVERTED && !item_failed) || (cur_prbs_valid && cur_group == 3'd7)) begin
          next_prbs = PRBS_INIT;
          next_group = '0;
          next_prbs_valid = 1'b1;
        end else begin
          next_group = cur_group + 3'd1;
        end
        next_open = next_prbs_valid;
        next_errored = item_failed;
        byte_valid = next_prbs_valid;
      end else if (cur_open) begin
        next_errored = cur_errored | item_failed;
        next_open = !item_last;
        byte_valid = 1'b1;
        byte_value = item_data ^ scrambler;
        byte_index = cur_count;
      end

    // Annex B: one bit a cycle
    end else begin
      finish = bit_index == 3'd6;
      if (cur_sync == HUNT) begin
        // the hunter reports a match only where the packet before matched too
        if (match_bits[bit_index]) begin
          next_sync = VERIFY;
          next_position = 11'd8;
        end
      end else begin
        next_check = cur_position == 11'd8 ? {7'd0, bit_in} : syndrome;
        if (cur_position >= 11'd8 && cur_position <= 11'd14) begin
          next_head[cur_position[2:0]] = bit_in;
        end
        next_residue = {cur_residue[5:0], bit_in};
        next_position = cur_position == LAST_BIT ? 11'd0 : cur_position + 11'd1;
        if (in_packet) begin
          next_errored = cur_errored | item_failed;
        end

        if (boundary) begin
          if (syndrome == SYNC_BYTE) begin
            next_misses = '0;
            if (cur_sync == VERIFY) begin
              next_sync = LOCK;
            end
          end else if (cur_sync == VERIFY) begin
            next_sync = HUNT;
          end else if (cur_misses == LOSS_MISSES) begin
            next_sync = HUNT;
            next_misses = '0;
          end else begin
            next_misses = cur_misses + 3'd1;
          end
          next_open = next_sync == LOCK;
          next_errored = 1'b0;
          byte_valid = next_sync == LOCK;
        end else if (cur_open && cur_position[2:0] == 3'd7) begin
          byte_valid = 1'b1;
          byte_value = {cur_residue, bit_in};
          byte_index = cur_position[10:3];
          next_open = cur_position != LAST_BIT;
        end
      end
    end

    if (byte_valid) begin
      next_count = byte_index + 8'd1;
      // Bytes go in at constant offsets, because Yosys writes a variable-offset store as a
      // select at a negative offset, which Verilator then reads as offset zero.
      for (int k = 0; k < 3; k++) begin
        if (byte_index[1:0] == 2'(k)) begin
          next_partial[k*8 +: 8] = byte_value;
        end
      end
    end
  end

  // BEATS
  logic        push;
  logic [31:0] push_data;
  logic        push_last;
  logic        push_user;
  logic        padding;
  logic        step;
  logic        done;
  logic [7:0]  pad_count;
  logic [31:0] pad_data;

  assign padding = item_flush & cur_open;
  assign pad_count = {cur_count[7:2], 2'd0} + 8'd4;

  always_comb begin
    pad_data = '0;
    for (int k = 0; k < 3; k++) begin
      if (2'(k) < cur_count[1:0]) begin
        pad_data[k*8 +: 8] = cur_partial[k*8 +: 8];
      end
    end
  end

  always_comb begin
    push = 1'b0;
    push_data = {byte_value, next_partial};
    push_last = byte_index == LAST_BYTE;
    push_user = push_last & next_errored;
    if (padding) begin
      push = 1'b1;
      push_data = pad_data;
      push_last = pad_count == 8'd188;
      push_user = push_last;
    end else if (!item_flush && byte_valid && byte_index[1:0] == 2'd3) begin
      push = 1'b1;
    end
    push = push & busy & known & space;
  end

  // A full queue holds the item where it is.
  assign step = busy & space;
  assign done = step & (item_flush ? !padding || pad_count == 8'd188 : finish);

  always_comb begin
    release_channel = '0;
    if (done && known && (item_flush || (item_annex_b && next_sync != HUNT))) begin
      release_channel[lane] = 1'b1;
    end
  end

  // WORK CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      bit_index <= '0;
    end else if (take) begin
      busy <= 1'b1;
      bit_index <= '0;
    end else if (done) begin
      busy <= 1'b0;
    end else if (step) begin
      bit_index <= bit_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      item_channel <= in_channel;
      item_annex_b <= in_annex_b;
      item_first <= in_first;
      item_last <= in_last;
      item_data <= in_data;
      item_failed <= in_failed;
      item_flush <= in_flush;
      cur_open <= open[in_lane];
      cur_count <= count[in_lane];
      cur_partial <= partial[in_lane];
      cur_errored <= errored[in_lane];
      cur_prbs <= prbs[in_lane];
      cur_group <= group[in_lane];
      cur_prbs_valid <= prbs_valid[in_lane];
      cur_sync <= sync[in_lane];
      cur_misses <= misses[in_lane];
      cur_position <= position[in_lane];
      cur_check <= check[in_lane];
      cur_head <= head[in_lane];
      cur_residue <= residue[in_lane];
    end else if (step) begin
      if (item_flush) begin
        cur_count <= pad_count;
      end else begin
        cur_open <= next_open;
        cur_count <= next_count;
        cur_partial <= next_partial;
        cur_errored <= next_errored;
        cur_sync <= next_sync;
        cur_misses <= next_misses;
        cur_position <= next_position;
        cur_check <= next_check;
        cur_head <= next_head;
        cur_residue <= next_residue;
      end
    end
    if (ts_side_reset) begin
      cur_open <= 1'b0;
    end
  end

  // STATE WRITE-BACK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        open[c] <= 1'b0;
        prbs_valid[c] <= 1'b0;
        sync[c] <= HUNT;
        group[c] <= '0;
      end
    end else begin
      if (done && known) begin
        if (skip) begin
          prbs[lane] <= skip_prbs;
          group[lane] <= skip_group;
        end else if (item_flush) begin
          open[lane] <= 1'b0;
          prbs_valid[lane] <= 1'b0;
          sync[lane] <= HUNT;
          group[lane] <= '0;
        end else begin
          open[lane] <= next_open;
          count[lane] <= next_count;
          partial[lane] <= next_partial;
          errored[lane] <= next_errored;
          prbs[lane] <= next_prbs;
          group[lane] <= next_group;
          prbs_valid[lane] <= next_prbs_valid;
          sync[lane] <= next_sync;
          misses[lane] <= next_misses;
          position[lane] <= next_position;
          check[lane] <= next_check;
          head[lane] <= next_head;
          residue[lane] <= next_residue;
        end
      end
      if (ts_side_reset) begin
        for (int c = 0; c < CHANNELS; c++) begin
          open[c] <= 1'b0;
        end
      end
    end
  end

  // A TS side reset empties the queue but for a beat already presented, which stays until it is taken.
  qfe_framer_beats u_beats (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (ts_side_reset),
    .push         (push),
    .push_data    (push_data),
    .push_channel (item_channel),
    .push_last    (push_last),
    .push_user    (push_user),
    .space        (space),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_data    (beat_data),
    .beat_channel (beat_channel),
    .beat_last    (beat_last),
    .beat_user    (beat_user)
  );

  // PACKET REPORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_done <= 1'b0;
    end else begin
      packet_done <= beat_valid & beat_ready & beat_last;
    end
  end

  always_ff @(posedge clk) begin
    packet_channel <= beat_channel;
    packet_errored <= beat_user;
  end

endmodule
