// Debug readback register and sticky protocol error bits.
module prn_readback #(
  parameter NUM_PHYS_PRED = 160
) (
  input  wire         clock,
  input  wire         reset,

  input  wire [9:0]   readback_address,
  output reg  [31:0]  readback_data,
  input  wire [5:0]   error_clear,

  input  wire [5:0]   error_detect,
  input  wire         recovery_active,
  input  wire         walk_active,
  input  wire [8:0]   pred_free,
  input  wire [7:0]   flag_free,
  input  wire [6:0]   in_flight,
  input  wire [5:0]   group_head,
  input  wire [5:0]   group_tail,
  input  wire [135:0] pred_map,
  input  wire [6:0]   flag_map,
  input  wire [31:0]  stall_free,
  input  wire [31:0]  stall_other
);

  localparam integer PRED_COUNT = NUM_PHYS_PRED;
  localparam [8:0] PRED_REGISTERS = PRED_COUNT[8:0];
  localparam [8:0] FLAG_REGISTERS = 9'd128;
  localparam [3:0] REVISION = 4'd1;  // CONFIG[31:28]: 0 before the stall counters, 1 with them

  localparam [9:0] STALL_FREE_ADDRESS  = 10'h005;
  localparam [9:0] STALL_OTHER_ADDRESS = 10'h006;

  // STICKY ERRORS
  // The slave holds a clear for one clk_axi cycle, which is two core cycles. Only the first
  // clears, so a detection in either cycle leaves its bit set.
  reg [5:0] errors;
  reg [5:0] clear_seen;

  wire [5:0] clear_first = error_clear & ~clear_seen;

  always @(posedge clock) begin
    if (reset) begin
      errors <= 6'd0;
      clear_seen <= 6'd0;
    end else begin
      errors <= (errors & ~clear_first) | error_detect;
      clear_seen <= error_clear;
    end
  end

  // REGISTER SELECT
  reg [31:0] selected;
  reg [7:0]  map_entry;

  always @* begin : map_select
    integer i;
    map_entry = 8'd0;
    for (i = 0; i < 17; i = i + 1) begin
      if (readback_address[4:0] == i[4:0]) begin
        map_entry = pred_map[8*i +: 8];
      end
    end
  end

  always @* begin
    selected = 32'd0;
    case (readback_address)
      10'h000: selected = {REVISION, 3'd0, FLAG_REGISTERS, 7'd0, PRED_REGISTERS};
      10'h001: selected = {18'd0, errors, 5'd0, walk_active, recovery_active, |errors};
      10'h002: selected = {23'd0, pred_free};
      10'h003: selected = {24'd0, flag_free};
      10'h004: selected = {10'd0, group_tail, 2'd0, group_head, 1'd0, in_flight};
      10'h060: selected = {25'd0, flag_map};
      default: begin
        if (readback_address[9:5] == 5'b00010 && readback_address[4:0] < 5'd17) begin
          selected = {24'd0, map_entry};
        end
      end
    endcase
  end

  // COUNTER SELECT
  // Sits between the register select above and the readback register: the counters are not part of the select,
  // which reads the maps and the counts. STALL_FREE is at an odd word address and STALL_OTHER at an even one.
  wire counter_read = (readback_address == STALL_FREE_ADDRESS) | (readback_address == STALL_OTHER_ADDRESS);
  wire [31:0] counter_value = readback_address[0] ? stall_free : stall_other;

  always @(posedge clock) begin
    if (reset) begin
      readback_data <= 32'd0;
    end else if (counter_read) begin
      readback_data <= counter_value;
    end else begin
      readback_data <= selected;
    end
  end

endmodule
