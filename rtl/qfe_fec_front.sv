// Trellis decoder and sync unit between the demodulator and the deinterleaver.
module qfe_fec_front #(
  parameter int CHANNELS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [CHANNELS-1:0]   restart,
  input  logic [CHANNELS*2-1:0] chan_annex,
  input  logic [CHANNELS-1:0]   chan_qam256,
  input  logic                  symbol_valid,
  input  logic [3:0]            symbol_channel,
  input  logic [9:0]            symbol_i,
  input  logic [9:0]            symbol_q,
  output logic                  dl_valid,
  output logic [3:0]            dl_channel,
  output logic [7:0]            dl_data,
  output logic                  dl_frame,
  output logic [CHANNELS-1:0]   sync_locked,
  output logic [CHANNELS-1:0]   sync_lost
);

  localparam int INDEX = $clog2(CHANNELS);

  // ROUTING BY ANNEX
  logic [CHANNELS-1:0] annex_b;
  logic [INDEX-1:0]    channel;
  logic                known_channel;
  logic                to_trellis;
  logic                to_demapper;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      annex_b[c] = chan_annex[2*c +: 2] == 2'd1;
    end
  end

  assign known_channel = {28'd0, symbol_channel} < CHANNELS;
  assign channel = INDEX'(symbol_channel);
  assign to_trellis = symbol_valid && known_channel && annex_b[channel];
  assign to_demapper = symbol_valid && known_channel && !annex_b[channel];

  // ANNEX A AND C
  logic                ac_valid;
  logic [INDEX-1:0]    ac_channel;
  logic [7:0]          ac_data;
  logic                ac_frame;
  logic [CHANNELS-1:0] ac_locked;

  qfe_sync_ac #(.CHANNELS(CHANNELS)) u_sync_ac (
    .clk            (clk),
    .rst_n          (rst_n),
    .restart        (restart),
    .chan_qam256    (chan_qam256),
    .symbol_valid   (to_demapper),
    .symbol_channel (channel),
    .symbol_i       (symbol_i),
    .symbol_q       (symbol_q),
    .out_valid      (ac_valid),
    .out_channel    (ac_channel),
    .out_data       (ac_data),
    .out_frame      (ac_frame),
    .locked         (ac_locked),
    .lost           (sync_lost)
  );

  // ANNEX B
  logic                group_valid;
  logic [INDEX-1:0]    group_channel;
  logic                group_qam256;
  logic [37:0]         group_data;
  logic                group_frame;
  logic                group_late;
  logic                b_valid;
  logic                b_ready;
  logic [INDEX-1:0]    b_channel;
  logic [6:0]          b_data;
  logic                b_frame;
  logic [CHANNELS-1:0] b_locked;

  qfe_trellis #(.CHANNELS(CHANNELS)) u_trellis (
    .clk            (clk),
    .rst_n          (rst_n),
    .restart        (restart),
    .chan_qam256    (chan_qam256),
    .hunting        (~b_locked),
    .symbol_valid   (to_trellis),
    .symbol_channel (channel),
    .symbol_i       (symbol_i),
    .symbol_q       (symbol_q),
    .group_valid    (group_valid),
    .group_channel  (group_channel),
    .group_qam256   (group_qam256),
    .group_data     (group_data),
    .group_frame    (group_frame),
    .group_late     (group_late)
  );

  qfe_sync_b #(.CHANNELS(CHANNELS)) u_sync_b (
    .clk           (clk),
    .rst_n         (rst_n),
    .restart       (restart),
    .group_valid   (group_valid),
    .group_channel (group_channel),
    .group_qam256  (group_qam256),
    .group_data    (group_data),
    .group_frame   (group_frame),
    .group_late    (group_late),
    .out_valid     (b_valid),
    .out_ready     (b_ready),
    .out_channel   (b_channel),
    .out_data      (b_data),
    .out_frame     (b_frame),
    .locked        (b_locked)
  );

  // OUTPUT MERGE
  assign b_ready = !ac_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dl_valid <= 1'b0;
      dl_channel <= '0;
      dl_data <= '0;
      dl_frame <= 1'b0;
      sync_locked <= '0;
    end else begin
      dl_valid <= ac_valid || b_valid;
      dl_channel <= 4'(ac_valid ? ac_channel : b_channel);
      dl_data <= ac_valid ? ac_data : {1'b0, b_data};
      dl_frame <= ac_valid ? ac_frame : b_frame;
      sync_locked <= (annex_b & b_locked) | (~annex_b & ac_locked);
    end
  end

endmodule
