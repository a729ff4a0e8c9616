// Checkpoint store: map snapshots in seven single-port SRAMs, with a valid bit and slot per group in flops.
module prn_checkpoint_store (
  input  wire         clock,
  input  wire         reset,
  input  wire         scan_enable,
  input  wire         squash,

  input  wire         write,
  input  wire [5:0]   write_group,
  input  wire [2:0]   write_slot,
  input  wire [135:0] write_map,
  input  wire [6:0]   write_flag_map,
  input  wire [7:0]   write_pred_head,
  input  wire [6:0]   write_flag_head,

  input  wire [5:0]   lookup_group,
  input  wire [2:0]   lookup_slot,
  output wire         lookup_match,

  input  wire         commit_fire,
  input  wire [5:0]   group_head,
  input  wire [63:0]  squashed,
  input  wire         trim,
  input  wire         trim_walk,
  input  wire [5:0]   trim_group,
  input  wire [2:0]   trim_slot,

  input  wire         restore_read,
  input  wire [5:0]   restore_group,
  input  wire         restore_hold,
  output reg  [135:0] restore_map,
  output reg  [6:0]   restore_flag_map,
  output reg  [7:0]   restore_pred_head,
  output reg  [6:0]   restore_flag_head
);

  // VALID BITS AND SLOTS
  // The slot of a group is only read while its valid bit is set, so it needs no reset.
  reg [63:0]  checkpoint_valid;
  reg [191:0] checkpoint_slot;

  wire [2:0] trim_group_slot = checkpoint_slot[3*trim_group +: 3];
  wire       trim_undoes_own = trim & trim_walk & (trim_group_slot > trim_slot);

  reg [63:0] valid_next;

  always @* begin : valid_update
    integer group;
    for (group = 0; group < 64; group = group + 1) begin
      if ((commit_fire && group_head == group[5:0]) || squashed[group] || (trim_undoes_own && trim_group == group[5:0])) begin
        valid_next[group] = 1'b0;
      end else if (write && !squash && write_group == group[5:0]) begin
        valid_next[group] = 1'b1;
      end else begin
        valid_next[group] = checkpoint_valid[group];
      end
    end
  end

  always @(posedge clock) begin
    if (reset) begin
      checkpoint_valid <= 64'd0;
    end else begin
      checkpoint_valid <= valid_next;
    end
  end

  always @(posedge clock) begin : slot_registers
    integer group;
    for (group = 0; group < 64; group = group + 1) begin
      if (write && write_group == group[5:0]) begin
        checkpoint_slot[3*group +: 3] <= write_slot;
      end
    end
  end

  // The flush is checked in the next cycle. Any bit that changes for a group in flight before then
  // does so through a trim, which puts that check in recovery, where restores are not checked.
  assign lookup_match = checkpoint_valid[lookup_group] & (checkpoint_slot[3*lookup_group +: 3] == lookup_slot);

  // SNAPSHOT SRAMS
  // SRAMs 0 to 5 hold three map entries each, entry 17 being the flag map; SRAM 6 holds both
  // heads, the slot and a valid bit. A restore read takes the port from the write of a group that
  // the same flush squashes.
  wire [143:0] map_words = {1'b0, write_flag_map, write_map};
  wire [195:0] write_words = {9'd0, 1'b1, write_slot, write_flag_head, write_pred_head,
                              4'd0, map_words[143:120],
                              4'd0, map_words[119:96],
                              4'd0, map_words[95:72],
                              4'd0, map_words[71:48],
                              4'd0, map_words[47:24],
                              4'd0, map_words[23:0]};
  wire [195:0] read_words;

  genvar m;
  generate
    for (m = 0; m < 7; m = m + 1) begin : bank
      prn_sram_64x28 memory (
        .clock(clock),
        .enable(write | restore_read),
        .write_enable(write & ~restore_read),
        .address(restore_read ? restore_group : write_group),
        .write_data(write_words[28*m +: 28]),
        .read_data(read_words[28*m +: 28])
      );
    end
  endgenerate

  // SNAPSHOT REGISTERS
  wire snapshot_clock;

  prn_clock_gate snapshot_gate (
    .clock(clock),
    .enable(restore_hold | reset),
    .scan_enable(scan_enable),
    .gated_clock(snapshot_clock)
  );

  always @(posedge snapshot_clock) begin
    restore_map <= {read_words[155:140], read_words[135:112], read_words[107:84],
                    read_words[79:56], read_words[51:28], read_words[23:0]};
    restore_flag_map <= read_words[162:156];
    restore_pred_head <= read_words[175:168];
    restore_flag_head <= read_words[182:176];
  end

endmodule
