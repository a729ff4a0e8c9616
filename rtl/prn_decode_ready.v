// Decode handshake: dec_ready for the next cycle from group slots and free tags.
module prn_decode_ready #(
  parameter COUNT_BITS = 9
) (
  input  wire                  clock,
  input  wire                  reset,

  input  wire                  dec_valid,
  input  wire [7:0]            dec_op_valid,
  input  wire [7:0]            dec_dst_write,
  input  wire [39:0]           dec_dst_index,
  input  wire [7:0]            dec_flag_write,
  output wire                  dec_ready,
  output wire                  ready_flop,
  output reg                   stall_other_cause,

  input  wire                  rob_flush_valid,
  input  wire                  recovery_start,
  input  wire                  recovery_active,

  input  wire                  input_valid,
  input  wire                  prepare_valid,
  input  wire [3:0]            prepare_pred_pops,
  input  wire [3:0]            prepare_flag_pops,
  input  wire [6:0]            in_flight,
  input  wire [COUNT_BITS-1:0] pred_free,
  input  wire [COUNT_BITS-1:0] flag_free
);

  // DEMAND ON THE LINK
  reg [3:0] pred_demand;
  reg [3:0] flag_demand;

  always @* begin : link_demand
    integer s;
    pred_demand = 4'd0;
    flag_demand = 4'd0;
    for (s = 0; s < 8; s = s + 1) begin
      if (dec_op_valid[s] && dec_dst_write[s] && !(dec_dst_index[5*s+4] && |dec_dst_index[5*s +: 4])) begin
        pred_demand = pred_demand + 4'd1;
      end
      if (dec_op_valid[s] && dec_flag_write[s]) begin
        flag_demand = flag_demand + 4'd1;
      end
    end
  end

  // TAGS STILL OWED
  // Groups accepted but not yet renamed will pop these; the count stays non-negative because each
  // of them was admitted against it. The demand of the group in the input registers is kept from
  // the link, where it is counted anyway.
  reg [3:0] input_pred_demand;
  reg [3:0] input_flag_demand;

  always @(posedge clock) begin
    input_pred_demand <= pred_demand;
    input_flag_demand <= flag_demand;
  end

  wire [3:0]            pred_owed_input = input_valid ? input_pred_demand : 4'd0;
  wire [3:0]            flag_owed_input = input_valid ? input_flag_demand : 4'd0;
  wire [3:0]            pred_owed_prepare = prepare_valid ? prepare_pred_pops : 4'd0;
  wire [3:0]            flag_owed_prepare = prepare_valid ? prepare_flag_pops : 4'd0;
  wire [COUNT_BITS-1:0] pred_left = pred_free - widen(pred_owed_input) - widen(pred_owed_prepare);
  wire [COUNT_BITS-1:0] flag_left = flag_free - widen(flag_owed_input) - widen(flag_owed_prepare);

  // COVERAGE OF THE NEXT GROUP
  // An accepted group owes its demand and the next one is assumed to need eight. A refused group
  // is held on the link, so its own demand is enough. An idle link assumes eight.
  wire accepted = dec_valid & dec_ready;
  wire refused = dec_valid & ~dec_ready;

  wire pred_cover_eight = pred_left >= widen(4'd8);
  wire flag_cover_eight = flag_left >= widen(4'd8);
  wire pred_cover_own = pred_left >= widen(pred_demand);
  wire flag_cover_own = flag_left >= widen(flag_demand);
  wire pred_cover_both = pred_left >= widen(pred_demand) + widen(4'd8);
  wire flag_cover_both = flag_left >= widen(flag_demand) + widen(4'd8);

  wire pred_covered = accepted ? pred_cover_both : (refused ? pred_cover_own : pred_cover_eight);
  wire flag_covered = accepted ? flag_cover_both : (refused ? flag_cover_own : flag_cover_eight);

  // GROUP SLOTS
  wire [6:0] groups_claimed = in_flight + {6'd0, input_valid} + {6'd0, prepare_valid};
  wire       groups_covered = accepted ? groups_claimed < 7'd63 : groups_claimed < 7'd64;

  // READY
  // The flop is cleared one edge into a reset, so the reset itself masks the first cycle.
  reg ready_next;

  assign dec_ready = ready_next & ~reset;
  assign ready_flop = ready_next;

  always @(posedge clock) begin
    if (reset) begin
      ready_next <= 1'b0;
    end else begin
      ready_next <= ~rob_flush_valid & ~recovery_start & ~recovery_active & groups_covered & pred_covered & flag_covered;
    end
  end

  // STALL CAUSE
  // Beside the ready flop: 1 when a flush, a recovery or the group slots alone would clear it, whatever the free
  // lists. A cycle refused for these and for a short free list too counts as another cause (specification, Stall
  // counters). Only the counters read it, and only in cycles after one without reset, so it has no reset.
  always @(posedge clock) begin
    stall_other_cause <= rob_flush_valid | recovery_start | recovery_active | ~groups_covered;
  end

  function [COUNT_BITS-1:0] widen;
    input [3:0] count;
    begin
      widen = {{(COUNT_BITS-4){1'b0}}, count};
    end
  endfunction

endmodule
