// History buffer: the old and new tags of every group in flight, one register file per slot.
module prn_history_buffer (
  input  wire        clock,
  input  wire        reset,

  input  wire        row_write,
  input  wire [5:0]  row_group,
  input  wire [7:0]  row_pred_write,
  input  wire [39:0] row_index,
  input  wire [63:0] row_old_tag,
  input  wire [63:0] row_new_tag,
  input  wire [7:0]  row_flag_write,
  input  wire [55:0] row_old_flag_tag,
  input  wire [55:0] row_new_flag_tag,

  input  wire        clear,
  input  wire [5:0]  clear_row,
  input  wire [7:0]  clear_slots,
  input  wire        clear_soon,
  input  wire [5:0]  clear_soon_row,
  input  wire [7:0]  clear_soon_slots,

  input  wire        read_enable,
  input  wire [5:0]  read_address,
  output wire [7:0]  read_pred_write,
  output wire [39:0] read_index,
  output wire [63:0] read_old_tag,
  output wire [7:0]  read_flag_write,
  output wire [55:0] read_old_flag_tag
);

  // Word of one slot: [0] predicate write, [5:1] entry, [13:6] old tag, [21:14] new tag,
  // [22] flag write, [29:23] old flag tag, [36:30] new flag tag, [63:37] zero.
  localparam [63:0] WRITE_BITS = 64'h0000_0000_0040_0001;

  // READ CORRECTION
  // A read returns the old row when the same row is written at that edge. A clear that meets a
  // commit read of its row, at that edge or the next, is remembered here and applied to the data.
  reg [7:0] correction;

  always @(posedge clock) begin
    if (reset) begin
      correction <= 8'd0;
    end else if (clear && read_enable && clear_row == read_address) begin
      correction <= clear_slots;
    end else if (clear_soon && read_enable && clear_soon_row == read_address) begin
      correction <= clear_soon_slots;
    end else begin
      correction <= 8'd0;
    end
  end

  // SLOT REGISTER FILES
  // A clear takes the write port of every slot. The only row write it can meet is that of the group
  // renamed in a restore's check cycle. The restore squashes that group past the new tail, and its
  // row is never read.
  wire [5:0] write_address = clear ? clear_row : row_group;

  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : slot
      wire [63:0] word = {27'd0,
                          row_new_flag_tag[7*s +: 7],
                          row_old_flag_tag[7*s +: 7],
                          row_flag_write[s],
                          row_new_tag[8*s +: 8],
                          row_old_tag[8*s +: 8],
                          row_index[5*s +: 5],
                          row_pred_write[s]};
      wire [63:0] data;

      prn_sram_64x64_1r1w memory (
        .clock(clock),
        .read_enable(read_enable),
        .read_address(read_address),
        .read_data(data),
        .write_enable(clear ? clear_slots[s] : row_write),
        .write_address(write_address),
        .write_data(clear ? 64'd0 : word),
        .write_mask(clear ? WRITE_BITS : {64{1'b1}})
      );

      assign read_pred_write[s] = data[0] & ~correction[s];
      assign read_index[5*s +: 5] = data[5:1];
      assign read_old_tag[8*s +: 8] = data[13:6];
      assign read_flag_write[s] = data[22] & ~correction[s];
      assign read_old_flag_tag[7*s +: 7] = data[29:23];
    end
  endgenerate

endmodule
