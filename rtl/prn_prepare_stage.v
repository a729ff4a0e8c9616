// Decode capture and group preparation, the first two cycles of the rename pipeline.
module prn_prepare_stage (
  input  wire         clock,
  input  wire         reset,
  input  wire         scan_enable,
  input  wire         squash,
  input  wire         accept,
  input  wire [7:0]   dec_op_valid,
  input  wire [7:0]   dec_dst_write,
  input  wire [39:0]  dec_dst_index,
  input  wire [7:0]   dec_dst_merge,
  input  wire [23:0]  dec_src_valid,
  input  wire [119:0] dec_src_index,
  input  wire [7:0]   dec_flag_read,
  input  wire [7:0]   dec_flag_write,
  input  wire [7:0]   dec_checkpoint,

  output reg          input_valid,
  output wire         error_checkpoint,
  output wire         error_reserved,

  output reg          prepare_valid,
  output reg  [7:0]   prepare_op_valid,
  output reg  [7:0]   prepare_pred_write,
  output reg  [7:0]   prepare_merge,
  output reg  [39:0]  prepare_dst_index,
  output reg  [23:0]  prepare_new_position,
  output reg  [7:0]   prepare_old_inner,
  output reg  [23:0]  prepare_old_position,
  output reg  [23:0]  prepare_source_valid,
  output reg  [23:0]  prepare_source_inner,
  output reg  [71:0]  prepare_source_position,
  output reg  [119:0] prepare_source_index,
  output reg  [7:0]   prepare_flag_read,
  output reg  [7:0]   prepare_flag_write,
  output reg  [23:0]  prepare_flag_new_position,
  output reg  [7:0]   prepare_flag_inner,
  output reg  [23:0]  prepare_flag_position,
  output reg  [135:0] prepare_map_select,
  output reg  [7:0]   prepare_flag_map_select,
  output reg  [3:0]   prepare_pred_pops,
  output reg  [3:0]   prepare_flag_pops,
  output reg  [8:0]   prepare_pred_pop_select,
  output reg  [8:0]   prepare_flag_pop_select,
  output reg          prepare_checkpoint,
  output reg  [2:0]   prepare_checkpoint_slot,
  output reg  [16:0]  prepare_checkpoint_inner,
  output reg  [50:0]  prepare_checkpoint_position,
  output reg          prepare_checkpoint_flag_inner,
  output reg  [2:0]   prepare_checkpoint_flag_position,
  output reg  [3:0]   prepare_checkpoint_pred_pops,
  output reg  [3:0]   prepare_checkpoint_flag_pops
);

  localparam MAP_ENTRIES = 17;

  // INPUT REGISTERS
  reg         input_accepted;
  reg [7:0]   input_op_valid;
  reg [7:0]   input_dst_write;
  reg [39:0]  input_dst_index;
  reg [7:0]   input_dst_merge;
  reg [23:0]  input_src_valid;
  reg [119:0] input_src_index;
  reg [7:0]   input_flag_read;
  reg [7:0]   input_flag_write;
  reg [7:0]   input_checkpoint;

  // Decode fields are taken every cycle with nothing in front of the flops; the valid bit qualifies them.
  always @(posedge clock) begin
    input_op_valid <= dec_op_valid;
    input_dst_write <= dec_dst_write;
    input_dst_index <= dec_dst_index;
    input_dst_merge <= dec_dst_merge;
    input_src_valid <= dec_src_valid;
    input_src_index <= dec_src_index;
    input_flag_read <= dec_flag_read;
    input_flag_write <= dec_flag_write;
    input_checkpoint <= dec_checkpoint;
  end

  always @(posedge clock) begin
    if (reset) begin
      input_valid <= 1'b0;
      input_accepted <= 1'b0;
    end else begin
      input_valid <= accept & ~squash;
      input_accepted <= accept;
    end
  end

  // OPERAND QUALIFIERS
  reg [7:0]  pred_write;
  reg [7:0]  merge;
  reg [23:0] source_valid;
  reg [7:0]  flag_read;
  reg [7:0]  flag_write;
  reg [7:0]  checkpoint_request;
  reg        reserved_seen;

  always @* begin : qualifiers
    integer s;
    integer j;
    reserved_seen = 1'b0;
    for (s = 0; s < 8; s = s + 1) begin
      pred_write[s] = input_op_valid[s] & input_dst_write[s] & ~reserved(input_dst_index[5*s +: 5]);
      merge[s] = pred_write[s] & input_dst_merge[s];
      flag_read[s] = input_op_valid[s] & input_flag_read[s];
      flag_write[s] = input_op_valid[s] & input_flag_write[s];
      checkpoint_request[s] = input_op_valid[s] & input_checkpoint[s];
      if (input_op_valid[s] & input_dst_write[s] & reserved(input_dst_index[5*s +: 5])) begin
        reserved_seen = 1'b1;
      end
      for (j = 0; j < 3; j = j + 1) begin
        source_valid[3*s+j] = input_op_valid[s] & input_src_valid[3*s+j] & ~reserved(input_src_index[5*(3*s+j) +: 5]);
        if (input_op_valid[s] & input_src_valid[3*s+j] & reserved(input_src_index[5*(3*s+j) +: 5])) begin
          reserved_seen = 1'b1;
        end
      end
    end
  end

  assign error_reserved = input_accepted & reserved_seen;

  // POP POSITIONS
  reg [23:0] pred_position;
  reg [23:0] flag_position;
  reg [3:0]  pred_pops;
  reg [3:0]  flag_pops;

  always @* begin : pop_positions
    integer s;
    pred_pops = 4'd0;
    flag_pops = 4'd0;
    for (s = 0; s < 8; s = s + 1) begin
      pred_position[3*s +: 3] = pred_pops[2:0];
      flag_position[3*s +: 3] = flag_pops[2:0];
      pred_pops = pred_pops + {3'b000, pred_write[s]};
      flag_pops = flag_pops + {3'b000, flag_write[s]};
    end
  end

  // IN-GROUP PRODUCERS
  reg [23:0] source_inner;
  reg [71:0] source_position;
  reg [7:0]  old_inner;
  reg [23:0] old_position;
  reg [7:0]  flag_inner;
  reg [23:0] flag_source_position;

  always @* begin : producers
    integer s;
    integer j;
    integer p;
    for (s = 0; s < 8; s = s + 1) begin
      for (j = 0; j < 3; j = j + 1) begin
        source_inner[3*s+j] = 1'b0;
        source_position[3*(3*s+j) +: 3] = 3'd0;
        for (p = 0; p < s; p = p + 1) begin
          if (pred_write[p] && input_dst_index[5*p +: 5] == input_src_index[5*(3*s+j) +: 5]) begin
            source_inner[3*s+j] = source_valid[3*s+j];
            source_position[3*(3*s+j) +: 3] = pred_position[3*p +: 3];
          end
        end
      end
      old_inner[s] = 1'b0;
      old_position[3*s +: 3] = 3'd0;
      flag_inner[s] = 1'b0;
      flag_source_position[3*s +: 3] = 3'd0;
      for (p = 0; p < s; p = p + 1) begin
        if (pred_write[p] && input_dst_index[5*p +: 5] == input_dst_index[5*s +: 5]) begin
          old_inner[s] = pred_write[s];
          old_position[3*s +: 3] = pred_position[3*p +: 3];
        end
        if (flag_write[p]) begin
          flag_inner[s] = 1'b1;
          flag_source_position[3*s +: 3] = flag_position[3*p +: 3];
        end
      end
    end
  end

  // CHECKPOINTED SLOT
  reg       checkpoint_found;
  reg [2:0] checkpoint_slot;
  reg [7:0] checkpoint_cover;
  reg [1:0] checkpoint_requests;

  always @* begin : checkpointed_slot
    integer s;
    checkpoint_found = 1'b0;
    checkpoint_slot = 3'd0;
    checkpoint_requests = 2'd0;
    for (s = 7; s >= 0; s = s - 1) begin
      if (checkpoint_request[s]) begin
        checkpoint_found = 1'b1;
        checkpoint_slot = s[2:0];
      end
    end
    for (s = 0; s < 8; s = s + 1) begin
      if (checkpoint_request[s] && checkpoint_requests != 2'd2) begin
        checkpoint_requests = checkpoint_requests + 2'd1;
      end
    end
    for (s = 0; s < 8; s = s + 1) begin
      checkpoint_cover[s] = checkpoint_found & (s[2:0] <= checkpoint_slot);
    end
  end

  assign error_checkpoint = input_accepted & (checkpoint_requests == 2'd2);

  // MAP UPDATE SELECTS
  reg [135:0] map_select;
  reg [7:0]   flag_map_select;
  reg [16:0]  checkpoint_inner;
  reg [50:0]  checkpoint_position;
  reg         checkpoint_flag_inner;
  reg [2:0]   checkpoint_flag_position;
  reg [3:0]   checkpoint_pred_pops;
  reg [3:0]   checkpoint_flag_pops;

  always @* begin : update_selects
    integer e;
    integer s;
    for (e = 0; e < MAP_ENTRIES; e = e + 1) begin
      map_select[8*e +: 8] = 8'd0;
      checkpoint_inner[e] = 1'b0;
      checkpoint_position[3*e +: 3] = 3'd0;
      for (s = 0; s < 8; s = s + 1) begin
        if (pred_write[s] && input_dst_index[5*s +: 5] == e[4:0]) begin
          map_select[8*e +: 8] = 8'd1 << pred_position[3*s +: 3];
          if (checkpoint_cover[s]) begin
            checkpoint_inner[e] = 1'b1;
            checkpoint_position[3*e +: 3] = pred_position[3*s +: 3];
          end
        end
      end
    end
    flag_map_select = 8'd0;
    checkpoint_flag_inner = 1'b0;
    checkpoint_flag_position = 3'd0;
    checkpoint_pred_pops = 4'd0;
    checkpoint_flag_pops = 4'd0;
    for (s = 0; s < 8; s = s + 1) begin
      if (flag_write[s]) begin
        flag_map_select = 8'd1 << flag_position[3*s +: 3];
        if (checkpoint_cover[s]) begin
          checkpoint_flag_inner = 1'b1;
          checkpoint_flag_position = flag_position[3*s +: 3];
        end
      end
      if (checkpoint_cover[s]) begin
        checkpoint_pred_pops = checkpoint_pred_pops + {3'b000, pred_write[s]};
        checkpoint_flag_pops = checkpoint_flag_pops + {3'b000, flag_write[s]};
      end
    end
  end

  // PREPARE REGISTERS
  wire prepare_clock;

  prn_clock_gate prepare_gate (
    .clock(clock),
    .enable(input_valid | reset),
    .scan_enable(scan_enable),
    .gated_clock(prepare_clock)
  );

  always @(posedge clock) begin
    if (reset) begin
      prepare_valid <= 1'b0;
    end else begin
      prepare_valid <= input_valid & ~squash;
    end
  end

  always @(posedge prepare_clock) begin
    prepare_op_valid <= input_op_valid;
    prepare_pred_write <= pred_write;
    prepare_merge <= merge;
    prepare_dst_index <= input_dst_index;
    prepare_new_position <= pred_position;
    prepare_old_inner <= old_inner;
    prepare_old_position <= old_position;
    prepare_source_valid <= source_valid;
    prepare_source_inner <= source_inner;
    prepare_source_position <= source_position;
    prepare_source_index <= input_src_index;
    prepare_flag_read <= flag_read;
    prepare_flag_write <= flag_write;
    prepare_flag_new_position <= flag_position;
    prepare_flag_inner <= flag_inner;
    prepare_flag_position <= flag_source_position;
    prepare_map_select <= map_select;
    prepare_flag_map_select <= flag_map_select;
    prepare_pred_pops <= pred_pops;
    prepare_flag_pops <= flag_pops;
    prepare_pred_pop_select <= 9'd1 << pred_pops;
    prepare_flag_pop_select <= 9'd1 << flag_pops;
    prepare_checkpoint <= checkpoint_found;
    prepare_checkpoint_slot <= checkpoint_slot;
    prepare_checkpoint_inner <= checkpoint_inner;
    prepare_checkpoint_position <= checkpoint_position;
    prepare_checkpoint_flag_inner <= checkpoint_flag_inner;
    prepare_checkpoint_flag_position <= checkpoint_flag_position;
    prepare_checkpoint_pred_pops <= checkpoint_pred_pops;
    prepare_checkpoint_flag_pops <= checkpoint_flag_pops;
  end

  function reserved;
    input [4:0] index;
    begin
      reserved = index[4] & (|index[3:0]);
    end
  endfunction

endmodule
