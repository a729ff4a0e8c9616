// Wrap and count rules of the decode stall counters, on the counter module alone.
module prn_stall_counters_wrap (
  input wire clock,
  input wire reset,
  input wire dec_valid,
  input wire ready_flop,
  input wire other_cause
);

  wire [31:0] stall_free;
  wire [31:0] stall_other;

  prn_stall_counters counters (
    .clock(clock),
    .reset(reset),
    .dec_valid(dec_valid),
    .ready_flop(ready_flop),
    .other_cause(other_cause),
    .stall_free(stall_free),
    .stall_other(stall_other)
  );

  // ONE AND TWO CYCLES BACK
  // The counters have no initial value, so the first step may start them at any value, 2^32 - 1 included. steps
  // tells when the registers below hold real history.
  reg [1:0]  steps = 2'd0;
  reg        reset_1;
  reg        reset_2;
  reg        refused_1;
  reg        other_cause_1;
  reg [31:0] stall_free_1;
  reg [31:0] stall_other_1;

  always @(posedge clock) begin
    if (steps != 2'd3) begin
      steps <= steps + 2'd1;
    end
    reset_1 <= reset;
    reset_2 <= reset_1;
    refused_1 <= dec_valid & ~ready_flop;
    other_cause_1 <= other_cause;
    stall_free_1 <= stall_free;
    stall_other_1 <= stall_other;
  end

  // A refused cycle counts when the cycle before it was out of reset.
  wire counted_free = ~reset_2 & refused_1 & ~other_cause_1;
  wire counted_other = ~reset_2 & refused_1 & other_cause_1;

  // COUNT RULES
  always @(posedge clock) begin
    if (steps >= 2'd1 && reset_1) begin
      assert (stall_free == 32'd0);
      assert (stall_other == 32'd0);
    end
    if (steps >= 2'd2 && !reset_1) begin
      assert (stall_free == stall_free_1 + {31'd0, counted_free});
      assert (stall_other == stall_other_1 + {31'd0, counted_other});
    end
  end

  // WRAP
  always @(posedge clock) begin
    if (steps >= 2'd2 && !reset_1 && stall_free_1 == 32'hffff_ffff && counted_free) begin
      assert (stall_free == 32'd0);
    end
    if (steps >= 2'd2 && !reset_1 && stall_other_1 == 32'hffff_ffff && counted_other) begin
      assert (stall_other == 32'd0);
    end
  end

  always @(posedge clock) begin
    if (steps >= 2'd2) begin
      cover (!reset_1 && stall_free_1 == 32'hffff_ffff && stall_free == 32'd0);
      cover (!reset_1 && stall_other_1 == 32'hffff_ffff && stall_other == 32'd0);
    end
  end

endmodule
