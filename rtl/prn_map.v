// Speculative predicate and flag maps with their single-cycle update.
module prn_map (
  input  wire         clock,
  input  wire         reset,

  input  wire         rename,
  input  wire [135:0] rename_select,
  input  wire [7:0]   rename_flag_select,
  input  wire [63:0]  pred_window,
  input  wire [55:0]  flag_window,

  input  wire         walk_apply,
  input  wire [16:0]  walk_select,
  input  wire [135:0] walk_tag,
  input  wire         walk_flag_select,
  input  wire [6:0]   walk_flag_tag,

  input  wire         restore_load,
  input  wire [135:0] restore_map,
  input  wire [6:0]   restore_flag_map,

  output reg  [135:0] pred_map,
  output reg  [6:0]   flag_map
);

  localparam MAP_ENTRIES = 17;

  // NEXT STATE
  // Rename, walk and restore never meet in one cycle, so the terms are simply ORed.
  reg [135:0] pred_map_next;
  reg [6:0]   flag_map_next;
  reg         entry_written;
  reg         flag_written;

  always @* begin : next_state
    integer e;
    integer i;
    for (e = 0; e < MAP_ENTRIES; e = e + 1) begin
      entry_written = restore_load | (walk_apply & walk_select[e]) | (rename & (|rename_select[8*e +: 8]));
      pred_map_next[8*e +: 8] = entry_written ? 8'd0 : pred_map[8*e +: 8];
      if (restore_load) begin
        pred_map_next[8*e +: 8] = pred_map_next[8*e +: 8] | restore_map[8*e +: 8];
      end
      if (walk_apply & walk_select[e]) begin
        pred_map_next[8*e +: 8] = pred_map_next[8*e +: 8] | walk_tag[8*e +: 8];
      end
      for (i = 0; i < 8; i = i + 1) begin
        if (rename & rename_select[8*e+i]) begin
          pred_map_next[8*e +: 8] = pred_map_next[8*e +: 8] | pred_window[8*i +: 8];
        end
      end
    end
    flag_written = restore_load | (walk_apply & walk_flag_select) | (rename & (|rename_flag_select));
    flag_map_next = flag_written ? 7'd0 : flag_map;
    if (restore_load) begin
      flag_map_next = flag_map_next | restore_flag_map;
    end
    if (walk_apply & walk_flag_select) begin
      flag_map_next = flag_map_next | walk_flag_tag;
    end
    for (i = 0; i < 8; i = i + 1) begin
      if (rename & rename_flag_select[i]) begin
        flag_map_next = flag_map_next | flag_window[7*i +: 7];
      end
    end
  end

  // MAP REGISTERS
  always @(posedge clock) begin : map_registers
    integer entry;
    if (reset) begin
      for (entry = 0; entry < MAP_ENTRIES; entry = entry + 1) begin
        pred_map[8*entry +: 8] <= entry[7:0];
      end
      flag_map <= 7'd0;
    end else begin
      pred_map <= pred_map_next;
      flag_map <= flag_map_next;
    end
  end

endmodule
