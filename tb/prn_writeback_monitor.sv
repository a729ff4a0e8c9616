module prn_writeback_monitor (
  input  logic         clk_core,
  input  logic         rst_core_n,

  // DECODE
  input  logic         dec_valid,
  input  logic         dec_ready,
  input  logic [7:0]   dec_op_valid,
  input  logic [7:0]   dec_dst_write,
  input  logic [39:0]  dec_dst_index,
  input  logic [7:0]   dec_dst_merge,
  input  logic [23:0]  dec_src_valid,
  input  logic [119:0] dec_src_index,
  input  logic [7:0]   dec_flag_read,
  input  logic [7:0]   dec_flag_write,

  // DISPATCH
  input  logic         disp_valid,
  input  logic [191:0] disp_src_tag,
  input  logic [23:0]  disp_src_ready,
  input  logic [63:0]  disp_old_tag,
  input  logic [7:0]   disp_merge_ready,
  input  logic [63:0]  disp_new_tag,
  input  logic [55:0]  disp_flag_src_tag,
  input  logic [7:0]   disp_flag_src_ready,
  input  logic [55:0]  disp_flag_new_tag,

  // WRITEBACK
  input  logic [3:0]   wb_pred_valid,
  input  logic [31:0]  wb_pred_tag,
  input  logic [1:0]   wb_flag_valid,
  input  logic [13:0]  wb_flag_tag,

  // RESULTS
  output int           seen_count,
  output int           seen_min,
  output int           unseen_count,
  output int           unseen_max,
  output int           error_count
);

  localparam int MAP_ENTRIES = 17;
  localparam int NUM_PHYS_FLAG = 128;
  localparam int LATENCY = 4;
  localparam int SEEN_AFTER = 2;      // a writeback in cycle w is seen by groups leaving in w+2 and later
  localparam int RESET_QUIET = 5;

  // ACCEPTED GROUPS BY CYCLE
  int         accept_cycle  [8];
  logic [7:0] op_valid      [8];
  logic [23:0] source_used  [8];
  logic [7:0] pred_writer   [8];
  logic [7:0] merging       [8];
  logic [7:0] flag_reader   [8];
  logic [7:0] flag_writer   [8];

  // LAST WRITEBACK OF EACH TAG SINCE ITS ALLOCATION
  int pred_writeback [256];
  int flag_writeback [NUM_PHYS_FLAG];

  int cycle;
  int quiet;
  int report_count;

  function automatic void fail(input string message);
    error_count = error_count + 1;
    report_count = report_count + 1;
    if (report_count <= 10)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic void forget_all();
    for (int tag = 0; tag < 256; tag++)
      pred_writeback[tag] = -1;
    for (int tag = 0; tag < NUM_PHYS_FLAG; tag++)
      flag_writeback[tag] = -1;
  endfunction

  function automatic void capture_group();
    int a = cycle % 8;
    accept_cycle[a] = cycle;
    op_valid[a] = dec_op_valid;
    flag_reader[a] = dec_op_valid & dec_flag_read;
    flag_writer[a] = dec_op_valid & dec_flag_write;
    for (int s = 0; s < 8; s++) begin
      pred_writer[a][s] = dec_op_valid[s] && dec_dst_write[s] && int'(dec_dst_index[5*s +: 5]) < MAP_ENTRIES;
      merging[a][s] = pred_writer[a][s] && dec_dst_merge[s];
      for (int j = 0; j < 3; j++)
        source_used[a][3*s+j] = dec_op_valid[s] && dec_src_valid[3*s+j]
                                && int'(dec_src_index[5*(3*s+j) +: 5]) < MAP_ENTRIES;
    end
  endfunction

  function automatic void record_writebacks();
    for (int port = 0; port < 4; port++)
      if (wb_pred_valid[port] === 1'b1)
        pred_writeback[int'(wb_pred_tag[8*port +: 8])] = cycle;
    for (int port = 0; port < 2; port++)
      if (wb_flag_valid[port] === 1'b1)
        flag_writeback[int'(wb_flag_tag[7*port +: 7])] = cycle;
  endfunction

  function automatic void note(input int writeback, input logic ready, input string operand, input int tag);
    int distance;
    if (writeback < 0)
      return;
    distance = cycle - writeback;
    if (ready === 1'b1) begin
      seen_count = seen_count + 1;
      if (seen_min < 0 || distance < seen_min)
        seen_min = distance;
      if (distance < SEEN_AFTER)
        fail($sformatf("%s tag %0d ready %0d cycles after its writeback", operand, tag, distance));
    end else begin
      unseen_count = unseen_count + 1;
      if (distance > unseen_max)
        unseen_max = distance;
      if (distance >= SEEN_AFTER)
        fail($sformatf("%s tag %0d busy %0d cycles after its writeback", operand, tag, distance));
    end
  endfunction

  function automatic void check_group();
    int a = (cycle - LATENCY) % 8;
    int tag;
    if (accept_cycle[a] != cycle - LATENCY) begin
      fail("group on dispatch with no acceptance four cycles before");
      return;
    end

    // new tags first, so that sources produced inside the group are left out
    for (int s = 0; s < 8; s++) begin
      if (pred_writer[a][s])
        pred_writeback[int'(disp_new_tag[8*s +: 8])] = -1;
      if (flag_writer[a][s])
        flag_writeback[int'(disp_flag_new_tag[7*s +: 7])] = -1;
    end

    for (int s = 0; s < 8; s++) begin
      for (int j = 0; j < 3; j++) begin
        if (!source_used[a][3*s+j])
          continue;
        tag = int'(disp_src_tag[8*(3*s+j) +: 8]);
        note(pred_writeback[tag], disp_src_ready[3*s+j], $sformatf("source %0d", 3*s+j), tag);
      end
      if (merging[a][s]) begin
        tag = int'(disp_old_tag[8*s +: 8]);
        note(pred_writeback[tag], disp_merge_ready[s], $sformatf("merge source %0d", s), tag);
      end
      if (flag_reader[a][s]) begin
        tag = int'(disp_flag_src_tag[7*s +: 7]);
        note(flag_writeback[tag], disp_flag_src_ready[s], $sformatf("flag source %0d", s), tag);
      end
    end
  endfunction

  initial begin
    cycle = 0;
    quiet = RESET_QUIET;
    report_count = 0;
    error_count = 0;
    seen_count = 0;
    seen_min = -1;
    unseen_count = 0;
    unseen_max = -1;
    for (int a = 0; a < 8; a++)
      accept_cycle[a] = -100;
    forget_all();
  end

  always @(posedge clk_core) begin
    cycle = cycle + 1;
    if (dec_valid === 1'b1 && dec_ready === 1'b1)
      capture_group();

    // The renamer takes no writeback until four edges after the core reset pin rises, so the records restart there.
    if (rst_core_n !== 1'b1)
      quiet = RESET_QUIET;
    if (quiet > 0) begin
      quiet = quiet - 1;
      forget_all();
    end else begin
      record_writebacks();
      if (disp_valid === 1'b1)
        check_group();
    end
  end

endmodule
