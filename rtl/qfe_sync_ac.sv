// Annex A/C differential demapper, byte assembly and 0x47 sync search.
module qfe_sync_ac #(
  parameter int CHANNELS = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [CHANNELS-1:0]         restart,
  input  logic [CHANNELS-1:0]         chan_qam256,
  input  logic                        symbol_valid,
  input  logic [$clog2(CHANNELS)-1:0] symbol_channel,
  input  logic [9:0]                  symbol_i,
  input  logic [9:0]                  symbol_q,
  output logic                        out_valid,
  output logic [$clog2(CHANNELS)-1:0] out_channel,
  output logic [7:0]                  out_data,
  output logic                        out_frame,
  output logic [CHANNELS-1:0]         locked,
  output logic [CHANNELS-1:0]         lost
);

  localparam logic [1:0] HUNT = 2'd0;
  localparam logic [1:0] VERIFY = 2'd1;
  localparam logic [1:0] LOCK = 2'd2;
  localparam int PACKET = 204;
  localparam int INDEX = $clog2(CHANNELS);

  // HARD DECISION
  logic             decided_valid;
  logic [INDEX-1:0] decided_channel;
  logic             decided_qam256;
  logic [3:0]       index_i;
  logic [3:0]       index_q;

  function automatic logic [3:0] level_index(input logic [9:0] value, input logic dense);
    logic signed [10:0] shifted;
    logic [3:0] top;
    top = dense ? 4'd15 : 4'd7;
    shifted = 11'($signed(value)) + (dense ? 11'sd256 : 11'sd128);
    if (shifted < 0) begin
      return 4'd0;
    end
    if (shifted[10:5] > {2'b00, top}) begin
      return top;
    end
    return shifted[8:5];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided_valid <= 1'b0;
      decided_channel <= '0;
      decided_qam256 <= 1'b0;
      index_i <= '0;
      index_q <= '0;
    end else begin
      decided_valid <= symbol_valid && !restart[symbol_channel];
      decided_channel <= symbol_channel;
      decided_qam256 <= chan_qam256[symbol_channel];
      index_i <= level_index(symbol_i, chan_qam256[symbol_channel]);
      index_q <= level_index(symbol_q, chan_qam256[symbol_channel]);
    end
  end

  // QUADRANT, DIFFERENTIAL DECODING AND M-TUPLE
  logic [1:0]       previous_quadrant [CHANNELS];
  logic [1:0]       quadrant;
  logic [5:0]       low_bits;
  logic [1:0]       difference;
  logic             tuple_valid;
  logic [INDEX-1:0] tuple_channel;
  logic             tuple_qam256;
  logic [7:0]       tuple_value;

  always_comb begin
    logic       sign_i;
    logic       sign_q;
    logic [2:0] magnitude_i;
    logic [2:0] magnitude_q;
    logic [2:0] across;
    logic [2:0] up;
    logic [2:0] gray_across;
    logic [2:0] gray_up;
    if (decided_qam256) begin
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
    case ({sign_i, sign_q})
      2'b11: quadrant = 2'd0;
      2'b01: quadrant = 2'd1;
      2'b00: quadrant = 2'd2;
      default: quadrant = 2'd3;
    endcase
    if (sign_i == sign_q) begin
      across = magnitude_i;
      up = magnitude_q;
    end else begin
      across = magnitude_q;
      up = magnitude_i;
    end
    gray_across = across ^ {1'b0, across[2:1]};
    gray_up = up ^ {1'b0, up[2:1]};
    if (decided_qam256) begin
      low_bits = {gray_up[2], gray_across[2], gray_up[1], gray_across[1], gray_up[0], gray_across[0]};
    end else begin
      low_bits = {2'b00, gray_up[1], gray_across[1], gray_up[0], gray_across[0]};
    end
    difference = quadrant - previous_quadrant[decided_channel];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tuple_valid <= 1'b0;
      tuple_channel <= '0;
      tuple_qam256 <= 1'b0;
      tuple_value <= '0;
      for (int c = 0; c < CHANNELS; c++) begin
        previous_quadrant[c] <= '0;
      end
    end else begin
      logic [1:0] ab;
      case (difference)
        2'd0: ab = 2'b00;
        2'd1: ab = 2'b10;
        2'd2: ab = 2'b11;
        default: ab = 2'b01;
      endcase
      tuple_valid <= decided_valid && !restart[decided_channel];
      tuple_channel <= decided_channel;
      tuple_qam256 <= decided_qam256;
      tuple_value <= decided_qam256 ? {ab, low_bits} : {2'b00, ab, low_bits[3:0]};
      if (decided_valid) begin
        previous_quadrant[decided_channel] <= quadrant;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (restart[c]) begin
          previous_quadrant[c] <= '0;
        end
      end
    end
  end

  // BYTE ASSEMBLY
  logic [7:0]  residue [CHANNELS];     // last 64-QAM bits, the unused ones at the bottom
  logic [3:0]  residue_count [CHANNELS];
  logic [13:0] joined;
  logic [3:0]  joined_count;
  logic        byte_ready;
  logic [7:0]  assembled;

  always_comb begin
    joined = {residue[tuple_channel], tuple_value[5:0]};
    joined_count = residue_count[tuple_channel] + 4'd6;
    byte_ready = tuple_qam256 || joined_count >= 4'd8;
    if (tuple_qam256) begin
      assembled = tuple_value;
    end else begin
      assembled = 8'(joined >> (joined_count - 4'd8));
    end
  end

  // ALIGNMENT SEARCH
  // Four 64-QAM symbols carry three bytes, so a byte can end 2, 4 or 6 bits into a symbol and
  // there are four alignments. In HUNT every alignment is watched at once. A sync byte opens a
  // candidate at its symbol position, and a second sync byte 272 symbols (204 bytes) later at
  // the same place picks that alignment and goes straight to VERIFY with two hits.
  localparam int SPAN = 272;
  localparam int CANDIDATES = 3;       // per alignment

  logic [8:0] position [CHANNELS];     // 64-QAM symbols mod SPAN
  logic [8:0] candidate [CHANNELS][4][CANDIDATES];
  logic       candidate_live [CHANNELS][4][CANDIDATES];
  logic [8:0] position_now;
  logic       sync_at [1:3];           // sync byte ending 2, 4 or 6 bits into the symbol
  logic [1:0] window [4];              // where the alignment's byte ends, 0 for none
  logic       window_sync [4];
  logic       due [4][CANDIDATES];
  logic       repeated [4];
  logic       opening [4];
  logic [1:0] opening_slot [4];
  logic       found;
  logic [1:0] found_window;

  always_comb begin
    position_now = position[tuple_channel];
    found = 1'b0;
    found_window = '0;
    for (int j = 1; j <= 3; j++) begin
      logic [7:0] candidate_byte;
      candidate_byte = joined[13 - 2 * j -: 8];
      sync_at[j] = candidate_byte == 8'h47 || candidate_byte == 8'hB8;
    end
    for (int a = 0; a < 4; a++) begin
      window[a] = 2'(a) + position_now[1:0];
      window_sync[a] = window[a] != 2'd0 && sync_at[window[a]];
      repeated[a] = 1'b0;
      opening[a] = window_sync[a];
      opening_slot[a] = '0;
      for (int k = 0; k < CANDIDATES; k++) begin
        due[a][k] = candidate_live[tuple_channel][a][k]
                    && candidate[tuple_channel][a][k] == position_now;
        if (due[a][k] && window_sync[a]) begin
          repeated[a] = 1'b1;
          opening[a] = 1'b0;
        end
      end
      for (int k = CANDIDATES - 1; k >= 0; k--) begin
        if (!candidate_live[tuple_channel][a][k]) begin
          opening_slot[a] = 2'(k);
        end
      end
    end
    for (int a = 3; a >= 0; a--) begin
      if (repeated[a]) begin
        found = 1'b1;
        found_window = window[a];
      end
    end
  end

  // SYNC SEARCH
  logic [1:0]  state [CHANNELS];
  logic [7:0]  place [CHANNELS];
  logic [1:0]  hits [CHANNELS];
  logic [2:0]  misses [CHANNELS];
  logic        is_sync;
  logic        at_mark;
  logic        searching;

  assign is_sync = assembled == 8'h47 || assembled == 8'hB8;
  assign at_mark = place[tuple_channel] == 8'd0;
  assign searching = tuple_valid && !tuple_qam256 && state[tuple_channel] == HUNT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_channel <= '0;
      out_data <= '0;
      out_frame <= 1'b0;
      lost <= '0;
      for (int c = 0; c < CHANNELS; c++) begin
        residue[c] <= '0;
        residue_count[c] <= '0;
        position[c] <= '0;
        state[c] <= HUNT;
        place[c] <= '0;
        hits[c] <= '0;
        misses[c] <= '0;
        for (int a = 0; a < 4; a++) begin
          for (int k = 0; k < CANDIDATES; k++) begin
            candidate_live[c][a][k] <= 1'b0;
          end
        end
      end
    end else begin
      out_valid <= 1'b0;
      out_channel <= tuple_channel;
      out_data <= assembled;
      out_frame <= at_mark;
      lost <= '0;

      if (tuple_valid && !tuple_qam256) begin
        residue[tuple_channel] <= joined[7:0];
        residue_count[tuple_channel] <= byte_ready ? joined_count - 4'd8 : joined_count;
        position[tuple_channel] <= position_now == 9'(SPAN - 1) ? 9'd0 : position_now + 9'd1;
      end

      // 64-QAM hunt
      if (searching) begin
        for (int a = 0; a < 4; a++) begin
          for (int k = 0; k < CANDIDATES; k++) begin
            if (found || due[a][k]) begin
              candidate_live[tuple_channel][a][k] <= 1'b0;
            end
          end
          if (opening[a] && !found && !candidate_live[tuple_channel][a][opening_slot[a]]) begin
            candidate[tuple_channel][a][opening_slot[a]] <= position_now;
            candidate_live[tuple_channel][a][opening_slot[a]] <= 1'b1;
          end
        end
        if (found) begin
          state[tuple_channel] <= VERIFY;
          hits[tuple_channel] <= 2'd2;
          place[tuple_channel] <= 8'd1;
          residue_count[tuple_channel] <= {1'b0, 2'd3 - found_window, 1'b0};  // bits after the sync byte
        end
      end

      if (tuple_valid && byte_ready && !searching) begin
        place[tuple_channel] <= place[tuple_channel] == 8'(PACKET - 1) ? 8'd0 : place[tuple_channel] + 8'd1;

        case (state[tuple_channel])
          HUNT: begin
            if (is_sync) begin
              state[tuple_channel] <= VERIFY;
              hits[tuple_channel] <= 2'd1;
              place[tuple_channel] <= 8'd1;
            end
          end
          VERIFY: begin
            if (at_mark && !is_sync) begin
              state[tuple_channel] <= HUNT;
            end else if (at_mark && hits[tuple_channel] == 2'd2) begin
              state[tuple_channel] <= LOCK;
              misses[tuple_channel] <= '0;
              out_valid <= 1'b1;
            end else if (at_mark) begin
              hits[tuple_channel] <= hits[tuple_channel] + 2'd1;
            end
          end
          default: begin
            if (at_mark && !is_sync && misses[tuple_channel] == 3'd7) begin
              state[tuple_channel] <= HUNT;
              lost[tuple_channel] <= 1'b1;
            end else begin
              out_valid <= 1'b1;
              if (at_mark) begin
                misses[tuple_channel] <= is_sync ? 3'd0 : misses[tuple_channel] + 3'd1;
              end
            end
          end
        endcase
      end

      for (int c = 0; c < CHANNELS; c++) begin
        if (restart[c]) begin
          residue[c] <= '0;
          residue_count[c] <= '0;
          position[c] <= '0;
          state[c] <= HUNT;
          place[c] <= '0;
          hits[c] <= '0;
          misses[c] <= '0;
          lost[c] <= 1'b0;
          for (int a = 0; a < 4; a++) begin
            for (int k = 0; k < CANDIDATES; k++) begin
              candidate_live[c][a][k] <= 1'b0;
            end
          end
        end
      end
      if (restart[tuple_channel]) begin
        out_valid <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      locked[c] = state[c] == LOCK;
    end
  end

endmodule
