// Busy bits of the physical registers, set at allocation and cleared by writeback.
module prn_busy_table #(
  parameter TAG_COUNT = 192,
  parameter TAG_WIDTH = 8,
  parameter READ_PORTS = 32,
  parameter CLEAR_PORTS = 4
) (
  input  wire                             clock,
  input  wire                             reset,

  input  wire [READ_PORTS*TAG_WIDTH-1:0]  read_tag,
  output reg  [READ_PORTS-1:0]            read_busy,

  input  wire [7:0]                       set_valid,
  input  wire [8*TAG_WIDTH-1:0]           set_tag,

  input  wire [CLEAR_PORTS-1:0]           clear_valid,
  input  wire [CLEAR_PORTS*TAG_WIDTH-1:0] clear_tag
);

  reg [TAG_COUNT-1:0] busy;

  // READ PORTS
  // Tags above the register count never occur; they read as not busy.
  localparam SPACE = 1 << TAG_WIDTH;

  wire [SPACE-1:0] busy_space;

  generate
    if (SPACE > TAG_COUNT) begin : padded
      assign busy_space = {{(SPACE-TAG_COUNT){1'b0}}, busy};
    end else begin : exact
      assign busy_space = busy;
    end
  endgenerate

  always @* begin : read_ports
    integer p;
    for (p = 0; p < READ_PORTS; p = p + 1) begin
      read_busy[p] = busy_space[read_tag[TAG_WIDTH*p +: TAG_WIDTH]];
    end
  end

  // SET AND CLEAR
  // Writebacks are decoded straight from the pins so that a group reading in the next cycle sees them.
  // When both hit one tag, the allocation wins.
  reg [TAG_COUNT-1:0] set_hit;
  reg [TAG_COUNT-1:0] clear_hit;

  always @* begin : decode_hits
    integer p;
    set_hit = {TAG_COUNT{1'b0}};
    clear_hit = {TAG_COUNT{1'b0}};
    for (p = 0; p < 8; p = p + 1) begin
      set_hit = set_hit | one_hot(set_valid[p], set_tag[TAG_WIDTH*p +: TAG_WIDTH]);
    end
    for (p = 0; p < CLEAR_PORTS; p = p + 1) begin
      clear_hit = clear_hit | one_hot(clear_valid[p], clear_tag[TAG_WIDTH*p +: TAG_WIDTH]);
    end
  end

  always @(posedge clock) begin
    if (reset) begin
      busy <= {TAG_COUNT{1'b0}};
    end else begin
      busy <= (busy & ~clear_hit) | set_hit;
    end
  end

  // Two-level tag decode
  function [TAG_COUNT-1:0] one_hot;
    input                 valid;
    input [TAG_WIDTH-1:0] tag;
    reg   [15:0]          upper;
    reg   [15:0]          lower;
    integer               n;
    begin
      upper = 16'd0;
      lower = 16'd0;
      for (n = 0; n < 16; n = n + 1) begin
        lower[n] = tag[3:0] == n[3:0];
      end
      for (n = 0; n < (1 << (TAG_WIDTH - 4)); n = n + 1) begin
        upper[n] = valid & (tag[TAG_WIDTH-1:4] == n[TAG_WIDTH-5:0]);
      end
      for (n = 0; n < TAG_COUNT; n = n + 1) begin
        one_hot[n] = upper[n / 16] & lower[n % 16];
      end
    end
  endfunction

endmodule
