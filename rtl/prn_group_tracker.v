// Groups in flight: history head and tail, their count, commit and the set of dispatched groups.
module prn_group_tracker (
  input  wire        clock,
  input  wire        reset,

  input  wire        rename,
  input  wire        dispatch_valid,
  input  wire [5:0]  dispatch_group,

  input  wire        rob_commit_valid,
  input  wire        rob_commit_ready,

  input  wire        trim,
  input  wire [5:0]  trim_group,
  input  wire        trim_keep,

  output reg  [5:0]  group_head,
  output reg  [5:0]  group_tail,
  output reg  [6:0]  in_flight,
  output wire        commit_fire,
  output wire        error_commit_empty,
  output wire [63:0] dispatched_kept,
  output reg  [63:0] squashed
);

  reg [63:0] dispatched;

  // COMMIT
  // Only a group that has left the dispatch outputs can retire. A commit for a group still in the
  // pipeline would read a history row not yet written, so it is dropped like one with none in flight.
  wire commit_request = rob_commit_valid & rob_commit_ready;
  wire head_dispatched = dispatched[group_head];

  assign commit_fire = commit_request & head_dispatched;
  assign error_commit_empty = commit_request & ~head_dispatched;

  // TRIM
  // Recovery cuts the tail back to the first undone group. With 64 in flight the new and old tails
  // coincide, so an empty result is told apart by its count.
  wire [5:0] trim_age = trim_group - group_head;
  wire [6:0] trim_count = {1'b0, trim_age} + {6'd0, trim_keep};
  wire [5:0] trim_tail = trim_group + {5'd0, trim_keep};
  wire       trim_wraps = trim_tail > group_tail;
  wire       trim_all = trim_count == 7'd0;

  always @* begin : trim_range
    integer g;
    for (g = 0; g < 64; g = g + 1) begin
      if (trim_all) begin
        squashed[g] = trim;
      end else if (trim_wraps) begin
        squashed[g] = trim & (g >= trim_tail || g < group_tail);
      end else begin
        squashed[g] = trim & (g >= trim_tail && g < group_tail);
      end
    end
  end

  // POINTERS AND COUNT
  wire [6:0] count_base = trim ? trim_count : in_flight + {6'd0, rename};

  always @(posedge clock) begin
    if (reset) begin
      group_head <= 6'd0;
      group_tail <= 6'd0;
      in_flight <= 7'd0;
    end else begin
      group_head <= group_head + {5'd0, commit_fire};
      group_tail <= trim ? trim_tail : group_tail + {5'd0, rename};
      in_flight <= count_base - {6'd0, commit_fire};
    end
  end

  // DISPATCHED GROUPS
  // A flush may name a group only from the cycle after it leaves, until it commits or is squashed.
  reg [63:0] dispatched_next;

  assign dispatched_kept = dispatched & ~squashed;

  always @* begin : dispatched_update
    integer group;
    for (group = 0; group < 64; group = group + 1) begin
      if ((commit_fire && group_head == group[5:0]) || squashed[group]) begin
        dispatched_next[group] = 1'b0;
      end else if (dispatch_valid && dispatch_group == group[5:0]) begin
        dispatched_next[group] = 1'b1;
      end else begin
        dispatched_next[group] = dispatched[group];
      end
    end
  end

  always @(posedge clock) begin
    if (reset) begin
      dispatched <= 64'd0;
    end else begin
      dispatched <= dispatched_next;
    end
  end

endmodule
