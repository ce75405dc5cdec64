// AHB-Lite register slave with the configuration and access crossings to ck_core.
module qfe_ahb_slave #(
  parameter int CHANNELS = 8
) (
  input  logic                     hclk,
  input  logic                     ahb_hresetn,
  input  logic                     ahb_hsel,
  input  logic [11:0]              ahb_haddr,
  input  logic [1:0]               ahb_htrans,
  input  logic                     ahb_hwrite,
  input  logic [2:0]               ahb_hsize,
  input  logic [31:0]              ahb_hwdata,
  input  logic                     ahb_hready,
  output logic                     ahb_hreadyout,
  output logic [31:0]              ahb_hrdata,
  output logic                     ahb_hresp,

  input  logic                     core_rst_n_sync,   // ck_core domain
  output logic                     ctrl_plan,

  // link to the core side
  output logic                     link_up,
  input  logic                     link_ack,

  // configuration crossing
  output logic                     config_request,
  input  logic                     config_ack,
  output logic                     config_plan,
  output logic [23:0]              config_loop,
  output logic [CHANNELS-1:0]      config_enable,
  output logic [CHANNELS*5-1:0]    config_bin,
  output logic [CHANNELS*2-1:0]    config_annex,
  output logic [CHANNELS-1:0]      config_qam256,
  output logic [CHANNELS*24-1:0]   config_rate,
  output logic [CHANNELS-1:0]      config_restart,

  // core-side register access
  output logic                     access_request,
  input  logic                     access_ack,
  output logic                     access_write,
  output logic [9:0]               access_address,
  output logic [31:0]              access_write_data,
  output logic [3:0]               access_bank,
  output logic [10:0]              access_word,
  output logic [6:0]               access_high,
  input  logic [38:0]              access_read_data
);

  localparam logic [3:0] BANKS = 4'(CHANNELS - 1);
  localparam logic [3:0] SLOT  = (CHANNELS <= 8) ? 4'd9 : ((CHANNELS == 9) ? 4'd8 : 4'd7);

  localparam logic [9:0] WORD_INFO      = 10'h000;
  localparam logic [9:0] WORD_CTRL      = 10'h001;
  localparam logic [9:0] WORD_LOOP      = 10'h002;
  localparam logic [9:0] WORD_BANK_ADDR = 10'h200;
  localparam logic [9:0] WORD_BANK_DATA = 10'h201;
  localparam logic [9:0] WORD_BANK_HIGH = 10'h202;

  localparam logic [23:0] LOOP_RESET = 24'h8BD6A4;

  // REGISTERS
  logic                  plan_q;
  logic [23:0]           loop_q;
  logic [CHANNELS-1:0]   enable_q;
  logic [4:0]            bin_q     [CHANNELS];
  logic [1:0]            annex_q   [CHANNELS];
  logic [CHANNELS-1:0]   qam256_q;
  logic [23:0]           rate_q    [CHANNELS];
  logic [3:0]            bank_q;
  logic [10:0]           word_q;
  logic [6:0]            high_q;

  // DATA PHASE STATE
  logic                  local_write;
  logic [9:0]            local_address;
  logic                  core_wait;
  logic                  core_write;
  logic [9:0]            core_address;
  logic                  error_first;
  logic                  ready_q;
  logic                  resp_q;
  logic [31:0]           rdata_q;

  // CROSSING STATE
  logic                  core_reset_seen;
  logic                  core_running;
  logic                  link_ack_seen;
  logic                  link_ready;
  logic                  access_ack_seen;
  logic                  access_start;
  logic                  config_ack_seen;
  logic                  config_dirty;
  logic [CHANNELS-1:0]   restart_pending;

  assign ahb_hreadyout = ready_q;
  assign ahb_hresp     = resp_q;
  assign ahb_hrdata    = rdata_q;
  assign ctrl_plan     = plan_q;

  // SYNCHRONIZERS
  qfe_sync2 u_core_running (
    .clk      (hclk),
    .data_in  (core_rst_n_sync),
    .data_out (core_running)
  );

  qfe_sync2 u_link_ack (
    .clk      (hclk),
    .data_in  (link_ack),
    .data_out (link_ack_seen)
  );

  qfe_sync2 u_access_ack (
    .clk      (hclk),
    .data_in  (access_ack),
    .data_out (access_ack_seen)
  );

  qfe_sync2 u_config_ack (
    .clk      (hclk),
    .data_in  (config_ack),
    .data_out (config_ack_seen)
  );

  assign core_reset_seen = !core_running;

  // ADDRESS DECODE
  logic              take;
  logic [9:0]        word;
  logic              core_hit;
  logic              status_hit;
  logic              counter_hit;

  assign take = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign word = ahb_haddr[11:2];

  assign status_hit  = (word[9:3] == 7'h08) && (word[2:0] != 3'd7);
  assign counter_hit = (word[9:6] == 4'h2) && (word[5:2] < 4'(CHANNELS)) && (word[1:0] != 2'd3);
  assign core_hit    = status_hit || counter_hit || (word == WORD_BANK_DATA);

  // NEXT REGISTER VALUES
  // Reads are taken from the values after this cycle's write, so a read right
  // behind a write to the same register returns the new value.
  logic                  plan_next;
  logic [23:0]           loop_next;
  logic [CHANNELS-1:0]   enable_next;
  logic [4:0]            bin_next    [CHANNELS];
  logic [1:0]            annex_next  [CHANNELS];
  logic [CHANNELS-1:0]   qam256_next;
  logic [23:0]           rate_next   [CHANNELS];
  logic [3:0]            bank_next;
  logic [10:0]           word_next;
  logic [6:0]            high_next;
  logic                  core_done;
  logic [CHANNELS-1:0]   channel_write;
  logic                  config_write;

  assign core_done = core_wait && access_request && access_ack_seen && !core_reset_seen;

  always_comb begin
    plan_next     = plan_q;
    loop_next     = loop_q;
    enable_next   = enable_q;
    qam256_next   = qam256_q;
    bank_next     = bank_q;
    word_next     = word_q;
    high_next     = high_q;
    channel_write = '0;
    config_write  = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      bin_next[c]   = bin_q[c];
      annex_next[c] = annex_q[c];
      rate_next[c]  = rate_q[c];
    end

    if (local_write) begin
      if (local_address == WORD_CTRL) begin
        plan_next    = ahb_hwdata[0];
        config_write = 1'b1;
      end
      if (local_address == WORD_LOOP) begin
        loop_next    = ahb_hwdata[23:0];
        config_write = 1'b1;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (local_address == 10'(16 + 2 * c)) begin
          bin_next[c]      = ahb_hwdata[4:0];
          enable_next[c]   = ahb_hwdata[8];
          annex_next[c]    = ahb_hwdata[10:9];
          qam256_next[c]   = ahb_hwdata[12];
          channel_write[c] = 1'b1;
          config_write     = 1'b1;
        end
        if (local_address == 10'(17 + 2 * c)) begin
          rate_next[c] = ahb_hwdata[23:0];
          config_write = 1'b1;
        end
      end
      if (local_address == WORD_BANK_ADDR) begin
        word_next = ahb_hwdata[10:0];
        bank_next = ahb_hwdata[19:16];
      end
      if (local_address == WORD_BANK_HIGH) begin
        high_next = ahb_hwdata[6:0];
      end
    end

    if (core_done && !access_write && (access_address == WORD_BANK_DATA)) begin
      high_next = access_read_data[38:32];
    end
  end

  // LOCAL READ MUX
  logic [31:0] local_read;

  always_comb begin
    local_read = 32'd0;
    if (word == WORD_INFO) begin
      local_read[11:0] = {SLOT, BANKS, 4'(CHANNELS)};
    end
    if (word == WORD_CTRL) begin
      local_read[0] = plan_next;
    end
    if (word == WORD_LOOP) begin
      local_read[23:0] = loop_next;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (word == 10'(16 + 2 * c)) begin
        local_read[12:0] = {qam256_next[c], 1'b0, annex_next[c], enable_next[c], 3'd0, bin_next[c]};
      end
      if (word == 10'(17 + 2 * c)) begin
        local_read[23:0] = rate_next[c];
      end
    end
    if (word == WORD_BANK_ADDR) begin
      local_read[19:0] = {bank_next, 5'd0, word_next};
    end
    if (word == WORD_BANK_HIGH) begin
      local_read[6:0] = high_next;
    end
  end

  // REGISTER UPDATE
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      plan_q   <= 1'b0;
      loop_q   <= LOOP_RESET;
      enable_q <= '0;
      qam256_q <= '0;
      bank_q   <= 4'd0;
      word_q   <= 11'd0;
      high_q   <= 7'd0;
      for (int c = 0; c < CHANNELS; c++) begin
        bin_q[c]   <= 5'd0;
        annex_q[c] <= 2'd0;
        rate_q[c]  <= 24'd0;
      end
    end else begin
      plan_q   <= plan_next;
      loop_q   <= loop_next;
      enable_q <= enable_next;
      qam256_q <= qam256_next;
      bank_q   <= bank_next;
      word_q   <= word_next;
      high_q   <= high_next;
      for (int c = 0; c < CHANNELS; c++) begin
        bin_q[c]   <= bin_next[c];
        annex_q[c] <= annex_next[c];
        rate_q[c]  <= rate_next[c];
      end
    end
  end

  // BUS PROTOCOL
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      local_write    <= 1'b0;
      local_address  <= 10'd0;
      core_wait      <= 1'b0;
      error_first    <= 1'b0;
      ready_q        <= 1'b1;
      resp_q         <= 1'b0;
      rdata_q        <= 32'd0;
      access_request <= 1'b0;
    end else begin
      local_write <= 1'b0;
      if (error_first) begin
        error_first <= 1'b0;
        ready_q     <= 1'b1;
        resp_q      <= 1'b1;
      end else if (core_wait) begin
        if (core_reset_seen) begin
          core_wait      <= 1'b0;
          access_request <= 1'b0;
          error_first    <= 1'b1;
          ready_q        <= 1'b0;
          resp_q         <= 1'b1;
        end else if (core_done) begin
          core_wait      <= 1'b0;
          access_request <= 1'b0;
          ready_q        <= 1'b1;
          rdata_q        <= access_read_data[31:0];
        end else if (access_start) begin
          access_request <= 1'b1;
        end
      end else begin
        ready_q <= 1'b1;
        resp_q  <= 1'b0;
        if (take) begin
          if ((ahb_hsize != 3'd2) || (core_hit && core_reset_seen)) begin
            error_first <= 1'b1;
            ready_q     <= 1'b0;
            resp_q      <= 1'b1;
          end else if (core_hit) begin
            core_wait      <= 1'b1;
            ready_q        <= 1'b0;
            core_write     <= ahb_hwrite;
            core_address   <= word;
          end else begin
            local_write   <= ahb_hwrite;
            local_address <= word;
            rdata_q       <= local_read;
          end
        end
      end
    end
  end

  // ACCESS FIELDS
  // The fields are loaded only in the edge that raises access_request and keep their values through an
  // AHB reset. That reset drops the request without an acknowledge, and the core can still take the
  // access for 941 ps and three of its cycles afterwards, which the link handshake outlasts.
  assign access_start = ahb_hresetn && core_wait && !access_request && link_ready && !access_ack_seen &&
                        !core_reset_seen;

  always_ff @(posedge hclk) begin
    if (access_start) begin
      access_write      <= core_write;
      access_address    <= core_address;
      access_write_data <= ahb_hwdata;
      access_bank       <= bank_q;
      access_word       <= word_q;
      access_high       <= high_q;
    end
  end

  // LINK
  // The link drops on either reset and comes back only after the core side has
  // answered the drop, so no stale request or transfer crosses a reset.
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn || core_reset_seen) begin
      link_up <= 1'b0;
    end else if (!link_up && !link_ack_seen) begin
      link_up <= 1'b1;
    end
  end

  assign link_ready = link_up && link_ack_seen;

  // CONFIGURATION TRANSFER
  logic config_idle;

  assign config_idle = config_request == config_ack_seen;

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn || !link_ready) begin
      config_request  <= 1'b0;
      config_dirty    <= 1'b1;
      restart_pending <= '1;
    end else if (config_idle && config_dirty) begin
      config_request  <= !config_request;
      config_dirty    <= config_write;
      restart_pending <= channel_write;
    end else begin
      config_dirty    <= config_dirty || config_write;
      restart_pending <= restart_pending | channel_write;
    end
  end

  always_ff @(posedge hclk) begin
    if (link_ready && config_idle && config_dirty) begin
      config_plan    <= plan_q;
      config_loop    <= loop_q;
      config_enable  <= enable_q;
      config_qam256  <= qam256_q;
      config_restart <= restart_pending;
      for (int c = 0; c < CHANNELS; c++) begin
        config_bin[c*5 +: 5]    <= bin_q[c];
        config_annex[c*2 +: 2]  <= annex_q[c];
        config_rate[c*24 +: 24] <= rate_q[c];
      end
    end
  end

endmodule
