// Convolutional deinterleaver of all channels with its bank array, arbiter and codeword reader.
module qfe_deinterleaver #(
  parameter int CHANNELS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [CHANNELS-1:0]   restart,
  input  logic [CHANNELS*2-1:0] chan_annex,
  input  logic [CHANNELS-1:0]   sync_lost,

  // DL STREAM
  input  logic                  dl_valid,
  input  logic [3:0]            dl_channel,
  input  logic [7:0]            dl_data,
  input  logic                  dl_frame,

  // CW STREAM
  output logic                  cw_valid,
  input  logic                  cw_ready,
  output logic [3:0]            cw_channel,
  output logic                  cw_annex_b,
  output logic                  cw_first,
  output logic                  cw_last,
  output logic [7:0]            cw_data,
  output logic                  cw_flush,

  input  logic                  ts_ready,
  output logic                  drop,

  // MAINTENANCE PORT
  input  logic                  bank_request,
  input  logic                  bank_write,
  input  logic [3:0]            bank_select,
  input  logic [10:0]           bank_word,
  input  logic [38:0]           bank_write_data,
  output logic                  bank_done,
  output logic [38:0]           bank_read_data
);

  localparam int REQUESTERS = CHANNELS + 2;
  localparam int READER     = CHANNELS;
  localparam int MAINTAINER = CHANNELS + 1;

  logic [REQUESTERS-1:0]    request;
  logic [REQUESTERS-1:0]    request_write;
  logic [REQUESTERS*15-1:0] request_address;
  logic [REQUESTERS*39-1:0] request_data;
  logic [REQUESTERS-1:0]    grant;
  logic [REQUESTERS-1:0]    read_valid;
  logic [38:0]              read_data;

  logic [CHANNELS-1:0] clear_busy;
  logic [CHANNELS-1:0] codeword_waiting;
  logic [CHANNELS-1:0] flush_waiting;
  logic [CHANNELS-1:0] waiting_half;
  logic [CHANNELS-1:0] waiting_annex_b;
  logic [CHANNELS-1:0] take;
  logic [CHANNELS-1:0] half_free;
  logic [CHANNELS-1:0] flush_sent;
  logic [CHANNELS-1:0] marker_waiting;
  logic [CHANNELS*8-1:0] drop_count;
  logic [CHANNELS-1:0] marker_sent;
  logic [CHANNELS-1:0] engine_drop;

  // CHANNEL ENGINES
  for (genvar c = 0; c < CHANNELS; c++) begin : g_engine
    qfe_deinterleaver_engine #(
      .CHANNEL (c)
    ) u_engine (
      .clk              (clk),
      .rst_n            (rst_n),
      .restart          (restart[c]),
      .annex_b          (chan_annex[c*2 +: 2] == 2'd1),
      .sync_lost        (sync_lost[c]),
      .ts_ready         (ts_ready),
      .clear_busy       (clear_busy[c]),
      .symbol_valid     (dl_valid && dl_channel == 4'(c)),
      .symbol_data      (dl_data),
      .symbol_frame     (dl_frame),
      .request          (request[c]),
      .request_write    (request_write[c]),
      .request_address  (request_address[c*15 +: 15]),
      .request_data     (request_data[c*39 +: 39]),
      .grant            (grant[c]),
      .read_valid       (read_valid[c]),
      .read_data        (read_data),
      .codeword_waiting (codeword_waiting[c]),
      .flush_waiting    (flush_waiting[c]),
      .waiting_half     (waiting_half[c]),
      .waiting_annex_b  (waiting_annex_b[c]),
      .take             (take[c]),
      .half_free          (half_free[c]),
      .flush_sent       (flush_sent[c]),
      .marker_waiting   (marker_waiting[c]),
      .drop_count       (drop_count[c*8 +: 8]),
      .marker_sent      (marker_sent[c]),
      .drop             (engine_drop[c])
    );
  end

  // Engines finish a symbol one cycle after their last grant, so at most one
  // drop pulse is raised in a cycle and the OR loses none.
  assign drop = engine_drop != '0;

  // CODEWORD READER
  qfe_rs_reader #(
    .CHANNELS (CHANNELS)
  ) u_reader (
    .clk              (clk),
    .rst_n            (rst_n),
    .codeword_waiting (codeword_waiting),
    .flush_waiting    (flush_waiting),
    .waiting_half     (waiting_half),
    .waiting_annex_b  (waiting_annex_b),
    .marker_waiting   (marker_waiting),
    .drop_count       (drop_count),
    .take             (take),
    .half_free          (half_free),
    .flush_sent       (flush_sent),
    .marker_sent      (marker_sent),
    .request          (request[READER]),
    .request_write    (request_write[READER]),
    .request_address  (request_address[READER*15 +: 15]),
    .request_data     (request_data[READER*39 +: 39]),
    .grant            (grant[READER]),
    .read_valid       (read_valid[READER]),
    .read_data        (read_data),
    .cw_valid         (cw_valid),
    .cw_ready         (cw_ready),
    .cw_channel       (cw_channel),
    .cw_annex_b       (cw_annex_b),
    .cw_first         (cw_first),
    .cw_last          (cw_last),
    .cw_data          (cw_data),
    .cw_flush         (cw_flush)
  );

  // MAINTENANCE PORT
  qfe_deinterleaver_maintenance #(
    .CHANNELS (CHANNELS)
  ) u_maintenance (
    .clk             (clk),
    .rst_n           (rst_n),
    .restart         (restart),
    .clear_busy      (clear_busy),
    .bank_request    (bank_request),
    .bank_write      (bank_write),
    .bank_select     (bank_select),
    .bank_word       (bank_word),
    .bank_write_data (bank_write_data),
    .bank_done       (bank_done),
    .bank_read_data  (bank_read_data),
    .request         (request[MAINTAINER]),
    .request_write   (request_write[MAINTAINER]),
    .request_address (request_address[MAINTAINER*15 +: 15]),
    .request_data    (request_data[MAINTAINER*39 +: 39]),
    .grant           (grant[MAINTAINER]),
    .read_valid      (read_valid[MAINTAINER]),
    .read_data       (read_data)
  );

  // ARBITER AND BANKS
  logic        access_valid;
  logic        access_write;
  logic [14:0] access_address;
  logic [38:0] access_data;
  logic [3:0]  access_source;

  qfe_arbiter #(
    .REQUESTERS (REQUESTERS)
  ) u_arbiter (
    .clk             (clk),
    .rst_n           (rst_n),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .grant           (grant),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .access_source   (access_source)
  );

  qfe_bank_array #(
    .BANKS      (CHANNELS - 1),
    .REQUESTERS (REQUESTERS)
  ) u_banks (
    .clk            (clk),
    .rst_n          (rst_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .access_source  (access_source),
    .read_valid     (read_valid),
    .read_data      (read_data)
  );

endmodule
