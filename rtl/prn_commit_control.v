// Commit: frees the old tags of the retiring writers in the head row of the history buffer.
module prn_commit_control (
  input  wire        clock,
  input  wire        reset,
  input  wire        scan_enable,

  input  wire        commit_fire,
  input  wire [7:0]  rob_commit_mask,

  input  wire [7:0]  read_pred_write,
  input  wire [63:0] read_old_tag,
  input  wire [7:0]  read_flag_write,
  input  wire [55:0] read_old_flag_tag,

  output wire        error_mask_gap,

  output reg  [7:0]  pred_push_valid,
  output reg  [63:0] pred_push_tag,
  output reg  [23:0] pred_push_position,
  output reg  [3:0]  pred_push_count,
  output reg  [7:0]  flag_push_valid,
  output reg  [55:0] flag_push_tag,
  output reg  [23:0] flag_push_position,
  output reg  [3:0]  flag_push_count
);

  // COMMIT REQUEST
  reg       commit_pending;
  reg [7:0] commit_mask;

  always @(posedge clock) begin
    if (reset) begin
      commit_pending <= 1'b0;
    end else begin
      commit_pending <= commit_fire;
    end
  end

  always @(posedge clock) begin
    commit_mask <= rob_commit_mask;
  end

  // FREED TAGS
  // A writer left out of the mask keeps its old tag, which is then lost to the free list.
  wire [7:0] pred_freed = read_pred_write & commit_mask;
  wire [7:0] flag_freed = read_flag_write & commit_mask;

  assign error_mask_gap = commit_pending & (|((read_pred_write | read_flag_write) & ~commit_mask));

  reg [23:0] pred_position;
  reg [23:0] flag_position;
  reg [3:0]  pred_count;
  reg [3:0]  flag_count;

  always @* begin : push_positions
    integer s;
    pred_count = 4'd0;
    flag_count = 4'd0;
    for (s = 0; s < 8; s = s + 1) begin
      pred_position[3*s +: 3] = pred_count[2:0];
      flag_position[3*s +: 3] = flag_count[2:0];
      pred_count = pred_count + {3'b000, pred_freed[s]};
      flag_count = flag_count + {3'b000, flag_freed[s]};
    end
  end

  // PUSH REGISTERS
  wire push_clock;

  prn_clock_gate push_gate (
    .clock(clock),
    .enable(commit_pending | reset),
    .scan_enable(scan_enable),
    .gated_clock(push_clock)
  );

  always @(posedge clock) begin
    if (reset || !commit_pending) begin
      pred_push_valid <= 8'd0;
      pred_push_count <= 4'd0;
      flag_push_valid <= 8'd0;
      flag_push_count <= 4'd0;
    end else begin
      pred_push_valid <= pred_freed;
      pred_push_count <= pred_count;
      flag_push_valid <= flag_freed;
      flag_push_count <= flag_count;
    end
  end

  always @(posedge push_clock) begin
    pred_push_tag <= read_old_tag;
    pred_push_position <= pred_position;
    flag_push_tag <= read_old_flag_tag;
    flag_push_position <= flag_position;
  end

endmodule
