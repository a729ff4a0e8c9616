// Two-cycle delay of a synchronized reset, ahead of the logic that it clears.
module prn_reset_delay (
  input  wire clock,
  input  wire early_reset,
  input  wire reset_n_in,
  input  wire test_mode,
  output wire reset
);

  reg delayed_once;
  reg delayed_twice;

  always @(posedge clock) begin
    delayed_once <= early_reset;
    delayed_twice <= delayed_once;
  end

  // In test mode the pin drives the reset net directly, as it does at the synchronizer.
  assign reset = test_mode ? ~reset_n_in : delayed_twice;

endmodule
