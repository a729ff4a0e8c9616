// Narva-PRN predicate rename unit, top level.
module narva_prn #(
  parameter NUM_PHYS_PRED = 160
) (
  // CLOCKS, RESETS AND TEST
  input  wire         clk_core,
  input  wire         clk_axi,
  input  wire         rst_core_n,
  input  wire         rst_axi_n,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out,

  // DECODE
  input  wire         dec_valid,
  output wire         dec_ready,
  input  wire [7:0]   dec_op_valid,
  input  wire [7:0]   dec_dst_write,
  input  wire [39:0]  dec_dst_index,
  input  wire [7:0]   dec_dst_merge,
  input  wire [23:0]  dec_src_valid,
  input  wire [119:0] dec_src_index,
  input  wire [7:0]   dec_flag_read,
  input  wire [7:0]   dec_flag_write,
  input  wire [7:0]   dec_checkpoint,

  // DISPATCH
  output wire         disp_valid,
  output wire [5:0]   disp_group,
  output wire [7:0]   disp_op_valid,
  output wire [191:0] disp_src_tag,
  output wire [23:0]  disp_src_ready,
  output wire [63:0]  disp_old_tag,
  output wire [7:0]   disp_merge_ready,
  output wire [63:0]  disp_new_tag,
  output wire [55:0]  disp_flag_src_tag,
  output wire [7:0]   disp_flag_src_ready,
  output wire [55:0]  disp_flag_old_tag,
  output wire [55:0]  disp_flag_new_tag,

  // REORDER BUFFER
  input  wire         rob_commit_valid,
  output wire         rob_commit_ready,
  input  wire [7:0]   rob_commit_mask,
  input  wire         rob_flush_valid,
  input  wire         rob_flush_walk,
  input  wire [5:0]   rob_flush_group,
  input  wire [2:0]   rob_flush_slot,
  input  wire         rob_flush_keep,

  // WRITEBACK
  input  wire [3:0]   wb_pred_valid,
  input  wire [31:0]  wb_pred_tag,
  input  wire [1:0]   wb_flag_valid,
  input  wire [13:0]  wb_flag_tag,

  // AXI4-LITE
  input  wire         axi_awvalid,
  output wire         axi_awready,
  input  wire [11:0]  axi_awaddr,
  input  wire         axi_wvalid,
  output wire         axi_wready,
  input  wire [31:0]  axi_wdata,
  input  wire [3:0]   axi_wstrb,
  output wire         axi_bvalid,
  input  wire         axi_bready,
  output wire [1:0]   axi_bresp,
  input  wire         axi_arvalid,
  output wire         axi_arready,
  input  wire [11:0]  axi_araddr,
  output wire         axi_rvalid,
  input  wire         axi_rready,
  output wire [31:0]  axi_rdata,
  output wire [1:0]   axi_rresp
);

  wire early_core_reset;
  wire core_reset;
  wire axi_reset;
  wire [9:0] readback_address;
  wire [31:0] readback_data;
  wire [5:0] error_clear;

  // SCAN PORTS
  // Scan insertion after synthesis connects the chains to these ports.
  assign scan_out = 8'b0;

  // RESET SYNCHRONIZERS
  prn_reset_sync core_reset_sync (
    .clock(clk_core),
    .reset_n_in(rst_core_n),
    .test_mode(test_mode),
    .reset(early_core_reset)
  );

  prn_reset_sync axi_reset_sync (
    .clock(clk_axi),
    .reset_n_in(rst_axi_n),
    .test_mode(test_mode),
    .reset(axi_reset)
  );

  // CORE RESET DELAY
  // The renamer enters and leaves reset two core edges after the early reset. This gives the AXI slave a clk_axi
  // edge to close its readies on the early reset before the renamer is in reset.
  prn_reset_delay core_reset_delay (
    .clock(clk_core),
    .early_reset(early_core_reset),
    .reset_n_in(rst_core_n),
    .test_mode(test_mode),
    .reset(core_reset)
  );

  // RENAMER
  prn_core #(
    .NUM_PHYS_PRED(NUM_PHYS_PRED)
  ) core (
    .clock(clk_core),
    .reset(core_reset),
    .scan_enable(scan_en),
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
    .disp_group(disp_group),
    .disp_op_valid(disp_op_valid),
    .disp_src_tag(disp_src_tag),
    .disp_src_ready(disp_src_ready),
    .disp_old_tag(disp_old_tag),
    .disp_merge_ready(disp_merge_ready),
    .disp_new_tag(disp_new_tag),
    .disp_flag_src_tag(disp_flag_src_tag),
    .disp_flag_src_ready(disp_flag_src_ready),
    .disp_flag_old_tag(disp_flag_old_tag),
    .disp_flag_new_tag(disp_flag_new_tag),
    .rob_commit_valid(rob_commit_valid),
    .rob_commit_ready(rob_commit_ready),
    .rob_commit_mask(rob_commit_mask),
    .rob_flush_valid(rob_flush_valid),
    .rob_flush_walk(rob_flush_walk),
    .rob_flush_group(rob_flush_group),
    .rob_flush_slot(rob_flush_slot),
    .rob_flush_keep(rob_flush_keep),
    .wb_pred_valid(wb_pred_valid),
    .wb_pred_tag(wb_pred_tag),
    .wb_flag_valid(wb_flag_valid),
    .wb_flag_tag(wb_flag_tag),
    .readback_address(readback_address),
    .readback_data(readback_data),
    .error_clear(error_clear)
  );

  // DEBUG SLAVE
  prn_axi_slave axi_slave (
    .clock(clk_axi),
    .reset(axi_reset),
    .early_core_reset(early_core_reset),
    .core_reset(core_reset),
    .core_reset_n_in(rst_core_n),
    .test_mode(test_mode),
    .scan_enable(scan_en),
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
    .axi_rresp(axi_rresp),
    .readback_address(readback_address),
    .readback_data(readback_data),
    .error_clear(error_clear)
  );

endmodule
