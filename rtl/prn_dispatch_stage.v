// Ready stage and dispatch output registers.
module prn_dispatch_stage (
  input  wire         clock,
  input  wire         reset,
  input  wire         scan_enable,
  input  wire         squash,

  input  wire         rename_valid,
  input  wire [5:0]   rename_group,
  input  wire [7:0]   rename_op_valid,
  input  wire [7:0]   rename_merge,
  input  wire [23:0]  rename_source_valid,
  input  wire [23:0]  rename_source_inner,
  input  wire [191:0] rename_source_tag,
  input  wire [7:0]   rename_old_inner,
  input  wire [63:0]  rename_old_tag,
  input  wire [63:0]  rename_new_tag,
  input  wire [7:0]   rename_flag_read,
  input  wire [7:0]   rename_flag_write,
  input  wire [7:0]   rename_flag_inner,
  input  wire [55:0]  rename_flag_source_tag,
  input  wire [55:0]  rename_flag_new_tag,

  input  wire [23:0]  source_busy,
  input  wire [7:0]   old_busy,
  input  wire [7:0]   flag_busy,

  output reg          disp_valid,
  output reg  [5:0]   disp_group,
  output reg  [7:0]   disp_op_valid,
  output reg  [191:0] disp_src_tag,
  output reg  [23:0]  disp_src_ready,
  output reg  [63:0]  disp_old_tag,
  output reg  [7:0]   disp_merge_ready,
  output reg  [63:0]  disp_new_tag,
  output reg  [55:0]  disp_flag_src_tag,
  output reg  [7:0]   disp_flag_src_ready,
  output reg  [55:0]  disp_flag_old_tag,
  output reg  [55:0]  disp_flag_new_tag
);

  // READY BITS
  // A source produced earlier in the same group is never ready.
  wire [23:0] source_ready = rename_source_valid & ~rename_source_inner & ~source_busy;
  wire [7:0]  merge_ready = rename_op_valid & (~rename_merge | (~rename_old_inner & ~old_busy));
  wire [7:0]  flag_source_ready = rename_flag_read & ~rename_flag_inner & ~flag_busy;

  reg [55:0] flag_source_tag;
  reg [55:0] flag_old_tag;

  always @* begin : flag_fields
    integer s;
    for (s = 0; s < 8; s = s + 1) begin
      flag_source_tag[7*s +: 7] = rename_flag_read[s] ? rename_flag_source_tag[7*s +: 7] : 7'd0;
      flag_old_tag[7*s +: 7] = rename_flag_write[s] ? rename_flag_source_tag[7*s +: 7] : 7'd0;
    end
  end

  // OUTPUT REGISTERS
  // Every field is zero while disp_valid is low, so a squashed group clears the whole set.
  wire output_clock;
  wire deliver = rename_valid & ~squash;

  prn_clock_gate output_gate (
    .clock(clock),
    .enable(rename_valid | disp_valid | reset),
    .scan_enable(scan_enable),
    .gated_clock(output_clock)
  );

  always @(posedge output_clock) begin
    if (reset) begin
      disp_valid <= 1'b0;
      disp_group <= 6'd0;
      disp_op_valid <= 8'd0;
      disp_src_tag <= 192'd0;
      disp_src_ready <= 24'd0;
      disp_old_tag <= 64'd0;
      disp_merge_ready <= 8'd0;
      disp_new_tag <= 64'd0;
      disp_flag_src_tag <= 56'd0;
      disp_flag_src_ready <= 8'd0;
      disp_flag_old_tag <= 56'd0;
      disp_flag_new_tag <= 56'd0;
    end else begin
      disp_valid <= deliver;
      disp_group <= deliver ? rename_group : 6'd0;
      disp_op_valid <= deliver ? rename_op_valid : 8'd0;
      disp_src_tag <= deliver ? rename_source_tag : 192'd0;
      disp_src_ready <= deliver ? source_ready : 24'd0;
      disp_old_tag <= deliver ? rename_old_tag : 64'd0;
      disp_merge_ready <= deliver ? merge_ready : 8'd0;
      disp_new_tag <= deliver ? rename_new_tag : 64'd0;
      disp_flag_src_tag <= deliver ? flag_source_tag : 56'd0;
      disp_flag_src_ready <= deliver ? flag_source_ready : 8'd0;
      disp_flag_old_tag <= deliver ? flag_old_tag : 56'd0;
      disp_flag_new_tag <= deliver ? rename_flag_new_tag : 56'd0;
    end
  end

endmodule
