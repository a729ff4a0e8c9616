// Gate-level shift of a pseudo-random pattern through every scan chain of narva_prn.
`timescale 1ns/1ps

module narva_prn_scan_shift_tb;

  localparam CHAINS = 8;
  localparam HALF_PERIOD = 5;          // 100 MHz shift clock
  localparam EXTRA_CYCLES = 128;       // bits compared beyond the longest chain
  localparam HISTORY = 4096;            // cycles kept, so chains up to 3,967 flops

  reg clk_core = 1'b0;
  reg clk_axi = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  always #HALF_PERIOD clk_core = ~clk_core;
  always #HALF_PERIOD clk_axi = ~clk_axi;

  // DEVICE UNDER TEST
  // Functional inputs are held at 0. They reach only the D pins, which scan_en deselects.
  narva_prn dut (
    .clk_core(clk_core),
    .clk_axi(clk_axi),
    .rst_core_n(1'b1),
    .rst_axi_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .dec_valid(1'b0),
    .dec_ready(),
    .dec_op_valid(8'b0),
    .dec_dst_write(8'b0),
    .dec_dst_index(40'b0),
    .dec_dst_merge(8'b0),
    .dec_src_valid(24'b0),
    .dec_src_index(120'b0),
    .dec_flag_read(8'b0),
    .dec_flag_write(8'b0),
    .dec_checkpoint(8'b0),
    .disp_valid(),
    .disp_group(),
    .disp_op_valid(),
    .disp_src_tag(),
    .disp_src_ready(),
    .disp_old_tag(),
    .disp_merge_ready(),
    .disp_new_tag(),
    .disp_flag_src_tag(),
    .disp_flag_src_ready(),
    .disp_flag_old_tag(),
    .disp_flag_new_tag(),
    .rob_commit_valid(1'b0),
    .rob_commit_ready(),
    .rob_commit_mask(8'b0),
    .rob_flush_valid(1'b0),
    .rob_flush_walk(1'b0),
    .rob_flush_group(6'b0),
    .rob_flush_slot(3'b0),
    .rob_flush_keep(1'b0),
    .wb_pred_valid(4'b0),
    .wb_pred_tag(32'b0),
    .wb_flag_valid(2'b0),
    .wb_flag_tag(14'b0),
    .axi_awvalid(1'b0),
    .axi_awready(),
    .axi_awaddr(12'b0),
    .axi_wvalid(1'b0),
    .axi_wready(),
    .axi_wdata(32'b0),
    .axi_wstrb(4'b0),
    .axi_bvalid(),
    .axi_bready(1'b0),
    .axi_bresp(),
    .axi_arvalid(1'b0),
    .axi_arready(),
    .axi_araddr(12'b0),
    .axi_rvalid(),
    .axi_rready(1'b0),
    .axi_rdata(),
    .axi_rresp()
  );

  // CHAIN DESCRIPTION
  // Lengths and polarities come from the netlist trace as plusargs.
  integer length [0:CHAINS-1];
  integer invert [0:CHAINS-1];
  integer chain;
  integer chains;
  integer longest;
  integer setup_errors;
  integer length_value;
  integer invert_value;

  initial begin
    setup_errors = 0;
    longest = 0;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $display("FAIL: the trace must describe %0d chains", CHAINS);
      setup_errors = setup_errors + 1;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = 0;
      invert[chain] = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length_value)
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), invert_value)) begin
        $display("FAIL: chain %0d has no traced length or polarity", chain);
        setup_errors = setup_errors + 1;
      end else if (length_value < 1 || length_value >= HISTORY - EXTRA_CYCLES) begin
        $display("FAIL: chain %0d has a traced length of %0d flops", chain, length_value);
        setup_errors = setup_errors + 1;
      end else begin
        length[chain] = length_value;
        invert[chain] = invert_value;
      end
      if (length[chain] > longest) longest = length[chain];
    end
  end

  // SHIFT AND COMPARE
  // Each bit is driven at a falling edge and taken by the first flop at the next rising edge. After rising edge n
  // the last flop of a chain of length L holds the bit taken at edge n - L + 1.
  reg [31:0] lfsr [0:CHAINS-1];
  reg [HISTORY-1:0] sent [0:CHAINS-1];
  reg [HISTORY-1:0] received [0:CHAINS-1];
  integer first_known [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer wrong [0:CHAINS-1];
  integer first_wrong [0:CHAINS-1];
  integer cycle;
  integer last_cycle;
  reg expected;

  // LAG SEARCH
  // On a failure, finds the delay and polarity at which the output repeats the input, if any.
  integer lag;
  integer lag_found;
  integer lag_invert;
  integer lag_cycle;
  integer lag_ok;

  task find_lag(input integer index);
    integer polarity;
    begin
      lag_found = -1;
      lag_invert = 0;
      for (lag = 1; lag < last_cycle - 16 && lag_found < 0; lag = lag + 1) begin
        for (polarity = 0; polarity < 2 && lag_found < 0; polarity = polarity + 1) begin
          lag_ok = 1;
          for (lag_cycle = lag; lag_cycle <= last_cycle && lag_ok; lag_cycle = lag_cycle + 1) begin
            if (received[index][lag_cycle] !== (sent[index][lag_cycle - lag + 1] ^ polarity[0])) begin
              lag_ok = 0;
            end
          end
          if (lag_ok) begin
            lag_found = lag;
            lag_invert = polarity;
          end
        end
      end
    end
  endtask

  integer failures;

  initial begin
    #1;
    if (setup_errors != 0) begin
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    last_cycle = longest + EXTRA_CYCLES;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr[chain] = 32'h1357_9BDF ^ (chain * 32'h0101_0101);
      first_known[chain] = -1;
      compared[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end

    for (cycle = 1; cycle <= last_cycle; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain] = lfsr[chain][0];
        sent[chain][cycle] = lfsr[chain][0];
        lfsr[chain] = (lfsr[chain] >> 1) ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
      end

      @(negedge clk_core);

      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        received[chain][cycle] = scan_out[chain];
        if (first_known[chain] < 0 && scan_out[chain] !== 1'bx) first_known[chain] = cycle;
        if (cycle >= length[chain]) begin
          expected = sent[chain][cycle - length[chain] + 1] ^ invert[chain][0];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            wrong[chain] = wrong[chain] + 1;
            if (first_wrong[chain] < 0) first_wrong[chain] = cycle;
          end
        end
      end
    end

    // REPORT
    // The flops start unknown, so the first known bit at scan_out counts the flops of the chain.
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (wrong[chain] == 0 && first_known[chain] == length[chain]) begin
        $display("chain %0d: %0d flops traced, %0d counted, %0s, %0d bits compared, PASS", chain, length[chain],
                 first_known[chain], invert[chain] ? "inverting" : "non-inverting", compared[chain]);
      end else begin
        failures = failures + 1;
        $display("chain %0d: %0d flops traced, %0d counted, %0s, %0d of %0d bits wrong from cycle %0d, FAIL", chain,
                 length[chain], first_known[chain], invert[chain] ? "inverting" : "non-inverting", wrong[chain], compared[chain],
                 first_wrong[chain]);
        find_lag(chain);
        if (lag_found > 0) begin
          $display("chain %0d: scan_out repeats scan_in %0s after %0d cycles", chain,
                   lag_invert ? "inverted" : "not inverted", lag_found);
        end else begin
          $display("chain %0d: scan_out repeats scan_in at no delay and polarity", chain);
        end
      end
    end
    $display("SCAN SHIFT %0s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
