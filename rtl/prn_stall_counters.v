// Decode stall counters: the refused cycles on the decode link outside a core reset, split by cause
// (specification, Stall counters).
module prn_stall_counters (
  input  wire        clock,
  input  wire        reset,

  input  wire        dec_valid,
  input  wire        ready_flop,   // dec_ready's flop, before the reset mask
  input  wire        other_cause,  // the flop was cleared for a flush, a recovery or the group slots

  output reg  [31:0] stall_free,
  output reg  [31:0] stall_other
);

  // COUNT ENABLE
  // Cleared by the core reset and set again one cycle after it, so that the last cycle in which dec_ready is 0 by
  // the reset rule (the one that begins at H4, when the internal reset is already low) is not counted. The
  // counters never read the reset net for this: in the cycles in which it is high they are cleared anyway.
  reg counting;

  always @(posedge clock) begin
    if (reset) begin
      counting <= 1'b0;
    end else begin
      counting <= 1'b1;
    end
  end

  // A refused cycle outside a core reset. With counting at 1 the internal reset was low in the cycle before, so
  // dec_ready equals its flop.
  wire refused = counting & dec_valid & ~ready_flop;

  always @(posedge clock) begin
    if (reset) begin
      stall_free <= 32'd0;
      stall_other <= 32'd0;
    end else begin
      if (refused & ~other_cause) begin
        stall_free <= stall_free + 32'd1;
      end
      if (refused & other_cause) begin
        stall_other <= stall_other + 32'd1;
      end
    end
  end

endmodule
