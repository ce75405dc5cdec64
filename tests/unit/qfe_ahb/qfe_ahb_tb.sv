`timescale 1ps / 1ps

module qfe_ahb_tb;

  localparam int CHANNELS = 8;
  localparam int HCLK_PERIOD = 4000;

  // CLOCKS AND RESETS
  logic hclk = 1'b0;
  logic core_clock = 1'b0;
  logic clk;
  logic core_gate = 1'b1;
  logic core_stop = 1'b0;
  logic core_rst_n = 1'b0;
  logic rst_n;
  logic ahb_hresetn = 1'b0;
  int   core_period = 940;  // plan A, 1255 for plan B

  always #(HCLK_PERIOD / 2) hclk = !hclk;

  always begin
    #(core_period / 2) core_clock = 1'b1;
    #(core_period - core_period / 2) core_clock = 1'b0;
  end

  // The bench stops ck_core during a core reset and on request, as the mux does.
  always @(negedge core_clock) begin
    core_gate <= core_rst_n && !core_stop;
  end
  assign clk = core_clock && core_gate;

  qfe_reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (core_rst_n),
    .release_ok  (1'b1),
    .reset_out_n (rst_n)
  );

  // AHB
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  // CROSSING
  logic                   ctrl_plan;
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

  // CORE SIDE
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
  logic                   plan_b_active = 1'b0;
  logic                   switching = 1'b0;
  logic [CHANNELS-1:0]    lock = '0;
  logic [CHANNELS-1:0]    sync_locked = '0;
  logic [31:0]            busy_cycles = '0;
  logic [31:0]            samples_taken = '0;
  logic                   drop;
  logic                   packet_done;
  logic [3:0]             packet_channel;
  logic                   drop_stimulus = 1'b0;
  logic                   packet_stimulus = 1'b0;
  logic [3:0]             channel_stimulus = '0;
  logic                   drop_collide = 1'b0;
  logic                   packet_collide = 1'b0;
  logic                   packet_errored = 1'b0;
  logic                   corrected_valid = 1'b0;
  logic [3:0]             corrected_channel = '0;
  logic [3:0]             corrected_count = '0;
  logic                   bank_request;
  logic                   bank_write;
  logic [3:0]             bank_select;
  logic [10:0]            bank_word;
  logic [38:0]            bank_write_data;
  logic                   bank_done = 1'b0;
  logic [38:0]            bank_read_data = '0;

  qfe_ahb_slave #(.CHANNELS(CHANNELS)) u_slave (
    .hclk              (hclk),
    .ahb_hresetn       (ahb_hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hreadyout),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .core_rst_n_sync   (rst_n),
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

  qfe_core_regs #(.CHANNELS(CHANNELS)) u_regs (
    .clk               (clk),
    .rst_n             (rst_n),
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

  // CHECKING
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, message);
    end
  endtask

  // BANK MODEL
  logic [38:0] bank_memory [logic [14:0]];
  int bank_delay = 6;
  int bank_requests = 0;
  logic [38:0] last_bank_write;
  logic [14:0] last_bank_address;

  initial begin
    forever begin
      @(posedge clk);
      if (rst_n && bank_request) begin
        logic        writing;
        logic [14:0] where;
        logic [38:0] value;
        bit          aborted;
        int          delay;
        delay = bank_delay;
        writing = bank_write;
        where = {bank_select, bank_word};
        value = bank_write_data;
        bank_requests++;
        aborted = 1'b0;
        for (int wait_cycle = 0; wait_cycle < delay; wait_cycle++) begin
          @(posedge clk);
          if (!rst_n) begin
            aborted = 1'b1;
            break;
          end
        end
        if (!aborted) begin
          if (writing) begin
            bank_memory[where] = value;
            last_bank_write = value;
            last_bank_address = where;
          end
          bank_read_data <= bank_memory.exists(where) ? bank_memory[where] : 39'h0;
          bank_done <= 1'b1;
          @(posedge clk);
          bank_done <= 1'b0;
          bank_read_data <= 'x;
        end
      end
    end
  end

  // RESTART MONITOR
  int restart_count [CHANNELS];
  int plan_restart_count = 0;

  task automatic clear_restarts();
    for (int c = 0; c < CHANNELS; c++) begin
      restart_count[c] = 0;
    end
    plan_restart_count = 0;
  endtask

  always @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (restart[c] === 1'b1) begin
        restart_count[c]++;
      end
    end
    if (plan_restart === 1'b1) begin
      plan_restart_count++;
      if (restart !== '1) begin
        failed++;
        $display("FAIL at %0t: plan_restart without every restart bit", $time);
      end
    end
  end

  // BUS MASTER
  int longest_wait = 0;
  int last_wait = 0;

  task automatic transfer(input logic [11:0] address, input bit write, input logic [31:0] data,
                          input logic [2:0] size, output logic [31:0] read_data, output bit error);
    int wait_cycles;
    bit error_first;
    #100;
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'd2;
    ahb_hwrite = write;
    ahb_hsize  = size;
    @(posedge hclk);
    #100;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwdata = data;
    wait_cycles = 0;
    error_first = 1'b0;
    forever begin
      @(posedge hclk);
      if (ahb_hreadyout === 1'b1) begin
        break;
      end
      error_first = ahb_hresp;
      wait_cycles++;
      if (wait_cycles > 200) begin
        break;
      end
    end
    check(wait_cycles <= 200, $sformatf("access 0x%03h ends", address));
    error = ahb_hresp;
    read_data = ahb_hrdata;
    last_wait = wait_cycles;
    if (error) begin
      check(error_first, $sformatf("ERROR at 0x%03h takes two cycles", address));
    end else if (wait_cycles > longest_wait) begin
      longest_wait = wait_cycles;
    end
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    transfer(address, 1'b1, data, 3'd2, unused, error);
    check(!error, $sformatf("write 0x%03h answers OKAY", address));
  endtask

  task automatic read_word(input logic [11:0] address, output logic [31:0] data);
    bit error;
    transfer(address, 1'b0, 32'd0, 3'd2, data, error);
    check(!error, $sformatf("read 0x%03h answers OKAY", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_word(address, data);
    check(data === expected, $sformatf("read 0x%03h = 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  task automatic expect_error(input logic [11:0] address, input bit write);
    logic [31:0] data;
    bit error;
    transfer(address, write, 32'hFFFF_FFFF, 3'd2, data, error);
    check(error && last_wait == 1, $sformatf("access 0x%03h answers ERROR at once", address));
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  // Waits long enough for any configuration transfer to land on the core side.
  task automatic settle();
    hclk_cycles(40);
  endtask

  // EXPECTED CONFIGURATION
  logic [12:0] model_cfg  [CHANNELS];
  logic [23:0] model_rate [CHANNELS];
  logic [23:0] model_loop;
  logic        model_plan;

  task automatic model_reset();
    for (int c = 0; c < CHANNELS; c++) begin
      model_cfg[c] = '0;
      model_rate[c] = '0;
    end
    model_loop = 24'h8BD6A4;
    model_plan = 1'b0;
  endtask

  task automatic check_core_config(input string where);
    bit match;
    match = (carrier_kp_shift == model_loop[3:0]) && (carrier_ki_shift == model_loop[7:4]) &&
            (timing_kp_shift == model_loop[11:8]) && (timing_ki_shift == model_loop[15:12]) &&
            (lms_shift == model_loop[19:16]) && (agc_shift == model_loop[23:20]);
    check(match, {where, ": loop shifts on the core side"});
    for (int c = 0; c < CHANNELS; c++) begin
      match = (chan_bin[c*5 +: 5] == model_cfg[c][4:0]) && (chan_enable[c] == model_cfg[c][8]) &&
              (chan_annex[c*2 +: 2] == model_cfg[c][10:9]) && (chan_qam256[c] == model_cfg[c][12]) &&
              (chan_rate[c*24 +: 24] == model_rate[c]);
      check(match, $sformatf("%s: channel %0d configuration on the core side", where, c));
    end
    check(u_regs.plan_q == model_plan, {where, ": plan on the core side"});
  endtask

  task automatic check_restarts(input logic [CHANNELS-1:0] expected, input int plan_expected, input string where);
    for (int c = 0; c < CHANNELS; c++) begin
      check(restart_count[c] == int'(expected[c]),
            $sformatf("%s: channel %0d restarted %0d times, expected %0d", where, c, restart_count[c], expected[c]));
    end
    check(plan_restart_count == plan_expected,
          $sformatf("%s: %0d plan restarts, expected %0d", where, plan_restart_count, plan_expected));
  endtask

  function automatic logic [11:0] counter_address(input int channel, input int offset);
    return 12'(12'h200 + 16 * channel + 4 * offset);
  endfunction

  // EVENT DRIVERS
  task automatic pulse_events(input int drops, input int channel, input int packets, input int errored,
                              input int corrections);
    for (int index = 0; index < drops; index++) begin
      @(negedge clk);
      drop_stimulus = 1'b1;
      @(negedge clk);
      drop_stimulus = 1'b0;
    end
    for (int index = 0; index < packets; index++) begin
      @(negedge clk);
      packet_stimulus = 1'b1;
      channel_stimulus = 4'(channel);
      packet_errored = index < errored;
      @(negedge clk);
      packet_stimulus = 1'b0;
      packet_errored = 1'b0;
    end
    for (int index = 0; index < corrections; index++) begin
      @(negedge clk);
      corrected_valid = 1'b1;
      corrected_channel = 4'(channel);
      corrected_count = 4'(index % 16);
      @(negedge clk);
      corrected_valid = 1'b0;
    end
  endtask

  // The event is raised in exactly the cycle in which the core side takes the clearing write.
  bit collide_drop = 1'b0;
  bit collide_packet = 1'b0;
  int collide_channel = 0;

  assign drop           = drop_stimulus || drop_collide;
  assign packet_done    = packet_stimulus || packet_collide;
  assign packet_channel = packet_collide ? 4'(collide_channel) : channel_stimulus;

  always @(negedge clk) begin
    drop_collide <= 1'b0;
    packet_collide <= 1'b0;
    if (u_regs.access_take && u_regs.access_write) begin
      if (collide_drop && u_regs.access_address == 10'h043) begin
        drop_collide <= 1'b1;
        collide_drop = 1'b0;
      end
      if (collide_packet && u_regs.access_address == 10'(128 + 4 * collide_channel)) begin
        packet_collide <= 1'b1;
        collide_packet = 1'b0;
      end
    end
  end

  // CROSSING HOLD
  // While either stage of the core's request synchronizer still holds the request, the address, write
  // bit and write data sent with it must stand still, because the core samples them without a
  // synchronizer. An access that the core takes must be the one that was sent.
  logic        sent_write;
  logic [9:0]  sent_address;
  logic [31:0] sent_data;
  int crossing_changes = 0;
  int wrong_takes = 0;

  always @(posedge access_request) begin
    #1;
    sent_write = access_write;
    sent_address = access_address;
    sent_data = access_write_data;
  end

  always @(posedge clk) begin
    if (rst_n && u_regs.link_ack && (u_regs.u_request.stage1 || u_regs.request_seen)) begin
      if (access_write !== sent_write || access_address !== sent_address ||
          (sent_write && access_write_data !== sent_data)) begin
        crossing_changes++;
        if (crossing_changes <= 4) begin
          $display("FAIL at %0t: access fields %b %03h while the core sees the request for %b %03h", $time,
                   access_write, access_address, sent_write, sent_address);
        end
      end
      if (u_regs.access_take && (access_write !== sent_write || access_address !== sent_address)) begin
        wrong_takes++;
        $display("FAIL at %0t: core takes %s of word %03h, sent %s of word %03h", $time,
                 access_write ? "a write" : "a read", access_address, sent_write ? "a write" : "a read",
                 sent_address);
      end
    end
  end

  // CROSSING BOUND
  // The fall of access_request can reach the core 941 ps late, and the core can take the request for
  // three of its cycles after that (plan B's period, the longer one). An access field may change only
  // in the edge that raises the request, and never inside that bound after the last fall.
  localparam int CROSSING_BOUND = 941 + 3 * 1255;

  time request_fall;
  time request_rise;
  bit  request_fell = 1'b0;
  int  bound_changes = 0;

  always @(negedge access_request) begin
    request_fall = $time;
    request_fell = 1'b1;
  end

  always @(posedge access_request) begin
    request_rise = $time;
  end

  always @(access_write, access_address, access_write_data, access_bank, access_word, access_high) begin
    time changed;
    changed = $time;
    #1;
    if ((access_request === 1'b1 && request_rise != changed) ||
        (request_fell && changed - request_fall < CROSSING_BOUND)) begin
      bound_changes++;
      if (bound_changes <= 4) begin
        $display("FAIL at %0t: access fields change to %s of word %03h %0t ps after access_request fell, request %b",
                 changed, access_write ? "a write" : "a read", access_address, changed - request_fall,
                 access_request);
      end
    end
  end

  logic [11:0] address_list [] = '{12'h00C, 12'h03C, 12'h0C0, 12'h0FC, 12'h11C, 12'h1F0, 12'h20C,
                                   12'h280, 12'h7FC, 12'h80C, 12'hFFC};

  // SEQUENCE
  initial begin
    logic [31:0] data;
    logic [31:0] value;
    logic [11:0] address;
    bit error;

    fork
      begin
        #(400_000_000);
        $display("watchdog expired");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    clear_restarts();
    model_reset();
    hclk_cycles(4);
    core_rst_n = 1'b1;
    hclk_cycles(2);
    @(negedge hclk);
    ahb_hresetn = 1'b1;
    settle();

    // RESET VALUES
    expect_read(12'h000, 32'h0000_0978);
    expect_read(12'h004, 32'h0);
    expect_read(12'h008, 32'h008B_D6A4);
    for (int c = 0; c < CHANNELS; c++) begin
      expect_read(12'(12'h040 + 8 * c), 32'h0);
      expect_read(12'(12'h044 + 8 * c), 32'h0);
    end
    expect_read(12'h800, 32'h0);
    expect_read(12'h808, 32'h0);
    check_core_config("after power-up");
    check_restarts('1, 0, "first transfer");

    // UNMAPPED ADDRESSES
    foreach (address_list[index]) begin
      write_word(address_list[index], 32'hFFFF_FFFF);
      expect_read(address_list[index], 32'h0);
    end
    expect_read(12'h000, 32'h0000_0978);

    // LOCAL REGISTERS AND THEIR TRANSFER
    for (int c = 0; c < CHANNELS; c++) begin
      clear_restarts();
      value = $urandom();
      write_word(12'(12'h040 + 8 * c), value);
      model_cfg[c] = value[12:0] & 13'h171F;
      expect_read(12'(12'h040 + 8 * c), {19'd0, model_cfg[c]});
      value = $urandom();
      write_word(12'(12'h044 + 8 * c), value);
      model_rate[c] = value[23:0];
      expect_read(12'(12'h044 + 8 * c), {8'd0, model_rate[c]});
      settle();
      check_core_config($sformatf("channel %0d written", c));
      check_restarts(CHANNELS'(1) << c, 0, $sformatf("channel %0d written", c));
    end

    clear_restarts();
    value = $urandom();
    write_word(12'h008, value);
    model_loop = value[23:0];
    expect_read(12'h008, {8'd0, model_loop});
    settle();
    check_core_config("LOOP written");
    check_restarts('0, 0, "LOOP written");

    // the same value again still restarts the channel
    clear_restarts();
    write_word(12'h048, {19'd0, model_cfg[1]});
    settle();
    check_restarts(8'b0000_0010, 0, "same CH_CFG value");

    // back to back writes land together and each channel restarts
    clear_restarts();
    value = $urandom();
    write_word(12'h050, value);
    model_cfg[2] = value[12:0] & 13'h171F;
    write_word(12'h058, value ^ 32'h0000_1555);
    model_cfg[3] = (value[12:0] ^ 13'h1555) & 13'h171F;
    write_word(12'h050, value ^ 32'h0000_0101);
    model_cfg[2] = (value[12:0] ^ 13'h0101) & 13'h171F;
    settle();
    check_core_config("back to back CH_CFG");
    check(restart_count[2] >= 1 && restart_count[3] >= 1, "back to back CH_CFG: both channels restarted");
    check(restart_count[0] == 0 && restart_count[4] == 0, "back to back CH_CFG: others untouched");

    // read right behind a write
    #100;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'd2;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    ahb_haddr = 12'h808;
    @(posedge hclk);
    #100;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'h0000_005A;
    @(posedge hclk);
    #100;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    @(posedge hclk);
    check(ahb_hrdata == 32'h5A && ahb_hreadyout && !ahb_hresp, "read behind write returns the new value");

    // PLAN CHANGE
    clear_restarts();
    write_word(12'h004, 32'hFFFF_FFFF);
    model_plan = 1'b1;
    expect_read(12'h004, 32'h1);
    check(ctrl_plan == 1'b1, "CTRL.PLAN reaches the clock control");
    settle();
    check_restarts('1, 1, "plan change");
    clear_restarts();
    write_word(12'h004, 32'h1);
    settle();
    check_restarts('0, 0, "plan rewritten unchanged");

    // SIZE ERRORS
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        transfer(12'h004, 1'b1, 32'h0, 3'(size), data, error);
        check(error && last_wait == 1, $sformatf("write of size %0d answers ERROR", size));
        transfer(12'h100, 1'b0, 32'h0, 3'(size), data, error);
        check(error, $sformatf("core read of size %0d answers ERROR", size));
      end
    end
    transfer(12'h10C, 1'b1, 32'h0, 3'd1, data, error);
    expect_read(12'h004, 32'h1);

    // IDLE TRANSFER
    #100;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'd0;
    ahb_haddr = 12'h100;
    @(posedge hclk);
    #100;
    ahb_hsel = 1'b0;
    @(posedge hclk);
    check(ahb_hreadyout && !ahb_hresp, "IDLE gets a zero-wait OKAY");
    check(!access_request, "IDLE starts no core access");

    // STATUS, LOCK, SYNC, SNAPSHOT
    for (int round = 0; round < 4; round++) begin
      plan_b_active = round[0];
      switching = round[1];
      lock = 8'($urandom());
      sync_locked = 8'($urandom());
      expect_read(12'h100, {30'd0, switching, plan_b_active});
      expect_read(12'h104, {24'd0, lock});
      expect_read(12'h108, {24'd0, sync_locked});
    end
    busy_cycles = 32'h1234_5678;
    samples_taken = 32'h0ABC_DEF0;
    write_word(12'h118, 32'h0);
    busy_cycles = 32'h9999_9999;
    samples_taken = 32'h7777_7777;
    expect_read(12'h110, 32'h1234_5678);
    expect_read(12'h114, 32'h0ABC_DEF0);
    expect_read(12'h118, 32'h0);
    expect_read(12'h11C, 32'h0);

    // COUNTERS
    pulse_events(5, 0, 0, 0, 0);
    expect_read(12'h10C, 32'd5);
    for (int c = 0; c < CHANNELS; c++) begin
      pulse_events(0, c, c + 1, c / 2, c + 2);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      int sum;
      sum = 0;
      for (int index = 0; index < c + 2; index++) begin
        sum += index % 16;
      end
      expect_read(counter_address(c, 0), 32'(c + 1));
      expect_read(counter_address(c, 1), 32'(c / 2));
      expect_read(counter_address(c, 2), 32'(sum));
    end
    pulse_events(0, 9, 3, 3, 0);
    expect_read(counter_address(7, 0), 32'd8);
    write_word(counter_address(3, 0), 32'h0);
    expect_read(counter_address(3, 0), 32'd0);
    expect_read(counter_address(3, 1), 32'd1);
    write_word(counter_address(3, 1), 32'h0);
    expect_read(counter_address(3, 1), 32'd0);
    write_word(counter_address(3, 2), 32'h0);
    expect_read(counter_address(3, 2), 32'd0);
    expect_read(counter_address(4, 2), 32'd15);
    write_word(12'h10C, 32'h0);
    expect_read(12'h10C, 32'd0);

    // SATURATION
    u_regs.drops = 32'hFFFF_FFFE;
    pulse_events(3, 0, 0, 0, 0);
    expect_read(12'h10C, 32'hFFFF_FFFF);
    u_regs.packets[5] = 32'hFFFF_FFFE;
    u_regs.errored[5] = 32'hFFFF_FFFF;
    pulse_events(0, 5, 2, 2, 0);
    expect_read(counter_address(5, 0), 32'hFFFF_FFFF);
    expect_read(counter_address(5, 1), 32'hFFFF_FFFF);
    u_regs.corrected[6] = 32'hFFFF_FFF0;
    pulse_events(0, 6, 0, 0, 16);
    expect_read(counter_address(6, 2), 32'hFFFF_FFFF);
    u_regs.corrected[6] = 32'hFFFF_FFF0;
    @(negedge clk);
    corrected_valid = 1'b1;
    corrected_channel = 4'd6;
    corrected_count = 4'd15;
    @(negedge clk);
    corrected_valid = 1'b0;
    expect_read(counter_address(6, 2), 32'hFFFF_FFFF);
    u_regs.corrected[6] = 32'hFFFF_FFF0;
    @(negedge clk);
    corrected_valid = 1'b1;
    corrected_count = 4'd14;
    @(negedge clk);
    corrected_valid = 1'b0;
    expect_read(counter_address(6, 2), 32'hFFFF_FFFE);

    // CLEAR AGAINST INCREMENT
    pulse_events(4, 0, 0, 0, 0);
    collide_drop = 1'b1;
    write_word(12'h10C, 32'h0);
    check(!collide_drop, "drop raised in the clearing cycle");
    expect_read(12'h10C, 32'd1);
    pulse_events(0, 2, 3, 0, 0);
    collide_channel = 2;
    collide_packet = 1'b1;
    write_word(counter_address(2, 0), 32'h0);
    check(!collide_packet, "packet raised in the clearing cycle");
    expect_read(counter_address(2, 0), 32'd1);

    // BANK PORT
    write_word(12'h800, 32'hFFF5_F123);
    expect_read(12'h800, 32'h0005_0123);
    write_word(12'h808, 32'hFFFF_FF55);
    expect_read(12'h808, 32'h0000_0055);
    write_word(12'h804, 32'hDEAD_BEEF);
    check(last_bank_address == {4'd5, 11'h123} && last_bank_write == 39'h55_DEAD_BEEF,
          $sformatf("bank write reaches the port: %h %h", last_bank_address, last_bank_write));
    bank_memory[{4'd2, 11'h456}] = 39'h3A_1234_5678;
    write_word(12'h800, 32'h0002_0456);
    expect_read(12'h804, 32'h1234_5678);
    expect_read(12'h808, 32'h0000_003A);
    write_word(12'h800, 32'h0005_0123);
    expect_read(12'h804, 32'hDEAD_BEEF);
    expect_read(12'h808, 32'h0000_0055);

    // CLOCK STOPS DURING CORE ACCESSES
    for (int round = 0; round < 8; round++) begin
      fork
        begin
          #($urandom_range(1000, 12000));
          core_stop = 1'b1;
          #($urandom_range(1000, 5000));
          core_stop = 1'b0;
        end
      join_none
      expect_read(12'h804, 32'hDEAD_BEEF);
    end
    check(longest_wait <= 64, $sformatf("longest core wait %0d hclk cycles", longest_wait));

    // CORE RESET DURING A WAITING ACCESS
    bank_delay = 400;
    fork
      begin
        #(60_000);
        core_rst_n = 1'b0;
      end
    join_none
    transfer(12'h804, 1'b0, 32'h0, 3'd2, data, error);
    check(error, "waiting access ends with ERROR at core reset");
    expect_error(12'h100, 1'b0);
    expect_error(12'h804, 1'b1);
    expect_error(12'h10C, 1'b1);
    expect_read(12'h004, 32'h1);
    expect_read(12'h808, 32'h0000_0055);
    bank_delay = 6;
    clear_restarts();
    core_rst_n = 1'b1;
    begin
      int attempts;
      attempts = 0;
      error = 1'b1;
      while (error && attempts < 20) begin
        transfer(12'h10C, 1'b0, 32'h0, 3'd2, data, error);
        attempts++;
      end
      check(!error, "core access answers OKAY after the core reset");
      check(data == 32'd0, "core reset cleared DROPS");
    end
    settle();
    check_core_config("after core reset");
    check_restarts('1, 1, "after core reset");
    expect_read(12'h804, 32'hDEAD_BEEF);

    // AHB RESET
    pulse_events(3, 0, 0, 0, 0);
    clear_restarts();
    @(posedge hclk);
    #100;
    ahb_hresetn = 1'b0;
    @(posedge hclk);
    #100;
    ahb_hresetn = 1'b1;
    model_reset();
    transfer(12'h058, 1'b1, 32'h0000_1123, 3'd2, data, error);
    check(!error, "first transfer after AHB reset is taken");
    model_cfg[3] = 13'h1103;
    expect_read(12'h058, 32'h0000_1103);
    expect_read(12'h004, 32'h0);
    expect_read(12'h800, 32'h0);
    check(ctrl_plan == 1'b0, "AHB reset returns the plan to A");
    settle();
    check_core_config("after AHB reset");
    check(plan_restart_count == 1, "AHB reset switches a plan B core back");
    check(restart_count[5] >= 1 && restart_count[3] >= 1, "AHB reset restarts the channels");
    expect_read(12'h10C, 32'd3);

    // an access in the first cycle after the AHB reset reaches the core
    @(posedge hclk);
    #100;
    ahb_hresetn = 1'b0;
    @(posedge hclk);
    #50;
    ahb_hresetn = 1'b1;
    transfer(12'h10C, 1'b1, 32'h0, 3'd2, data, error);
    check(!error, "first core access after AHB reset is taken");
    expect_read(12'h10C, 32'd0);

    // AHB RESET DURING A WAITING BANK ACCESS
    bank_memory[{4'd0, 11'h000}] = 39'h11_0BAD_F00D;
    bank_memory[{4'd1, 11'h001}] = 39'h22_600D_CAFE;
    write_word(12'h800, 32'h0001_0001);
    bank_delay = 120;
    #100;
    ahb_hsel   = 1'b1;
    ahb_haddr  = 12'h804;
    ahb_htrans = 2'd2;
    ahb_hwrite = 1'b0;
    @(posedge hclk);
    #100;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'd0;
    hclk_cycles(6);
    check(access_request, "bank read waits on the core when the AHB reset comes");
    #100;
    ahb_hresetn = 1'b0;
    @(posedge hclk);
    #100;
    ahb_hresetn = 1'b1;
    bank_delay = 6;
    expect_read(12'h804, 32'h0BAD_F00D);
    expect_read(12'h808, 32'h0000_0011);

    // CORE RESET WITH A REQUEST STUCK BEHIND A STOPPED CLOCK
    // The stale request must not be carried out once the core restarts.
    bank_memory[{4'd3, 11'h033}] = 39'h33_1357_9BDF;
    write_word(12'h800, 32'h0003_0033);
    core_stop = 1'b1;
    hclk_cycles(2);
    fork
      begin
        transfer(12'h804, 1'b1, 32'hFFFF_0000, 3'd2, data, error);
        check(error, "stuck bank write ends with ERROR at core reset");
      end
      begin
        hclk_cycles(10);
        core_rst_n = 1'b0;
        hclk_cycles(2);
        core_stop = 1'b0;
        core_rst_n = 1'b1;
      end
    join
    hclk_cycles(30);
    check(bank_memory[{4'd3, 11'h033}] == 39'h33_1357_9BDF, "stale bank write not carried out");
    expect_read(12'h804, 32'h1357_9BDF);

    // COUNTER WRITE CUT BY AN AHB RESET
    // ERRORED of channel 3 is written and ahb_hresetn is low for the hclk edge after the request
    // rises. ck_core stops after the core's first synchronizer stage has the request and runs again
    // once the reset is over, as it can during a plan switch, so the core meets the request only after
    // the reset has acted.
    begin
      logic [31:0] counters [CHANNELS][3];
      int changes_before;
      int takes_before;
      int counter_changes;
      pulse_events(0, 3, 5, 2, 4);
      pulse_events(0, 0, 4, 1, 0);
      settle();
      for (int c = 0; c < CHANNELS; c++) begin
        for (int k = 0; k < 3; k++) begin
          read_word(counter_address(c, k), counters[c][k]);
        end
      end
      changes_before = crossing_changes;
      takes_before = wrong_takes;
      fork
        transfer(counter_address(3, 1), 1'b1, 32'h0, 3'd2, data, error);
        begin
          @(posedge access_request);
          @(posedge clk);
          #10;
          core_stop = 1'b1;
          @(negedge hclk);
          ahb_hresetn = 1'b0;
          @(negedge hclk);
          ahb_hresetn = 1'b1;
          core_stop = 1'b0;
        end
      join
      settle();
      counter_changes = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        for (int k = 0; k < 3; k++) begin
          read_word(counter_address(c, k), value);
          if (value != counters[c][k] && !(c == 3 && k == 1 && value == 32'd0)) begin
            counter_changes++;
            $display("FAIL at %0t: counter %03h reads %0d, %0d before", $time, counter_address(c, k), value,
                     counters[c][k]);
          end
        end
      end
      check(crossing_changes == changes_before, "access fields stand still while the core sees the request");
      check(wrong_takes == takes_before, "the core takes the access as sent or not at all");
      check(counter_changes == 0, "no other counter changes");
      $display("FAULT 6 counter write cut by an AHB reset: %s, %0d field changes seen by the core, %0d accesses taken other than sent, %0d counters changed",
               crossing_changes == changes_before && wrong_takes == takes_before && counter_changes == 0 ? "PASS" : "FAIL",
               crossing_changes - changes_before, wrong_takes - takes_before, counter_changes);
    end

    // NEXT CORE ACCESS RIGHT BEHIND A CUT COUNTER WRITE
    // On plan B's ck_core, ERRORED of channel 3 is written, ahb_hresetn is low for the hclk edge after
    // the request rises, and the edge after that takes the address phase of a BANK_DATA write, then in
    // the second round of a DROPS write.
    begin
      logic [11:0] next_address [2];
      logic [31:0] next_data [2];
      int changes_before;
      longint shortest_return;
      next_address = '{12'h804, 12'h10C};
      next_data = '{32'h600D_F00D, 32'h0};
      changes_before = bound_changes;
      shortest_return = 0;
      core_period = 1255;
      for (int round = 0; round < 2; round++) begin
        time cut;
        int wait_cycles;
        write_word(12'h800, 32'h0006_0066);
        settle();

        #100;
        ahb_hsel   = 1'b1;
        ahb_haddr  = counter_address(3, 1);
        ahb_htrans = 2'd2;
        ahb_hwrite = 1'b1;
        ahb_hsize  = 3'd2;
        @(posedge hclk);
        #100;
        ahb_haddr  = next_address[round];
        ahb_hwdata = 32'h0;
        wait (access_request === 1'b1);

        #100;
        ahb_hresetn = 1'b0;
        @(posedge hclk);
        cut = $time;
        #100;
        ahb_hresetn = 1'b1;
        @(posedge hclk);
        #100;
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'd0;
        ahb_hwdata = next_data[round];
        wait_cycles = 0;
        do begin
          @(posedge hclk);
          wait_cycles++;
        end while (ahb_hreadyout !== 1'b1 && wait_cycles < 200);
        check(ahb_hreadyout === 1'b1 && !ahb_hresp,
              $sformatf("access 0x%03h right behind the cut answers OKAY", next_address[round]));
        if (round == 0 || request_rise - cut < shortest_return) begin
          shortest_return = request_rise - cut;
        end
      end
      check(last_bank_address == 15'd0 && last_bank_write == {7'd0, next_data[0]},
            $sformatf("bank write behind the cut lands as sent: %h %h", last_bank_address, last_bank_write));
      expect_read(12'h10C, 32'd0);
      core_period = 940;
      check(bound_changes == changes_before, "access fields held inside the crossing bound after the cut");
      $display("FAULT 6b core access right behind a counter write cut by an AHB reset, plan B: %s, %0d field changes inside %0d ps of a request fall or while it was high, request raised again %0d ps after the cut",
               bound_changes == changes_before ? "PASS" : "FAIL", bound_changes - changes_before, CROSSING_BOUND,
               shortest_return);
    end

    check(bound_changes == 0, $sformatf("crossing bound held over the whole run (%0d field changes)", bound_changes));
    check(crossing_changes == 0 && wrong_takes == 0,
          $sformatf("crossing held over the whole run (%0d field changes, %0d wrong takes)", crossing_changes,
                    wrong_takes));
    $display("longest core access wait %0d hclk cycles", longest_wait);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
