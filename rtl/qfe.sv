// QFE top level: cable QAM demodulator and J.83 FEC front end.
module qfe #(
  parameter  int CHANNELS    = 8,
  localparam int SCAN_CHAINS = 64
) (
  input  logic                   ck_a,
  input  logic                   ck_b,
  input  logic                   ck_scan,
  input  logic                   core_rst_n,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic [9:0]             smp_i,
  input  logic [9:0]             smp_q,
  input  logic                   smp_valid,
  output logic                   smp_clk,     // ck_core forwarded to the DDC neighbour

  input  logic                   ts_clk,
  input  logic                   ts_rst_n,
  output logic [31:0]            ts_tdata,
  output logic [3:0]             ts_tid,
  output logic                   ts_tlast,
  output logic                   ts_tuser,
  output logic                   ts_tvalid,
  input  logic                   ts_tready,

  input  logic                   hclk,
  input  logic                   ahb_hresetn,
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hresp
);

  // Chains are stitched in the layout.
  assign scan_out = '0;

  // CLOCKS AND RESETS
  logic ck_core;
  logic core_reset_n;
  logic plan_b_active;
  logic switching;
  logic ctrl_plan;
  logic hclk_root;
  logic ts_clk_root;

  // The neighbour runs on this copy of ck_core, so its samples and the block's capture share one edge.
  assign smp_clk = ck_core;

  qfe_clock_control u_clock_control (
    .ck_a            (ck_a),
    .ck_b            (ck_b),
    .ck_scan         (ck_scan),
    .scan_mode       (scan_mode),
    .core_rst_n      (core_rst_n),
    .plan            (ctrl_plan),
    .ck_core         (ck_core),
    .core_rst_n_sync (core_reset_n),
    .plan_b_active   (plan_b_active),
    .switching       (switching)
  );

  qfe_test_clock_mux u_hclk_mux (
    .clk       (hclk),
    .scan_clk  (ck_scan),
    .scan_mode (scan_mode),
    .clk_out   (hclk_root)
  );

  qfe_test_clock_mux u_ts_clk_mux (
    .clk       (ts_clk),
    .scan_clk  (ck_scan),
    .scan_mode (scan_mode),
    .clk_out   (ts_clk_root)
  );

  // CONFIGURATION
  logic [CHANNELS-1:0]    chan_enable;
  logic [CHANNELS*5-1:0]  chan_bin;
  logic [CHANNELS*2-1:0]  chan_annex;
  logic [CHANNELS-1:0]    chan_qam256;
  logic [CHANNELS*24-1:0] chan_rate;
  logic [3:0]             carrier_kp_shift;
  logic [3:0]             carrier_ki_shift;
  logic [3:0]             timing_kp_shift;
  logic [3:0]             timing_ki_shift;
  logic [3:0]             lms_shift;
  logic [3:0]             agc_shift;
  logic [CHANNELS-1:0]    restart;
  logic                   plan_restart;

  // SAMPLE INPUT
  logic       sample_valid;
  logic [9:0] sample_i;
  logic [9:0] sample_q;

  qfe_sample_in u_sample_in (
    .clk          (ck_core),
    .rst_n        (core_reset_n),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .smp_valid    (smp_valid),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q)
  );

  // CHANNELIZER
  logic        bin_valid;
  logic [3:0]  bin_channel;
  logic [15:0] bin_i;
  logic [15:0] bin_q;

  qfe_channelizer #(.CHANNELS(CHANNELS)) u_channelizer (
    .clk          (ck_core),
    .rst_n        (core_reset_n),
    .plan_restart (plan_restart),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .chan_enable  (chan_enable),
    .chan_bin     (chan_bin),
    .bin_valid    (bin_valid),
    .bin_channel  (bin_channel),
    .bin_i        (bin_i),
    .bin_q        (bin_q)
  );

  // DEMODULATOR
  logic        front_valid;
  logic        front_ready;
  logic [3:0]  front_channel;
  logic [15:0] front_i;
  logic [15:0] front_q;
  logic        front_on_time;
  logic signed [8:0] gain_term_i [CHANNELS];
  logic signed [8:0] gain_term_q [CHANNELS];

  qfe_demod_front #(.CHANNELS(CHANNELS)) u_demod_front (
    .clk             (ck_core),
    .rst_n           (core_reset_n),
    .restart         (restart),
    .chan_rate       (chan_rate),
    .timing_kp_shift (timing_kp_shift),
    .timing_ki_shift (timing_ki_shift),
    .gain_term_i     (gain_term_i),
    .gain_term_q     (gain_term_q),
    .bin_valid       (bin_valid),
    .bin_channel     (bin_channel),
    .bin_i           (bin_i),
    .bin_q           (bin_q),
    .front_valid     (front_valid),
    .front_ready     (front_ready),
    .front_channel   (front_channel),
    .front_i         (front_i),
    .front_q         (front_q),
    .front_on_time   (front_on_time)
  );

  logic                symbol_valid;
  logic [3:0]          symbol_channel;
  logic [9:0]          symbol_i;
  logic [9:0]          symbol_q;
  logic [CHANNELS-1:0] lock;
  logic [31:0]         busy_cycles;
  logic [31:0]         samples_taken;

  qfe_demod_core #(.CHANNELS(CHANNELS)) u_demod_core (
    .clk              (ck_core),
    .rst_n            (core_reset_n),
    .restart          (restart),
    .chan_qam256      (chan_qam256),
    .carrier_kp_shift (carrier_kp_shift),
    .carrier_ki_shift (carrier_ki_shift),
    .lms_shift        (lms_shift),
    .agc_shift        (agc_shift),
    .front_valid      (front_valid),
    .front_ready      (front_ready),
    .front_channel    (front_channel),
    .front_i          (front_i),
    .front_q          (front_q),
    .front_on_time    (front_on_time),
    .symbol_valid     (symbol_valid),
    .symbol_channel   (symbol_channel),
    .symbol_i         (symbol_i),
    .symbol_q         (symbol_q),
    .lock             (lock),
    .gain_term_i      (gain_term_i),
    .gain_term_q      (gain_term_q),
    .busy_cycles      (busy_cycles),
    .samples_taken    (samples_taken)
  );

  // FEC FRONT
  logic                dl_valid;
  logic [3:0]          dl_channel;
  logic [7:0]          dl_data;
  logic                dl_frame;
  logic [CHANNELS-1:0] sync_locked;
  logic [CHANNELS-1:0] sync_lost;

  qfe_fec_front #(.CHANNELS(CHANNELS)) u_fec_front (
    .clk            (ck_core),
    .rst_n          (core_reset_n),
    .restart        (restart),
    .chan_annex     (chan_annex),
    .chan_qam256    (chan_qam256),
    .symbol_valid   (symbol_valid),
    .symbol_channel (symbol_channel),
    .symbol_i       (symbol_i),
    .symbol_q       (symbol_q),
    .dl_valid       (dl_valid),
    .dl_channel     (dl_channel),
    .dl_data        (dl_data),
    .dl_frame       (dl_frame),
    .sync_locked    (sync_locked),
    .sync_lost      (sync_lost)
  );

  // DEINTERLEAVER
  logic        cw_valid;
  logic        cw_ready;
  logic [3:0]  cw_channel;
  logic        cw_annex_b;
  logic        cw_first;
  logic        cw_last;
  logic [7:0]  cw_data;
  logic        cw_flush;
  logic        ts_ready_core;
  logic        drop;
  logic        bank_request;
  logic        bank_write;
  logic [3:0]  bank_select;
  logic [10:0] bank_word;
  logic [38:0] bank_write_data;
  logic        bank_done;
  logic [38:0] bank_read_data;

  qfe_deinterleaver #(.CHANNELS(CHANNELS)) u_deinterleaver (
    .clk             (ck_core),
    .rst_n           (core_reset_n),
    .restart         (restart),
    .chan_annex      (chan_annex),
    .sync_lost       (sync_lost),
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
    .ts_ready        (ts_ready_core),
    .drop            (drop),
    .bank_request    (bank_request),
    .bank_write      (bank_write),
    .bank_select     (bank_select),
    .bank_word       (bank_word),
    .bank_write_data (bank_write_data),
    .bank_done       (bank_done),
    .bank_read_data  (bank_read_data)
  );

  // RS DECODER
  logic       dec_valid;
  logic       dec_ready;
  logic [3:0] dec_channel;
  logic       dec_annex_b;
  logic       dec_first;
  logic       dec_last;
  logic [7:0] dec_data;
  logic       dec_failed;
  logic       dec_flush;
  logic       corrected_valid;
  logic [3:0] corrected_channel;
  logic [3:0] corrected_count;

  qfe_rs_decoder u_rs_decoder (
    .clk               (ck_core),
    .rst_n             (core_reset_n),
    .cw_valid          (cw_valid),
    .cw_ready          (cw_ready),
    .cw_channel        (cw_channel),
    .cw_annex_b        (cw_annex_b),
    .cw_first          (cw_first),
    .cw_last           (cw_last),
    .cw_data           (cw_data),
    .cw_flush          (cw_flush),
    .dec_valid         (dec_valid),
    .dec_ready         (dec_ready),
    .dec_channel       (dec_channel),
    .dec_annex_b       (dec_annex_b),
    .dec_first         (dec_first),
    .dec_last          (dec_last),
    .dec_data          (dec_data),
    .dec_failed        (dec_failed),
    .dec_flush         (dec_flush),
    .corrected_valid   (corrected_valid),
    .corrected_channel (corrected_channel),
    .corrected_count   (corrected_count)
  );

  // FRAMER
  logic        beat_valid;
  logic        beat_ready;
  logic [31:0] beat_data;
  logic [3:0]  beat_channel;
  logic        beat_last;
  logic        beat_user;
  logic        ts_side_reset;
  logic        packet_done;
  logic [3:0]  packet_channel;
  logic        packet_errored;

  qfe_framer #(.CHANNELS(CHANNELS)) u_framer (
    .clk            (ck_core),
    .rst_n          (core_reset_n),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_channel    (dec_channel),
    .dec_annex_b    (dec_annex_b),
    .dec_first      (dec_first),
    .dec_last       (dec_last),
    .dec_data       (dec_data),
    .dec_failed     (dec_failed),
    .dec_flush      (dec_flush),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_channel   (beat_channel),
    .beat_last      (beat_last),
    .beat_user      (beat_user),
    .ts_side_reset  (ts_side_reset),
    .packet_done    (packet_done),
    .packet_channel (packet_channel),
    .packet_errored (packet_errored)
  );

  // TS OUTPUT
  qfe_ts_fifo #(.CHANNELS(CHANNELS)) u_ts_fifo (
    .clk           (ck_core),
    .rst_n         (core_reset_n),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_channel  (beat_channel),
    .beat_last     (beat_last),
    .beat_user     (beat_user),
    .ts_side_reset (ts_side_reset),
    .ts_ready_core (ts_ready_core),
    .ts_clk        (ts_clk_root),
    .ts_rst_n      (ts_rst_n),
    .ts_tdata      (ts_tdata),
    .ts_tid        (ts_tid),
    .ts_tlast      (ts_tlast),
    .ts_tuser      (ts_tuser),
    .ts_tvalid     (ts_tvalid),
    .ts_tready     (ts_tready)
  );

  // REGISTERS
  logic                   link_up;
  logic                   link_ack;
  logic                   config_request;
  logic                   config_ack;
  logic                   config_plan;
  logic [23:0]            config_loop;
  logic [CHANNELS-1:0]    config_enable;
  logic [CHANNELS*5-1:0]  config_bin;
  logic [CHANNELS*2-1:0]  config_annex;
  logic [CHANNELS-1:0]    config_qam256;
  logic [CHANNELS*24-1:0] config_rate;
  logic [CHANNELS-1:0]    config_restart;
  logic                   access_request;
  logic                   access_ack;
  logic                   access_write;
  logic [9:0]             access_address;
  logic [31:0]            access_write_data;
  logic [3:0]             access_bank;
  logic [10:0]            access_word;
  logic [6:0]             access_high;
  logic [38:0]            access_read_data;

  qfe_ahb_slave #(.CHANNELS(CHANNELS)) u_ahb_slave (
    .hclk              (hclk_root),
    .ahb_hresetn       (ahb_hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .core_rst_n_sync   (core_reset_n),
    .ctrl_plan         (ctrl_plan),
    .link_up           (link_up),
    .link_ack          (link_ack),
    .config_request    (config_request),
    .config_ack        (config_ack),
    .config_plan       (config_plan),
    .config_loop       (config_loop),
    .config_enable     (config_enable),
    .config_bin        (config_bin),
    .config_annex      (config_annex),
    .config_qam256     (config_qam256),
    .config_rate       (config_rate),
    .config_restart    (config_restart),
    .access_request    (access_request),
    .access_ack        (access_ack),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_bank       (access_bank),
    .access_word       (access_word),
    .access_high       (access_high),
    .access_read_data  (access_read_data)
  );

  qfe_core_regs #(.CHANNELS(CHANNELS)) u_core_regs (
    .clk               (ck_core),
    .rst_n             (core_reset_n),
    .link_up           (link_up),
    .link_ack          (link_ack),
    .config_request    (config_request),
    .config_ack        (config_ack),
    .config_plan       (config_plan),
    .config_loop       (config_loop),
    .config_enable     (config_enable),
    .config_bin        (config_bin),
    .config_annex      (config_annex),
    .config_qam256     (config_qam256),
    .config_rate       (config_rate),
    .config_restart    (config_restart),
    .access_request    (access_request),
    .access_ack        (access_ack),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_bank       (access_bank),
    .access_word       (access_word),
    .access_high       (access_high),
    .access_read_data  (access_read_data),
    .chan_enable       (chan_enable),
    .chan_bin          (chan_bin),
    .chan_annex        (chan_annex),
    .chan_qam256       (chan_qam256),
    .chan_rate         (chan_rate),
    .carrier_kp_shift  (carrier_kp_shift),
    .carrier_ki_shift  (carrier_ki_shift),
    .timing_kp_shift   (timing_kp_shift),
    .timing_ki_shift   (timing_ki_shift),
    .lms_shift         (lms_shift),
    .agc_shift         (agc_shift),
    .restart           (restart),
    .plan_restart      (plan_restart),
    .plan_b_active     (plan_b_active),
    .switching         (switching),
    .lock              (lock),
    .sync_locked       (sync_locked),
    .busy_cycles       (busy_cycles),
    .samples_taken     (samples_taken),
    .drop              (drop),
    .packet_done       (packet_done),
    .packet_channel    (packet_channel),
    .packet_errored    (packet_errored),
    .corrected_valid   (corrected_valid),
    .corrected_channel (corrected_channel),
    .corrected_count   (corrected_count),
    .bank_request      (bank_request),
    .bank_write        (bank_write),
    .bank_select       (bank_select),
    .bank_word         (bank_word),
    .bank_write_data   (bank_write_data),
    .bank_done         (bank_done),
    .bank_read_data    (bank_read_data)
  );

endmodule
