// Two-flop synchronizer for an active-low reset pin.
module prn_reset_sync (
  input  wire clock,
  input  wire reset_n_in,
  input  wire test_mode,
  output wire reset
);

  reg first_stage;  // may go metastable, kept out of scan
  reg second_stage;

  always @(posedge clock) begin
    first_stage <= ~reset_n_in;
    second_stage <= first_stage;
  end

  // In test mode the pin drives the reset net directly, so the tester controls it while the chains shift.
  assign reset = test_mode ? ~reset_n_in : second_stage;

endmodule
