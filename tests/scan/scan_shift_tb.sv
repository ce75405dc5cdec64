`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS      = 64;
  localparam int  MAX_LENGTH  = 1024;
  localparam int  WALK        = 2 * CHAINS;
  localparam int  EXTRA       = 256;
  localparam real PERIOD_SCAN = 10.0;

  // CLOCKS
  // The PLL and interface clocks keep running, so the test muxes must hold them off the chains.
  logic ck_a = 1'b0;
  logic ck_b = 1'b0;
  logic ck_scan = 1'b0;
  logic hclk = 1'b0;
  logic ts_clk = 1'b0;

  always #(0.9412 / 2.0) ck_a = !ck_a;
  always #(1.2549 / 2.0) ck_b = !ck_b;
  always #(4.0 / 2.0) hclk = !hclk;
  always #(6.4 / 2.0) ts_clk = !ts_clk;

  // DEVICE
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [31:0]       ts_tdata;
  logic [3:0]        ts_tid;
  logic              ts_tlast;
  logic              ts_tuser;
  logic              ts_tvalid;
  logic              ahb_hreadyout;
  logic [31:0]       ahb_hrdata;
  logic              ahb_hresp;

  qfe dut (
    .ck_a          (ck_a),
    .ck_b          (ck_b),
    .ck_scan       (ck_scan),
    .core_rst_n    (1'b1),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .smp_i         (10'd0),
    .smp_q         (10'd0),
    .smp_valid     (1'b0),
    .ts_clk        (ts_clk),
    .ts_rst_n      (1'b1),
    .ts_tdata      (ts_tdata),
    .ts_tid        (ts_tid),
    .ts_tlast      (ts_tlast),
    .ts_tuser      (ts_tuser),
    .ts_tvalid     (ts_tvalid),
    .ts_tready     (1'b1),
    .hclk          (hclk),
    .ahb_hresetn   (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  // CHAIN TABLE
  // One line a chain: port, flops, inversions from scan_in to scan_out.
  int length [CHAINS];
  int inversions [CHAINS];
  int longest = 0;

  task automatic read_table();
    string path;
    int file;
    int port;
    int flops;
    int inverted;
    int count = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains= table");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    for (int i = 0; i < CHAINS; i++) begin
      length[i] = 0;
    end
    while ($fscanf(file, "%d %d %d\n", port, flops, inverted) == 3) begin
      if (port < 0 || port >= CHAINS || flops < 1 || flops > MAX_LENGTH) begin
        $fatal(1, "bad table line %0d %0d %0d", port, flops, inverted);
      end
      length[port] = flops;
      inversions[port] = inverted;
      longest = flops > longest ? flops : longest;
      count++;
    end
    $fclose(file);
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] == 0) begin
        $fatal(1, "table lists no chain %0d", i);
      end
    end
    if (count != CHAINS) begin
      $fatal(1, "table lists %0d chains, the block has %0d", count, CHAINS);
    end
  endtask

  // PATTERN
  // A walking one across the chains first, so that two chains joined or swapped show, then random
  // bits from the run's seed.
  logic [CHAINS-1:0] pattern [$];

  function automatic logic [CHAINS-1:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  initial begin
    #(PERIOD_SCAN * (MAX_LENGTH + WALK + EXTRA + 10));
    $fatal(1, "watchdog: the shift did not end");
  end

  // SHIFT
  int compared [CHAINS];
  int wrong [CHAINS];
  int early [CHAINS];
  int unknown [CHAINS];
  int cycles;

  int failed_chains = 0;
  int total_compared = 0;

  initial begin
    logic expected;
    logic seen;

    read_table();
    cycles = longest + WALK + EXTRA;
    for (int k = 0; k < cycles; k++) begin
      pattern.push_back(k < WALK ? (CHAINS'(1) << (k % CHAINS)) : random_word());
    end
    for (int i = 0; i < CHAINS; i++) begin
      compared[i] = 0;
      wrong[i] = 0;
      early[i] = 0;
      unknown[i] = 0;
    end

    // Bit k enters on edge k and leaves after edge k + length - 1. Until then the output carries the
    // flops' unknown start state, so a known value there means the chain is shorter than listed.
    for (int k = 0; k < cycles; k++) begin
      scan_in = pattern[k];
      #(PERIOD_SCAN / 2.0) ck_scan = 1'b1;
      #(PERIOD_SCAN / 2.0) ck_scan = 1'b0;
      for (int i = 0; i < CHAINS; i++) begin
        seen = scan_out[i];
        if (k < length[i] - 1) begin
          if (!$isunknown(seen)) begin
            early[i]++;
          end
        end else begin
          expected = pattern[k - length[i] + 1][i] ^ inversions[i][0];
          compared[i]++;
          if ($isunknown(seen)) begin
            unknown[i]++;
          end else if (seen !== expected) begin
            wrong[i]++;
          end
        end
      end
    end

    // REPORT
    for (int i = 0; i < CHAINS; i++) begin
      total_compared += compared[i];
      if (wrong[i] != 0 || unknown[i] != 0 || early[i] != 0) begin
        failed_chains++;
        $display("FAIL: chain %0d (%0d flops): %0d of %0d bits wrong, %0d unknown, %0d known before the chain filled",
                 i, length[i], wrong[i], compared[i], unknown[i], early[i]);
      end
    end
    $display("shift: %0d chains, %0d cycles of %0.0f ns, longest chain %0d, %0d bits compared",
             CHAINS, cycles, PERIOD_SCAN, longest, total_compared);
    if (failed_chains != 0) begin
      $error("%0d of %0d chains fail", failed_chains, CHAINS);
      $display("SHIFT FAIL");
    end else begin
      $display("SHIFT PASS");
    end
    $finish;
  end

endmodule
