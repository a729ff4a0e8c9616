// Flush checks and recovery: checkpoint restore, history walk and write-bit clearing.
module prn_recovery_control (
  input  wire         clock,
  input  wire         reset,
  input  wire         scan_enable,

  input  wire         rob_flush_valid,
  input  wire         rob_flush_walk,
  input  wire [5:0]   rob_flush_group,
  input  wire [2:0]   rob_flush_slot,
  input  wire         rob_flush_keep,

  input  wire [5:0]   group_head,
  input  wire [5:0]   group_tail,
  input  wire         rename,
  input  wire         dispatch_valid,
  input  wire [5:0]   dispatch_group,
  input  wire         commit_fire,
  input  wire [63:0]  dispatched_kept,
  input  wire         checkpoint_match,

  input  wire [7:0]   read_pred_write,
  input  wire [39:0]  read_index,
  input  wire [63:0]  read_old_tag,
  input  wire [7:0]   read_flag_write,
  input  wire [55:0]  read_old_flag_tag,

  output wire         squash,
  output wire         error_flush_group,
  output wire         error_flush_restore,

  output wire         trim,
  output wire [5:0]   trim_group,
  output wire         trim_keep,
  output wire         trim_walk,
  output wire [2:0]   trim_slot,

  output wire         restore_read,
  output reg          restore_hold,
  output reg          restore_load,
  output wire [5:0]   restore_group,

  output wire         walk_read,
  output wire [5:0]   walk_row,
  output reg          walk_apply,
  output reg  [16:0]  walk_select,
  output reg  [135:0] walk_tag,
  output reg          walk_flag_select,
  output reg  [6:0]   walk_flag_tag,
  output wire [3:0]   walk_pred_rewind,
  output wire [3:0]   walk_flag_rewind,

  output wire         clear,
  output wire [5:0]   clear_row,
  output wire [7:0]   clear_slots,
  output wire         clear_soon,
  output wire [5:0]   clear_soon_row,
  output wire [7:0]   clear_soon_slots,

  output wire         recovery_active,
  output wire         recovery_start,
  output reg          walk_active,
  output wire         rob_commit_ready
);

  localparam MAP_ENTRIES = 17;

  // FLUSH REGISTERS
  // The flush pins arrive late in the cycle. There they only index the dispatched set and the
  // checkpoint flops; the squash and the start of recovery run in the next cycle from flops. A
  // flush may not name the group that leaves in its own cycle, nor one that commits in it. A flush
  // that names a group squashed by a check in its own cycle finds it already out of the dispatched
  // set and is dropped as not in flight.
  reg       flush_request;
  reg       flush_walk;
  reg [5:0] flush_group;
  reg [2:0] flush_slot;
  reg       flush_keep;
  reg       flush_in_flight;
  reg       flush_checkpoint;

  wire named_in_flight = dispatched_kept[rob_flush_group] & ~(commit_fire & (group_head == rob_flush_group)) & ~(dispatch_valid & (dispatch_group == rob_flush_group));

  always @(posedge clock) begin
    if (reset) begin
      flush_request <= 1'b0;
    end else begin
      flush_request <= rob_flush_valid;
    end
  end

  always @(posedge clock) begin
    flush_walk <= rob_flush_walk;
    flush_group <= rob_flush_group;
    flush_slot <= rob_flush_slot;
    flush_keep <= rob_flush_keep;
    flush_in_flight <= named_in_flight;
    flush_checkpoint <= checkpoint_match;
  end

  // RECOVERY TARGET
  // The target is the first undone position: a group and the first undone slot in it (0 to 8).
  reg [5:0] target_row;
  reg [3:0] target_first;

  wire restore_busy = restore_hold | restore_load;

  assign recovery_active = restore_busy | walk_active;

  // FLUSH CHECKS
  wire [3:0] flush_first = flush_keep ? {1'b0, flush_slot} + 4'd1 : 4'd0;
  wire       restore_allowed = flush_keep & flush_checkpoint;

  wire start = flush_request & ~recovery_active & flush_in_flight & (flush_walk | restore_allowed);
  wire start_walk = start & flush_walk;
  wire start_restore = start & ~flush_walk;

  // Age order counted from the head, without a subtraction: a is older than b exactly when
  // (a < b), (a < head) and (b < head) have odd parity.
  wire group_before = (flush_group < target_row) ^ (flush_group < group_head) ^ (target_row < group_head);
  wire same_group = flush_group == target_row;
  // Slot 8 of a group is slot 0 of the next one (specification, Flush): a flush that keeps slot 7 of the group just
  // before a keep-0 target names the target's own position and is not older.
  wire same_position = (flush_first == 4'd8) & (target_first == 4'd0) & (flush_group + 6'd1 == target_row);
  wire flush_older = (group_before | (same_group & (flush_first < target_first))) & ~same_position;
  wire extend = flush_request & recovery_active & flush_in_flight & flush_older;

  assign squash = start;
  assign recovery_start = start;
  assign error_flush_group = flush_request & ~flush_in_flight;
  assign error_flush_restore = flush_request & ~recovery_active & flush_in_flight & ~flush_walk & ~restore_allowed;

  always @(posedge clock) begin
    if (reset) begin
      target_row <= 6'd0;
      target_first <= 4'd0;
    end else if (start | extend) begin
      target_row <= flush_group;
      target_first <= flush_first;
    end
  end

  // TRIM REQUEST
  assign trim = start | extend;
  assign trim_group = flush_group;
  assign trim_keep = flush_keep;
  assign trim_walk = flush_walk | recovery_active;
  assign trim_slot = flush_slot;

  // RESTORE SEQUENCE
  assign restore_read = start_restore;
  assign restore_group = flush_group;

  always @(posedge clock) begin
    if (reset) begin
      restore_hold <= 1'b0;
      restore_load <= 1'b0;
    end else begin
      restore_hold <= start_restore;
      restore_load <= restore_hold;
    end
  end

  // WALK POSITION
  // The walk has requested every undone position at or after (position_row, position_first). It reads
  // one row a cycle, youngest first, until it reaches the target. It waits one cycle after its start
  // because the group renamed in the start cycle writes its row in the next one.
  reg  [5:0] position_row;
  reg  [3:0] position_first;
  reg        walk_wait;

  wire       at_target = position_row == target_row && position_first == target_first;
  wire       read_now = walk_active & ~walk_wait & ~restore_hold & ~at_target;
  wire       read_is_target = position_row == target_row;
  wire [3:0] read_low = read_is_target ? target_first : 4'd0;
  wire [5:0] youngest = rename ? group_tail : group_tail - 6'd1;

  assign walk_read = read_now;
  assign walk_row = position_row;

  always @(posedge clock) begin
    if (reset) begin
      position_row <= 6'd0;
      position_first <= 4'd0;
    end else if (start_walk) begin
      position_row <= youngest;
      position_first <= 4'd8;
    end else if (extend & restore_busy & ~walk_active) begin
      position_row <= target_row;
      position_first <= target_first;
    end else if (read_now & read_is_target) begin
      position_first <= target_first;
    end else if (read_now) begin
      position_row <= position_row - 6'd1;
      position_first <= 4'd8;
    end
  end

  // WALK STATE
  reg  walk_decode;
  wire position_settled = read_now ? read_is_target : at_target;
  wire walk_next = start_walk | extend | (walk_active & (~position_settled | read_now | walk_decode | restore_busy));

  // Commits stop from the cycle after a flush that may start or extend a walk. A flush that
  // arrives during recovery, or right behind another flush, is only classified in the next cycle,
  // so if it is then ignored or dropped it has cost one cycle of commits.
  // The flop is cleared one edge into a reset, so the reset itself masks the first cycle.
  reg commit_ready_next;

  assign rob_commit_ready = commit_ready_next & ~reset;

  wire walk_possible = rob_flush_valid & ~reset & ((rob_flush_walk & named_in_flight) | recovery_active | flush_request);

  always @(posedge clock) begin
    if (reset) begin
      walk_active <= 1'b0;
      walk_wait <= 1'b0;
      walk_decode <= 1'b0;
      walk_apply <= 1'b0;
      commit_ready_next <= 1'b0;
    end else begin
      walk_active <= walk_next;
      walk_wait <= start_walk;
      walk_decode <= read_now;
      walk_apply <= walk_decode;
      commit_ready_next <= ~walk_next & ~walk_possible;
    end
  end

  // WALK DECODE
  // Each entry takes the old tag of its oldest undone writer in the row; rows come youngest first,
  // so the oldest row is applied last and wins.
  reg [3:0] decode_low;
  reg [3:0] decode_high;
  reg [5:0] decode_row;

  always @(posedge clock) begin
    if (read_now) begin
      decode_low <= read_low;
      decode_high <= position_first;
      decode_row <= position_row;
    end
  end

  reg [7:0]   undone_slots;
  reg [7:0]   pred_undone;
  reg [7:0]   flag_undone;
  reg [16:0]  select;
  reg [135:0] tag;
  reg         flag_select;
  reg [6:0]   flag_tag;
  reg [3:0]   pred_count;
  reg [3:0]   flag_count;

  always @* begin : row_decode
    integer s;
    integer e;
    pred_count = 4'd0;
    flag_count = 4'd0;
    for (s = 0; s < 8; s = s + 1) begin
      undone_slots[s] = (s >= decode_low) && (s < decode_high);
      pred_undone[s] = undone_slots[s] & read_pred_write[s];
      flag_undone[s] = undone_slots[s] & read_flag_write[s];
      pred_count = pred_count + {3'b000, pred_undone[s]};
      flag_count = flag_count + {3'b000, flag_undone[s]};
    end
    for (e = 0; e < MAP_ENTRIES; e = e + 1) begin
      select[e] = 1'b0;
      tag[8*e +: 8] = 8'd0;
      for (s = 7; s >= 0; s = s - 1) begin
        if (pred_undone[s] && read_index[5*s +: 5] == e[4:0]) begin
          select[e] = 1'b1;
          tag[8*e +: 8] = read_old_tag[8*s +: 8];
        end
      end
    end
    flag_select = 1'b0;
    flag_tag = 7'd0;
    for (s = 7; s >= 0; s = s - 1) begin
      if (flag_undone[s]) begin
        flag_select = 1'b1;
        flag_tag = read_old_flag_tag[7*s +: 7];
      end
    end
  end

  // WALK APPLY REGISTERS
  reg [3:0] apply_pred_count;
  reg [3:0] apply_flag_count;
  reg [5:0] apply_row;
  reg [7:0] apply_slots;
  wire      apply_clock;

  prn_clock_gate apply_gate (
    .clock(clock),
    .enable(walk_decode | reset),
    .scan_enable(scan_enable),
    .gated_clock(apply_clock)
  );

  always @(posedge apply_clock) begin
    walk_select <= select;
    walk_tag <= tag;
    walk_flag_select <= flag_select;
    walk_flag_tag <= flag_tag;
    apply_pred_count <= pred_count;
    apply_flag_count <= flag_count;
    apply_row <= decode_row;
    apply_slots <= undone_slots;
  end

  assign walk_pred_rewind = walk_apply ? apply_pred_count : 4'd0;
  assign walk_flag_rewind = walk_apply ? apply_flag_count : 4'd0;

  // WRITE-BIT CLEARING
  // A restore clears the slots after the checkpoint in its own row, one cycle after its check; a walk
  // clears every slot it undid. Both come from flops because they steer the mask and data of every
  // slot register file. A restore clear is announced in its check cycle for reads made then.
  reg [7:0] restore_slots;
  reg [7:0] target_slots;

  always @* begin : restore_clear
    integer s;
    for (s = 0; s < 8; s = s + 1) begin
      restore_slots[s] = s >= flush_first;
      target_slots[s] = s >= target_first;
    end
  end

  assign clear = restore_hold | walk_apply;
  assign clear_row = restore_hold ? target_row : apply_row;
  assign clear_slots = restore_hold ? target_slots : apply_slots;
  assign clear_soon = start_restore;
  assign clear_soon_row = flush_group;
  assign clear_soon_slots = restore_slots;

endmodule
