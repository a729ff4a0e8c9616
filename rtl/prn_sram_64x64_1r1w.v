// Two-port 64 x 64 register file on the fakeregfile macro, both ports on one clock.
module prn_sram_64x64_1r1w (
  input  wire        clock,
  input  wire        read_enable,
  input  wire [5:0]  read_address,
  output wire [63:0] read_data,
  input  wire        write_enable,
  input  wire [5:0]  write_address,
  input  wire [63:0] write_data,
  input  wire [63:0] write_mask
);

  fakeregfile_64x64 memory (
    .rclk(clock),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(read_data),
    .wclk(clock),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in(write_mask)
  );

endmodule
