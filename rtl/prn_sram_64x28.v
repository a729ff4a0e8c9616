// Single-port 64 x 28 SRAM on the fakeram7 macro.
module prn_sram_64x28 (
  input  wire        clock,
  input  wire        enable,
  input  wire        write_enable,
  input  wire [5:0]  address,
  input  wire [27:0] write_data,
  output wire [27:0] read_data
);

  fakeram7_64x28 memory (
    .clk(clock),
    .ce_in(enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
