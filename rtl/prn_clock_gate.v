// Integrated clock gate on the ASAP7 LVT cell.
module prn_clock_gate (
  input  wire clock,
  input  wire enable,
  input  wire scan_enable,
  output wire gated_clock
);

  ICGx1_ASAP7_75t_L gate_cell (
    .CLK(clock),
    .ENA(enable),
    .SE(scan_enable),
    .GCLK(gated_clock)
  );

endmodule
