module narva_prn_tb;

  localparam int NUM_PHYS_PRED = 160;
  localparam int RECORDS = 128;
  localparam int QUEUE = 16;
  localparam int CYCLE_LIMIT = 30000;

  // CLOCKS AND RESETS
  real  period_ns = 1.2987;
  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic test_mode = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      // Both rising edges are made in one step, to avoid a race between the domains.
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #(period_ns * 0.5ns);
      clk_core = 1'b0;
      #(period_ns * 0.5ns);
    end
  end

  // DESIGN PORTS
  logic         dec_valid = 1'b0;
  logic         dec_ready;
  logic [7:0]   dec_op_valid = '0;
  logic [7:0]   dec_dst_write = '0;
  logic [39:0]  dec_dst_index = '0;
  logic [7:0]   dec_dst_merge = '0;
  logic [23:0]  dec_src_valid = '0;
  logic [119:0] dec_src_index = '0;
  logic [7:0]   dec_flag_read = '0;
  logic [7:0]   dec_flag_write = '0;
  logic [7:0]   dec_checkpoint = '0;
  logic         disp_valid;
  logic [5:0]   disp_group;
  logic [7:0]   disp_op_valid;
  logic [191:0] disp_src_tag;
  logic [23:0]  disp_src_ready;
  logic [63:0]  disp_old_tag;
  logic [7:0]   disp_merge_ready;
  logic [63:0]  disp_new_tag;
  logic [55:0]  disp_flag_src_tag;
  logic [7:0]   disp_flag_src_ready;
  logic [55:0]  disp_flag_old_tag;
  logic [55:0]  disp_flag_new_tag;
  logic         rob_commit_valid = 1'b0;
  logic         rob_commit_ready;
  logic [7:0]   rob_commit_mask = '0;
  logic         rob_flush_valid = 1'b0;
  logic         rob_flush_walk = 1'b0;
  logic [5:0]   rob_flush_group = '0;
  logic [2:0]   rob_flush_slot = '0;
  logic         rob_flush_keep = 1'b0;
  logic [3:0]   wb_pred_valid = '0;
  logic [31:0]  wb_pred_tag = '0;
  logic [1:0]   wb_flag_valid = '0;
  logic [13:0]  wb_flag_tag = '0;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic [7:0]   scan_out;

  narva_prn dut (
    .clk_core            (clk_core),
    .clk_axi             (clk_axi),
    .rst_core_n          (rst_core_n),
    .rst_axi_n           (rst_axi_n),
    .test_mode           (test_mode),
    .scan_en             (1'b0),
    .scan_in             (8'h00),
    .scan_out            (scan_out),
    .dec_valid           (dec_valid),
    .dec_ready           (dec_ready),
    .dec_op_valid        (dec_op_valid),
    .dec_dst_write       (dec_dst_write),
    .dec_dst_index       (dec_dst_index),
    .dec_dst_merge       (dec_dst_merge),
    .dec_src_valid       (dec_src_valid),
    .dec_src_index       (dec_src_index),
    .dec_flag_read       (dec_flag_read),
    .dec_flag_write      (dec_flag_write),
    .dec_checkpoint      (dec_checkpoint),
    .disp_valid          (disp_valid),
    .disp_group          (disp_group),
    .disp_op_valid       (disp_op_valid),
    .disp_src_tag        (disp_src_tag),
    .disp_src_ready      (disp_src_ready),
    .disp_old_tag        (disp_old_tag),
    .disp_merge_ready    (disp_merge_ready),
    .disp_new_tag        (disp_new_tag),
    .disp_flag_src_tag   (disp_flag_src_tag),
    .disp_flag_src_ready (disp_flag_src_ready),
    .disp_flag_old_tag   (disp_flag_old_tag),
    .disp_flag_new_tag   (disp_flag_new_tag),
    .rob_commit_valid    (rob_commit_valid),
    .rob_commit_ready    (rob_commit_ready),
    .rob_commit_mask     (rob_commit_mask),
    .rob_flush_valid     (rob_flush_valid),
    .rob_flush_walk      (rob_flush_walk),
    .rob_flush_group     (rob_flush_group),
    .rob_flush_slot      (rob_flush_slot),
    .rob_flush_keep      (rob_flush_keep),
    .wb_pred_valid       (wb_pred_valid),
    .wb_pred_tag         (wb_pred_tag),
    .wb_flag_valid       (wb_flag_valid),
    .wb_flag_tag         (wb_flag_tag),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp)
  );

  // REFERENCE MODEL
  int          model_errors;
  int          latency_max;
  int          accepted_count;
  int          dispatched_count;
  int          committed_count;
  int          flush_count;
  int          reads_checked;
  int          slverr_in_core_reset;
  logic [13:8] sticky_expected;
  logic [13:8] sticky_uncertain;
  logic        recovery_pending;
  logic [31:0] stall_free_expected;
  logic [31:0] stall_other_expected;
  int          stall_reads_checked;
  int          stall_free_onset_reads;
  int          stall_other_onset_reads;

  prn_model #(
    .NUM_PHYS_PRED (NUM_PHYS_PRED)
  ) model (
    .clk_core             (clk_core),
    .clk_axi              (clk_axi),
    .rst_core_n           (rst_core_n),
    .rst_axi_n            (rst_axi_n),
    .test_mode            (test_mode),
    .dec_valid            (dec_valid),
    .dec_ready            (dec_ready),
    .dec_op_valid         (dec_op_valid),
    .dec_dst_write        (dec_dst_write),
    .dec_dst_index        (dec_dst_index),
    .dec_dst_merge        (dec_dst_merge),
    .dec_src_valid        (dec_src_valid),
    .dec_src_index        (dec_src_index),
    .dec_flag_read        (dec_flag_read),
    .dec_flag_write       (dec_flag_write),
    .dec_checkpoint       (dec_checkpoint),
    .disp_valid           (disp_valid),
    .disp_group           (disp_group),
    .disp_op_valid        (disp_op_valid),
    .disp_src_tag         (disp_src_tag),
    .disp_src_ready       (disp_src_ready),
    .disp_old_tag         (disp_old_tag),
    .disp_merge_ready     (disp_merge_ready),
    .disp_new_tag         (disp_new_tag),
    .disp_flag_src_tag    (disp_flag_src_tag),
    .disp_flag_src_ready  (disp_flag_src_ready),
    .disp_flag_old_tag    (disp_flag_old_tag),
    .disp_flag_new_tag    (disp_flag_new_tag),
    .rob_commit_valid     (rob_commit_valid),
    .rob_commit_ready     (rob_commit_ready),
    .rob_commit_mask      (rob_commit_mask),
    .rob_flush_valid      (rob_flush_valid),
    .rob_flush_walk       (rob_flush_walk),
    .rob_flush_group      (rob_flush_group),
    .rob_flush_slot       (rob_flush_slot),
    .rob_flush_keep       (rob_flush_keep),
    .wb_pred_valid        (wb_pred_valid),
    .wb_pred_tag          (wb_pred_tag),
    .wb_flag_valid        (wb_flag_valid),
    .wb_flag_tag          (wb_flag_tag),
    .axi_awvalid          (axi_awvalid),
    .axi_awready          (axi_awready),
    .axi_awaddr           (axi_awaddr),
    .axi_wvalid           (axi_wvalid),
    .axi_wready           (axi_wready),
    .axi_wdata            (axi_wdata),
    .axi_wstrb            (axi_wstrb),
    .axi_bvalid           (axi_bvalid),
    .axi_bready           (axi_bready),
    .axi_bresp            (axi_bresp),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_araddr           (axi_araddr),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp),
    .error_count          (model_errors),
    .latency_max          (latency_max),
    .accepted_count       (accepted_count),
    .dispatched_count     (dispatched_count),
    .committed_count      (committed_count),
    .flush_count          (flush_count),
    .reads_checked        (reads_checked),
    .slverr_in_core_reset (slverr_in_core_reset),
    .sticky_expected      (sticky_expected),
    .sticky_uncertain     (sticky_uncertain),
    .recovery_pending     (recovery_pending),
    .stall_free_expected  (stall_free_expected),
    .stall_other_expected (stall_other_expected),
    .stall_reads_checked  (stall_reads_checked),
    .stall_free_onset_reads (stall_free_onset_reads),
    .stall_other_onset_reads (stall_other_onset_reads)
  );

  // WRITEBACK VISIBILITY
  int writeback_seen_count;
  int writeback_seen_min;
  int writeback_unseen_count;
  int writeback_unseen_max;
  int writeback_errors;

  prn_writeback_monitor writeback_monitor (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .dec_valid           (dec_valid),
    .dec_ready           (dec_ready),
    .dec_op_valid        (dec_op_valid),
    .dec_dst_write       (dec_dst_write),
    .dec_dst_index       (dec_dst_index),
    .dec_dst_merge       (dec_dst_merge),
    .dec_src_valid       (dec_src_valid),
    .dec_src_index       (dec_src_index),
    .dec_flag_read       (dec_flag_read),
    .dec_flag_write      (dec_flag_write),
    .disp_valid          (disp_valid),
    .disp_src_tag        (disp_src_tag),
    .disp_src_ready      (disp_src_ready),
    .disp_old_tag        (disp_old_tag),
    .disp_merge_ready    (disp_merge_ready),
    .disp_new_tag        (disp_new_tag),
    .disp_flag_src_tag   (disp_flag_src_tag),
    .disp_flag_src_ready (disp_flag_src_ready),
    .disp_flag_new_tag   (disp_flag_new_tag),
    .wb_pred_valid       (wb_pred_valid),
    .wb_pred_tag         (wb_pred_tag),
    .wb_flag_valid       (wb_flag_valid),
    .wb_flag_tag         (wb_flag_tag),
    .seen_count          (writeback_seen_count),
    .seen_min            (writeback_seen_min),
    .unseen_count        (writeback_unseen_count),
    .unseen_max          (writeback_unseen_max),
    .error_count         (writeback_errors)
  );

  // BENCH CHECKS
  int    bench_errors = 0;
  int    cycle = 0;
  string test_name = "random";

  function automatic void bench_fail(input string message);
    bench_errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic int chance(input int percent);
    return int'($urandom_range(0, 99) < percent);
  endfunction

  // GROUP SHAPES
  localparam int SHAPE_MIXED = 0;
  localparam int SHAPE_FLAG_HEAVY = 1;
  localparam int SHAPE_LIGHT = 2;
  localparam int SHAPE_EMPTY = 3;
  localparam int SHAPE_PRED_HEAVY = 4;
  localparam int SHAPE_SMALL = 5;
  localparam int SHAPE_QUIET = 6;
  localparam int SHAPE_FULL = 7;
  localparam int SHAPE_FLAG_PLAN = 8;  // two flag writers a group, one in the 64th

  // STIMULUS SETTINGS
  bit decode_on = 1'b0;
  int decode_percent = 100;
  int shape = SHAPE_MIXED;
  int checkpoint_percent = 30;
  int checkpoint_slot = -1;           // -1 for any
  int reserved_percent = 0;
  int double_checkpoint_percent = 0;
  bit commit_on = 1'b0;
  int commit_distance = 8;
  int commit_percent = 100;
  int leak_percent = 0;
  bit leak_flag = 1'b0;               // leave out a flag writer rather than a predicate writer
  int writeback_percent = 50;
  bit writeback_on = 1'b1;
  bit garbage_on = 1'b0;
  bit link_frozen = 1'b0;             // leave the decode link as it is
  int flag_plan_count = 0;

  // ACCEPTED GROUPS NOT YET DISPATCHED
  int       pending_accept     [QUEUE];
  logic [7:0] pending_op_valid [QUEUE];
  logic [7:0] pending_pred_writer [QUEUE];
  logic [7:0] pending_flag_writer [QUEUE];
  int       pending_checkpoint [QUEUE];
  int       pending_first = 0;
  int       pending_next = 0;

  // DISPATCHED GROUPS IN FLIGHT
  int         rob_id          [RECORDS];
  int         rob_dispatch    [RECORDS];
  logic [7:0] rob_kept        [RECORDS];
  logic [7:0] rob_pred_writer [RECORDS];
  logic [7:0] rob_flag_writer [RECORDS];
  logic [7:0] rob_pred_done   [RECORDS];
  logic [7:0] rob_flag_done   [RECORDS];
  int         rob_pred_tag    [RECORDS][8];
  int         rob_flag_tag    [RECORDS][8];
  int         rob_checkpoint  [RECORDS];
  int         rob_oldest = 0;
  int         rob_next = 0;
  int         squashed_checkpoint [64];
  int         committed_checkpoint [64];

  // DECODE AND COMMIT HISTORY AT THE PORTS
  bit         port_refused  [256];
  bit         port_accepted [256];
  int         last_commit_cycle = -1;

  // FLUSH REQUESTS FROM THE TESTS
  localparam int PICK_YOUNGEST = 0;
  localparam int PICK_RANDOM = 1;
  localparam int PICK_OLDEST = 2;
  localparam int PICK_SECOND = 3;
  localparam int PICK_MIDDLE = 4;
  localparam int PICK_RECORD = 5;

  bit flush_request = 1'b0;
  bit request_walk = 1'b0;
  int request_pick = PICK_RANDOM;
  int request_record = 0;             // sequence number for PICK_RECORD
  int request_keep = 2;               // 0, 1 or 2 for either
  int request_slot = -1;              // -1 for any
  int request_min_age = 1;            // cycles since the target left dispatch
  bit request_with_commit = 1'b0;
  bit request_raw = 1'b0;             // drive the fields below as they are
  bit raw_walk = 1'b0;
  int raw_group = 0;
  int raw_slot = 0;
  bit raw_keep = 1'b0;

  bit flush_apply = 1'b0;             // the driven flush squashes
  bit flush_compared = 1'b0;          // the driven flush meets a recovery
  int flush_target = 0;
  int flush_first_slot = 0;
  int last_flush_rows = 0;
  int recovery_target = -1;
  int recovery_target_slot = 0;
  bit recovering = 1'b0;
  bit recovering_walk = 1'b0;
  int recovery_start = 0;
  int reset_hold = 0;
  bit flushed_before = 1'b0;
  bit group_held = 1'b0;
  bit rob_commit_valid_next = 1'b0;
  bit raw_commit_request = 1'b0;
  logic [7:0] raw_commit_mask = '0;

  // GROUP GENERATION
  function automatic int entry_pick();
    return chance(50) ? $urandom_range(0, 3) : $urandom_range(0, 16);
  endfunction

  task automatic new_group();
    int writers;
    int chosen_slot;
    logic [7:0] op_valid;
    logic [7:0] checkpoints;

    op_valid = '0;
    for (int s = 0; s < 8; s++) begin
      // junk in unqualified fields
      dec_dst_write[s] <= 1'($urandom);
      dec_dst_index[5*s +: 5] <= 5'($urandom);
      dec_dst_merge[s] <= 1'($urandom);
      dec_flag_read[s] <= 1'($urandom);
      dec_flag_write[s] <= 1'($urandom);
      for (int j = 0; j < 3; j++) begin
        dec_src_valid[3*s+j] <= 1'($urandom);
        dec_src_index[5*(3*s+j) +: 5] <= 5'($urandom);
      end
    end

    case (shape)
      SHAPE_EMPTY: op_valid = '0;
      SHAPE_FLAG_HEAVY, SHAPE_PRED_HEAVY, SHAPE_FULL: op_valid = 8'hff;
      SHAPE_FLAG_PLAN: begin
        op_valid = (flag_plan_count == 63) ? 8'h01 : 8'h03;
        flag_plan_count++;
      end
      SHAPE_QUIET: op_valid = 8'($urandom);
      default: for (int s = 0; s < 8; s++) op_valid[s] = chance(90);
    endcase

    writers = 0;
    for (int s = 0; s < 8; s++) begin
      bit pred_write;
      bit flag_write;
      if (!op_valid[s])
        continue;
      case (shape)
        SHAPE_FLAG_HEAVY: begin
          pred_write = chance(30);
          flag_write = 1'b1;
        end
        SHAPE_PRED_HEAVY: begin
          pred_write = 1'b1;
          flag_write = chance(10);
        end
        SHAPE_LIGHT: begin
          pred_write = chance(12);
          flag_write = chance(8);
        end
        SHAPE_SMALL: begin
          pred_write = writers < 2 && chance(30);
          flag_write = writers < 2 && chance(20);
        end
        SHAPE_QUIET: begin
          pred_write = 1'b0;
          flag_write = 1'b0;
        end
        SHAPE_FULL: begin
          pred_write = 1'b1;
          flag_write = 1'b1;
        end
        SHAPE_FLAG_PLAN: begin
          pred_write = 1'b0;
          flag_write = 1'b1;
        end
        default: begin
          pred_write = chance(55);
          flag_write = chance(25);
        end
      endcase
      writers += int'(pred_write) + int'(flag_write);
      dec_dst_write[s] <= pred_write;
      if (pred_write)
        dec_dst_index[5*s +: 5] <= 5'(chance(reserved_percent) ? $urandom_range(17, 31) : entry_pick());
      dec_flag_write[s] <= flag_write;
      dec_flag_read[s] <= 1'(chance(shape == SHAPE_FLAG_HEAVY ? 60 : 35));
      for (int j = 0; j < 3; j++) begin
        bit source_valid = 1'(chance(60));
        dec_src_valid[3*s+j] <= source_valid;
        if (source_valid)
          dec_src_index[5*(3*s+j) +: 5] <= 5'(chance(reserved_percent) ? $urandom_range(17, 31) : entry_pick());
      end
    end

    // one checkpoint per group
    checkpoints = 8'($urandom) & ~op_valid;
    if (op_valid != 0 && chance(checkpoint_percent)) begin
      do chosen_slot = $urandom_range(0, 7); while (!op_valid[chosen_slot]);
      if (checkpoint_slot >= 0 && op_valid[checkpoint_slot])
        chosen_slot = checkpoint_slot;
      checkpoints[chosen_slot] = 1'b1;
      if (chance(double_checkpoint_percent) && chosen_slot < 7 && op_valid[7])
        checkpoints[7] = 1'b1;
    end
    dec_checkpoint <= checkpoints;
    dec_op_valid <= op_valid;
    dec_valid <= 1'b1;
  endtask

  task automatic junk_link();
    dec_valid <= 1'b0;
    dec_op_valid <= 8'($urandom);
    dec_dst_write <= 8'($urandom);
    dec_dst_index <= {$urandom, 8'($urandom)};
    dec_dst_merge <= 8'($urandom);
    dec_src_valid <= 24'($urandom);
    dec_src_index <= {$urandom, $urandom, $urandom, 24'($urandom)};
    dec_flag_read <= 8'($urandom);
    dec_flag_write <= 8'($urandom);
    dec_checkpoint <= 8'($urandom);
  endtask

  // demand of the link group
  function automatic logic [7:0] link_pred_writers();
    logic [7:0] writers;
    for (int s = 0; s < 8; s++)
      writers[s] = dec_op_valid[s] && dec_dst_write[s] && dec_dst_index[5*s +: 5] < 17;
    return writers;
  endfunction

  function automatic int link_checkpoint();
    for (int s = 0; s < 8; s++)
      if (dec_op_valid[s] && dec_checkpoint[s])
        return s;
    return -1;
  endfunction

  // RECORD KEEPING
  function automatic int rob_count();
    return rob_next - rob_oldest;
  endfunction

  function automatic int find_record(input int id);
    for (int seq = rob_oldest; seq < rob_next; seq++)
      if (rob_id[seq % RECORDS] == id)
        return seq;
    return -1;
  endfunction

  function automatic void clear_agent();
    pending_first = 0;
    pending_next = 0;
    rob_oldest = 0;
    rob_next = 0;
    recovering = 1'b0;
    recovering_walk = 1'b0;
    recovery_target = -1;
    group_held = 1'b0;
    for (int id = 0; id < 64; id++) begin
      squashed_checkpoint[id] = -1;
      committed_checkpoint[id] = -1;
    end
  endfunction

  function automatic void record_dispatch();
    int p;
    int r;
    if (pending_first == pending_next)
      return;
    p = pending_first % QUEUE;
    pending_first++;
    r = rob_next % RECORDS;
    rob_next++;
    rob_id[r] = int'(disp_group);
    rob_dispatch[r] = cycle;
    rob_kept[r] = pending_op_valid[p];
    rob_pred_writer[r] = pending_pred_writer[p];
    rob_flag_writer[r] = pending_flag_writer[p];
    rob_pred_done[r] = '0;
    rob_flag_done[r] = '0;
    rob_checkpoint[r] = pending_checkpoint[p];
    for (int s = 0; s < 8; s++) begin
      rob_pred_tag[r][s] = int'(disp_new_tag[8*s +: 8]);
      rob_flag_tag[r][s] = int'(disp_flag_new_tag[7*s +: 7]);
    end
  endfunction

  // squash bookkeeping
  function automatic void apply_flush();
    int r;
    for (int seq = flush_target + ((flush_first_slot > 0) ? 1 : 0); seq < rob_next; seq++)
      squashed_checkpoint[rob_id[seq % RECORDS]] = rob_checkpoint[seq % RECORDS];
    while (pending_next > pending_first && pending_accept[(pending_next - 1) % QUEUE] >= cycle - 4)
      pending_next--;
    rob_next = flush_target + ((flush_first_slot > 0) ? 1 : 0);
    if (flush_first_slot > 0) begin
      r = flush_target % RECORDS;
      for (int s = flush_first_slot; s < 8; s++) begin
        rob_kept[r][s] = 1'b0;
        rob_pred_writer[r][s] = 1'b0;
        rob_flag_writer[r][s] = 1'b0;
      end
      if (rob_checkpoint[r] >= flush_first_slot)
        rob_checkpoint[r] = -1;
    end
    recovery_target = flush_target;
    recovery_target_slot = flush_first_slot;
  endfunction

  // OBSERVATION OF ONE CYCLE
  task automatic observe();
    bit accepted;
    bit flushed;
    bit dropping;

    accepted = dec_valid && dec_ready;
    flushed = rob_flush_valid && flush_apply;
    dropping = flushed || flushed_before;
    flushed_before = flushed;
    port_refused[cycle % 256] = dec_valid === 1'b1 && dec_ready === 1'b0;
    port_accepted[cycle % 256] = accepted;
    if (rob_commit_valid && rob_commit_ready)
      last_commit_cycle = cycle;

    if (accepted) begin
      int p = pending_next % QUEUE;
      pending_next++;
      pending_accept[p] = cycle;
      pending_op_valid[p] = dec_op_valid;
      pending_pred_writer[p] = link_pred_writers();
      pending_flag_writer[p] = dec_op_valid & dec_flag_write;
      pending_checkpoint[p] = link_checkpoint();
      group_held = 1'b0;
    end

    if (rob_commit_valid && rob_commit_ready && rob_count() > 0) begin
      committed_checkpoint[rob_id[rob_oldest % RECORDS]] = rob_checkpoint[rob_oldest % RECORDS];
      rob_oldest++;
    end

    if (disp_valid === 1'b1 && !dropping) begin
      while (pending_next > pending_first && pending_accept[pending_first % QUEUE] < cycle - 4)
        pending_first++;
      record_dispatch();
    end

    // A flush that extends a recovery turns it into a walk.
    if (flushed) begin
      apply_flush();
      recovering_walk = flush_compared || rob_flush_walk;
      recovering = 1'b1;
      recovery_start = cycle;
    end else if (recovering && cycle >= recovery_start + 2) begin
      if (recovering_walk ? rob_commit_ready === 1'b1 : (dec_ready === 1'b1 || cycle >= recovery_start + 6)) begin
        recovering = 1'b0;
        recovering_walk = 1'b0;
      end
    end
  endtask

  // DRIVE OF THE NEXT CYCLE
  task automatic drive_flush(output bit flushing);
    int candidates [RECORDS];
    int count;
    int seq;
    int r;
    int keep;
    int slot;
    int first_slot;
    bit compared;
    bit apply;

    flushing = 1'b0;
    rob_flush_valid <= 1'b0;
    rob_flush_walk <= 1'($urandom);
    rob_flush_group <= 6'($urandom);
    rob_flush_slot <= 3'($urandom);
    rob_flush_keep <= 1'($urandom);
    flush_apply <= 1'b0;
    flush_compared <= 1'b0;
    if (!flush_request)
      return;

    if (request_raw) begin
      rob_flush_valid <= 1'b1;
      rob_flush_walk <= raw_walk;
      rob_flush_group <= 6'(raw_group);
      rob_flush_slot <= 3'(raw_slot);
      rob_flush_keep <= raw_keep;
      flush_request = 1'b0;
      flushing = 1'b1;
      return;
    end

    // eligible targets
    count = 0;
    for (seq = rob_oldest; seq < rob_next; seq++) begin
      if (cycle + 1 - rob_dispatch[seq % RECORDS] < request_min_age)
        continue;
      if (!request_walk && rob_checkpoint[seq % RECORDS] < 0)
        continue;
      if (seq == rob_oldest && rob_commit_valid_next && request_with_commit)
        continue;
      candidates[count] = seq;
      count++;
    end
    if (count == 0)
      return;
    case (request_pick)
      PICK_YOUNGEST: seq = candidates[count - 1];
      PICK_OLDEST: seq = candidates[0];
      PICK_SECOND: seq = candidates[(count > 1) ? 1 : 0];
      PICK_MIDDLE: seq = candidates[count / 2];
      PICK_RECORD: seq = request_record;
      default: seq = candidates[$urandom_range(0, count - 1)];
    endcase
    r = seq % RECORDS;

    if (!request_walk) begin
      keep = 1;
      slot = rob_checkpoint[r];
    end else begin
      keep = (request_keep == 2) ? int'($urandom_range(0, 1)) : request_keep;
      slot = (request_slot >= 0) ? request_slot : int'($urandom_range(0, 7));
    end
    first_slot = keep ? slot + 1 : 0;

    // older flush point wins, in F+1 and F+2 of a restore or during a walk
    compared = recovering && (recovering_walk || cycle + 1 <= recovery_start + 2);
    apply = !compared || recovery_target < rob_oldest
            || (seq - rob_oldest) * 8 + first_slot < (recovery_target - rob_oldest) * 8 + recovery_target_slot;

    rob_flush_valid <= 1'b1;
    rob_flush_walk <= request_walk;
    rob_flush_group <= 6'(rob_id[r]);
    rob_flush_slot <= 3'(slot);
    rob_flush_keep <= 1'(keep);
    flush_apply <= apply;
    flush_compared <= compared;
    flush_request = 1'b0;
    flushing = 1'b1;
    if (apply) begin
      flush_target = seq;
      flush_first_slot = first_slot;
      last_flush_rows = rob_next - seq;
    end
  endtask

  task automatic drive_commit();
    int r;
    logic [7:0] live;
    logic [7:0] mask;
    logic [7:0] leak;

    rob_commit_valid_next = 1'b0;
    if (raw_commit_request) begin
      raw_commit_request = 1'b0;
      rob_commit_valid <= 1'b1;
      rob_commit_mask <= raw_commit_mask;
      return;
    end
    if (commit_on && rob_count() > 0 && chance(commit_percent)) begin
      r = rob_oldest % RECORDS;
      if (cycle + 1 - rob_dispatch[r] >= commit_distance)
        rob_commit_valid_next = 1'b1;
    end
    if (!rob_commit_valid_next) begin
      rob_commit_valid <= 1'b0;
      rob_commit_mask <= 8'($urandom);
      return;
    end
    r = rob_oldest % RECORDS;
    live = rob_pred_writer[r] | rob_flag_writer[r];
    mask = rob_kept[r] | (8'($urandom) & ~live);
    leak = leak_flag ? rob_flag_writer[r] & ~rob_pred_writer[r] : rob_pred_writer[r] & ~rob_flag_writer[r];
    if (leak != 0 && chance(leak_percent)) begin
      int s;
      do s = $urandom_range(0, 7); while (!leak[s]);
      mask[s] = 1'b0;
    end
    rob_commit_valid <= 1'b1;
    rob_commit_mask <= mask;
  endtask

  task automatic drive_writebacks();
    int seq;
    int r;
    int s;
    logic [3:0] pred_valid;
    logic [1:0] flag_valid;
    logic [31:0] pred_tags;
    logic [13:0] flag_tags;

    pred_valid = '0;
    flag_valid = '0;
    pred_tags = $urandom;
    flag_tags = 14'($urandom);
    if (writeback_on && rob_count() > 0) begin
      for (int port = 0; port < 4; port++) begin
        if (!chance(writeback_percent))
          continue;
        seq = rob_oldest + $urandom_range(0, rob_count() - 1);
        r = seq % RECORDS;
        s = $urandom_range(0, 7);
        if (!rob_pred_writer[r][s] || rob_pred_done[r][s])
          continue;
        rob_pred_done[r][s] = 1'b1;
        pred_valid[port] = 1'b1;
        pred_tags[8*port +: 8] = 8'(rob_pred_tag[r][s]);
      end
      for (int port = 0; port < 2; port++) begin
        if (!chance(writeback_percent))
          continue;
        seq = rob_oldest + $urandom_range(0, rob_count() - 1);
        r = seq % RECORDS;
        s = $urandom_range(0, 7);
        if (!rob_flag_writer[r][s] || rob_flag_done[r][s])
          continue;
        rob_flag_done[r][s] = 1'b1;
        flag_valid[port] = 1'b1;
        flag_tags[7*port +: 7] = 7'(rob_flag_tag[r][s]);
      end
    end
    wb_pred_valid <= pred_valid;
    wb_pred_tag <= pred_tags;
    wb_flag_valid <= flag_valid;
    wb_flag_tag <= flag_tags;
  endtask

  task automatic drive_garbage();
    rob_commit_valid <= 1'($urandom);
    rob_commit_mask <= 8'($urandom);
    rob_flush_valid <= 1'($urandom);
    rob_flush_walk <= 1'($urandom);
    rob_flush_group <= 6'($urandom);
    rob_flush_slot <= 3'($urandom);
    rob_flush_keep <= 1'($urandom);
    wb_pred_valid <= 4'($urandom);
    wb_pred_tag <= $urandom;
    wb_flag_valid <= 2'($urandom);
    wb_flag_tag <= 14'($urandom);
    flush_apply <= 1'b0;
  endtask

  // CORE-DOMAIN AGENT
  always @(posedge clk_core) begin
    bit flushing;
    bit flushed_now;

    cycle = cycle + 1;
    flushed_now = rob_flush_valid === 1'b1;
    observe();

    // restart with the renamer
    if (rst_core_n !== 1'b1)
      reset_hold = 3;
    if (reset_hold > 0) begin
      reset_hold--;
      clear_agent();
      rob_commit_valid_next = 1'b0;
    end

    if (garbage_on) begin
      drive_garbage();
      junk_link();
      group_held = 1'b0;
    end else begin
      // hold a refused group
      if (group_held && flushed_now && chance(50))
        group_held = 1'b0;
      if (!group_held && !link_frozen) begin
        if (decode_on && chance(decode_percent)) begin
          new_group();
          group_held = 1'b1;
        end else begin
          junk_link();
        end
      end

      if (reset_hold == 0)
        drive_commit();
      else
        rob_commit_valid <= 1'b0;
      drive_flush(flushing);
      if (flushing && !request_with_commit && rob_commit_valid_next)
        rob_commit_valid <= 1'b0;
      drive_writebacks();
    end
  end

  // AXI4-LITE MASTER
  bit axi_abort = 1'b0;
  int rready_percent = 100;
  int bready_percent = 100;
  int axi_gap = 2;

  // Task threads can resume after the edge's non-blocking updates, so the master neither drives nor samples at a
  // clk_axi rise. It acts at the falling core edge just before each rise, and samples 1 ps after driving so that
  // a ready that follows valid is seen.
  task automatic axi_cycle();
    do @(negedge clk_core); while (clk_axi !== 1'b0);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    logic ready;
    data = '0;
    response = 2'b11;
    axi_cycle();
    repeat ($urandom_range(0, axi_gap)) axi_cycle();
    if (axi_abort)
      return;

    axi_arvalid = 1'b1;
    axi_araddr = address;
    forever begin
      #1ps;
      if (axi_abort || axi_arready === 1'b1)
        break;
      axi_cycle();
    end
    axi_cycle();
    if (axi_abort)
      return;
    axi_arvalid = 1'b0;
    axi_araddr = 12'($urandom);

    forever begin
      ready = 1'(chance(rready_percent));
      axi_rready = ready;
      #1ps;
      if (axi_abort)
        return;
      if (axi_rvalid === 1'b1 && ready) begin
        data = axi_rdata;
        response = axi_rresp;
        break;
      end
      axi_cycle();
    end
    axi_cycle();
    if (!axi_abort)
      axi_rready = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, output logic [1:0] response);
    logic ready;
    response = 2'b11;
    axi_cycle();
    repeat ($urandom_range(0, axi_gap)) axi_cycle();
    if (axi_abort)
      return;

    fork
      begin
        if (order == 2)
          repeat ($urandom_range(1, 3)) axi_cycle();
        if (!axi_abort) begin
          axi_awvalid = 1'b1;
          axi_awaddr = address;
          forever begin
            #1ps;
            if (axi_abort || axi_awready === 1'b1)
              break;
            axi_cycle();
          end
          axi_cycle();
          if (!axi_abort) begin
            axi_awvalid = 1'b0;
            axi_awaddr = 12'($urandom);
          end
        end
      end
      begin
        if (order == 1)
          repeat ($urandom_range(1, 3)) axi_cycle();
        if (!axi_abort) begin
          axi_wvalid = 1'b1;
          axi_wdata = data;
          axi_wstrb = strobe;
          forever begin
            #1ps;
            if (axi_abort || axi_wready === 1'b1)
              break;
            axi_cycle();
          end
          axi_cycle();
          if (!axi_abort) begin
            axi_wvalid = 1'b0;
            axi_wdata = $urandom;
          end
        end
      end
    join
    if (axi_abort)
      return;

    forever begin
      ready = 1'(chance(bready_percent));
      axi_bready = ready;
      #1ps;
      if (axi_abort)
        return;
      if (axi_bvalid === 1'b1 && ready) begin
        response = axi_bresp;
        break;
      end
      axi_cycle();
    end
    axi_cycle();
    if (!axi_abort)
      axi_bready = 1'b0;
  endtask

  task automatic axi_quiet_master();
    axi_arvalid = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_rready = 1'b0;
    axi_bready = 1'b0;
  endtask

  // REGISTER ADDRESSES
  localparam logic [11:0] CONFIG = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] PRED_FREE = 12'h008;
  localparam logic [11:0] FLAG_FREE = 12'h00c;
  localparam logic [11:0] IN_FLIGHT = 12'h010;
  localparam logic [11:0] STALL_FREE = 12'h014;
  localparam logic [11:0] STALL_OTHER = 12'h018;
  localparam logic [11:0] PRED_MAP = 12'h100;
  localparam logic [11:0] FLAG_MAP = 12'h180;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  // TEST STEPS
  task automatic step(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_recovery();
    int start = cycle;
    step(2);
    while ((recovering || recovery_pending) && cycle < start + 400)
      step(1);
  endtask

  // stop decode, empty the pipeline
  task automatic stop_decode();
    int start = cycle;
    decode_on = 1'b0;
    while (group_held && cycle < start + 2000)
      step(1);
    step(6);
  endtask

  // retire every group
  task automatic drain();
    int start = cycle;
    int distance = commit_distance;
    int percent = commit_percent;
    stop_decode();
    wait_recovery();
    commit_on = 1'b1;
    commit_distance = 0;
    commit_percent = 100;
    while (rob_count() > 0 && cycle < start + 3000)
      step(1);
    commit_on = 1'b0;
    commit_distance = distance;
    commit_percent = percent;
    step(4);
  endtask

  // settle every register
  task automatic quiesce();
    stop_decode();
    wait_recovery();
    commit_on = 1'b0;
    writeback_on = 1'b0;
    step(12);
    writeback_on = 1'b1;
  endtask

  task automatic read_registers();
    logic [31:0] data;
    logic [1:0] response;
    writeback_on = 1'b0;
    axi_read(CONFIG, data, response);
    axi_read(STATUS, data, response);
    axi_read(PRED_FREE, data, response);
    axi_read(FLAG_FREE, data, response);
    axi_read(IN_FLIGHT, data, response);
    axi_read(STALL_FREE, data, response);
    axi_read(STALL_OTHER, data, response);
    for (int i = 0; i < 17; i++)
      axi_read(PRED_MAP + 12'(4 * i), data, response);
    axi_read(FLAG_MAP, data, response);
    writeback_on = 1'b1;
  endtask

  task automatic check_status(input logic [13:8] expected);
    logic [31:0] data;
    logic [1:0] response;
    writeback_on = 1'b0;
    axi_read(STATUS, data, response);
    writeback_on = 1'b1;
    if (response !== OKAY || (data[13:8] & ~sticky_uncertain) !== (expected & ~sticky_uncertain))
      bench_fail($sformatf("STATUS %h (resp %0d), expected causes %b", data, response, expected));
  endtask

  task automatic clear_status(input logic [5:0] mask);
    logic [1:0] response;
    axi_write(STATUS, {18'd0, mask, 8'd0}, 4'b0010, $urandom_range(0, 2), response);
    if (response !== OKAY)
      bench_fail($sformatf("STATUS clear answered %0d", response));
  endtask

  task automatic flush(input bit walk, input int pick, input int keep, input int slot);
    int start = cycle;
    request_walk = walk;
    request_pick = pick;
    request_keep = keep;
    request_slot = slot;
    request_raw = 1'b0;
    flush_request = 1'b1;
    while (flush_request && cycle < start + 300)
      step(1);

    // fall back to a walk
    if (flush_request && !walk) begin
      request_walk = 1'b1;
      while (flush_request && cycle < start + 600)
        step(1);
    end
    if (flush_request) begin
      bench_fail("no group to flush");
      flush_request = 1'b0;
    end
  endtask

  task automatic raw_flush(input bit walk, input int group, input int slot, input bit keep);
    request_raw = 1'b1;
    raw_walk = walk;
    raw_group = group;
    raw_slot = slot;
    raw_keep = keep;
    flush_request = 1'b1;
    step(1);
    step(1);
    request_raw = 1'b0;
  endtask

  task automatic traffic(input int cycles);
    decode_on = 1'b1;
    commit_on = 1'b1;
    step(cycles);
  endtask

  task automatic defaults();
    decode_on = 1'b1;
    decode_percent = 100;
    shape = SHAPE_MIXED;
    checkpoint_percent = 30;
    checkpoint_slot = -1;
    reserved_percent = 0;
    double_checkpoint_percent = 0;
    commit_on = 1'b1;
    commit_distance = 8;
    commit_percent = 100;
    leak_percent = 0;
    writeback_percent = 50;
    request_min_age = 1;
    request_with_commit = 1'b0;
  endtask

  // RESETS
  // Each pin is held low for exactly its minimum, four rising edges of its own clock.
  task automatic core_reset_pulse();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (4) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  // The master gives up its transfer one core cycle ahead of the pin, so that no handshake falls in the reset.
  task automatic axi_reset_pulse();
    axi_abort = 1'b1;
    @(negedge clk_core);
    axi_quiet_master();
    @(negedge clk_core);
    rst_axi_n = 1'b0;
    repeat (4) @(posedge clk_axi);
    @(negedge clk_core);
    rst_axi_n = 1'b1;
    axi_abort = 1'b0;
  endtask

  // TESTS
  localparam int WORKLOAD_DISTANCE = 8;
  localparam int FLAG_HEAVY_DISTANCE = 6;

  real measured_rate;

  task automatic measure_rate(input int cycles, input string figure);
    int first_accepted;
    int first_cycle;
    real rate;
    step(150);
    first_accepted = accepted_count;
    first_cycle = cycle;
    step(cycles);
    rate = 100.0 * real'(accepted_count - first_accepted) / real'(cycle - first_cycle);
    $display("FIGURE %s %0.1f", figure, rate);
    measured_rate = rate;
  endtask

  // Both sides of the writeback boundary must occur, so that a shift of one cycle either way shows.
  task automatic expect_writeback_edge();
    if (writeback_seen_min != 2 || writeback_unseen_max != 1)
      bench_fail($sformatf("no ready bit 2 cycles or no busy bit 1 cycle after a writeback (%0d, %0d)",
                           writeback_seen_min, writeback_unseen_max));
  endtask

  task automatic test_workload();
    defaults();
    commit_distance = WORKLOAD_DISTANCE;
    checkpoint_percent = 20;
    writeback_percent = 70;
    measure_rate(2400, "group_rate_pct");
    drain();
    quiesce();
    read_registers();
    expect_writeback_edge();
  endtask

  task automatic test_flag_heavy();
    defaults();
    shape = SHAPE_FLAG_HEAVY;
    commit_distance = FLAG_HEAVY_DISTANCE;
    writeback_percent = 80;
    measure_rate(1500, "flag_group_rate_pct");
    if (measured_rate < 100.0)
      bench_fail($sformatf("eight flag writers a group at commit distance %0d sustain only %0.1f%%",
                           FLAG_HEAVY_DISTANCE, measured_rate));
    drain();
    quiesce();
    read_registers();
  endtask

  task automatic test_random();
    defaults();
    decode_percent = 75;
    commit_percent = 75;
    checkpoint_percent = 40;
    for (int round = 0; round < 36; round++) begin
      shape = (round % 6 == 5) ? SHAPE_EMPTY : $urandom_range(0, 5);
      commit_distance = $urandom_range(1, 16);
      request_min_age = $urandom_range(1, 6);
      request_with_commit = 1'(chance(30));
      traffic($urandom_range(20, 70));
      if (chance(50))
        flush(1'b0, PICK_RANDOM, 1, -1);
      else
        flush(1'b1, PICK_RANDOM, 2, -1);
      wait_recovery();
    end
    drain();
    quiesce();
    read_registers();
    expect_writeback_edge();
  endtask

  // target committed during its restore
  task automatic restore_and_commit(input int delay, input bit kept_only);
    int target_id;
    drain();
    shape = SHAPE_FULL;
    checkpoint_percent = 100;
    checkpoint_slot = 3;
    commit_on = 1'b0;
    decode_on = 1'b1;
    step(3);
    stop_decode();
    flush(1'b0, PICK_OLDEST, 1, -1);
    target_id = rob_id[flush_target % RECORDS];

    // The undone slots 4 to 7 keep their write bits until F+2, so the mask must not free them.
    step(delay - 1);
    raw_commit_mask = kept_only ? 8'h0f : 8'hff;
    raw_commit_request = 1'b1;
    step(1);

    // committed target named again
    if (delay == 1) begin
      raw_flush(1'b1, target_id, 0, 1'b0);
      expect_error(8, 6'b0);
    end
    quiesce();
    check_status(6'b0);
    read_registers();
    defaults();
    checkpoint_percent = 100;
    commit_distance = 14;
  endtask

  // second flush in the comparison window
  localparam int SECOND_LATER_SLOT = 0;
  localparam int SECOND_SAME = 1;
  localparam int SECOND_OLDER_WALK = 2;
  localparam int SECOND_OLDER_RESTORE = 3;
  localparam int SECOND_SQUASHED = 4;

  // Slot 7 kept in the group before a keep-0 walk target is the target's own first undone position, so a flush of
  // it during the walk is ignored and costs one cycle of commits.
  task automatic equal_position_pair(input int gap);
    int target;
    commit_distance = 40;
    traffic(30);
    commit_on = 1'b0;
    stop_decode();
    if (rob_count() < 3)
      bench_fail($sformatf("only %0d groups in flight ahead of an equal-position pair", rob_count()));
    flush(1'b1, PICK_MIDDLE, 0, 0);
    target = flush_target;
    step(last_flush_rows + gap - 1);
    request_record = target - 1;
    flush(1'b1, PICK_RECORD, 1, 7);
    wait_recovery();
    check_status(6'b0);
  endtask

  task automatic flush_pair(input bit first_walk, input int gap, input int kind);
    int squashed_id;
    commit_distance = 40;
    checkpoint_percent = 100;
    traffic(30);
    commit_on = 1'b0;
    stop_decode();
    if (rob_count() < 3)
      bench_fail($sformatf("only %0d groups in flight ahead of a flush pair", rob_count()));
    flush(first_walk, PICK_MIDDLE, 1, 3);
    squashed_id = rob_id[(flush_target + 1) % RECORDS];

    // walk gaps from 3 on count from W+1
    if (first_walk && gap > 2)
      gap = last_flush_rows + gap - 2;
    step(gap - 1);
    case (kind)
      SECOND_LATER_SLOT: flush(1'b1, PICK_YOUNGEST, 1, 7);
      SECOND_SAME: flush(first_walk, PICK_YOUNGEST, 1, 3);
      SECOND_OLDER_WALK: flush(1'b1, PICK_OLDEST, 0, -1);
      SECOND_OLDER_RESTORE: flush(1'b0, PICK_OLDEST, 1, -1);
      default: begin
        raw_flush(1'($urandom), squashed_id, $urandom_range(0, 7), 1'($urandom));
        expect_error(8, 6'b0);
      end
    endcase
    wait_recovery();
    check_status(6'b0);
  endtask

  task automatic test_restore();
    defaults();
    checkpoint_percent = 100;
    commit_distance = 14;

    // target ages 1 to 6
    for (int age = 1; age <= 6; age++) begin
      for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
        request_min_age = age;
        traffic(25);
        flush(1'b0, PICK_YOUNGEST, 1, -1);
        wait_recovery();
      end
    end

    // sparse decode
    decode_percent = 35;
    for (int round = 0; round < 24; round++) begin
      request_min_age = 1;
      traffic($urandom_range(8, 30));
      flush(1'b0, PICK_RANDOM, 1, -1);
      wait_recovery();
    end

    // commit in the flush cycle
    decode_percent = 100;
    commit_distance = 2;
    request_with_commit = 1'b1;
    for (int round = 0; round < 12; round++) begin
      traffic(20);
      flush(1'b0, PICK_SECOND, 1, -1);
      wait_recovery();
    end
    request_with_commit = 1'b0;

    // same group twice, then older
    commit_distance = 30;
    for (int round = 0; round < 4; round++) begin
      traffic(30);
      flush(1'b0, PICK_YOUNGEST, 1, -1);
      wait_recovery();
      decode_on = 1'b0;
      flush(1'b0, PICK_YOUNGEST, 1, -1);
      wait_recovery();
      flush(1'b0, PICK_OLDEST, 1, -1);
      wait_recovery();
    end

    // Each group ID in turn is restored after a younger group has written its checkpoint at another slot.
    shape = SHAPE_FULL;
    commit_distance = 20;
    for (int round = 0; round < 66; round++) begin
      commit_on = 1'b1;
      checkpoint_slot = round % 8;
      decode_on = 1'b1;
      step(1);
      decode_on = 1'b0;
      while (group_held)
        step(1);
      checkpoint_slot = (round + 3) % 8;
      decode_on = 1'b1;
      step(1);
      stop_decode();
      if (rob_count() < 2) begin
        bench_fail($sformatf("%0d groups in flight for a restore under a younger checkpoint", rob_count()));
        continue;
      end
      request_record = rob_next - 2;
      flush(1'b0, PICK_RECORD, 1, -1);
      wait_recovery();
    end
    defaults();
    checkpoint_percent = 100;

    // target committed in F+1, F+2 and F+3
    for (int delay = 1; delay <= 3; delay++) begin
      restore_and_commit(delay, 1'b0);
      restore_and_commit(delay, 1'b1);
    end

    // A flush in F+1 or F+2 is compared with the restore, and one in F+3 is new.
    for (int gap = 1; gap <= 3; gap++)
      for (int kind = SECOND_LATER_SLOT; kind <= SECOND_SQUASHED; kind++)
        flush_pair(1'b0, gap, kind);
    drain();
    quiesce();
    read_registers();
  endtask

  // flush during recovery
  task automatic overlap(input bit first_walk, input int first_pick, input bit second_walk, input int second_pick,
                         input int second_keep, input int gap);
    flush(first_walk, first_pick, 1, -1);
    step(gap - 1);
    flush(second_walk, second_pick, second_keep, -1);
    wait_recovery();
  endtask

  task automatic test_walk();
    logic [31:0] data;
    logic [1:0] response;
    defaults();
    checkpoint_percent = 50;
    commit_distance = 12;

    // walks and partial walks
    for (int round = 0; round < 16; round++) begin
      request_min_age = $urandom_range(1, 5);
      traffic($urandom_range(15, 40));
      flush(1'b1, (round % 3 == 0) ? PICK_OLDEST : PICK_RANDOM, round % 3, -1);
      wait_recovery();
    end

    // walk across a restored group
    commit_distance = 40;
    for (int round = 0; round < 6; round++) begin
      traffic(30);
      decode_on = 1'b0;
      flush(1'b0, PICK_YOUNGEST, 1, -1);
      wait_recovery();
      flush(1'b1, (round % 2) ? PICK_OLDEST : PICK_SECOND, 2, -1);
      wait_recovery();
    end

    // partial walk, then another
    for (int round = 0; round < 6; round++) begin
      traffic(30);
      flush(1'b1, PICK_YOUNGEST, 1, -1);
      wait_recovery();
      flush(1'b1, PICK_RANDOM, 2, -1);
      wait_recovery();
    end

    // flush during recovery
    commit_distance = 40;
    for (int round = 0; round < 4; round++) begin
      traffic(30);
      overlap(1'b0, PICK_YOUNGEST, 1'b1, PICK_OLDEST, 2, 1);
      traffic(30);
      overlap(1'b0, PICK_YOUNGEST, 1'b0, PICK_OLDEST, 1, 1);
      traffic(30);
      overlap(1'b1, PICK_YOUNGEST, 1'b1, PICK_OLDEST, 2, 2);
      traffic(30);
      overlap(1'b1, PICK_OLDEST, 1'b1, PICK_YOUNGEST, 2, 2);
      traffic(30);
      overlap(1'b1, PICK_YOUNGEST, 1'b1, PICK_YOUNGEST, 0, 2);

      // same group, later slot: younger, so ignored
      traffic(30);
      flush(1'b1, PICK_OLDEST, 1, 2);
      step(1);
      flush(1'b1, PICK_YOUNGEST, 1, 6);
      wait_recovery();
    end

    // Gaps 3 to 5 stand for W+1 to W+3, after the target's row was read.
    for (int gap = 1; gap <= 5; gap++)
      for (int kind = SECOND_LATER_SLOT; kind <= SECOND_SQUASHED; kind++)
        flush_pair(1'b1, gap, kind);

    // slot 7 of the group before a keep-0 target, from W+1 to W+3
    for (int gap = 1; gap <= 3; gap++)
      equal_position_pair(gap);
    defaults();
    checkpoint_percent = 50;
    commit_distance = 40;

    // walks with 64 groups in flight
    for (int round = 0; round < 2; round++) begin
      shape = SHAPE_QUIET;
      commit_on = 1'b0;
      decode_on = 1'b1;
      step(90);
      if (rob_count() + pending_next - pending_first < 60)
        bench_fail($sformatf("only %0d groups in flight ahead of the full walk", rob_count()));
      flush(1'b1, PICK_YOUNGEST, 1, round == 0 ? 7 : 3);
      wait_recovery();
      step(10);
      flush(1'b1, PICK_OLDEST, 0, 0);
      step(2);
      axi_read(STATUS, data, response);
      if (data[2:1] !== 2'b11)
        bench_fail($sformatf("STATUS %h during a walk over %0d rows", data, last_flush_rows));
      wait_recovery();
      shape = SHAPE_MIXED;
      traffic(60);
    end

    // nearly empty flag list
    for (int round = 0; round < 2; round++) begin
      shape = SHAPE_FLAG_HEAVY;
      commit_on = 1'b0;
      decode_on = 1'b1;
      step(60);
      flush(1'b1, PICK_YOUNGEST, 1, -1);
      wait_recovery();
      step(20);
      shape = SHAPE_MIXED;
      traffic(60);
    end
    drain();
    quiesce();
    read_registers();
  endtask

  task automatic test_lists();
    defaults();
    checkpoint_percent = 30;

    // lists run dry
    for (int round = 0; round < 3; round++) begin
      shape = (round == 1) ? SHAPE_FLAG_HEAVY : SHAPE_PRED_HEAVY;
      commit_on = 1'b0;
      step(60);
      shape = SHAPE_SMALL;
      step(40);
      shape = SHAPE_MIXED;
      commit_on = 1'b1;
      commit_distance = 1;
      commit_percent = 8;
      decode_percent = 60;
      for (int phase = 0; phase < 6; phase++) begin
        shape = $urandom_range(0, 5);
        step(50);
      end

      // flush over a waiting group
      flush(1'b1, PICK_RANDOM, 2, -1);
      wait_recovery();
      step(30);
      flush(1'b0, PICK_RANDOM, 1, -1);
      wait_recovery();
      commit_percent = 100;
      decode_percent = 100;
      step(80);
    end

    // idle link, then large groups
    shape = SHAPE_PRED_HEAVY;
    commit_on = 1'b0;
    step(40);
    commit_on = 1'b1;
    commit_percent = 20;
    decode_percent = 30;
    step(300);

    // 64 groups in flight
    shape = SHAPE_EMPTY;
    decode_percent = 100;
    commit_on = 1'b0;
    step(90);
    commit_percent = 10;
    commit_on = 1'b1;
    step(200);
    drain();
    quiesce();
    read_registers();
  endtask

  // youngest matching record
  function automatic int youngest_record(input int kind);
    for (int seq = rob_next - 1; seq >= rob_oldest; seq--) begin
      int r = seq % RECORDS;
      if (kind == 0 && rob_checkpoint[r] < 0 && seq != rob_oldest)
        return seq;
      if (kind == 1 && rob_checkpoint[r] >= 0 && seq != rob_oldest)
        return seq;
    end
    return -1;
  endfunction

  task automatic expect_error(input int cause, input logic [13:8] previous);
    quiesce();
    if (!sticky_expected[cause])
      bench_fail($sformatf("error cause %0d was not provoked", cause));
    check_status(sticky_expected);
    if ((sticky_expected & ~sticky_uncertain) != (previous | (6'd1 << (cause - 8))))
      bench_fail($sformatf("error causes %b after provoking cause %0d", sticky_expected, cause));
    clear_status(6'd1 << (cause - 8));
    step(4);
    check_status(previous);
  endtask

  // older checkpoint at a slot other than the youngest group's
  function automatic int other_slot_record();
    int youngest_slot = rob_checkpoint[(rob_next - 1) % RECORDS];
    if (rob_count() < 2 || youngest_slot < 0)
      return -1;
    for (int seq = rob_oldest; seq < rob_next - 1; seq++)
      if (rob_checkpoint[seq % RECORDS] >= 0 && rob_checkpoint[seq % RECORDS] != youngest_slot)
        return seq;
    return -1;
  endfunction

  task automatic test_errors();
    int seq;
    int reused;
    int dropped;
    logic [13:8] previous;
    defaults();
    commit_distance = 20;
    traffic(60);

    // commit with nothing in flight
    drain();
    quiesce();
    raw_commit_mask = 8'hff;
    raw_commit_request = 1'b1;
    step(2);
    expect_error(10, 6'b0);

    // flush of a group not in flight
    traffic(40);
    stop_decode();
    raw_flush(1'b1, (rob_id[(rob_next - 1) % RECORDS] + 9) % 64, 2, 1'b1);
    expect_error(8, 6'b0);
    // Read at a falling edge, the youngest record left in the previous cycle. The flush cycle then finds the next
    // group on dispatch and the three after it in stages 3, 2 and 1.
    for (int stage = 0; stage < 4; stage++) begin
      traffic(30);
      raw_flush(1'b1, (rob_id[(rob_next - 1) % RECORDS] + 2 + stage) % 64, 0, 1'b0);
      stop_decode();
      expect_error(8, 6'b0);
    end

    // commit and flush of one group
    traffic(30);
    commit_on = 1'b0;
    stop_decode();
    raw_commit_mask = 8'hff;
    raw_commit_request = 1'b1;
    raw_flush(1'b1, rob_id[rob_oldest % RECORDS], 7, 1'b1);
    expect_error(8, 6'b0);

    // flush during a walk naming a group gone
    commit_distance = 40;
    traffic(60);
    flush(1'b1, PICK_OLDEST, 0, 0);
    step(1);
    raw_flush(1'b1, (rob_id[rob_oldest % RECORDS] + 40) % 64, 0, 1'b0);
    expect_error(8, 6'b0);

    // restores without a checkpoint
    checkpoint_percent = 50;
    commit_distance = 30;
    for (int kind = 0; kind < 3; kind++) begin
      traffic(40);
      commit_on = 1'b0;
      stop_decode();
      seq = youngest_record(kind == 0 ? 0 : 1);
      if (seq < 0) begin
        bench_fail($sformatf("no group for the restore error (%0d in flight)", rob_count()));
        continue;
      end
      if (kind == 0)
        raw_flush(1'b0, rob_id[seq % RECORDS], $urandom_range(0, 7), 1'b1);
      else if (kind == 1)
        raw_flush(1'b0, rob_id[seq % RECORDS], rob_checkpoint[seq % RECORDS], 1'b0);
      else
        raw_flush(1'b0, rob_id[seq % RECORDS], (rob_checkpoint[seq % RECORDS] + 1 + $urandom_range(0, 6)) % 8, 1'b1);
      expect_error(9, 6'b0);
    end

    // reused group ID
    for (int round = 0; round < 2; round++) begin
      drain();
      checkpoint_percent = 100;
      commit_distance = 40;
      traffic(30);
      flush(1'b0, PICK_SECOND, 1, -1);
      reused = (rob_id[flush_target % RECORDS] + 1) % 64;
      checkpoint_percent = 0;
      wait_recovery();
      traffic(12);
      commit_on = 1'b0;
      stop_decode();
      seq = find_record(reused);
      if (seq < 0 || squashed_checkpoint[reused] < 0) begin
        bench_fail($sformatf("no reused group ID to restore (%0d, seq %0d, squashed %0d, %0d in flight)", reused, seq, squashed_checkpoint[reused], rob_count()));
        continue;
      end
      raw_flush(1'b0, reused, squashed_checkpoint[reused], 1'b1);
      expect_error(9, 6'b0);
    end

    // Every group ID commits a checkpoint, then comes back without one. The restores are dropped one by one.
    for (int round = 0; round < 2; round++) begin
      drain();
      checkpoint_percent = 100;
      commit_distance = 4;
      traffic(90);
      drain();
      checkpoint_percent = 0;
      shape = SHAPE_QUIET;
      commit_on = 1'b0;
      decode_on = 1'b1;
      step(80);
      stop_decode();
      shape = SHAPE_MIXED;
      dropped = 0;
      for (seq = rob_oldest; seq < rob_next; seq++) begin
        if (rob_checkpoint[seq % RECORDS] >= 0 || committed_checkpoint[rob_id[seq % RECORDS]] < 0)
          continue;
        raw_flush(1'b0, rob_id[seq % RECORDS], committed_checkpoint[rob_id[seq % RECORDS]], 1'b1);
        dropped++;
      end
      if (dropped < 64)
        bench_fail($sformatf("only %0d group IDs reused after a committed checkpoint", dropped));
      expect_error(9, 6'b0);
    end

    // checkpointed slot of each group
    for (int round = 0; round < 3; round++) begin
      drain();
      checkpoint_percent = 100;
      commit_on = 1'b0;
      decode_on = 1'b1;
      step(8);
      stop_decode();
      seq = other_slot_record();
      if (seq < 0) begin
        bench_fail($sformatf("no two checkpoints at different slots (%0d in flight)", rob_count()));
        continue;
      end
      raw_flush(1'b0, rob_id[seq % RECORDS], rob_checkpoint[(rob_next - 1) % RECORDS], 1'b1);
      expect_error(9, 6'b0);
      request_record = seq;
      flush(1'b0, PICK_RECORD, 1, -1);
      wait_recovery();
      check_status(6'b0);
    end
    checkpoint_percent = 30;

    // leaky commit masks
    commit_distance = 4;
    for (int list = 0; list < 2; list++) begin
      shape = list ? SHAPE_FLAG_HEAVY : SHAPE_MIXED;
      leak_flag = list;
      traffic(20);
      leak_percent = 100;
      step(6);
      leak_percent = 0;
      expect_error(11, 6'b0);
    end
    shape = SHAPE_MIXED;

    // two checkpoints in a group
    checkpoint_percent = 100;
    double_checkpoint_percent = 100;
    traffic(30);
    double_checkpoint_percent = 0;
    flush(1'b0, PICK_YOUNGEST, 1, -1);
    wait_recovery();
    expect_error(12, 6'b0);

    // reserved indexes
    reserved_percent = 10;
    traffic(30);
    reserved_percent = 0;
    expect_error(13, 6'b0);

    // partial clears
    reserved_percent = 10;
    traffic(20);
    reserved_percent = 0;
    drain();
    quiesce();
    raw_commit_mask = 8'h00;
    raw_commit_request = 1'b1;
    step(2);
    previous = 6'b100100;
    quiesce();
    check_status(previous);
    begin
      logic [1:0] response;
      axi_write(STATUS, 32'h0000_3f00, 4'b1101, 0, response);
      if (response !== OKAY)
        bench_fail("STATUS write without lane 1 not answered OKAY");
    end
    step(4);
    check_status(previous);
    clear_status(6'b000100);
    step(4);
    check_status(6'b100000);
    clear_status(6'b111111);
    step(4);
    check_status(6'b0);

    // renaming afterwards
    defaults();
    traffic(200);
    drain();
    quiesce();
    read_registers();
  endtask

  function automatic void check_write_held(input bit address_held, input bit data_held, input string phase);
    if (address_held && axi_awready !== 1'b0)
      bench_fail($sformatf("awready high while a write is held (%s)", phase));
    if (data_held && axi_wready !== 1'b0)
      bench_fail($sformatf("wready high while a write is held (%s)", phase));
  endfunction

  // A second request waits on the channel that the held write has used, until that write's response is taken.
  task automatic held_write(input bit address_first);
    bit taken;
    bit address_taken;
    bit data_taken;

    // first write, one channel
    axi_cycle();
    if (address_first) begin
      axi_awvalid = 1'b1;
      axi_awaddr = STATUS;
    end else begin
      axi_wvalid = 1'b1;
      axi_wdata = 32'h0;
      axi_wstrb = 4'hf;
    end
    do begin
      #1ps;
      taken = (address_first ? axi_awready : axi_wready) === 1'b1;
      axi_cycle();
    end while (!taken);

    // second request on the same channel
    if (address_first)
      axi_awaddr = PRED_FREE;
    else
      axi_wdata = $urandom;
    repeat (4) begin
      #1ps;
      check_write_held(address_first, !address_first, "other channel not yet sent");
      axi_cycle();
    end

    // other channel of the first write
    if (address_first) begin
      axi_wvalid = 1'b1;
      axi_wdata = 32'h0;
      axi_wstrb = 4'hf;
    end else begin
      axi_awvalid = 1'b1;
      axi_awaddr = STATUS;
    end
    do begin
      #1ps;
      check_write_held(address_first, !address_first, "other channel sent");
      taken = (address_first ? axi_wready : axi_awready) === 1'b1;
      axi_cycle();
    end while (!taken);
    if (address_first)
      axi_wvalid = 1'b0;
    else
      axi_awvalid = 1'b0;

    // response held back
    repeat (3) begin
      #1ps;
      check_write_held(1'b1, 1'b1, "response not taken");
      axi_cycle();
    end
    axi_bready = 1'b1;
    do begin
      #1ps;
      taken = axi_bvalid === 1'b1;
      if (!taken)
        check_write_held(1'b1, 1'b1, "response not taken");
      else if (axi_bresp !== OKAY)
        bench_fail($sformatf("held STATUS write answered %0d", axi_bresp));
      axi_cycle();
    end while (!taken);
    axi_bready = 1'b0;

    // second write
    if (address_first) begin
      axi_wvalid = 1'b1;
      axi_wdata = $urandom;
      axi_wstrb = 4'hf;
    end else begin
      axi_awvalid = 1'b1;
      axi_awaddr = PRED_FREE;
    end
    while (axi_awvalid || axi_wvalid) begin
      #1ps;
      address_taken = axi_awvalid && axi_awready === 1'b1;
      data_taken = axi_wvalid && axi_wready === 1'b1;
      axi_cycle();
      if (address_taken)
        axi_awvalid = 1'b0;
      if (data_taken)
        axi_wvalid = 1'b0;
    end
    axi_bready = 1'b1;
    do begin
      #1ps;
      taken = axi_bvalid === 1'b1;
      if (taken && axi_bresp !== SLVERR)
        bench_fail($sformatf("write to PRED_FREE after a held write answered %0d", axi_bresp));
      axi_cycle();
    end while (!taken);
    axi_bready = 1'b0;
  endtask

  task automatic test_axi();
    logic [11:0] unmapped [7] = '{12'h01c, 12'h0fc, 12'h144, 12'h17c, 12'h184, 12'h200, 12'hffc};
    logic [31:0] data;
    logic [1:0] response;
    logic [11:0] address;
    defaults();
    traffic(150);
    quiesce();
    read_registers();

    // byte offsets
    for (int i = 0; i < 8; i++)
      axi_read(PRED_MAP + 12'(4 * $urandom_range(0, 16) + $urandom_range(1, 3)), data, response);

    // unmapped addresses
    for (int i = 0; i < 7; i++) begin
      axi_read(unmapped[i], data, response);
      axi_write(unmapped[i], $urandom, 4'hf, $urandom_range(0, 2), response);
      if (response !== SLVERR)
        bench_fail($sformatf("write to unmapped 0x%03h answered %0d", unmapped[i], response));
    end

    // read-only registers
    for (int order = 0; order < 3; order++) begin
      axi_write(CONFIG, $urandom, 4'hf, order, response);
      axi_write(PRED_FREE, $urandom, 4'hf, order, response);
      axi_write(PRED_MAP + 12'(4 * $urandom_range(0, 16)), $urandom, 4'hf, order, response);
      axi_write(FLAG_MAP, $urandom, 4'hf, order, response);
      axi_write(IN_FLIGHT, $urandom, 4'hf, order, response);
      axi_write(STALL_FREE, $urandom, 4'hf, order, response);
      axi_write(STALL_OTHER, $urandom, 4'hf, order, response);
      axi_write(STATUS, 32'h0, 4'hf, order, response);
      if (response !== OKAY)
        bench_fail("STATUS write not answered OKAY");
    end
    read_registers();

    // concurrent transfers, back-pressure
    rready_percent = 40;
    bready_percent = 40;
    for (int round = 0; round < 12; round++) begin
      address = (round % 2) ? CONFIG : PRED_MAP + 12'(4 * $urandom_range(0, 16));
      fork
        axi_read(address, data, response);
        begin
          logic [1:0] write_response;
          axi_write((round % 3) ? STATUS : FLAG_FREE, 32'h0, 4'hf, round % 3, write_response);
        end
      join
    end
    read_registers();
    rready_percent = 100;
    bready_percent = 100;

    // second write request while one is held
    for (int round = 0; round < 4; round++)
      held_write(round % 2 == 0);
    read_registers();

    // reads during renaming
    defaults();
    decode_on = 1'b1;
    commit_on = 1'b1;
    for (int round = 0; round < 30; round++) begin
      axi_read(12'(4 * $urandom_range(0, 4)), data, response);
      if (response !== OKAY)
        bench_fail("read during renaming not answered OKAY");
    end
    drain();
    quiesce();
    read_registers();
  endtask

  // read across a core reset
  // The read starts from four cycles ahead of the pin to six after it. Only an AR handshake near L3 or L4 is
  // answered with SLVERR, because the renamer enters its reset two edges after the synchronizer.
  task automatic read_across_core_reset(input int offset);
    logic [31:0] data;
    logic [1:0] response;
    fork
      begin
        step(offset);
        axi_read((offset % 2) ? PRED_FREE : FLAG_FREE, data, response);
      end
      begin
        step(4);
        core_reset_pulse();
      end
    join
    step(8);
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    logic [1:0] response;
    defaults();

    // mid-traffic, garbage inputs
    for (int round = 0; round < 6; round++) begin
      defaults();
      commit_distance = $urandom_range(2, 20);
      traffic($urandom_range(40, 120));
      if (round % 3 == 1)
        flush(1'b1, PICK_OLDEST, 0, 0);
      if (round % 3 == 2)
        flush(1'b0, PICK_RANDOM, 1, -1);
      step(round % 3);
      // garbage in the cycles from L4 to H4, while the renamer ignores its inputs
      fork
        core_reset_pulse();
        begin
          step(4);
          garbage_on = 1'b1;
          step(4);
          garbage_on = 1'b0;
        end
      join

      // access right after reset
      fork
        axi_read(PRED_FREE, data, response);
        traffic(40);
      join
    end

    // each cycle of a read
    quiesce();
    axi_gap = 0;
    for (int offset = 0; offset < 10; offset++) begin
      commit_on = 1'b0;
      traffic(20);
      quiesce();
      read_across_core_reset(offset);
    end
    rready_percent = 30;
    for (int offset = 0; offset < 10; offset++)
      read_across_core_reset(offset);
    rready_percent = 100;
    axi_gap = 2;
    if (slverr_in_core_reset == 0)
      bench_fail("no read in flight across a core reset was answered SLVERR");

    // reset state readback
    core_reset_pulse();
    step(3);
    read_registers();
    defaults();
    traffic(100);
    drain();
    quiesce();
    read_registers();
  endtask

  // transfer across an AXI reset
  task automatic transfer_across_axi_reset(input int offset, input bit write);
    logic [31:0] data;
    logic [1:0] response;
    fork
      begin
        if (write)
          axi_write((offset % 2) ? STATUS : PRED_MAP, 32'h0, 4'hf, offset % 3, response);
        else
          axi_read((offset % 2) ? CONFIG : FLAG_MAP, data, response);
      end
      begin
        repeat (offset) axi_cycle();
        axi_reset_pulse();
      end
    join
    // access right after reset
    axi_gap = 0;
    axi_read(CONFIG, data, response);
    if (response !== OKAY || data[8:0] != 9'(NUM_PHYS_PRED))
      bench_fail($sformatf("first read after an AXI reset gave %h, resp %0d", data, response));
    axi_gap = 2;
  endtask

  task automatic test_reset_axi();
    defaults();
    reserved_percent = 5;
    traffic(50);
    reserved_percent = 0;

    // renaming goes on
    for (int offset = 0; offset < 8; offset++)
      transfer_across_axi_reset(offset, 1'b0);
    for (int offset = 0; offset < 10; offset++)
      transfer_across_axi_reset(offset, 1'b1);
    rready_percent = 30;
    bready_percent = 30;
    for (int offset = 0; offset < 8; offset++) begin
      transfer_across_axi_reset(offset, 1'b0);
      transfer_across_axi_reset(offset, 1'b1);
    end
    rready_percent = 100;
    bready_percent = 100;

    // sticky causes survive
    quiesce();
    if (!sticky_expected[13])
      bench_fail("no error cause set previous the AXI resets");
    check_status(sticky_expected);
    read_registers();
    traffic(60);
    drain();
    quiesce();
    read_registers();
  endtask

  // In test mode each pin drives its domain's reset directly, so the ready outputs fall with the pin.
  task automatic test_mode_resets();
    logic [31:0] data;
    logic [1:0] response;
    drain();
    quiesce();
    test_mode = 1'b1;
    step(2);

    // core pin
    if (dec_ready !== 1'b1 || rob_commit_ready !== 1'b1)
      bench_fail("dec_ready or rob_commit_ready low ahead of a core reset in test mode");
    rst_core_n = 1'b0;
    #1ps;
    if (dec_ready !== 1'b0 || rob_commit_ready !== 1'b0 || axi_arready !== 1'b0 || axi_awready !== 1'b0
        || axi_wready !== 1'b0)
      bench_fail("ready outputs not low as the core reset pin falls in test mode");
    repeat (4) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    step(2);
    if (dec_ready !== 1'b1)
      bench_fail("dec_ready low two cycles after a core reset in test mode");
    read_registers();

    // AXI pin
    axi_cycle();
    if (axi_arready !== 1'b1)
      bench_fail("arready low ahead of an AXI reset in test mode");
    rst_axi_n = 1'b0;
    #1ps;
    if (axi_arready !== 1'b0 || axi_awready !== 1'b0 || axi_wready !== 1'b0)
      bench_fail("AXI ready outputs not low as the AXI reset pin falls in test mode");
    repeat (4) @(posedge clk_axi);
    @(negedge clk_core);
    rst_axi_n = 1'b1;
    axi_gap = 0;
    axi_read(CONFIG, data, response);
    axi_gap = 2;
    if (response !== OKAY || data[8:0] != 9'(NUM_PHYS_PRED))
      bench_fail($sformatf("first read after an AXI reset in test mode gave %h, resp %0d", data, response));
    traffic(40);
    drain();
    quiesce();

    // the synchronizer back in place
    test_mode = 1'b0;
    step(2);
    rst_core_n = 1'b0;
    #1ps;
    if (dec_ready !== 1'b1)
      bench_fail("dec_ready low as the core reset pin falls outside test mode");
    repeat (4) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    step(3);
    read_registers();
  endtask

  task automatic test_reset_both();
    defaults();
    for (int round = 0; round < 4; round++) begin
      defaults();
      decode_percent = $urandom_range(40, 100);
      commit_distance = $urandom_range(1, 30);
      reserved_percent = (round % 2) ? 3 : 0;
      traffic($urandom_range(30, 150));
      if (round % 2)
        flush(1'b1, PICK_RANDOM, 2, -1);
      step($urandom_range(0, 3));
      fork
        core_reset_pulse();
        axi_reset_pulse();
      join
      decode_on = 1'b0;
      commit_on = 1'b0;
      step(3);
      read_registers();
      traffic(80);
    end
    test_mode_resets();
    defaults();
    traffic(80);
    drain();
    quiesce();
    read_registers();
  endtask

  // STALL COUNTERS
  // Counts in the steps below are taken from reads before and after each step. The model checks every read
  // exactly as well.
  logic [31:0] stall_free_seen;
  logic [31:0] stall_other_seen;

  task automatic read_stalls(output logic [31:0] free, output logic [31:0] other);
    logic [1:0] free_response;
    logic [1:0] other_response;
    axi_read(STALL_FREE, free, free_response);
    axi_read(STALL_OTHER, other, other_response);
    if (free_response !== OKAY || other_response !== OKAY)
      bench_fail($sformatf("stall counter reads answered %0d and %0d", free_response, other_response));
  endtask

  task automatic note_stalls();
    read_stalls(stall_free_seen, stall_other_seen);
  endtask

  // added counts since note_stalls, -1 for at least one
  task automatic expect_stalls(input int free_added, input int other_added, input string step_name);
    logic [31:0] free;
    logic [31:0] other;
    int free_delta;
    int other_delta;
    read_stalls(free, other);
    free_delta = int'(free - stall_free_seen);
    other_delta = int'(other - stall_other_seen);
    $display("stalls, %s: STALL_FREE +%0d, STALL_OTHER +%0d", step_name, free_delta, other_delta);
    if ((free_added >= 0 && free_delta != free_added) || (free_added < 0 && free_delta < 1)
        || (other_added >= 0 && other_delta != other_added) || (other_added < 0 && other_delta < 1))
      bench_fail($sformatf("%s: STALL_FREE grew by %0d and STALL_OTHER by %0d, expected %0d and %0d", step_name,
                           free_delta, other_delta, free_added, other_added));
    stall_free_seen = free;
    stall_other_seen = other;
  endtask

  task automatic wait_cycle(input int count);
    while (cycle < count)
      step(1);
    if (cycle != count)
      bench_fail($sformatf("stall step scheduled for cycle %0d, now %0d", count, cycle));
  endtask

  // The first cycle from earliest on that begins at a clk_axi rise. A read started at the falling edge three
  // cycles ahead has its AR handshake at that rise.
  function automatic int axi_aligned(input int earliest);
    int aligned = earliest;
    if ((clk_axi ^ 1'((aligned - 2 - cycle) % 2)) != 1'b0)
      aligned++;
    return aligned;
  endfunction

  function automatic void expect_port(input int refused_from, input int refused_to, input int accepted_at,
                                      input string step_name);
    for (int c = refused_from; c <= refused_to; c++)
      if (!port_refused[c % 256])
        bench_fail($sformatf("%s: cycle %0d not refused", step_name, c));
    if (accepted_at >= 0 && !port_accepted[accepted_at % 256])
      bench_fail($sformatf("%s: no group accepted in cycle %0d", step_name, accepted_at));
  endfunction

  // Decode is idle up to the flush and presents one group from F+1, so each refused cycle is one of the flush's.
  task automatic flush_held(input bit walk, input int pick, input int keep, input int slot, input int refused,
                            input string step_name);
    int flush_cycle;
    note_stalls();
    flush(walk, pick, keep, slot);
    flush_cycle = cycle + 1;
    decode_on = 1'b1;
    step(1);
    decode_on = 1'b0;
    if (walk)
      refused = last_flush_rows + 5;
    wait_recovery();
    step(4);
    expect_port(flush_cycle + 1, flush_cycle + refused, flush_cycle + refused + 1, step_name);
    expect_stalls(0, refused, step_name);
  endtask

  // refused cycles wait on 64 groups in flight, or on 64 groups and an empty flag list
  task automatic fill_groups(input int group_shape);
    drain();
    shape = group_shape;
    flag_plan_count = 0;
    checkpoint_percent = 0;
    commit_on = 1'b0;
    decode_on = 1'b1;
    step(group_shape == SHAPE_FLAG_PLAN ? 160 : 90);
    if (rob_count() != 64 || !port_refused[cycle % 256])
      bench_fail($sformatf("%0d groups in flight, link refused %b, ahead of a stall step", rob_count(),
                           port_refused[cycle % 256]));
  endtask

  task automatic release_groups();
    defaults();
    drain();
  endtask

  task automatic test_stalls();
    logic [31:0] data;
    logic [1:0] response;
    int onset;
    int commit_cycle;
    int release_cycle;
    defaults();

    // reset state, and the revision that has the counters
    axi_read(CONFIG, data, response);
    if (response !== OKAY || data[31:28] !== 4'd1)
      bench_fail($sformatf("CONFIG %h, resp %0d: revision is not 1", data, response));
    note_stalls();
    if (stall_free_seen !== '0 || stall_other_seen !== '0)
      bench_fail("stall counters not 0 after reset");

    // restore, walk and invalid flush, with a group held from F+1
    shape = SHAPE_SMALL;
    checkpoint_percent = 100;
    commit_distance = 12;
    traffic(40);
    stop_decode();
    commit_on = 1'b0;
    flush_held(1'b0, PICK_YOUNGEST, 1, -1, 4, "restore");
    commit_on = 1'b1;
    traffic(40);
    stop_decode();
    commit_on = 1'b0;
    flush_held(1'b1, PICK_MIDDLE, 0, -1, 0, "walk");
    commit_on = 1'b1;
    traffic(40);
    stop_decode();
    commit_on = 1'b0;
    flush_held(1'b1, PICK_OLDEST, 1, 2, 0, "partial walk");

    // The refused cycle after an invalid flush begins at the AR handshake, so the read leaves it out.
    note_stalls();
    onset = axi_aligned(cycle + 5);
    fork
      begin
        wait_cycle(onset - 3);
        raw_flush(1'b1, (rob_id[(rob_next - 1) % RECORDS] + 9) % 64, 0, 1'b0);
      end
      begin
        wait_cycle(onset - 2);
        decode_on = 1'b1;
        step(1);
        decode_on = 1'b0;
      end
      begin
        wait_cycle(onset - 3);
        axi_gap = 0;
        axi_read(STALL_OTHER, data, response);
        axi_gap = 2;
        if (data !== stall_other_seen)
          bench_fail($sformatf("STALL_OTHER read at the start of its count gave %0d, expected %0d", data,
                               stall_other_seen));
      end
    join
    step(4);
    expect_port(onset, onset, onset + 1, "invalid flush");
    expect_stalls(0, 1, "invalid flush");
    expect_error(8, 6'b0);

    // The predicate list, then the flag list, runs dry. An AXI reset comes while the link waits.
    for (int list = 0; list < 2; list++) begin
      drain();
      shape = list ? SHAPE_FLAG_HEAVY : SHAPE_PRED_HEAVY;
      checkpoint_percent = 0;
      commit_on = 1'b0;
      decode_on = 1'b1;
      note_stalls();
      step(40);
      expect_stalls(-1, 0, list ? "flag list" : "predicate list");
      fork
        axi_reset_pulse();
        begin
          step(1);
          writeback_on = 1'b0;
        end
      join
      axi_gap = 0;
      axi_read(STALL_FREE, data, response);
      axi_gap = 2;
      writeback_on = 1'b1;
      if (response !== OKAY || data < stall_free_seen + 12)
        bench_fail($sformatf("STALL_FREE %0d (resp %0d) right after an AXI reset, %0d before it", data, response,
                             stall_free_seen));
      release_groups();
    end

    // 64 groups in flight. A commit in C leaves the count from C+1, so C+1 is refused and C+2 takes a group.
    fill_groups(SHAPE_EMPTY);
    note_stalls();
    step(20);
    expect_stalls(0, -1, "64 groups");
    raw_commit_mask = 8'hff;
    raw_commit_request = 1'b1;
    commit_cycle = cycle + 2;
    step(6);
    if (last_commit_cycle != commit_cycle)
      bench_fail($sformatf("commit in cycle %0d, planned for %0d", last_commit_cycle, commit_cycle));
    expect_port(commit_cycle + 1, commit_cycle + 1, commit_cycle + 2, "commit at 64 groups");

    // writes to the counters, while one counts and while neither does
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        release_groups();
        note_stalls();
      end
      for (int order = 0; order < 3; order++) begin
        axi_write(STALL_FREE, $urandom, 4'hf, order, response);
        if (response !== SLVERR)
          bench_fail($sformatf("write to STALL_FREE answered %0d", response));
        axi_write(STALL_OTHER, $urandom, 4'hf, order, response);
        if (response !== SLVERR)
          bench_fail($sformatf("write to STALL_OTHER answered %0d", response));
      end
    end
    expect_stalls(0, 0, "counter writes");

    // 64 groups in flight and no free flag tag. The commit in C frees two flag tags, so C+1 counts as another
    // cause, C+2 and C+3 as a short list, and C+4 takes the held group. The STALL_FREE read begins at C+2.
    fill_groups(SHAPE_FLAG_PLAN);
    note_stalls();
    onset = axi_aligned(cycle + 6);
    commit_cycle = onset - 2;
    fork
      begin
        wait_cycle(commit_cycle - 2);
        raw_commit_mask = 8'hff;
        raw_commit_request = 1'b1;
      end
      begin
        wait_cycle(onset - 3);
        axi_gap = 0;
        axi_read(STALL_FREE, data, response);
        axi_gap = 2;
        if (data !== stall_free_seen)
          bench_fail($sformatf("STALL_FREE read at the start of its count gave %0d, expected %0d", data,
                               stall_free_seen));
      end
    join
    step(6);
    if (last_commit_cycle != commit_cycle)
      bench_fail($sformatf("commit in cycle %0d, planned for %0d", last_commit_cycle, commit_cycle));
    expect_port(commit_cycle + 1, commit_cycle + 3, commit_cycle + 4, "commit at 64 groups and no flag tag");
    expect_stalls(2, -1, "commit at 64 groups and no flag tag");

    // Core reset with a group held throughout: the cycle that begins at H4 is refused by the reset rule and not
    // counted, and H5 takes the group.
    link_frozen = 1'b1;
    core_reset_pulse();
    release_cycle = cycle;
    fork
      begin
        wait_cycle(release_cycle + 6);
        link_frozen = 1'b0;
        decode_on = 1'b0;
      end
      begin
        axi_gap = 0;
        read_stalls(stall_free_seen, stall_other_seen);
        axi_gap = 2;
      end
    join
    expect_port(release_cycle + 5, release_cycle + 5, release_cycle + 6, "core reset");
    if (stall_free_seen !== '0 || stall_other_seen !== '0)
      bench_fail($sformatf("stall counters %0d and %0d after a core reset", stall_free_seen, stall_other_seen));
    defaults();
    drain();

    // Core reset with a flush in the cycle that begins at H4: H5 is refused and counts as another cause.
    decode_on = 1'b1;
    step(1);
    link_frozen = 1'b1;
    decode_on = 1'b0;
    core_reset_pulse();
    release_cycle = cycle;
    step(3);
    raw_flush(1'b1, 0, 0, 1'b0);
    wait_cycle(release_cycle + 6);
    link_frozen = 1'b0;
    step(2);
    expect_port(release_cycle + 5, release_cycle + 6, release_cycle + 7, "flush at H4");
    read_stalls(stall_free_seen, stall_other_seen);
    if (stall_free_seen !== '0 || stall_other_seen !== 32'd1)
      bench_fail($sformatf("stall counters %0d and %0d after a flush at H4, expected 0 and 1", stall_free_seen,
                           stall_other_seen));
    expect_error(8, 6'b0);

    // renaming afterwards
    defaults();
    traffic(150);
    drain();
    quiesce();
    read_registers();
    if (stall_free_onset_reads == 0 || stall_other_onset_reads == 0)
      bench_fail($sformatf("no counter read began at the first cycle of a count (%0d, %0d)",
                           stall_free_onset_reads, stall_other_onset_reads));
  endtask

  // MAIN SEQUENCE
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    repeat (6) @(posedge clk_axi);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    step(4);

    case (test_name)
      "workload":   test_workload();
      "flag_heavy": test_flag_heavy();
      "random":     test_random();
      "restore":    test_restore();
      "walk":       test_walk();
      "lists":      test_lists();
      "errors":     test_errors();
      "axi":        test_axi();
      "reset_core": test_reset_core();
      "reset_axi":  test_reset_axi();
      "reset_both": test_reset_both();
      "stalls":     test_stalls();
      default:      bench_fail($sformatf("unknown test %s", test_name));
    endcase
    step(10);
    finish();
  end


  // WATCHDOG
  initial begin
    void'($value$plusargs("test=%s", test_name));
    while (cycle < CYCLE_LIMIT)
      @(posedge clk_core);
    bench_fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, CYCLE_LIMIT));
    finish();
  end

  task automatic finish();
    $display("groups accepted %0d, dispatched %0d, committed %0d, flushes %0d, register reads checked %0d",
             accepted_count, dispatched_count, committed_count, flush_count, reads_checked);
    $display("stall cycles expected: STALL_FREE %0d, STALL_OTHER %0d, counter reads checked %0d (%0d and %0d at a first count)",
             stall_free_expected, stall_other_expected, stall_reads_checked, stall_free_onset_reads,
             stall_other_onset_reads);
    if (stall_reads_checked == 0)
      bench_fail("no stall counter read was checked");
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (writeback_seen_count > 0)
      $display("FIGURE writeback_seen_cycles %0d", writeback_seen_min);
    if (writeback_unseen_count > 0)
      $display("FIGURE writeback_unseen_cycles %0d", writeback_unseen_max);
    if (model_errors + bench_errors + writeback_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d model mismatches, %0d bench errors, %0d writeback visibility errors", model_errors,
               bench_errors, writeback_errors);
    $finish;
  endtask

endmodule
