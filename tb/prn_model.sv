module prn_model #(
  parameter int NUM_PHYS_PRED = 192
) (
  input  logic         clk_core,
  input  logic         clk_axi,
  input  logic         rst_core_n,
  input  logic         rst_axi_n,
  input  logic         test_mode,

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
  input  logic [7:0]   dec_checkpoint,

  // DISPATCH
  input  logic         disp_valid,
  input  logic [5:0]   disp_group,
  input  logic [7:0]   disp_op_valid,
  input  logic [191:0] disp_src_tag,
  input  logic [23:0]  disp_src_ready,
  input  logic [63:0]  disp_old_tag,
  input  logic [7:0]   disp_merge_ready,
  input  logic [63:0]  disp_new_tag,
  input  logic [55:0]  disp_flag_src_tag,
  input  logic [7:0]   disp_flag_src_ready,
  input  logic [55:0]  disp_flag_old_tag,
  input  logic [55:0]  disp_flag_new_tag,

  // REORDER BUFFER AND WRITEBACK
  input  logic         rob_commit_valid,
  input  logic         rob_commit_ready,
  input  logic [7:0]   rob_commit_mask,
  input  logic         rob_flush_valid,
  input  logic         rob_flush_walk,
  input  logic [5:0]   rob_flush_group,
  input  logic [2:0]   rob_flush_slot,
  input  logic         rob_flush_keep,
  input  logic [3:0]   wb_pred_valid,
  input  logic [31:0]  wb_pred_tag,
  input  logic [1:0]   wb_flag_valid,
  input  logic [13:0]  wb_flag_tag,

  // AXI4-LITE
  input  logic         axi_awvalid,
  input  logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  input  logic         axi_rvalid,
  input  logic         axi_rready,
  input  logic [31:0]  axi_rdata,
  input  logic [1:0]   axi_rresp,

  // RESULTS
  output int           error_count,
  output int           latency_max,
  output int           accepted_count,
  output int           dispatched_count,
  output int           committed_count,
  output int           flush_count,
  output int           reads_checked,
  output int           slverr_in_core_reset,
  output logic [13:8]  sticky_expected,
  output logic [13:8]  sticky_uncertain,
  output logic         recovery_pending,
  output logic [31:0]  stall_free_expected,
  output logic [31:0]  stall_other_expected,
  output int           stall_reads_checked,
  output int           stall_free_onset_reads,
  output int           stall_other_onset_reads
);

  localparam int NUM_PHYS_FLAG = 128;
  localparam int MAP_ENTRIES = 17;
  localparam int RECORDS = 128;
  localparam int LOG_SIZE = 1024;
  localparam int HISTORY = 16;
  localparam int GROUP_LIMIT = 64;

  // cycles for a commit to enter the counts
  localparam int COUNT_LAG = 4;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int CHECKPOINT_NONE = 0;
  localparam int CHECKPOINT_VALID = 1;

  localparam int RECOVERY_NONE = 0;
  localparam int RECOVERY_RESTORE = 1;
  localparam int RECOVERY_WALK = 2;

  // FIELD ACCESSORS
  function automatic int index_field(input logic [119:0] bus, input int i);
    return int'(bus[5*i +: 5]);
  endfunction

  function automatic int pred_field(input logic [191:0] bus, input int i);
    return int'(bus[8*i +: 8]);
  endfunction

  function automatic int flag_field(input logic [55:0] bus, input int i);
    return int'(bus[7*i +: 7]);
  endfunction

  // GROUP RECORDS
  int   record_id          [RECORDS];
  int   record_accept      [RECORDS];
  int   record_first_valid [RECORDS];
  bit   record_counts      [RECORDS];
  bit   record_op_valid    [RECORDS][8];
  bit   record_pred_write  [RECORDS][8];
  int   record_pred_entry  [RECORDS][8];
  int   record_pred_old    [RECORDS][8];
  int   record_pred_new    [RECORDS][8];
  int   record_pred_pos    [RECORDS][8];
  bit   record_merging     [RECORDS][8];
  bit   record_old_inside  [RECORDS][8];
  bit   record_flag_write  [RECORDS][8];
  int   record_flag_old    [RECORDS][8];
  int   record_flag_new    [RECORDS][8];
  int   record_flag_pos    [RECORDS][8];
  bit   record_flag_read   [RECORDS][8];
  int   record_flag_source [RECORDS][8];
  bit   record_flag_inside [RECORDS][8];
  bit   record_source_used [RECORDS][24];
  int   record_source_tag  [RECORDS][24];
  bit   record_source_inside [RECORDS][24];
  int   record_checkpoint_slot  [RECORDS];
  int   record_checkpoint_state [RECORDS];
  logic [13:8] record_errors    [RECORDS];

  int   oldest_seq;
  int   next_seq;
  int   next_id;
  int   due_seq [8];
  bit   due_live [8];
  int   leaving_record;

  // RENAME STATE
  int   pred_map [MAP_ENTRIES];
  int   flag_map;
  int   pred_log [LOG_SIZE];
  int   flag_log [LOG_SIZE];
  int   pred_head;
  int   pred_tail;
  int   flag_head;
  int   flag_tail;
  bit   pred_live [256];
  bit   flag_live [NUM_PHYS_FLAG];
  bit   pred_busy [256];
  bit   flag_busy [NUM_PHYS_FLAG];

  int   pred_tail_history [HISTORY];
  int   flag_tail_history [HISTORY];
  bit   commit_history    [HISTORY];

  logic [3:0]  writeback_pred_valid_last;
  logic [31:0] writeback_pred_tag_last;
  logic [1:0]  writeback_flag_valid_last;
  logic [13:0] writeback_flag_tag_last;

  // RECOVERY STATE
  int   recovery_kind;
  int   recovery_flush_cycle;
  int   recovery_commit_bound;
  int   recovery_target_id;
  int   recovery_target_slot;
  int   recovery_youngest_seq;
  int   walk_low_cycle;
  int   recovery_end_cycle;
  int   restore_low_until;

  // EXACT RECOVERY WINDOW
  // First and last cycle of the recovery in the RTL's terms (restore F+1 to F+3, walk F+1 to F+W+4, extended as in
  // Flush during recovery), and the cycle in which the walk reads its last row.
  int   exact_recovery_first;
  int   exact_recovery_last;
  int   exact_last_read;
  int   exact_commit_low_first;
  bit   exact_walk;
  int   exact_target_seq;
  string exact_flush_text;

  // STALL COUNTERS
  // The causes are taken at the end of each cycle for the refused cycle after it.
  bit   stall_causes_valid;
  bit   stall_cause_other;
  bit   stall_cause_short;
  bit   stall_counted_free;
  bit   stall_counted_other;
  bit   read_onset_free;
  bit   read_onset_other;
  logic [31:0] read_stall_free;
  logic [31:0] read_stall_other;

  // DEC_READY CONDITIONS FOR THE NEXT CYCLE
  bit   next_must_low;
  string low_reason;
  bit   next_must_high;
  int   link_first_valid;
  bit   link_counts;

  // RESET MIRRORS
  logic core_sync1;
  logic core_sync2;
  logic core_delay1;
  logic core_delay2;
  logic core_early_now;                // synchronizer output, L2 to H2
  logic core_reset_now;                // renamer reset, L4 to H4
  logic slave_core_gate;               // the slave's clk_axi sample of both
  logic core_reset_last;
  int   core_release_cycle;
  int   core_reset_last_cycle;
  int   core_reset_start;
  logic axi_sync1;
  logic axi_sync2;
  logic axi_reset_now;
  int   axi_edges;

  // AXI MONITOR STATE
  bit   read_pending;
  int   read_address;
  int   read_ar_cycle;
  int   read_wait;
  int   read_rise_cycle;
  bit   write_address_pending;
  int   write_address;
  int   write_aw_cycle;
  int   write_wait;
  int   write_rise_cycle;
  bit   write_data_pending;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  bit   read_hold;
  logic [31:0] read_hold_data;
  logic [1:0]  read_hold_resp;
  bit   write_hold;
  logic [1:0]  write_hold_resp;

  bit   verbose;
  int   cycle;
  int   last_activity;
  int   last_sticky_change;
  int   last_commit_ready_high;
  int   last_flush_cycle;
  int   report_count;

  // REPORTING
  function automatic void fail(input string message);
    error_count = error_count + 1;
    report_count = report_count + 1;
    if (report_count <= 40 || verbose)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic void set_sticky(input int bit_index);
    if (verbose)
      $display("model cycle %0d: error cause %0d", cycle, bit_index);
    sticky_expected[bit_index] = 1'b1;
    sticky_uncertain[bit_index] = 1'b0;
    last_sticky_change = cycle;
  endfunction

  // cause the design may skip
  function automatic void maybe_sticky(input int bit_index);
    if (!sticky_expected[bit_index])
      sticky_uncertain[bit_index] = 1'b1;
    last_sticky_change = cycle;
  endfunction

  // RESET STATE
  function automatic void reset_state();
    for (int i = 0; i < MAP_ENTRIES; i++)
      pred_map[i] = i;
    flag_map = 0;

    for (int i = 0; i < 256; i++) begin
      pred_live[i] = (i < MAP_ENTRIES);
      pred_busy[i] = 1'b0;
    end
    for (int i = 0; i < NUM_PHYS_FLAG; i++) begin
      flag_live[i] = (i == 0);
      flag_busy[i] = 1'b0;
    end

    pred_head = 0;
    pred_tail = NUM_PHYS_PRED - MAP_ENTRIES;
    for (int i = 0; i < pred_tail; i++)
      pred_log[i] = MAP_ENTRIES + i;
    flag_head = 0;
    flag_tail = NUM_PHYS_FLAG - 1;
    for (int i = 0; i < flag_tail; i++)
      flag_log[i] = 1 + i;

    for (int i = 0; i < HISTORY; i++) begin
      pred_tail_history[i] = pred_tail;
      flag_tail_history[i] = flag_tail;
      commit_history[i] = 1'b0;
    end

    oldest_seq = 0;
    next_seq = 0;
    next_id = 0;
    for (int i = 0; i < 8; i++)
      due_live[i] = 1'b0;

    sticky_expected = '0;
    sticky_uncertain = '0;
    recovery_kind = RECOVERY_NONE;
    recovery_end_cycle = -100;
    walk_low_cycle = -100;
    restore_low_until = -100;
    writeback_pred_valid_last = '0;
    writeback_flag_valid_last = '0;
    link_first_valid = -1;
    link_counts = 1'b0;
    next_must_low = 1'b1;
    next_must_high = 1'b0;

    exact_recovery_first = -100;
    exact_recovery_last = -100;
    exact_last_read = -100;
    exact_commit_low_first = -100;
    exact_walk = 1'b0;
    stall_free_expected = '0;
    stall_other_expected = '0;
    stall_causes_valid = 1'b0;
    stall_counted_free = 1'b0;
    stall_counted_other = 1'b0;
  endfunction

  function automatic int live_groups();
    return next_seq - oldest_seq;
  endfunction

  function automatic int find_group(input int id);
    for (int seq = oldest_seq; seq < next_seq; seq++)
      if (record_id[seq % RECORDS] == id)
        return seq;
    return -1;
  endfunction

  function automatic bit recovery_possible();
    return recovery_kind != RECOVERY_NONE;
  endfunction

  // FREE LISTS
  function automatic int pop_pred();
    int tag;
    if (pred_head >= pred_tail) begin
      fail("predicate list popped beyond its last free tag (dec_ready accepted an uncovered group)");
      return 0;
    end
    tag = pred_log[pred_head % LOG_SIZE];
    if (pred_live[tag])
      fail($sformatf("live predicate tag %0d popped again", tag));
    pred_live[tag] = 1'b1;
    pred_head = pred_head + 1;
    return tag;
  endfunction

  function automatic int pop_flag();
    int tag;
    if (flag_head >= flag_tail) begin
      fail("flag list popped beyond its last free tag (dec_ready accepted an uncovered group)");
      return 0;
    end
    tag = flag_log[flag_head % LOG_SIZE];
    if (flag_live[tag])
      fail($sformatf("live flag tag %0d popped again", tag));
    flag_live[tag] = 1'b1;
    flag_head = flag_head + 1;
    return tag;
  endfunction

  function automatic void push_pred(input int tag);
    if (!pred_live[tag])
      fail($sformatf("predicate tag %0d freed twice", tag));
    pred_live[tag] = 1'b0;
    pred_log[pred_tail % LOG_SIZE] = tag;
    pred_tail = pred_tail + 1;
  endfunction

  function automatic void push_flag(input int tag);
    if (!flag_live[tag])
      fail($sformatf("flag tag %0d freed twice", tag));
    flag_live[tag] = 1'b0;
    flag_log[flag_tail % LOG_SIZE] = tag;
    flag_tail = flag_tail + 1;
  endfunction

  // DEMAND OF THE GROUP ON THE LINK
  function automatic int pred_demand();
    int count = 0;
    for (int s = 0; s < 8; s++)
      if (dec_op_valid[s] && dec_dst_write[s] && index_field(dec_dst_index, s) < MAP_ENTRIES)
        count++;
    return count;
  endfunction

  function automatic int flag_demand();
    int count = 0;
    for (int s = 0; s < 8; s++)
      if (dec_op_valid[s] && dec_flag_write[s])
        count++;
    return count;
  endfunction

  // RENAME OF AN ACCEPTED GROUP
  function automatic void accept_group();
    int r;
    int last_writer [MAP_ENTRIES];
    int last_flag_writer;
    int entry;
    int f;
    bit checkpoint_taken;

    if (live_groups() >= GROUP_LIMIT)
      fail("group accepted with 64 groups in flight or accepted");

    r = next_seq % RECORDS;
    next_seq = next_seq + 1;
    record_id[r] = next_id;
    next_id = (next_id + 1) % 64;
    record_accept[r] = cycle;
    record_first_valid[r] = link_first_valid;
    record_counts[r] = link_counts;
    record_checkpoint_slot[r] = -1;
    record_checkpoint_state[r] = CHECKPOINT_NONE;
    record_errors[r] = '0;
    checkpoint_taken = 1'b0;

    for (int e = 0; e < MAP_ENTRIES; e++)
      last_writer[e] = -1;
    last_flag_writer = -1;

    for (int s = 0; s < 8; s++) begin
      record_op_valid[r][s] = dec_op_valid[s];
      record_pred_write[r][s] = 1'b0;
      record_pred_entry[r][s] = 0;
      record_pred_old[r][s] = 0;
      record_pred_new[r][s] = 0;
      record_pred_pos[r][s] = 0;
      record_merging[r][s] = 1'b0;
      record_old_inside[r][s] = 1'b0;
      record_flag_write[r][s] = 1'b0;
      record_flag_old[r][s] = 0;
      record_flag_new[r][s] = 0;
      record_flag_pos[r][s] = 0;
      record_flag_read[r][s] = 1'b0;
      record_flag_source[r][s] = 0;
      record_flag_inside[r][s] = 1'b0;
      for (int j = 0; j < 3; j++) begin
        record_source_used[r][3*s+j] = 1'b0;
        record_source_tag[r][3*s+j] = 0;
        record_source_inside[r][3*s+j] = 1'b0;
      end
      if (!dec_op_valid[s])
        continue;

      // sources
      for (int j = 0; j < 3; j++) begin
        f = 3*s + j;
        if (!dec_src_valid[f])
          continue;
        entry = index_field(dec_src_index, f);
        if (entry >= MAP_ENTRIES) begin
          record_errors[r][13] = 1'b1;
          continue;
        end
        record_source_used[r][f] = 1'b1;
        if (last_writer[entry] >= 0) begin
          record_source_tag[r][f] = record_pred_new[r][last_writer[entry]];
          record_source_inside[r][f] = 1'b1;
        end else begin
          record_source_tag[r][f] = pred_map[entry];
        end
      end

      if (dec_flag_read[s]) begin
        record_flag_read[r][s] = 1'b1;
        if (last_flag_writer >= 0) begin
          record_flag_source[r][s] = record_flag_new[r][last_flag_writer];
          record_flag_inside[r][s] = 1'b1;
        end else begin
          record_flag_source[r][s] = flag_map;
        end
      end

      // predicate destination
      if (dec_dst_write[s]) begin
        entry = index_field(dec_dst_index, s);
        if (entry >= MAP_ENTRIES) begin
          record_errors[r][13] = 1'b1;
        end else begin
          record_pred_write[r][s] = 1'b1;
          record_pred_entry[r][s] = entry;
          record_merging[r][s] = dec_dst_merge[s];
          if (last_writer[entry] >= 0) begin
            record_pred_old[r][s] = record_pred_new[r][last_writer[entry]];
            record_old_inside[r][s] = 1'b1;
          end else begin
            record_pred_old[r][s] = pred_map[entry];
          end
          record_pred_pos[r][s] = pred_head;
          record_pred_new[r][s] = pop_pred();
          last_writer[entry] = s;
        end
      end

      // flag destination
      if (dec_flag_write[s]) begin
        record_flag_write[r][s] = 1'b1;
        record_flag_old[r][s] = (last_flag_writer >= 0) ? record_flag_new[r][last_flag_writer] : flag_map;
        record_flag_pos[r][s] = flag_head;
        record_flag_new[r][s] = pop_flag();
        last_flag_writer = s;
      end

      if (dec_checkpoint[s]) begin
        if (checkpoint_taken) begin
          record_errors[r][12] = 1'b1;
        end else begin
          checkpoint_taken = 1'b1;
          record_checkpoint_slot[r] = s;
          record_checkpoint_state[r] = CHECKPOINT_VALID;
        end
      end
    end

    // map update
    for (int e = 0; e < MAP_ENTRIES; e++)
      if (last_writer[e] >= 0)
        pred_map[e] = record_pred_new[r][last_writer[e]];
    if (last_flag_writer >= 0)
      flag_map = record_flag_new[r][last_flag_writer];

    for (int b = 12; b <= 13; b++)
      if (record_errors[r][b])
        maybe_sticky(b);
    if (verbose)
      $display("model cycle %0d: accept group %0d, checkpoint slot %0d", cycle, record_id[r], record_checkpoint_slot[r]);
    due_seq[(cycle + 4) % 8] = next_seq - 1;
    due_live[(cycle + 4) % 8] = 1'b1;
    accepted_count = accepted_count + 1;
  endfunction

  // UNDO OF EVERYTHING AFTER A FLUSH POINT
  function automatic void undo_to(input int target_seq, input int first_slot);
    int r;
    int low;
    for (int seq = next_seq - 1; seq >= target_seq; seq--) begin
      r = seq % RECORDS;
      low = (seq == target_seq) ? first_slot : 0;
      for (int s = 7; s >= low; s--) begin
        if (record_flag_write[r][s]) begin
          flag_map = record_flag_old[r][s];
          flag_head = record_flag_pos[r][s];
          if (!flag_live[record_flag_new[r][s]])
            fail($sformatf("squashed flag tag %0d was not live", record_flag_new[r][s]));
          flag_live[record_flag_new[r][s]] = 1'b0;
          record_flag_write[r][s] = 1'b0;
        end
        if (record_pred_write[r][s]) begin
          pred_map[record_pred_entry[r][s]] = record_pred_old[r][s];
          pred_head = record_pred_pos[r][s];
          if (!pred_live[record_pred_new[r][s]])
            fail($sformatf("squashed predicate tag %0d was not live", record_pred_new[r][s]));
          pred_live[record_pred_new[r][s]] = 1'b0;
          record_pred_write[r][s] = 1'b0;
        end
      end
      if (low > 0 && record_checkpoint_slot[r] >= low)
        record_checkpoint_state[r] = CHECKPOINT_NONE;
    end

    // the flush is taken one cycle late, so the group in cycle 3 still leaves in F+1
    for (int i = 0; i < 8; i++)
      if (due_live[i] && due_seq[i] >= target_seq + (first_slot > 0 ? 1 : 0)
          && record_accept[due_seq[i] % RECORDS] >= cycle - 2)
        due_live[i] = 1'b0;

    next_seq = (first_slot > 0) ? target_seq + 1 : target_seq;
    next_id = (record_id[target_seq % RECORDS] + ((first_slot > 0) ? 1 : 0)) % 64;
  endfunction

  // rows to walk, including the groups renamed in F and F+1
  function automatic int walk_rows(input int target_seq);
    int rows = 0;
    for (int seq = target_seq; seq < next_seq; seq++)
      if (record_accept[seq % RECORDS] <= cycle - 1)
        rows++;
    return rows;
  endfunction

  // COMMIT
  function automatic void commit_group();
    int r;
    if (live_groups() == 0 || record_accept[oldest_seq % RECORDS] + 4 >= cycle) begin
      set_sticky(10);
      return;
    end
    r = oldest_seq % RECORDS;
    if (verbose)
      $display("model cycle %0d: commit group %0d, mask %b", cycle, record_id[r], rob_commit_mask);
    for (int s = 0; s < 8; s++) begin
      if (record_pred_write[r][s]) begin
        if (rob_commit_mask[s])
          push_pred(record_pred_old[r][s]);
        else
          set_sticky(11);
      end
    end
    for (int s = 0; s < 8; s++) begin
      if (record_flag_write[r][s]) begin
        if (rob_commit_mask[s])
          push_flag(record_flag_old[r][s]);
        else
          set_sticky(11);
      end
    end
    oldest_seq = oldest_seq + 1;
    committed_count = committed_count + 1;
    commit_history[cycle % HISTORY] = 1'b1;
  endfunction

  // EXACT RECOVERY TIMES
  // A walk reads its W rows from F+3 and applies each two cycles after its read. An older flush checked during the
  // recovery reads n more rows, right after the current last row when that is still ahead, and otherwise from F2+2
  // with the old target row read again.
  function automatic void start_exact_recovery(input int rows);
    exact_flush_text = $sformatf("flush in %0d of group %0d slot %0d keep %0d, %0d rows", cycle, rob_flush_group,
                                 rob_flush_slot, rob_flush_keep, rows);
    exact_recovery_first = cycle + 1;
    exact_walk = rob_flush_walk;
    if (rob_flush_walk) begin
      exact_last_read = cycle + rows + 2;
      exact_recovery_last = (rows == 0) ? cycle + 2 : exact_last_read + 2;
      exact_commit_low_first = cycle + 1;
    end else begin
      exact_last_read = -100;
      exact_recovery_last = cycle + 3;
    end
  endfunction

  function automatic void extend_exact_recovery(input int older_groups);
    exact_flush_text = $sformatf("%s, extended in %0d to group %0d slot %0d keep %0d, %0d groups older",
                                 exact_flush_text, cycle, rob_flush_group, rob_flush_slot, rob_flush_keep,
                                 older_groups);
    if (!exact_walk) begin
      exact_last_read = cycle + older_groups + 2;
      exact_commit_low_first = cycle + 1;
    end else if (cycle + 2 <= exact_last_read) begin
      exact_last_read = exact_last_read + older_groups;
    end else begin
      exact_last_read = cycle + older_groups + 2;
    end
    exact_walk = 1'b1;
    exact_recovery_last = exact_last_read + 2;
  endfunction

  // FLUSH
  function automatic int oldest_id();
    return (live_groups() > 0) ? record_id[oldest_seq % RECORDS] : next_id;
  endfunction

  function automatic int position(input int id, input int first_slot);
    return 8 * ((id - oldest_id() + 64) % 64) + first_slot;
  endfunction

  function automatic bit flush_group();
    int seq;
    int first_slot;
    int rows;

    seq = find_group(int'(rob_flush_group));
    first_slot = rob_flush_keep ? int'(rob_flush_slot) + 1 : 0;
    if (verbose)
      $display("model cycle %0d: flush group %0d slot %0d keep %b walk %b, %0d groups live, recovery %0d",
               cycle, rob_flush_group, rob_flush_slot, rob_flush_keep, rob_flush_walk, live_groups(), recovery_kind);

    // During a recovery only an older flush point counts, and a group gone from flight is younger. A restore
    // compares the flushes of F+1 and F+2 only, and takes a later one as a new flush.
    if (recovery_kind == RECOVERY_WALK
        || (recovery_kind == RECOVERY_RESTORE && cycle <= recovery_flush_cycle + 2)) begin
      if (seq < 0) begin
        set_sticky(8);
        return 1'b0;
      end
      if (position(int'(rob_flush_group), first_slot) >= position(recovery_target_id, recovery_target_slot))
        return 1'b0;

      rows = recovery_youngest_seq - seq + 1;
      extend_exact_recovery(exact_target_seq - seq - ((rob_flush_keep && rob_flush_slot == 7) ? 1 : 0));
      exact_target_seq = seq + ((rob_flush_keep && rob_flush_slot == 7) ? 1 : 0);
      undo_to(seq, first_slot);
      recovery_target_id = int'(rob_flush_group);
      recovery_target_slot = first_slot;
      recovery_kind = RECOVERY_WALK;
      recovery_flush_cycle = cycle;
      walk_low_cycle = cycle + 1;
      recovery_commit_bound = cycle + rows + 12;
      flush_count = flush_count + 1;
      return 1'b1;
    end

    if (seq < 0 || record_accept[seq % RECORDS] + 4 >= cycle) begin
      set_sticky(8);
      if (!rob_flush_walk)
        maybe_sticky(9);
      return 1'b0;
    end
    if (!rob_flush_walk && (!rob_flush_keep || record_checkpoint_state[seq % RECORDS] != CHECKPOINT_VALID
                            || record_checkpoint_slot[seq % RECORDS] != int'(rob_flush_slot))) begin
      set_sticky(9);
      return 1'b0;
    end

    rows = walk_rows(seq);
    start_exact_recovery(rows - ((rob_flush_walk && rob_flush_keep && rob_flush_slot == 7) ? 1 : 0));
    exact_target_seq = seq + ((rob_flush_walk && rob_flush_keep && rob_flush_slot == 7) ? 1 : 0);
    recovery_youngest_seq = seq + rows - 1;
    undo_to(seq, first_slot);
    recovery_target_id = int'(rob_flush_group);
    recovery_target_slot = first_slot;
    recovery_flush_cycle = cycle;
    if (rob_flush_walk) begin
      recovery_kind = RECOVERY_WALK;
      walk_low_cycle = cycle + 1;
      recovery_commit_bound = cycle + rows + 6;
    end else begin
      recovery_kind = RECOVERY_RESTORE;
      restore_low_until = cycle + 4;
    end
    flush_count = flush_count + 1;
    return 1'b1;
  endfunction

  // EXPECTED DISPATCH OUTPUTS
  function automatic void check_dispatch();
    int r;
    bit live;
    int tag;
    bit ready;
    int mismatches = 0;
    string text;

    leaving_record = -1;
    live = due_live[cycle % 8];
    due_live[cycle % 8] = 1'b0;
    if (!live) begin
      if (disp_valid !== 1'b0 || disp_group !== '0 || disp_op_valid !== '0 || disp_src_tag !== '0
          || disp_src_ready !== '0 || disp_old_tag !== '0 || disp_merge_ready !== '0 || disp_new_tag !== '0
          || disp_flag_src_tag !== '0 || disp_flag_src_ready !== '0 || disp_flag_old_tag !== '0
          || disp_flag_new_tag !== '0)
        fail($sformatf("dispatch not all zero without a group (disp_valid %b, group %0d, op_valid %h)",
                       disp_valid, disp_group, disp_op_valid));
      return;
    end

    r = due_seq[cycle % 8] % RECORDS;
    dispatched_count = dispatched_count + 1;
    text = "";
    if (disp_valid !== 1'b1) begin
      mismatches++;
      text = {text, " disp_valid=0"};
    end
    if (disp_group !== 6'(record_id[r])) begin
      mismatches++;
      text = {text, $sformatf(" group %0d/%0d", disp_group, record_id[r])};
    end
    for (int s = 0; s < 8; s++) begin
      if (disp_op_valid[s] !== record_op_valid[r][s]) begin
        mismatches++;
        text = {text, $sformatf(" op_valid[%0d]", s)};
      end

      for (int j = 0; j < 3; j++) begin
        int f = 3*s + j;
        tag = record_source_used[r][f] ? record_source_tag[r][f] : 0;
        ready = record_source_used[r][f] && !record_source_inside[r][f] && !pred_busy[tag];
        if (pred_field(disp_src_tag, f) !== tag) begin
          mismatches++;
          text = {text, $sformatf(" src_tag[%0d] %0d/%0d", f, pred_field(disp_src_tag, f), tag)};
        end
        if (disp_src_ready[f] !== ready) begin
          mismatches++;
          text = {text, $sformatf(" src_ready[%0d] %b/%b (tag %0d)", f, disp_src_ready[f], ready, tag)};
        end
      end

      if (pred_field(disp_old_tag, s) !== record_pred_old[r][s]) begin
        mismatches++;
        text = {text, $sformatf(" old_tag[%0d] %0d/%0d", s, pred_field(disp_old_tag, s), record_pred_old[r][s])};
      end
      if (pred_field(disp_new_tag, s) !== record_pred_new[r][s]) begin
        mismatches++;
        text = {text, $sformatf(" new_tag[%0d] %0d/%0d", s, pred_field(disp_new_tag, s), record_pred_new[r][s])};
      end

      if (!record_op_valid[r][s])
        ready = 1'b0;
      else if (record_merging[r][s])
        ready = !record_old_inside[r][s] && !pred_busy[record_pred_old[r][s]];
      else
        ready = 1'b1;
      if (disp_merge_ready[s] !== ready) begin
        mismatches++;
        text = {text, $sformatf(" merge_ready[%0d] %b/%b", s, disp_merge_ready[s], ready)};
      end

      tag = record_flag_source[r][s];
      ready = record_flag_read[r][s] && !record_flag_inside[r][s] && !flag_busy[tag];
      if (flag_field(disp_flag_src_tag, s) !== tag) begin
        mismatches++;
        text = {text, $sformatf(" flag_src_tag[%0d] %0d/%0d", s, flag_field(disp_flag_src_tag, s), tag)};
      end
      if (disp_flag_src_ready[s] !== ready) begin
        mismatches++;
        text = {text, $sformatf(" flag_src_ready[%0d] %b/%b", s, disp_flag_src_ready[s], ready)};
      end
      if (flag_field(disp_flag_old_tag, s) !== record_flag_old[r][s]) begin
        mismatches++;
        text = {text, $sformatf(" flag_old_tag[%0d] %0d/%0d", s, flag_field(disp_flag_old_tag, s),
                                record_flag_old[r][s])};
      end
      if (flag_field(disp_flag_new_tag, s) !== record_flag_new[r][s]) begin
        mismatches++;
        text = {text, $sformatf(" flag_new_tag[%0d] %0d/%0d", s, flag_field(disp_flag_new_tag, s),
                                record_flag_new[r][s])};
      end
    end
    if (mismatches > 0)
      fail($sformatf("dispatch of group %0d accepted in cycle %0d differs (seen/expected):%s",
                     record_id[r], record_accept[r], text));

    leaving_record = r;
    for (int b = 12; b <= 13; b++)
      if (record_errors[r][b])
        set_sticky(b);
    if (record_counts[r] && record_first_valid[r] >= 0 && cycle - record_first_valid[r] > latency_max)
      latency_max = cycle - record_first_valid[r];
  endfunction

  // busy view of the next cycle
  function automatic void update_busy();
    for (int p = 0; p < 4; p++)
      if (writeback_pred_valid_last[p])
        pred_busy[pred_field(writeback_pred_tag_last, p)] = 1'b0;
    for (int p = 0; p < 2; p++)
      if (writeback_flag_valid_last[p])
        flag_busy[flag_field(writeback_flag_tag_last, p)] = 1'b0;
    writeback_pred_valid_last = wb_pred_valid;
    writeback_pred_tag_last = wb_pred_tag;
    writeback_flag_valid_last = wb_flag_valid;
    writeback_flag_tag_last = wb_flag_tag;

    if (leaving_record >= 0) begin
      for (int s = 0; s < 8; s++) begin
        if (record_pred_write[leaving_record][s])
          pred_busy[record_pred_new[leaving_record][s]] = 1'b1;
        if (record_flag_write[leaving_record][s])
          flag_busy[record_flag_new[leaving_record][s]] = 1'b1;
      end
    end
  endfunction

  // READY CHECKS
  function automatic void check_ready_outputs();
    bit in_walk;

    // recovery end
    if (recovery_kind == RECOVERY_WALK && cycle >= recovery_flush_cycle + 2 && rob_commit_ready === 1'b1) begin
      recovery_kind = RECOVERY_NONE;
      recovery_end_cycle = cycle;
    end else if (recovery_kind == RECOVERY_RESTORE && cycle >= recovery_flush_cycle + 2
                 && (dec_ready === 1'b1 || cycle >= recovery_flush_cycle + 6)) begin
      recovery_kind = RECOVERY_NONE;
      recovery_end_cycle = recovery_flush_cycle + 5;
    end
    in_walk = recovery_kind == RECOVERY_WALK;

    // rob_commit_ready
    if (in_walk && cycle == walk_low_cycle && rob_commit_ready !== 1'b0)
      fail("rob_commit_ready high in the cycle after a walk's flush");
    else if (in_walk && cycle >= recovery_commit_bound)
      fail($sformatf("rob_commit_ready still low %0d cycles after the walk's flush",
                     cycle - recovery_flush_cycle));
    else if (!in_walk && cycle != last_flush_cycle + 1 && rob_commit_ready !== 1'b1)
      fail("rob_commit_ready low outside a walk");
    if (rob_commit_ready === 1'b1)
      last_commit_ready_high = cycle;

    // dec_ready
    if (in_walk && rob_commit_ready !== 1'b1 && dec_ready !== 1'b0)
      fail("dec_ready high while the walk holds rob_commit_ready low");
    if (cycle <= restore_low_until && dec_ready !== 1'b0)
      fail($sformatf("dec_ready high %0d cycles after a restore's flush", cycle + 4 - restore_low_until));
    if (next_must_low && dec_ready !== 1'b0)
      fail($sformatf("dec_ready high although the specification holds it low (%s)", low_reason));
    if (next_must_high && !recovery_possible() && cycle > recovery_end_cycle && dec_ready !== 1'b1)
      fail("dec_ready low although the group on the link is covered");
  endfunction

  // free tags less pops owed
  function automatic int pred_available(input int lag);
    return pred_tail_history[(cycle - lag + HISTORY) % HISTORY] - pred_head;
  endfunction

  function automatic int flag_available(input int lag);
    return flag_tail_history[(cycle - lag + HISTORY) % HISTORY] - flag_head;
  endfunction

  function automatic int groups_counted(input int lag);
    int count = live_groups();
    for (int i = 0; i < lag; i++)
      if (commit_history[(cycle - i + HISTORY) % HISTORY])
        count++;
    return count;
  endfunction

  // dec_ready bounds
  function automatic void plan_ready(input bit accepted, input bit flush_any);
    bit refused;
    bit settled;
    int pred_low;
    int pred_high;
    int flag_low;
    int flag_high;

    refused = dec_valid === 1'b1 && !accepted && !flush_any;
    settled = !recovery_possible() && cycle >= recovery_end_cycle;
    pred_low = 8;
    pred_high = 8;
    flag_low = 8;
    flag_high = 8;
    if (refused) begin
      pred_low = pred_demand();
      flag_low = flag_demand();
      if (settled) begin
        pred_high = pred_low;
        flag_high = flag_low;
      end
    end

    next_must_low = flush_any || pred_available(1) < pred_low || flag_available(1) < flag_low
                    || groups_counted(1) + 1 > GROUP_LIMIT;
    low_reason = $sformatf("flush %b, predicate tags %0d for %0d, flag tags %0d for %0d, %0d groups", flush_any,
                           pred_available(1), pred_low, flag_available(1), flag_low, groups_counted(1));
    next_must_high = !flush_any && cycle >= core_release_cycle
                     && pred_available(COUNT_LAG) >= pred_high && flag_available(COUNT_LAG) >= flag_high
                     && groups_counted(COUNT_LAG) + 1 <= GROUP_LIMIT;
  endfunction

  // STALL COUNTS
  // A refused cycle outside a core reset goes to STALL_OTHER when a flush, a recovery or the group slots held in
  // the cycle before, and to STALL_FREE otherwise. dec_ready itself is then checked in the RTL's exact terms:
  // in-flight count from C+1, freed tags from C+3.
  function automatic void count_stall();
    bit refused;
    bit ready_expected;
    bit free_before = stall_counted_free;
    bit other_before = stall_counted_other;
    stall_counted_free = 1'b0;
    stall_counted_other = 1'b0;
    if (!stall_causes_valid || cycle == core_release_cycle)
      return;
    ready_expected = !(stall_cause_other || stall_cause_short);
    if (dec_ready !== ready_expected)
      fail($sformatf("dec_ready %b, expected %b in the exact terms (flush, recovery or group slots %b, short list %b)",
                     dec_ready, ready_expected, stall_cause_other, stall_cause_short));
    refused = dec_valid === 1'b1 && dec_ready !== 1'b1;
    if (!refused)
      return;
    if (stall_cause_other) begin
      stall_other_expected = stall_other_expected + 32'd1;
      stall_counted_other = 1'b1;
    end else begin
      stall_free_expected = stall_free_expected + 32'd1;
      stall_counted_free = 1'b1;
    end

    // A count in the cycle that begins at the AR handshake is not in the value read. Note the reads at the first
    // cycle of a count.
    if (read_pending && cycle == read_ar_cycle + 1) begin
      read_onset_free = stall_counted_free && !free_before;
      read_onset_other = stall_counted_other && !other_before;
    end
  endfunction

  function automatic void plan_stall(input bit accepted, input bit flush_any);
    bit recovery_now;
    int pred_need;
    int flag_need;
    recovery_now = cycle >= exact_recovery_first && cycle <= exact_recovery_last;
    pred_need = 8;
    flag_need = 8;
    if (dec_valid === 1'b1 && !accepted && !flush_any && !recovery_now) begin
      pred_need = pred_demand();
      flag_need = flag_demand();
    end
    stall_cause_other = flush_any || recovery_now || groups_counted(1) + 1 > GROUP_LIMIT;
    stall_cause_short = pred_available(3) < pred_need || flag_available(3) < flag_need;
    stall_causes_valid = 1'b1;
  endfunction

  // A walk holds rob_commit_ready at 0 up to its last cycle and releases it in the next, unless a flush arrived
  // in that last cycle.
  function automatic void check_walk_end();
    if (!exact_walk || cycle < exact_commit_low_first || cycle > exact_recovery_last + 1)
      return;
    if (cycle <= exact_recovery_last && rob_commit_ready !== 1'b0)
      fail($sformatf("rob_commit_ready high in cycle %0d of a walk that ends in %0d (%s)", cycle,
                     exact_recovery_last, exact_flush_text));
    if (cycle == exact_recovery_last + 1 && last_flush_cycle != cycle - 1 && rob_commit_ready !== 1'b1)
      fail($sformatf("rob_commit_ready low in the cycle after a walk that ends in %0d (%s)", exact_recovery_last,
                     exact_flush_text));
  endfunction

  // latency qualification
  function automatic void qualify_link(input bit flush_any);
    if (dec_valid !== 1'b1) begin
      link_first_valid = -1;
      link_counts = 1'b0;
      return;
    end
    if (link_first_valid < 0) begin
      link_first_valid = cycle;
      link_counts = 1'b1;
    end
    if (flush_any || recovery_possible() || cycle <= recovery_end_cycle || cycle <= core_release_cycle
        || pred_available(COUNT_LAG) < pred_demand() || flag_available(COUNT_LAG) < flag_demand()
        || groups_counted(COUNT_LAG) >= GROUP_LIMIT)
      link_counts = 1'b0;
  endfunction

  // AXI READBACK VALUES
  function automatic logic [31:0] register_value(input int address, output bit mapped);
    int word;
    logic [31:0] value;
    word = (address >> 2) & 10'h3ff;
    mapped = 1'b1;
    value = '0;
    if (word == 0) begin
      value[8:0] = 9'(NUM_PHYS_PRED);
      value[24:16] = 9'(NUM_PHYS_FLAG);
      value[31:28] = 4'd1;
    end else if (word == 5) begin
      value = stall_free_expected;
    end else if (word == 6) begin
      value = stall_other_expected;
    end else if (word == 1) begin
      value[13:8] = sticky_expected;
      value[0] = |sticky_expected;
      value[1] = recovery_possible();
      value[2] = recovery_kind == RECOVERY_WALK;
    end else if (word == 2) begin
      value[8:0] = 9'(pred_tail - pred_head);
    end else if (word == 3) begin
      value[7:0] = 8'(flag_tail - flag_head);
    end else if (word == 4) begin
      value[6:0] = 7'(live_groups());
      value[13:8] = 6'((live_groups() > 0) ? record_id[oldest_seq % RECORDS] : next_id);
      value[21:16] = 6'(next_id);
    end else if (word >= 64 && word < 64 + MAP_ENTRIES) begin
      value[7:0] = 8'(pred_map[word - 64]);
    end else if (word == 96) begin
      value[6:0] = 7'(flag_map);
    end else begin
      mapped = 1'b0;
    end
    return value;
  endfunction

  // A transfer accepted before L4 of a core reset and not answered by L4 gets SLVERR. The outcome is free only
  // when its handshake or its response falls on L4 itself.
  function automatic int reset_outcome(input int accepted_cycle, input int rise_cycle);
    if (core_reset_start < accepted_cycle)
      return 0;
    if (accepted_cycle == core_reset_start || rise_cycle == core_reset_start)
      return 2;
    return (rise_cycle < 0 || rise_cycle > core_reset_start) ? 1 : 0;
  endfunction

  function automatic bit status_matches(input logic [31:0] seen, input logic [31:0] expected);
    logic [31:0] care;
    care = ~{18'd0, sticky_uncertain, 8'd0};
    if (sticky_uncertain != 0 && (sticky_expected & ~sticky_uncertain) == 0)
      care[0] = 1'b0;
    return (seen & care) === (expected & care);
  endfunction

  function automatic void check_read();
    bit mapped;
    logic [31:0] value;
    int word;
    int outcome;
    bit quiet;

    value = register_value(read_address, mapped);
    word = (read_address >> 2) & 10'h3ff;
    outcome = reset_outcome(read_ar_cycle, read_rise_cycle);
    if (outcome == 1 || (outcome == 2 && axi_rresp === SLVERR)) begin
      if (axi_rresp !== SLVERR || axi_rdata !== '0)
        fail($sformatf("read of 0x%03h cut by a core reset gave resp %0d data %h", read_address, axi_rresp,
                       axi_rdata));
      else
        slverr_in_core_reset = slverr_in_core_reset + 1;
      return;
    end
    if (!mapped) begin
      if (axi_rresp !== SLVERR || axi_rdata !== '0)
        fail($sformatf("read of unmapped 0x%03h gave resp %0d data %h", read_address, axi_rresp, axi_rdata));
      return;
    end
    if (axi_rresp !== OKAY) begin
      fail($sformatf("read of 0x%03h gave resp %0d", read_address, axi_rresp));
      return;
    end

    // The counters are exact for the cycle that begins at the AR handshake.
    if (word == 5 || word == 6) begin
      value = (word == 5) ? read_stall_free : read_stall_other;
      reads_checked = reads_checked + 1;
      stall_reads_checked = stall_reads_checked + 1;
      if (axi_rdata !== value)
        fail($sformatf("read of %s gave %0d, expected %0d (handshake at the end of cycle %0d)",
                       (word == 5) ? "STALL_FREE" : "STALL_OTHER", axi_rdata, value, read_ar_cycle));
      else if (word == 5 && read_onset_free)
        stall_free_onset_reads = stall_free_onset_reads + 1;
      else if (word == 6 && read_onset_other)
        stall_other_onset_reads = stall_other_onset_reads + 1;
      return;
    end

    quiet = outcome == 0 && last_activity < read_ar_cycle - 8 && core_reset_last_cycle < read_ar_cycle
            && (word != 1 || last_sticky_change <= read_ar_cycle);
    if (word == 0 || (quiet && word != 1)) begin
      reads_checked = reads_checked + 1;
      if (axi_rdata !== value)
        fail($sformatf("read of 0x%03h gave %h, expected %h", read_address, axi_rdata, value));
    end else if (word == 1 && (quiet || (recovery_kind == RECOVERY_WALK && last_commit_ready_high < read_ar_cycle - 4
                                         && last_sticky_change <= read_ar_cycle))) begin
      reads_checked = reads_checked + 1;
      if (!status_matches(axi_rdata, value))
        fail($sformatf("read of STATUS gave %h, expected %h (causes %b uncertain)", axi_rdata, value,
                       sticky_uncertain));
    end
  endfunction

  function automatic void check_write_response();
    int word;
    int outcome;
    bit mapped;
    logic [1:0] expected;
    logic [31:0] ignored;

    ignored = register_value(write_address, mapped);
    word = (write_address >> 2) & 10'h3ff;
    expected = (mapped && word == 1) ? OKAY : SLVERR;
    outcome = reset_outcome(write_aw_cycle, write_rise_cycle);
    if (outcome == 1 || (outcome == 2 && axi_bresp === SLVERR)) begin
      if (axi_bresp !== SLVERR)
        fail($sformatf("write of 0x%03h cut by a core reset gave resp %0d", write_address, axi_bresp));
      return;
    end
    if (axi_bresp !== expected)
      fail($sformatf("write of 0x%03h gave resp %0d, expected %0d", write_address, axi_bresp, expected));
    if (axi_bresp === OKAY && word == 1 && write_strobe[1]) begin
      sticky_expected = sticky_expected & ~write_data[13:8];
      sticky_uncertain = sticky_uncertain & ~write_data[13:8];
      last_sticky_change = cycle;
    end
  endfunction

  // AXI MONITOR, ONE CLK_AXI EDGE
  function automatic void axi_edge();
    axi_reset_now = (test_mode === 1'b1) ? rst_axi_n !== 1'b1 : !axi_sync2;
    axi_sync2 = axi_sync1;
    axi_sync1 = rst_axi_n;

    // The slave samples the core's resets at its own edges, except in test mode where it follows the pin.
    if (cycle >= 5 && ((test_mode === 1'b1) ? rst_core_n !== 1'b1 : slave_core_gate)
        && (axi_arready !== 1'b0 || axi_awready !== 1'b0 || axi_wready !== 1'b0))
      fail("AXI ready high while the core is in reset");
    slave_core_gate = core_early_now || core_reset_now;

    // slave reset
    axi_edges = axi_edges + 1;
    if (axi_reset_now && axi_edges >= 3) begin
      if (axi_arready !== 1'b0 || axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_bvalid !== 1'b0
          || axi_rvalid !== 1'b0)
        fail("AXI slave output high during its reset");
    end
    if (axi_reset_now || rst_axi_n !== 1'b1) begin
      read_pending = 1'b0;
      write_address_pending = 1'b0;
      write_data_pending = 1'b0;
      read_hold = 1'b0;
      write_hold = 1'b0;
      return;
    end

    // response rules
    if (axi_rvalid === 1'b1 && !read_pending)
      fail("rvalid without a read in flight");
    if (axi_bvalid === 1'b1 && !(write_address_pending && write_data_pending))
      fail("bvalid without a complete write");
    if (read_hold && (axi_rvalid !== 1'b1 || axi_rdata !== read_hold_data || axi_rresp !== read_hold_resp))
      fail("R channel changed before its handshake");
    if (write_hold && (axi_bvalid !== 1'b1 || axi_bresp !== write_hold_resp))
      fail("B channel changed before its handshake");
    read_hold = axi_rvalid === 1'b1 && axi_rready !== 1'b1;
    read_hold_data = axi_rdata;
    read_hold_resp = axi_rresp;
    write_hold = axi_bvalid === 1'b1 && axi_bready !== 1'b1;
    write_hold_resp = axi_bresp;

    if (read_pending) begin
      if (axi_rvalid === 1'b1 && read_rise_cycle < 0)
        read_rise_cycle = cycle - 2;
      read_wait = read_wait + 1;
      if (read_rise_cycle < 0 && read_wait >= 4)
        fail("rvalid late by more than three clk_axi cycles");
    end
    if (write_address_pending && write_data_pending) begin
      if (axi_bvalid === 1'b1 && write_rise_cycle < 0)
        write_rise_cycle = cycle - 2;
      write_wait = write_wait + 1;
      if (write_rise_cycle < 0 && write_wait >= 4)
        fail("bvalid late by more than three clk_axi cycles");
    end

    if (axi_rvalid === 1'b1 && axi_rready === 1'b1 && read_pending) begin
      check_read();
      read_pending = 1'b0;
    end
    if (axi_bvalid === 1'b1 && axi_bready === 1'b1 && write_address_pending && write_data_pending) begin
      check_write_response();
      write_address_pending = 1'b0;
      write_data_pending = 1'b0;
    end

    // requests
    if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
      if (read_pending)
        fail("second read accepted while one is in flight");
      read_pending = 1'b1;
      read_address = int'(axi_araddr);
      read_ar_cycle = cycle;
      read_wait = 0;
      read_rise_cycle = -1;
      read_stall_free = stall_free_expected;
      read_stall_other = stall_other_expected;
      read_onset_free = 1'b0;
      read_onset_other = 1'b0;
    end
    if (axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
      if (write_address_pending)
        fail("second write address accepted while one is in flight");
      write_address_pending = 1'b1;
      write_address = int'(axi_awaddr);
      write_aw_cycle = cycle;
      write_wait = 0;
      write_rise_cycle = -1;
    end
    if (axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
      if (write_data_pending)
        fail("second write data accepted while one is in flight");
      write_data_pending = 1'b1;
      write_data = axi_wdata;
      write_strobe = axi_wstrb;
      if (write_address_pending && write_aw_cycle < cycle)
        write_aw_cycle = cycle;
      write_wait = 0;
      write_rise_cycle = -1;
    end
  endfunction

  // CORE CYCLE
  initial begin
    error_count = 0;
    latency_max = 0;
    accepted_count = 0;
    dispatched_count = 0;
    committed_count = 0;
    flush_count = 0;
    reads_checked = 0;
    stall_reads_checked = 0;
    stall_free_onset_reads = 0;
    stall_other_onset_reads = 0;
    slverr_in_core_reset = 0;
    report_count = 0;
    verbose = $test$plusargs("verbose");
    cycle = 0;
    last_activity = 0;
    last_sticky_change = 0;
    last_commit_ready_high = 0;
    last_flush_cycle = -100;
    core_sync1 = 1'b0;
    core_sync2 = 1'b0;
    core_delay1 = 1'b0;
    core_delay2 = 1'b0;
    slave_core_gate = 1'b1;
    core_reset_last = 1'b1;
    core_release_cycle = 1 << 30;
    core_reset_last_cycle = 0;
    core_reset_start = 0;
    axi_sync1 = 1'b0;
    axi_sync2 = 1'b0;
    axi_edges = 0;
    read_pending = 1'b0;
    write_address_pending = 1'b0;
    write_data_pending = 1'b0;
    read_hold = 1'b0;
    write_hold = 1'b0;
    reset_state();
  end

  always @(posedge clk_core) begin
    bit accepted;
    bit flush_any;
    bit flush_applied;

    cycle = cycle + 1;
    // The renamer takes the synchronized reset two edges late, and test mode bypasses both stages.
    core_early_now = (test_mode === 1'b1) ? rst_core_n !== 1'b1 : !core_sync2;
    core_reset_now = (test_mode === 1'b1) ? rst_core_n !== 1'b1 : !core_delay2;
    core_delay2 = core_delay1;
    core_delay1 = core_sync2;
    core_sync2 = core_sync1;
    core_sync1 = rst_core_n;

    if (core_reset_now) begin
      // outputs in reset
      if (!core_reset_last)
        core_reset_start = cycle - 1;
      if (cycle >= 5 && (dec_ready !== 1'b0 || rob_commit_ready !== 1'b0))
        fail("dec_ready or rob_commit_ready high during core reset");
      if (cycle >= 6 && core_reset_last && (disp_valid !== 1'b0 || disp_group !== '0 || disp_op_valid !== '0
                              || disp_src_tag !== '0 || disp_new_tag !== '0 || disp_old_tag !== '0
                              || disp_flag_src_tag !== '0 || disp_flag_new_tag !== '0 || disp_flag_old_tag !== '0
                              || disp_src_ready !== '0 || disp_merge_ready !== '0 || disp_flag_src_ready !== '0))
        fail("dispatch outputs not 0 during core reset");
      reset_state();
      core_reset_last_cycle = cycle;
      core_release_cycle = cycle + 1;
      last_activity = cycle - 8;
    end else begin
      if (cycle == core_release_cycle && (dec_ready !== 1'b0 || rob_commit_ready !== 1'b0))
        fail("dec_ready or rob_commit_ready high in the first cycle after core reset");
      check_dispatch();
      if (cycle > core_release_cycle)
        check_ready_outputs();
      check_walk_end();
      update_busy();

      count_stall();

      accepted = dec_valid === 1'b1 && dec_ready === 1'b1;
      flush_any = rob_flush_valid === 1'b1;
      if (accepted || flush_any || (rob_commit_valid === 1'b1 && rob_commit_ready === 1'b1)
          || recovery_possible() || wb_pred_valid !== '0 || wb_flag_valid !== '0)
        last_activity = cycle;

      commit_history[cycle % HISTORY] = 1'b0;
      qualify_link(flush_any);

      if (rob_commit_valid === 1'b1 && rob_commit_ready === 1'b1)
        commit_group();
      pred_tail_history[cycle % HISTORY] = pred_tail;
      flag_tail_history[cycle % HISTORY] = flag_tail;

      flush_applied = 1'b0;
      if (flush_any) begin
        flush_applied = flush_group();
        last_flush_cycle = cycle;
      end
      if (accepted && !flush_applied)
        accept_group();
      if (accepted || flush_any) begin
        link_first_valid = -1;
        link_counts = 1'b0;
      end

      plan_ready(accepted, flush_any);
      plan_stall(accepted, flush_any);
    end
    core_reset_last = core_reset_now;

    if (clk_axi === 1'b1)
      axi_edge();
    recovery_pending = recovery_possible();
  end

endmodule
