// Core-side registers, counters, configuration levels and the bank access port.
module qfe_core_regs #(
  parameter int CHANNELS = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // link and crossings from the AHB slave
  input  logic                     link_up,
  output logic                     link_ack,
  input  logic                     config_request,
  output logic                     config_ack,
  input  logic                     config_plan,
  input  logic [23:0]              config_loop,
  input  logic [CHANNELS-1:0]      config_enable,
  input  logic [CHANNELS*5-1:0]    config_bin,
  input  logic [CHANNELS*2-1:0]    config_annex,
  input  logic [CHANNELS-1:0]      config_qam256,
  input  logic [CHANNELS*24-1:0]   config_rate,
  input  logic [CHANNELS-1:0]      config_restart,
  input  logic                     access_request,
  output logic                     access_ack,
  input  logic                     access_write,
  input  logic [9:0]               access_address,
  input  logic [31:0]              access_write_data,
  input  logic [3:0]               access_bank,
  input  logic [10:0]              access_word,
  input  logic [6:0]               access_high,
  output logic [38:0]              access_read_data,

  // configuration levels and restarts
  output logic [CHANNELS-1:0]      chan_enable,
  output logic [CHANNELS*5-1:0]    chan_bin,
  output logic [CHANNELS*2-1:0]    chan_annex,
  output logic [CHANNELS-1:0]      chan_qam256,
  output logic [CHANNELS*24-1:0]   chan_rate,
  output logic [3:0]               carrier_kp_shift,
  output logic [3:0]               carrier_ki_shift,
  output logic [3:0]               timing_kp_shift,
  output logic [3:0]               timing_ki_shift,
  output logic [3:0]               lms_shift,
  output logic [3:0]               agc_shift,
  output logic [CHANNELS-1:0]      restart,
  output logic                     plan_restart,

  // status and events
  input  logic                     plan_b_active,
  input  logic                     switching,
  input  logic [CHANNELS-1:0]      lock,
  input  logic [CHANNELS-1:0]      sync_locked,
  input  logic [31:0]              busy_cycles,
  input  logic [31:0]              samples_taken,
  input  logic                     drop,
  input  logic                     packet_done,
  input  logic [3:0]               packet_channel,
  input  logic                     packet_errored,
  input  logic                     corrected_valid,
  input  logic [3:0]               corrected_channel,
  input  logic [3:0]               corrected_count,

  // deinterleaver maintenance port
  output logic                     bank_request,
  output logic                     bank_write,
  output logic [3:0]               bank_select,
  output logic [10:0]              bank_word,
  output logic [38:0]              bank_write_data,
  input  logic                     bank_done,
  input  logic [38:0]              bank_read_data
);

  localparam logic [9:0] WORD_STATUS     = 10'h040;
  localparam logic [9:0] WORD_LOCK       = 10'h041;
  localparam logic [9:0] WORD_SYNC       = 10'h042;
  localparam logic [9:0] WORD_DROPS      = 10'h043;
  localparam logic [9:0] WORD_EQ_BUSY    = 10'h044;
  localparam logic [9:0] WORD_EQ_SAMPLES = 10'h045;
  localparam logic [9:0] WORD_SNAP       = 10'h046;
  localparam logic [9:0] WORD_BANK_DATA  = 10'h201;

  // SYNCHRONIZERS
  logic link_seen;
  logic config_seen;
  logic request_seen;

  qfe_sync2 u_link (
    .clk      (clk),
    .data_in  (link_up),
    .data_out (link_seen)
  );

  qfe_sync2 u_config (
    .clk      (clk),
    .data_in  (config_request),
    .data_out (config_seen)
  );

  qfe_sync2 u_request (
    .clk      (clk),
    .data_in  (access_request),
    .data_out (request_seen)
  );

  // LINK
  // After a core reset the link is acknowledged only once it has been seen down,
  // because a request raised before the reset can still sit in the synchronizer.
  logic armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed    <= 1'b0;
      link_ack <= 1'b0;
    end else if (!link_seen) begin
      armed    <= 1'b1;
      link_ack <= 1'b0;
    end else if (armed) begin
      link_ack <= 1'b1;
    end
  end

  // CONFIGURATION
  logic plan_q;
  logic plan_change;
  logic config_arrival;

  assign config_arrival = link_ack && (config_seen != config_ack);
  assign plan_change    = config_arrival && (config_plan != plan_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_ack       <= 1'b0;
      plan_q           <= 1'b0;
      chan_enable      <= '0;
      chan_bin         <= '0;
      chan_annex       <= '0;
      chan_qam256      <= '0;
      chan_rate        <= '0;
      carrier_kp_shift <= 4'd4;
      carrier_ki_shift <= 4'd10;
      timing_kp_shift  <= 4'd6;
      timing_ki_shift  <= 4'd13;
      lms_shift        <= 4'd11;
      agc_shift        <= 4'd8;
      restart          <= '0;
      plan_restart     <= 1'b0;
    end else begin
      restart      <= '0;
      plan_restart <= 1'b0;
      if (!link_ack) begin
        config_ack <= 1'b0;
      end else if (config_arrival) begin
        config_ack       <= config_seen;
        plan_q           <= config_plan;
        chan_enable      <= config_enable;
        chan_bin         <= config_bin;
        chan_annex       <= config_annex;
        chan_qam256      <= config_qam256;
        chan_rate        <= config_rate;
        carrier_kp_shift <= config_loop[3:0];
        carrier_ki_shift <= config_loop[7:4];
        timing_kp_shift  <= config_loop[11:8];
        timing_ki_shift  <= config_loop[15:12];
        lms_shift        <= config_loop[19:16];
        agc_shift        <= config_loop[23:20];
        restart          <= config_restart | {CHANNELS{plan_change}};
        plan_restart     <= plan_change;
      end
    end
  end

  // ACCESS DECODE
  logic access_take;
  logic bank_busy;
  logic bank_live;
  logic write_take;
  logic bank_access;

  assign access_take = link_ack && request_seen && !access_ack && !bank_busy;
  assign write_take  = access_take && access_write;
  assign bank_access = access_address == WORD_BANK_DATA;

  // COUNTERS
  logic [31:0] drops;
  logic [31:0] eq_busy;
  logic [31:0] eq_samples;
  logic [31:0] packets   [CHANNELS];
  logic [31:0] errored   [CHANNELS];
  logic [31:0] corrected [CHANNELS];

  function automatic logic [31:0] saturate(input logic [31:0] value, input logic [3:0] step);
    logic [32:0] sum;
    sum = {1'b0, value} + {29'd0, step};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  // The clear acts on the old value and the same cycle's increment lands on top.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drops      <= 32'd0;
      eq_busy    <= 32'd0;
      eq_samples <= 32'd0;
      for (int c = 0; c < CHANNELS; c++) begin
        packets[c]   <= 32'd0;
        errored[c]   <= 32'd0;
        corrected[c] <= 32'd0;
      end
    end else begin
      drops <= saturate((write_take && access_address == WORD_DROPS) ? 32'd0 : drops, {3'd0, drop});
      if (write_take && access_address == WORD_SNAP) begin
        eq_busy    <= busy_cycles;
        eq_samples <= samples_taken;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        packets[c] <= saturate((write_take && access_address == 10'(128 + 4 * c)) ? 32'd0 : packets[c],
                               {3'd0, packet_done && packet_channel == 4'(c)});
        errored[c] <= saturate((write_take && access_address == 10'(129 + 4 * c)) ? 32'd0 : errored[c],
                               {3'd0, packet_done && packet_errored && packet_channel == 4'(c)});
        corrected[c] <= saturate((write_take && access_address == 10'(130 + 4 * c)) ? 32'd0 : corrected[c],
                                 (corrected_valid && corrected_channel == 4'(c)) ? corrected_count : 4'd0);
      end
    end
  end

  // READ MUX
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (access_address)
      WORD_STATUS:     read_value[1:0] = {switching, plan_b_active};
      WORD_LOCK:       read_value[CHANNELS-1:0] = lock;
      WORD_SYNC:       read_value[CHANNELS-1:0] = sync_locked;
      WORD_DROPS:      read_value = drops;
      WORD_EQ_BUSY:    read_value = eq_busy;
      WORD_EQ_SAMPLES: read_value = eq_samples;
      default:         read_value = 32'd0;
    endcase
    for (int c = 0; c < CHANNELS; c++) begin
      if (access_address == 10'(128 + 4 * c)) begin
        read_value = packets[c];
      end
      if (access_address == 10'(129 + 4 * c)) begin
        read_value = errored[c];
      end
      if (access_address == 10'(130 + 4 * c)) begin
        read_value = corrected[c];
      end
    end
  end

  // ACCESS HANDSHAKE
  // A bank answer that arrives after the link dropped is swallowed, so it can
  // never complete a later request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      // Read data keeps its value, because hclk can still see the acknowledge that this reset clears.
      access_ack       <= 1'b0;
      bank_busy        <= 1'b0;
      bank_live        <= 1'b0;
      bank_request     <= 1'b0;
    end else begin
      bank_request <= 1'b0;
      if (bank_busy && bank_done) begin
        bank_busy <= 1'b0;
        bank_live <= 1'b0;
        if (bank_live && link_ack) begin
          access_read_data <= bank_read_data;
          access_ack       <= 1'b1;
        end
      end else if (access_take) begin
        if (bank_access) begin
          bank_request <= 1'b1;
          bank_busy    <= 1'b1;
          bank_live    <= 1'b1;
        end else begin
          access_read_data <= {7'd0, read_value};
          access_ack       <= 1'b1;
        end
      end
      if (!link_ack) begin
        access_ack <= 1'b0;
        bank_live  <= 1'b0;
      end else if (!request_seen) begin
        access_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_take && bank_access) begin
      bank_write      <= access_write;
      bank_select     <= access_bank;
      bank_word       <= access_word;
      bank_write_data <= {access_high, access_write_data};
    end
  end

endmodule
