// Beat FIFO from ck_core to ts_clk and the AXI4-Stream transport port.
module qfe_ts_fifo #(
  parameter int CHANNELS = 8
) (
  // ck_core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [31:0] beat_data,
  input  logic [3:0]  beat_channel,
  input  logic        beat_last,
  input  logic        beat_user,
  output logic        ts_side_reset,
  output logic        ts_ready_core,

  // ts_clk side
  input  logic        ts_clk,
  input  logic        ts_rst_n,
  output logic [31:0] ts_tdata,
  output logic [3:0]  ts_tid,
  output logic        ts_tlast,
  output logic        ts_tuser,
  output logic        ts_tvalid,
  input  logic        ts_tready
);

  localparam int WIDTH = 38;
  localparam logic [5:0] LAST_BEAT = 6'd46;

  logic [WIDTH-1:0] storage [16];

  logic [4:0] write_binary;
  logic [4:0] write_gray;
  logic [4:0] read_binary;
  logic [4:0] read_gray;
  logic [4:0] write_gray_at_ts;
  logic [4:0] read_gray_at_core;

  // Each side's reset state is held until the other side has echoed it back,
  // so both pointers are back at zero before either side uses the FIFO again.
  // The echo synchronizers are cleared by their own side's reset, so that a stale
  // echo from power-up or an earlier reset cannot end a down phase early.
  logic core_down;
  logic core_down_at_ts;
  logic core_down_echo;
  logic ts_down;
  logic ts_down_at_core;
  logic ts_down_echo;
  logic ts_reset_n;
  logic ready_at_ts;

  // SYNCHRONIZERS
  qfe_reset_sync u_ts_reset (
    .clk         (ts_clk),
    .reset_in_n  (ts_rst_n),
    .release_ok  (1'b1),
    .reset_out_n (ts_reset_n)
  );

  qfe_sync2 u_core_down_at_ts (
    .clk      (ts_clk),
    .data_in  (core_down),
    .data_out (core_down_at_ts)
  );

  qfe_sync2_clear u_core_down_echo (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (core_down_at_ts),
    .data_out (core_down_echo)
  );

  qfe_sync2 u_ts_down_at_core (
    .clk      (clk),
    .data_in  (ts_down),
    .data_out (ts_down_at_core)
  );

  qfe_sync2_clear u_ts_down_echo (
    .clk      (ts_clk),
    .rst_n    (ts_reset_n),
    .data_in  (ts_down_at_core),
    .data_out (ts_down_echo)
  );

  // ts_tready is sampled on ts_clk before it crosses, so the crossing starts at a flop, not at the pin.
  always_ff @(posedge ts_clk) begin
    ready_at_ts <= ts_tready;
  end

  qfe_sync2 u_ready (
    .clk      (clk),
    .data_in  (ready_at_ts),
    .data_out (ts_ready_core)
  );

  for (genvar b = 0; b < 5; b++) begin : g_pointer_sync
    qfe_sync2 u_write_gray (
      .clk      (ts_clk),
      .data_in  (write_gray[b]),
      .data_out (write_gray_at_ts[b])
    );

    qfe_sync2 u_read_gray (
      .clk      (clk),
      .data_in  (read_gray[b]),
      .data_out (read_gray_at_core[b])
    );
  end

  // WRITE SIDE
  logic write_flush;
  logic full;
  logic write_enable;
  logic ts_down_before;
  logic drop_presented;
  logic [4:0] write_binary_next;

  assign write_flush       = core_down || core_down_echo || ts_down_at_core;
  assign full              = write_gray == {~read_gray_at_core[4:3], read_gray_at_core[2:0]};
  // The beat that the framer holds on the stream when a TS reset is announced belongs to a packet that
  // the reset cuts, so it is taken once and dropped; the framer discards the rest of that packet.
  assign beat_ready        = drop_presented || (!write_flush && !full);
  assign write_enable      = beat_valid && !drop_presented && !write_flush && !full;
  assign write_binary_next = write_binary + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || (drop_presented && beat_valid)) begin
      drop_presented <= 1'b0;
    end else if (ts_side_reset && beat_valid && !beat_ready) begin
      drop_presented <= 1'b1;
    end
  end

  // ck_core runs for only two edges of its reset, so the TS side may not yet have seen core_down
  // when the reset ends. The echo is taken only after 64 cycles, once a fresh one has had time to
  // come back.
  logic [6:0] down_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_down      <= 1'b1;
      down_hold      <= '0;
      ts_down_before <= 1'b1;
      ts_side_reset  <= 1'b0;
    end else begin
      if (!down_hold[6]) begin
        down_hold <= down_hold + 7'd1;
      end
      if (core_down_echo && down_hold[6]) begin
        core_down <= 1'b0;
      end
      ts_down_before <= ts_down_at_core;
      ts_side_reset  <= ts_down_at_core && !ts_down_before;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || write_flush) begin
      write_binary <= 5'd0;
      write_gray   <= 5'd0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      storage[write_binary[3:0]] <= {beat_data, beat_channel, beat_last, beat_user};
    end
  end

  // READ SIDE
  logic read_flush;
  logic empty;
  logic output_free;
  logic padding;
  logic core_down_before;
  logic [5:0] beat_count [CHANNELS];
  logic [WIDTH-1:0] head;
  logic [3:0] head_channel;
  logic head_last;
  logic read_enable;
  logic [4:0] read_binary_next;

  assign read_flush       = ts_down || ts_down_echo || core_down_at_ts;
  assign empty            = read_gray == write_gray_at_ts;
  assign output_free      = !ts_tvalid || ts_tready;
  assign read_enable      = output_free && !read_flush && !padding && !empty;
  assign read_binary_next = read_binary + 5'd1;
  assign head             = storage[read_binary[3:0]];
  assign head_channel     = head[5:2];
  assign head_last        = head[1];

  // PADDING CHANNEL
  logic       pad_any;
  logic [3:0] pad_channel;
  logic       pad_last;
  logic       pad_enable;

  always_comb begin
    pad_any     = 1'b0;
    pad_channel = 4'd0;
    pad_last    = 1'b0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (beat_count[c] != 6'd0) begin
        pad_any     = 1'b1;
        pad_channel = 4'(c);
        pad_last    = beat_count[c] == LAST_BEAT;
      end
    end
  end

  assign pad_enable = padding && pad_any && output_free;

  always_ff @(posedge ts_clk) begin
    if (!ts_reset_n) begin
      ts_down <= 1'b1;
    end else if (ts_down_echo) begin
      ts_down <= 1'b0;
    end
  end

  always_ff @(posedge ts_clk) begin
    if (!ts_reset_n || read_flush) begin
      read_binary <= 5'd0;
      read_gray   <= 5'd0;
    end else if (read_enable) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // A core reset pads every open packet once the beat on the port has gone.
  always_ff @(posedge ts_clk) begin
    if (!ts_reset_n) begin
      core_down_before <= 1'b1;
      padding          <= 1'b0;
    end else begin
      core_down_before <= core_down_at_ts;
      if (core_down_at_ts && !core_down_before) begin
        padding <= 1'b1;
      end else if (!pad_any) begin
        padding <= 1'b0;
      end
    end
  end

  always_ff @(posedge ts_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!ts_reset_n) begin
        beat_count[c] <= 6'd0;
      end else if (pad_enable) begin
        if (pad_channel == 4'(c)) begin
          beat_count[c] <= pad_last ? 6'd0 : beat_count[c] + 6'd1;
        end
      end else if (read_enable && head_channel == 4'(c)) begin
        beat_count[c] <= head_last ? 6'd0 : beat_count[c] + 6'd1;
      end
    end
  end

  // PORT
  always_ff @(posedge ts_clk) begin
    if (!ts_reset_n) begin
      ts_tvalid <= 1'b0;
    end else if (output_free) begin
      ts_tvalid <= read_enable || pad_enable;
    end
  end

  always_ff @(posedge ts_clk) begin
    if (!ts_reset_n) begin
      ts_tid   <= '0;
      ts_tlast <= 1'b0;
      ts_tuser <= 1'b0;
    end else if (pad_enable) begin
      ts_tid   <= pad_channel;
      ts_tlast <= pad_last;
      ts_tuser <= pad_last;
    end else if (read_enable) begin
      ts_tid   <= head_channel;
      ts_tlast <= head_last;
      ts_tuser <= head[0];
    end
  end

  always_ff @(posedge ts_clk) begin
    if (pad_enable) begin
      ts_tdata <= 32'd0;
    end else if (read_enable) begin
      ts_tdata <= head[37:6];
    end
  end

endmodule
