// Rename stage: map reads with in-group override, tag pops, group ID and checkpoint snapshot.
module prn_rename_stage (
  input  wire         clock,
  input  wire         reset,
  input  wire         scan_enable,
  input  wire         squash,

  input  wire         prepare_valid,
  input  wire [7:0]   prepare_op_valid,
  input  wire [7:0]   prepare_pred_write,
  input  wire [7:0]   prepare_merge,
  input  wire [39:0]  prepare_dst_index,
  input  wire [23:0]  prepare_new_position,
  input  wire [7:0]   prepare_old_inner,
  input  wire [23:0]  prepare_old_position,
  input  wire [23:0]  prepare_source_valid,
  input  wire [23:0]  prepare_source_inner,
  input  wire [71:0]  prepare_source_position,
  input  wire [119:0] prepare_source_index,
  input  wire [7:0]   prepare_flag_read,
  input  wire [7:0]   prepare_flag_write,
  input  wire [23:0]  prepare_flag_new_position,
  input  wire [7:0]   prepare_flag_inner,
  input  wire [23:0]  prepare_flag_position,
  input  wire         prepare_checkpoint,
  input  wire [2:0]   prepare_checkpoint_slot,
  input  wire [16:0]  prepare_checkpoint_inner,
  input  wire [50:0]  prepare_checkpoint_position,
  input  wire         prepare_checkpoint_flag_inner,
  input  wire [2:0]   prepare_checkpoint_flag_position,

  input  wire [135:0] pred_map,
  input  wire [6:0]   flag_map,
  input  wire [63:0]  pred_window,
  input  wire [55:0]  flag_window,
  input  wire [7:0]   pred_checkpoint_head,
  input  wire [6:0]   flag_checkpoint_head,
  input  wire [5:0]   group_tail,

  output reg          rename_valid,
  output reg          rename_written,
  output reg  [5:0]   rename_group,
  output reg  [7:0]   rename_op_valid,
  output reg  [7:0]   rename_pred_write,
  output reg  [7:0]   rename_merge,
  output reg  [39:0]  rename_dst_index,
  output reg  [23:0]  rename_source_valid,
  output reg  [23:0]  rename_source_inner,
  output reg  [191:0] rename_source_tag,
  output reg  [7:0]   rename_old_inner,
  output reg  [63:0]  rename_old_tag,
  output reg  [63:0]  rename_new_tag,
  output reg  [7:0]   rename_flag_read,
  output reg  [7:0]   rename_flag_write,
  output reg  [7:0]   rename_flag_inner,
  output reg  [55:0]  rename_flag_source_tag,
  output reg  [55:0]  rename_flag_new_tag,
  output reg          rename_checkpoint,
  output reg  [2:0]   rename_checkpoint_slot,
  output reg  [135:0] rename_snapshot_map,
  output reg  [6:0]   rename_snapshot_flag_map,
  output reg  [7:0]   rename_snapshot_pred_head,
  output reg  [6:0]   rename_snapshot_flag_head
);

  localparam MAP_ENTRIES = 17;

  // PREDICATE TAGS
  reg [191:0] source_tag;
  reg [63:0]  old_tag;
  reg [63:0]  new_tag;

  always @* begin : predicate_tags
    integer s;
    integer j;
    for (s = 0; s < 8; s = s + 1) begin
      for (j = 0; j < 3; j = j + 1) begin
        source_tag[8*(3*s+j) +: 8] = 8'd0;
        if (prepare_source_valid[3*s+j]) begin
          if (prepare_source_inner[3*s+j]) begin
            source_tag[8*(3*s+j) +: 8] = pick_pred(pred_window, prepare_source_position[3*(3*s+j) +: 3]);
          end else begin
            source_tag[8*(3*s+j) +: 8] = map_entry(pred_map, prepare_source_index[5*(3*s+j) +: 5]);
          end
        end
      end
      old_tag[8*s +: 8] = 8'd0;
      new_tag[8*s +: 8] = 8'd0;
      if (prepare_pred_write[s]) begin
        if (prepare_old_inner[s]) begin
          old_tag[8*s +: 8] = pick_pred(pred_window, prepare_old_position[3*s +: 3]);
        end else begin
          old_tag[8*s +: 8] = map_entry(pred_map, prepare_dst_index[5*s +: 5]);
        end
        new_tag[8*s +: 8] = pick_pred(pred_window, prepare_new_position[3*s +: 3]);
      end
    end
  end

  // FLAG TAGS
  // The flag source of a slot is the NZCV mapping just before it, which is also its old flag tag.
  reg [55:0] flag_source_tag;
  reg [55:0] flag_new_tag;

  always @* begin : flag_tags
    integer s;
    for (s = 0; s < 8; s = s + 1) begin
      if (prepare_flag_inner[s]) begin
        flag_source_tag[7*s +: 7] = pick_flag(flag_window, prepare_flag_position[3*s +: 3]);
      end else begin
        flag_source_tag[7*s +: 7] = flag_map;
      end
      flag_new_tag[7*s +: 7] = 7'd0;
      if (prepare_flag_write[s]) begin
        flag_new_tag[7*s +: 7] = pick_flag(flag_window, prepare_flag_new_position[3*s +: 3]);
      end
    end
  end

  // CHECKPOINT SNAPSHOT
  reg [135:0] snapshot_map;
  reg [6:0]   snapshot_flag_map;

  always @* begin : snapshot
    integer e;
    for (e = 0; e < MAP_ENTRIES; e = e + 1) begin
      if (prepare_checkpoint_inner[e]) begin
        snapshot_map[8*e +: 8] = pick_pred(pred_window, prepare_checkpoint_position[3*e +: 3]);
      end else begin
        snapshot_map[8*e +: 8] = pred_map[8*e +: 8];
      end
    end
    if (prepare_checkpoint_flag_inner) begin
      snapshot_flag_map = pick_flag(flag_window, prepare_checkpoint_flag_position);
    end else begin
      snapshot_flag_map = flag_map;
    end
  end

  // RENAME REGISTERS
  // A group renamed while a flush is checked loses its valid bit but still writes its history row.
  wire rename_clock;
  wire snapshot_clock;

  prn_clock_gate rename_gate (
    .clock(clock),
    .enable(prepare_valid | reset),
    .scan_enable(scan_enable),
    .gated_clock(rename_clock)
  );

  prn_clock_gate snapshot_gate (
    .clock(clock),
    .enable((prepare_valid & prepare_checkpoint) | reset),
    .scan_enable(scan_enable),
    .gated_clock(snapshot_clock)
  );

  always @(posedge clock) begin
    if (reset) begin
      rename_valid <= 1'b0;
      rename_written <= 1'b0;
      rename_checkpoint <= 1'b0;
    end else begin
      rename_valid <= prepare_valid & ~squash;
      rename_written <= prepare_valid;
      rename_checkpoint <= prepare_valid & prepare_checkpoint & ~squash;
    end
  end

  always @(posedge rename_clock) begin
    rename_group <= group_tail;
    rename_op_valid <= prepare_op_valid;
    rename_pred_write <= prepare_pred_write;
    rename_merge <= prepare_merge;
    rename_dst_index <= prepare_dst_index;
    rename_source_valid <= prepare_source_valid;
    rename_source_inner <= prepare_source_inner;
    rename_source_tag <= source_tag;
    rename_old_inner <= prepare_old_inner;
    rename_old_tag <= old_tag;
    rename_new_tag <= new_tag;
    rename_flag_read <= prepare_flag_read;
    rename_flag_write <= prepare_flag_write;
    rename_flag_inner <= prepare_flag_inner;
    rename_flag_source_tag <= flag_source_tag;
    rename_flag_new_tag <= flag_new_tag;
  end

  always @(posedge snapshot_clock) begin
    rename_checkpoint_slot <= prepare_checkpoint_slot;
    rename_snapshot_map <= snapshot_map;
    rename_snapshot_flag_map <= snapshot_flag_map;
    rename_snapshot_pred_head <= pred_checkpoint_head;
    rename_snapshot_flag_head <= flag_checkpoint_head;
  end

  // SELECT TREES
  function automatic [7:0] map_entry;
    input [135:0] map;
    input [4:0]   index;
    reg   [63:0]  half;
    reg   [31:0]  quarter;
    reg   [15:0]  eighth;
    reg   [7:0]   entry;
    begin
      half = index[3] ? map[127:64] : map[63:0];
      quarter = index[2] ? half[63:32] : half[31:0];
      eighth = index[1] ? quarter[31:16] : quarter[15:0];
      entry = index[0] ? eighth[15:8] : eighth[7:0];
      map_entry = index[4] ? map[135:128] : entry;
    end
  endfunction

  function automatic [7:0] pick_pred;
    input [63:0] window;
    input [2:0]  position;
    reg   [31:0] half;
    reg   [15:0] quarter;
    begin
      half = position[2] ? window[63:32] : window[31:0];
      quarter = position[1] ? half[31:16] : half[15:0];
      pick_pred = position[0] ? quarter[15:8] : quarter[7:0];
    end
  endfunction

  function automatic [6:0] pick_flag;
    input [55:0] window;
    input [2:0]  position;
    reg   [27:0] half;
    reg   [13:0] quarter;
    begin
      half = position[2] ? window[55:28] : window[27:0];
      quarter = position[1] ? half[27:14] : half[13:0];
      pick_flag = position[0] ? quarter[13:7] : quarter[6:0];
    end
  endfunction

endmodule
