// Core clock domain of the predicate rename unit.
module prn_core #(
  parameter NUM_PHYS_PRED = 160
) (
  input  wire         clock,
  input  wire         reset,
  input  wire         scan_enable,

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

  input  wire         rob_commit_valid,
  output wire         rob_commit_ready,
  input  wire [7:0]   rob_commit_mask,
  input  wire         rob_flush_valid,
  input  wire         rob_flush_walk,
  input  wire [5:0]   rob_flush_group,
  input  wire [2:0]   rob_flush_slot,
  input  wire         rob_flush_keep,

  input  wire [3:0]   wb_pred_valid,
  input  wire [31:0]  wb_pred_tag,
  input  wire [1:0]   wb_flag_valid,
  input  wire [13:0]  wb_flag_tag,

  input  wire [9:0]   readback_address,
  output wire [31:0]  readback_data,
  input  wire [5:0]   error_clear
);

  // The predicate FIFO holds every register except the 16 that can never be free at once, so it
  // is never full and its count is the pointer distance.
  localparam PRED_ROWS = (NUM_PHYS_PRED - 16) / 8;

  // PIPELINE CONTROL
  wire accept = dec_valid & dec_ready;
  wire squash;

  // PREPARE STAGE
  wire         input_valid;
  wire         error_checkpoint;
  wire         error_reserved;
  wire         prepare_valid;
  wire [7:0]   prepare_op_valid;
  wire [7:0]   prepare_pred_write;
  wire [7:0]   prepare_merge;
  wire [39:0]  prepare_dst_index;
  wire [23:0]  prepare_new_position;
  wire [7:0]   prepare_old_inner;
  wire [23:0]  prepare_old_position;
  wire [23:0]  prepare_source_valid;
  wire [23:0]  prepare_source_inner;
  wire [71:0]  prepare_source_position;
  wire [119:0] prepare_source_index;
  wire [7:0]   prepare_flag_read;
  wire [7:0]   prepare_flag_write;
  wire [23:0]  prepare_flag_new_position;
  wire [7:0]   prepare_flag_inner;
  wire [23:0]  prepare_flag_position;
  wire [135:0] prepare_map_select;
  wire [7:0]   prepare_flag_map_select;
  wire [3:0]   prepare_pred_pops;
  wire [3:0]   prepare_flag_pops;
  wire [8:0]   prepare_pred_pop_select;
  wire [8:0]   prepare_flag_pop_select;
  wire         prepare_checkpoint;
  wire [2:0]   prepare_checkpoint_slot;
  wire [16:0]  prepare_checkpoint_inner;
  wire [50:0]  prepare_checkpoint_position;
  wire         prepare_checkpoint_flag_inner;
  wire [2:0]   prepare_checkpoint_flag_position;
  wire [3:0]   prepare_checkpoint_pred_pops;
  wire [3:0]   prepare_checkpoint_flag_pops;

  prn_prepare_stage prepare (
    .clock(clock),
    .reset(reset),
    .scan_enable(scan_enable),
    .squash(squash),
    .accept(accept),
    .dec_op_valid(dec_op_valid),
    .dec_dst_write(dec_dst_write),
    .dec_dst_index(dec_dst_index),
    .dec_dst_merge(dec_dst_merge),
    .dec_src_valid(dec_src_valid),
    .dec_src_index(dec_src_index),
    .dec_flag_read(dec_flag_read),
    .dec_flag_write(dec_flag_write),
    .dec_checkpoint(dec_checkpoint),
    .input_valid(input_valid),
    .error_checkpoint(error_checkpoint),
    .error_reserved(error_reserved),
    .prepare_valid(prepare_valid),
    .prepare_op_valid(prepare_op_valid),
    .prepare_pred_write(prepare_pred_write),
    .prepare_merge(prepare_merge),
    .prepare_dst_index(prepare_dst_index),
    .prepare_new_position(prepare_new_position),
    .prepare_old_inner(prepare_old_inner),
    .prepare_old_position(prepare_old_position),
    .prepare_source_valid(prepare_source_valid),
    .prepare_source_inner(prepare_source_inner),
    .prepare_source_position(prepare_source_position),
    .prepare_source_index(prepare_source_index),
    .prepare_flag_read(prepare_flag_read),
    .prepare_flag_write(prepare_flag_write),
    .prepare_flag_new_position(prepare_flag_new_position),
    .prepare_flag_inner(prepare_flag_inner),
    .prepare_flag_position(prepare_flag_position),
    .prepare_map_select(prepare_map_select),
    .prepare_flag_map_select(prepare_flag_map_select),
    .prepare_pred_pops(prepare_pred_pops),
    .prepare_flag_pops(prepare_flag_pops),
    .prepare_pred_pop_select(prepare_pred_pop_select),
    .prepare_flag_pop_select(prepare_flag_pop_select),
    .prepare_checkpoint(prepare_checkpoint),
    .prepare_checkpoint_slot(prepare_checkpoint_slot),
    .prepare_checkpoint_inner(prepare_checkpoint_inner),
    .prepare_checkpoint_position(prepare_checkpoint_position),
    .prepare_checkpoint_flag_inner(prepare_checkpoint_flag_inner),
    .prepare_checkpoint_flag_position(prepare_checkpoint_flag_position),
    .prepare_checkpoint_pred_pops(prepare_checkpoint_pred_pops),
    .prepare_checkpoint_flag_pops(prepare_checkpoint_flag_pops)
  );

  // MAPS
  wire [135:0] pred_map;
  wire [6:0]   flag_map;
  wire [63:0]  pred_window;
  wire [55:0]  flag_window;
  wire         walk_apply;
  wire [16:0]  walk_select;
  wire [135:0] walk_tag;
  wire         walk_flag_select;
  wire [6:0]   walk_flag_tag;
  wire         restore_load;
  wire [135:0] restore_map;
  wire [6:0]   restore_flag_map;

  prn_map map (
    .clock(clock),
    .reset(reset),
    .rename(prepare_valid),
    .rename_select(prepare_map_select),
    .rename_flag_select(prepare_flag_map_select),
    .pred_window(pred_window),
    .flag_window(flag_window),
    .walk_apply(walk_apply),
    .walk_select(walk_select),
    .walk_tag(walk_tag),
    .walk_flag_select(walk_flag_select),
    .walk_flag_tag(walk_flag_tag),
    .restore_load(restore_load),
    .restore_map(restore_map),
    .restore_flag_map(restore_flag_map),
    .pred_map(pred_map),
    .flag_map(flag_map)
  );

  // FREE LISTS
  wire [7:0]  pred_checkpoint_head;
  wire [6:0]  flag_checkpoint_head;
  wire [7:0]  restore_pred_head;
  wire [6:0]  restore_flag_head;
  wire [3:0]  walk_pred_rewind;
  wire [3:0]  walk_flag_rewind;
  wire [7:0]  pred_push_valid;
  wire [63:0] pred_push_tag;
  wire [23:0] pred_push_position;
  wire [3:0]  pred_push_count;
  wire [7:0]  flag_push_valid;
  wire [55:0] flag_push_tag;
  wire [23:0] flag_push_position;
  wire [3:0]  flag_push_count;
  wire [7:0]  pred_free;
  wire [6:0]  flag_free;

  prn_free_list #(
    .TAG_WIDTH(8),
    .ROWS(PRED_ROWS),
    .ROW_BITS(5),
    .FIRST_TAG(17),
    .INITIAL_COUNT(NUM_PHYS_PRED - 17)
  ) pred_free_list (
    .clock(clock),
    .reset(reset),
    .scan_enable(scan_enable),
    .pop_count(prepare_valid ? prepare_pred_pops : 4'd0),
    .pop_select(prepare_valid ? prepare_pred_pop_select : 9'd1),
    .window(pred_window),
    .checkpoint_pops(prepare_checkpoint_pred_pops),
    .checkpoint_head(pred_checkpoint_head),
    .restore_load(restore_load),
    .restore_head(restore_pred_head),
    .rewind_count(walk_pred_rewind),
    .push_valid(pred_push_valid),
    .push_tag(pred_push_tag),
    .push_position(pred_push_position),
    .push_count(pred_push_count),
    .free_count(pred_free)
  );

  prn_free_list #(
    .TAG_WIDTH(7),
    .ROWS(16),
    .ROW_BITS(4),
    .FIRST_TAG(1),
    .INITIAL_COUNT(127)
  ) flag_free_list (
    .clock(clock),
    .reset(reset),
    .scan_enable(scan_enable),
    .pop_count(prepare_valid ? prepare_flag_pops : 4'd0),
    .pop_select(prepare_valid ? prepare_flag_pop_select : 9'd1),
    .window(flag_window),
    .checkpoint_pops(prepare_checkpoint_flag_pops),
    .checkpoint_head(flag_checkpoint_head),
    .restore_load(restore_load),
    .restore_head(restore_flag_head),
    .rewind_count(walk_flag_rewind),
    .push_valid(flag_push_valid),
    .push_tag(flag_push_tag),
    .push_position(flag_push_position),
    .push_count(flag_push_count),
    .free_count(flag_free)
  );

  // RENAME STAGE
  wire [5:0]   group_head;
  wire [5:0]   group_tail;
  wire         rename_valid;
  wire         rename_written;
  wire [5:0]   rename_group;
  wire [7:0]   rename_op_valid;
  wire [7:0]   rename_pred_write;
  wire [7:0]   rename_merge;
  wire [39:0]  rename_dst_index;
  wire [23:0]  rename_source_valid;
  wire [23:0]  rename_source_inner;
  wire [191:0] rename_source_tag;
  wire [7:0]   rename_old_inner;
  wire [63:0]  rename_old_tag;
  wire [63:0]  rename_new_tag;
  wire [7:0]   rename_flag_read;
  wire [7:0]   rename_flag_write;
  wire [7:0]   rename_flag_inner;
  wire [55:0]  rename_flag_source_tag;
  wire [55:0]  rename_flag_new_tag;
  wire         rename_checkpoint;
  wire [2:0]   rename_checkpoint_slot;
  wire [135:0] rename_snapshot_map;
  wire [6:0]   rename_snapshot_flag_map;
  wire [7:0]   rename_snapshot_pred_head;
  wire [6:0]   rename_snapshot_flag_head;

  prn_rename_stage rename (
    .clock(clock),
    .reset(reset),
    .scan_enable(scan_enable),
    .squash(squash),
    .prepare_valid(prepare_valid),
    .prepare_op_valid(prepare_op_valid),
    .prepare_pred_write(prepare_pred_write),
    .prepare_merge(prepare_merge),
    .prepare_dst_index(prepare_dst_index),
    .prepare_new_position(prepare_new_position),
    .prepare_old_inner(prepare_old_inner),
    .prepare_old_position(prepare_old_position),
    .prepare_source_valid(prepare_source_valid),
    .prepare_source_inner(prepare_source_inner),
    .prepare_source_position(prepare_source_position),
    .prepare_source_index(prepare_source_index),
    .prepare_flag_read(prepare_flag_read),
    .prepare_flag_write(prepare_flag_write),
    .prepare_flag_new_position(prepare_flag_new_position),
    .prepare_flag_inner(prepare_flag_inner),
    .prepare_flag_position(prepare_flag_position),
    .prepare_checkpoint(prepare_checkpoint),
    .prepare_checkpoint_slot(prepare_checkpoint_slot),
    .prepare_checkpoint_inner(prepare_checkpoint_inner),
    .prepare_checkpoint_position(prepare_checkpoint_position),
    .prepare_checkpoint_flag_inner(prepare_checkpoint_flag_inner),
    .prepare_checkpoint_flag_position(prepare_checkpoint_flag_position),
    .pred_map(pred_map),
    .flag_map(flag_map),
    .pred_window(pred_window),
    .flag_window(flag_window),
    .pred_checkpoint_head(pred_checkpoint_head),
    .flag_checkpoint_head(flag_checkpoint_head),
    .group_tail(group_tail),
    .rename_valid(rename_valid),
    .rename_written(rename_written),
    .rename_group(rename_group),
    .rename_op_valid(rename_op_valid),
    .rename_pred_write(rename_pred_write),
    .rename_merge(rename_merge),
    .rename_dst_index(rename_dst_index),
    .rename_source_valid(rename_source_valid),
    .rename_source_inner(rename_source_inner),
    .rename_source_tag(rename_source_tag),
    .rename_old_inner(rename_old_inner),
    .rename_old_tag(rename_old_tag),
    .rename_new_tag(rename_new_tag),
    .rename_flag_read(rename_flag_read),
    .rename_flag_write(rename_flag_write),
    .rename_flag_inner(rename_flag_inner),
    .rename_flag_source_tag(rename_flag_source_tag),
    .rename_flag_new_tag(rename_flag_new_tag),
    .rename_checkpoint(rename_checkpoint),
    .rename_checkpoint_slot(rename_checkpoint_slot),
    .rename_snapshot_map(rename_snapshot_map),
    .rename_snapshot_flag_map(rename_snapshot_flag_map),
    .rename_snapshot_pred_head(rename_snapshot_pred_head),
    .rename_snapshot_flag_head(rename_snapshot_flag_head)
  );

  // BUSY TABLES
  // The ready stage sets the new tags of its group, so the next group reads them as busy.
  wire [31:0] pred_busy;
  wire [7:0]  flag_busy;

  prn_busy_table #(
    .TAG_COUNT(NUM_PHYS_PRED),
    .TAG_WIDTH(8),
    .READ_PORTS(32),
    .CLEAR_PORTS(4)
  ) pred_busy_table (
    .clock(clock),
    .reset(reset),
    .read_tag({rename_old_tag, rename_source_tag}),
    .read_busy(pred_busy),
    .set_valid(rename_valid ? rename_pred_write : 8'd0),
    .set_tag(rename_new_tag),
    .clear_valid(wb_pred_valid),
    .clear_tag(wb_pred_tag)
  );

  prn_busy_table #(
    .TAG_COUNT(128),
    .TAG_WIDTH(7),
    .READ_PORTS(8),
    .CLEAR_PORTS(2)
  ) flag_busy_table (
    .clock(clock),
    .reset(reset),
    .read_tag(rename_flag_source_tag),
    .read_busy(flag_busy),
    .set_valid(rename_valid ? rename_flag_write : 8'd0),
    .set_tag(rename_flag_new_tag),
    .clear_valid(wb_flag_valid),
    .clear_tag(wb_flag_tag)
  );

  // DISPATCH STAGE
  prn_dispatch_stage dispatch (
    .clock(clock),
    .reset(reset),
    .scan_enable(scan_enable),
    .squash(squash),
    .rename_valid(rename_valid),
    .rename_group(rename_group),
    .rename_op_valid(rename_op_valid),
    .rename_merge(rename_merge),
    .rename_source_valid(rename_source_valid),
    .rename_source_inner(rename_source_inner),
    .rename_source_tag(rename_source_tag),
    .rename_old_inner(rename_old_inner),
    .rename_old_tag(rename_old_tag),
    .rename_new_tag(rename_new_tag),
    .rename_flag_read(rename_flag_read),
    .rename_flag_write(rename_flag_write),
    .rename_flag_inner(rename_flag_inner),
    .rename_flag_source_tag(rename_flag_source_tag),
    .rename_flag_new_tag(rename_flag_new_tag),
    .source_busy(pred_busy[23:0]),
    .old_busy(pred_busy[31:24]),
    .flag_busy(flag_busy),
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
    .disp_flag_new_tag(disp_flag_new_tag)
  );

  // GROUPS IN FLIGHT
  wire [6:0]  in_flight;
  wire        commit_fire;
  wire        error_commit_empty;
  wire [63:0] dispatched_kept;
  wire [63:0] squashed;
  wire        trim;
  wire [5:0]  trim_group;
  wire        trim_keep;
  wire        trim_walk;
  wire [2:0]  trim_slot;

  prn_group_tracker groups (
    .clock(clock),
    .reset(reset),
    .rename(prepare_valid),
    .dispatch_valid(disp_valid),
    .dispatch_group(disp_group),
    .rob_commit_valid(rob_commit_valid),
    .rob_commit_ready(rob_commit_ready),
    .trim(trim),
    .trim_group(trim_group),
    .trim_keep(trim_keep),
    .group_head(group_head),
    .group_tail(group_tail),
    .in_flight(in_flight),
    .commit_fire(commit_fire),
    .error_commit_empty(error_commit_empty),
    .dispatched_kept(dispatched_kept),
    .squashed(squashed)
  );

  // HISTORY BUFFER
  wire        walk_read;
  wire [5:0]  walk_row;
  wire        clear;
  wire [5:0]  clear_row;
  wire [7:0]  clear_slots;
  wire        clear_soon;
  wire [5:0]  clear_soon_row;
  wire [7:0]  clear_soon_slots;
  wire [7:0]  read_pred_write;
  wire [39:0] read_index;
  wire [63:0] read_old_tag;
  wire [7:0]  read_flag_write;
  wire [55:0] read_old_flag_tag;

  prn_history_buffer history (
    .clock(clock),
    .reset(reset),
    .row_write(rename_written),
    .row_group(rename_group),
    .row_pred_write(rename_pred_write),
    .row_index(rename_dst_index),
    .row_old_tag(rename_old_tag),
    .row_new_tag(rename_new_tag),
    .row_flag_write(rename_flag_write),
    .row_old_flag_tag(rename_flag_source_tag),
    .row_new_flag_tag(rename_flag_new_tag),
    .clear(clear),
    .clear_row(clear_row),
    .clear_slots(clear_slots),
    .clear_soon(clear_soon),
    .clear_soon_row(clear_soon_row),
    .clear_soon_slots(clear_soon_slots),
    .read_enable(walk_read | (rob_commit_valid & rob_commit_ready)),
    .read_address(walk_read ? walk_row : group_head),
    .read_pred_write(read_pred_write),
    .read_index(read_index),
    .read_old_tag(read_old_tag),
    .read_flag_write(read_flag_write),
    .read_old_flag_tag(read_old_flag_tag)
  );

  // COMMIT
  wire error_mask_gap;

  prn_commit_control commit (
    .clock(clock),
    .reset(reset),
    .scan_enable(scan_enable),
    .commit_fire(commit_fire),
    .rob_commit_mask(rob_commit_mask),
    .read_pred_write(read_pred_write),
    .read_old_tag(read_old_tag),
    .read_flag_write(read_flag_write),
    .read_old_flag_tag(read_old_flag_tag),
    .error_mask_gap(error_mask_gap),
    .pred_push_valid(pred_push_valid),
    .pred_push_tag(pred_push_tag),
    .pred_push_position(pred_push_position),
    .pred_push_count(pred_push_count),
    .flag_push_valid(flag_push_valid),
    .flag_push_tag(flag_push_tag),
    .flag_push_position(flag_push_position),
    .flag_push_count(flag_push_count)
  );

  // CHECKPOINT STORE
  wire       checkpoint_match;
  wire       restore_read;
  wire       restore_hold;
  wire [5:0] restore_group;

  prn_checkpoint_store checkpoints (
    .clock(clock),
    .reset(reset),
    .scan_enable(scan_enable),
    .squash(squash),
    .write(rename_checkpoint),
    .write_group(rename_group),
    .write_slot(rename_checkpoint_slot),
    .write_map(rename_snapshot_map),
    .write_flag_map(rename_snapshot_flag_map),
    .write_pred_head(rename_snapshot_pred_head),
    .write_flag_head(rename_snapshot_flag_head),
    .lookup_group(rob_flush_group),
    .lookup_slot(rob_flush_slot),
    .lookup_match(checkpoint_match),
    .commit_fire(commit_fire),
    .group_head(group_head),
    .squashed(squashed),
    .trim(trim),
    .trim_walk(trim_walk),
    .trim_group(trim_group),
    .trim_slot(trim_slot),
    .restore_read(restore_read),
    .restore_group(restore_group),
    .restore_hold(restore_hold),
    .restore_map(restore_map),
    .restore_flag_map(restore_flag_map),
    .restore_pred_head(restore_pred_head),
    .restore_flag_head(restore_flag_head)
  );

  // RECOVERY
  wire error_flush_group;
  wire error_flush_restore;
  wire recovery_active;
  wire recovery_start;
  wire walk_active;

  prn_recovery_control recovery (
    .clock(clock),
    .reset(reset),
    .scan_enable(scan_enable),
    .rob_flush_valid(rob_flush_valid),
    .rob_flush_walk(rob_flush_walk),
    .rob_flush_group(rob_flush_group),
    .rob_flush_slot(rob_flush_slot),
    .rob_flush_keep(rob_flush_keep),
    .group_head(group_head),
    .group_tail(group_tail),
    .rename(prepare_valid),
    .dispatch_valid(disp_valid),
    .dispatch_group(disp_group),
    .commit_fire(commit_fire),
    .dispatched_kept(dispatched_kept),
    .checkpoint_match(checkpoint_match),
    .read_pred_write(read_pred_write),
    .read_index(read_index),
    .read_old_tag(read_old_tag),
    .read_flag_write(read_flag_write),
    .read_old_flag_tag(read_old_flag_tag),
    .squash(squash),
    .error_flush_group(error_flush_group),
    .error_flush_restore(error_flush_restore),
    .trim(trim),
    .trim_group(trim_group),
    .trim_keep(trim_keep),
    .trim_walk(trim_walk),
    .trim_slot(trim_slot),
    .restore_read(restore_read),
    .restore_hold(restore_hold),
    .restore_load(restore_load),
    .restore_group(restore_group),
    .walk_read(walk_read),
    .walk_row(walk_row),
    .walk_apply(walk_apply),
    .walk_select(walk_select),
    .walk_tag(walk_tag),
    .walk_flag_select(walk_flag_select),
    .walk_flag_tag(walk_flag_tag),
    .walk_pred_rewind(walk_pred_rewind),
    .walk_flag_rewind(walk_flag_rewind),
    .clear(clear),
    .clear_row(clear_row),
    .clear_slots(clear_slots),
    .clear_soon(clear_soon),
    .clear_soon_row(clear_soon_row),
    .clear_soon_slots(clear_soon_slots),
    .recovery_active(recovery_active),
    .recovery_start(recovery_start),
    .walk_active(walk_active),
    .rob_commit_ready(rob_commit_ready)
  );

  // DECODE HANDSHAKE
  wire        ready_flop;
  wire        stall_other_cause;
  wire [31:0] stall_free;
  wire [31:0] stall_other;

  prn_decode_ready #(
    .COUNT_BITS(9)
  ) admission (
    .clock(clock),
    .reset(reset),
    .dec_valid(dec_valid),
    .dec_op_valid(dec_op_valid),
    .dec_dst_write(dec_dst_write),
    .dec_dst_index(dec_dst_index),
    .dec_flag_write(dec_flag_write),
    .dec_ready(dec_ready),
    .ready_flop(ready_flop),
    .stall_other_cause(stall_other_cause),
    .rob_flush_valid(rob_flush_valid),
    .recovery_start(recovery_start),
    .recovery_active(recovery_active),
    .input_valid(input_valid),
    .prepare_valid(prepare_valid),
    .prepare_pred_pops(prepare_pred_pops),
    .prepare_flag_pops(prepare_flag_pops),
    .in_flight(in_flight),
    .pred_free({1'b0, pred_free}),
    .flag_free({2'b00, flag_free})
  );

  // STALL COUNTERS
  prn_stall_counters stalls (
    .clock(clock),
    .reset(reset),
    .dec_valid(dec_valid),
    .ready_flop(ready_flop),
    .other_cause(stall_other_cause),
    .stall_free(stall_free),
    .stall_other(stall_other)
  );

  // READBACK
  prn_readback #(
    .NUM_PHYS_PRED(NUM_PHYS_PRED)
  ) readback (
    .clock(clock),
    .reset(reset),
    .readback_address(readback_address),
    .readback_data(readback_data),
    .error_clear(error_clear),
    .error_detect({error_reserved, error_checkpoint, error_mask_gap, error_commit_empty, error_flush_restore, error_flush_group}),
    .recovery_active(recovery_active),
    .walk_active(walk_active),
    .pred_free({1'b0, pred_free}),
    .flag_free({1'b0, flag_free}),
    .in_flight(in_flight),
    .group_head(group_head),
    .group_tail(group_tail),
    .pred_map(pred_map),
    .flag_map(flag_map),
    .stall_free(stall_free),
    .stall_other(stall_other)
  );

endmodule
