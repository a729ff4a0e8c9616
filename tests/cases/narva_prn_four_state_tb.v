// Four-state check that no control output of narva_prn is unknown once both resets have ended.
`timescale 1ps/1ps

module narva_prn_four_state_tb;

  localparam CORE_HALF_PERIOD = 649;
  localparam AXI_PERIOD = 4 * CORE_HALF_PERIOD;
  localparam RESET_CORE_CYCLES = 8;    // four clk_axi edges, the longer of the two minimums
  localparam WATCHDOG_CORE_CYCLES = 400;
  localparam MAX_REPORTS = 20;

  reg clk_core = 1'b1;
  reg clk_axi = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_axi_n = 1'b0;

  reg          dec_valid = 1'b0;
  reg  [7:0]   dec_op_valid = 8'b0;
  reg  [7:0]   dec_dst_write = 8'b0;
  reg  [39:0]  dec_dst_index = 40'b0;
  reg  [7:0]   dec_dst_merge = 8'b0;
  reg  [23:0]  dec_src_valid = 24'b0;
  reg  [119:0] dec_src_index = 120'b0;
  reg  [7:0]   dec_flag_read = 8'b0;
  reg  [7:0]   dec_flag_write = 8'b0;
  reg  [7:0]   dec_checkpoint = 8'b0;
  reg          rob_commit_valid = 1'b0;
  reg  [7:0]   rob_commit_mask = 8'b0;
  reg          axi_awvalid = 1'b0;
  reg  [11:0]  axi_awaddr = 12'b0;
  reg          axi_wvalid = 1'b0;
  reg  [31:0]  axi_wdata = 32'b0;
  reg  [3:0]   axi_wstrb = 4'b0;
  reg          axi_bready = 1'b0;
  reg          axi_arvalid = 1'b0;
  reg  [11:0]  axi_araddr = 12'b0;
  reg          axi_rready = 1'b0;

  wire         dec_ready;
  wire         disp_valid;
  wire         rob_commit_ready;
  wire         axi_awready;
  wire         axi_wready;
  wire         axi_bvalid;
  wire         axi_arready;
  wire         axi_rvalid;
  wire [1:0]   axi_bresp;
  wire [31:0]  axi_rdata;
  wire [1:0]   axi_rresp;

  narva_prn dut (
    .clk_core(clk_core),
    .clk_axi(clk_axi),
    .rst_core_n(rst_core_n),
    .rst_axi_n(rst_axi_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'b0),
    .scan_out(),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_op_valid(dec_op_valid),
    .dec_dst_write(dec_dst_write),
    .dec_dst_index(dec_dst_index),
    .dec_dst_merge(dec_dst_merge),
    .dec_src_valid(dec_src_valid),
    .dec_src_index(dec_src_index),
    .dec_flag_read(dec_flag_read),
    .dec_flag_write(dec_flag_write),
    .dec_checkpoint(dec_checkpoint),
    .disp_valid(disp_valid),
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
    .rob_commit_valid(rob_commit_valid),
    .rob_commit_ready(rob_commit_ready),
    .rob_commit_mask(rob_commit_mask),
    .rob_flush_valid(1'b0),
    .rob_flush_walk(1'b0),
    .rob_flush_group(6'b0),
    .rob_flush_slot(3'b0),
    .rob_flush_keep(1'b0),
    .wb_pred_valid(4'b0),
    .wb_pred_tag(32'b0),
    .wb_flag_valid(2'b0),
    .wb_flag_tag(14'b0),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  // CLOCKS
  // clk_axi toggles at every clk_core period, so its rising edges meet every other clk_core rising edge.
  always #(CORE_HALF_PERIOD) clk_core = ~clk_core;
  always #(2 * CORE_HALF_PERIOD) clk_axi = ~clk_axi;

  // UNKNOWN CHECK
  reg checking = 1'b0;
  integer unknown_count = 0;

  task check_known;
    input [8*16-1:0] name;
    input value;
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        unknown_count = unknown_count + 1;
        if (unknown_count <= MAX_REPORTS) begin
          $display("unknown control output: %0s = %b at %0t ps", name, value, $time);
        end
      end
    end
  endtask

  // Sample between edges, where every output has settled.
  always @(negedge clk_core) begin
    if (checking) begin
      check_known("dec_ready", dec_ready);
      check_known("disp_valid", disp_valid);
      check_known("rob_commit_ready", rob_commit_ready);
      check_known("axi_awready", axi_awready);
      check_known("axi_wready", axi_wready);
      check_known("axi_bvalid", axi_bvalid);
      check_known("axi_arready", axi_arready);
      check_known("axi_rvalid", axi_rvalid);
    end
  end

  // HANDSHAKE TASKS
  // AXI inputs change and readies are sampled once per AXI cycle, at the clk_core falling edge just before a clk_axi
  // rising edge. The readies are clk_axi flop outputs gated by clk_axi flops, so they only move at clk_axi edges.
  task wait_axi_sample;
    begin
      @(posedge clk_axi);
      #(3 * CORE_HALF_PERIOD);
    end
  endtask

  task axi_write;
    input [11:0] address;
    input [31:0] data;
    reg aw_done;
    reg w_done;
    begin
      wait_axi_sample;
      axi_awvalid = 1'b1;
      axi_awaddr = address;
      axi_wvalid = 1'b1;
      axi_wdata = data;
      axi_wstrb = 4'hf;
      axi_bready = 1'b1;
      while (axi_awvalid || axi_wvalid) begin
        aw_done = axi_awvalid && axi_awready === 1'b1;
        w_done = axi_wvalid && axi_wready === 1'b1;
        #(AXI_PERIOD);
        if (aw_done) begin
          axi_awvalid = 1'b0;
        end
        if (w_done) begin
          axi_wvalid = 1'b0;
        end
      end

      while (axi_bvalid !== 1'b1) begin
        #(AXI_PERIOD);
      end
      $display("write 0x%03h: bresp %b", address, axi_bresp);
      #(AXI_PERIOD);
      axi_bready = 1'b0;
    end
  endtask

  task axi_read;
    input [11:0] address;
    begin
      wait_axi_sample;
      axi_arvalid = 1'b1;
      axi_araddr = address;
      axi_rready = 1'b1;
      while (axi_arready !== 1'b1) begin
        #(AXI_PERIOD);
      end
      #(AXI_PERIOD);
      axi_arvalid = 1'b0;

      while (axi_rvalid !== 1'b1) begin
        #(AXI_PERIOD);
      end
      $display("read 0x%03h: rresp %b rdata 0x%08h", address, axi_rresp, axi_rdata);
      #(AXI_PERIOD);
      axi_rready = 1'b0;
    end
  endtask

  // One group of eight zeroing writers to P0..P7, then its commit.
  task rename_and_commit;
    integer slot;
    begin
      @(negedge clk_core);
      dec_valid = 1'b1;
      dec_op_valid = 8'hff;
      dec_dst_write = 8'hff;
      for (slot = 0; slot < 8; slot = slot + 1) begin
        dec_dst_index[5*slot +: 5] = slot;
      end
      while (dec_ready !== 1'b1) begin
        @(negedge clk_core);
      end
      @(negedge clk_core);
      dec_valid = 1'b0;
      dec_op_valid = 8'b0;
      dec_dst_write = 8'b0;
      while (disp_valid !== 1'b1) begin
        @(negedge clk_core);
      end
      @(negedge clk_core);
      rob_commit_valid = 1'b1;
      rob_commit_mask = 8'hff;
      while (rob_commit_ready !== 1'b1) begin
        @(negedge clk_core);
      end
      @(negedge clk_core);
      rob_commit_valid = 1'b0;
      rob_commit_mask = 8'b0;
      $display("group renamed and committed");
    end
  endtask

  // WATCHDOG
  initial begin
    repeat (WATCHDOG_CORE_CYCLES) @(posedge clk_core);
    $display("FOUR-STATE FAIL: traffic did not finish in %0d core cycles, %0d unknown control output samples",
             WATCHDOG_CORE_CYCLES, unknown_count);
    $fatal(1);
  end

  // SEQUENCE
  initial begin
    repeat (RESET_CORE_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;

    // Both synchronizers release at their second rising edge.
    repeat (3) @(posedge clk_axi);
    @(negedge clk_core);
    checking = 1'b1;

    fork
      rename_and_commit;
      begin
        axi_write(12'h004, 32'h00003f00);
        axi_read(12'h000);
        axi_read(12'h004);
        axi_read(12'h10c);
        axi_read(12'h200);
      end
    join

    repeat (20) @(posedge clk_core);
    @(negedge clk_core);
    if (unknown_count != 0) begin
      $display("FOUR-STATE FAIL: %0d unknown control output samples", unknown_count);
      $fatal(1);
    end
    $display("FOUR-STATE PASS");
    $finish(0);
  end

endmodule
