// Free list of physical tags: a FIFO in flops, eight banks wide, with a prefetched pop window.
module prn_free_list #(
  parameter TAG_WIDTH = 8,
  parameter ROWS = 22,
  parameter ROW_BITS = 5,
  parameter FIRST_TAG = 17,
  parameter INITIAL_COUNT = 175
) (
  input  wire                     clock,
  input  wire                     reset,
  input  wire                     scan_enable,

  input  wire [3:0]               pop_count,
  input  wire [8:0]               pop_select,
  output reg  [8*TAG_WIDTH-1:0]   window,

  input  wire [3:0]               checkpoint_pops,
  output wire [ROW_BITS+2:0]      checkpoint_head,

  input  wire                     restore_load,
  input  wire [ROW_BITS+2:0]      restore_head,
  input  wire [3:0]               rewind_count,

  input  wire [7:0]               push_valid,
  input  wire [8*TAG_WIDTH-1:0]   push_tag,
  input  wire [23:0]              push_position,
  input  wire [3:0]               push_count,

  output reg  [ROW_BITS+2:0]      free_count
);

  localparam POINTER_BITS = ROW_BITS + 3;
  localparam DEPTH = 8 * ROWS;
  localparam integer LAST = ROWS - 1;
  localparam [ROW_BITS-1:0] LAST_ROW = LAST[ROW_BITS-1:0];
  localparam integer INITIAL = INITIAL_COUNT;
  localparam [POINTER_BITS-1:0] INITIAL_TAIL = INITIAL[POINTER_BITS-1:0];

  // POINTERS
  reg [ROW_BITS-1:0] head_row;
  reg [2:0]          head_offset;
  reg [ROW_BITS-1:0] tail_row;
  reg [2:0]          tail_offset;

  // HEAD STEP
  // Pops and walk rewinds never meet in one cycle; a restore replaces both.
  wire [4:0] offset_sum = {2'b00, head_offset} + {1'b0, pop_count} - {1'b0, rewind_count};
  wire       step_back = offset_sum[4];
  wire       step_forward = ~offset_sum[4] & offset_sum[3];

  wire [ROW_BITS-1:0] head_row_before = row_before(head_row);
  wire [ROW_BITS-1:0] head_row_after = row_after(head_row);
  wire [ROW_BITS-1:0] head_row_after_two = row_after(head_row_after);
  wire [ROW_BITS-1:0] restore_row = restore_head[POINTER_BITS-1:3];

  reg [ROW_BITS-1:0] next_row;
  reg [2:0]          next_offset;

  always @* begin
    if (restore_load) begin
      next_row = restore_row;
      next_offset = restore_head[2:0];
    end else if (step_back) begin
      next_row = head_row_before;
      next_offset = offset_sum[2:0];
    end else if (step_forward) begin
      next_row = head_row_after;
      next_offset = offset_sum[2:0];
    end else begin
      next_row = head_row;
      next_offset = offset_sum[2:0];
    end
  end

  // CHECKPOINT HEAD
  wire [3:0] checkpoint_offset = {1'b0, head_offset} + checkpoint_pops;

  assign checkpoint_head = {checkpoint_offset[3] ? head_row_after : head_row, checkpoint_offset[2:0]};

  // TAIL STEP
  wire [3:0]          tail_sum = {1'b0, tail_offset} + push_count;
  wire [ROW_BITS-1:0] tail_row_after = row_after(tail_row);

  always @(posedge clock) begin
    if (reset) begin
      head_row <= {ROW_BITS{1'b0}};
      head_offset <= 3'd0;
      tail_row <= INITIAL_TAIL[POINTER_BITS-1:3];
      tail_offset <= INITIAL_TAIL[2:0];
    end else begin
      head_row <= next_row;
      head_offset <= next_offset;
      tail_row <= tail_sum[3] ? tail_row_after : tail_row;
      tail_offset <= tail_sum[2:0];
    end
  end

  // BANKS
  // Bank b holds FIFO entries 8r+b. A push lands in bank (tail offset + position) mod 8.
  wire [8*ROWS*TAG_WIDTH-1:0] bank_rows;
  reg  [8*TAG_WIDTH-1:0]      bank_read;

  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : bank
      reg  [ROWS*TAG_WIDTH-1:0] rows;
      reg                       write;
      reg  [TAG_WIDTH-1:0]      write_tag;
      reg  [2:0]                lane;
      wire [ROW_BITS-1:0]       write_row = (b >= tail_offset) ? tail_row : tail_row_after;
      wire                      bank_clock;

      localparam [ROWS*TAG_WIDTH-1:0] INITIAL_ROWS = initial_entries(b, 8, ROWS);

      // At most one pushed tag lands in a bank, so the select is a plain AND-OR.
      always @* begin : push_select
        integer k;
        write = 1'b0;
        write_tag = {TAG_WIDTH{1'b0}};
        for (k = 0; k < 8; k = k + 1) begin
          lane = tail_offset + push_position[3*k +: 3];
          write = write | (push_valid[k] & (lane == b));
          write_tag = write_tag | ({TAG_WIDTH{push_valid[k] & (lane == b)}} & push_tag[TAG_WIDTH*k +: TAG_WIDTH]);
        end
      end

      prn_clock_gate gate (
        .clock(clock),
        .enable(write | reset),
        .scan_enable(scan_enable),
        .gated_clock(bank_clock)
      );

      always @(posedge bank_clock) begin : bank_registers
        integer row;
        for (row = 0; row < ROWS; row = row + 1) begin
          if (reset) begin
            rows[TAG_WIDTH*row +: TAG_WIDTH] <= INITIAL_ROWS[TAG_WIDTH*row +: TAG_WIDTH];
          end else if (write && write_row == row[ROW_BITS-1:0]) begin
            rows[TAG_WIDTH*row +: TAG_WIDTH] <= write_tag;
          end
        end
      end

      assign bank_rows[ROWS*TAG_WIDTH*b +: ROWS*TAG_WIDTH] = rows;
    end
  endgenerate

  // WINDOW REFILL
  // The window is reloaded every cycle from the entries after this cycle's pops, so an entry pushed
  // in this cycle reaches it one cycle later; the free count gives such entries no credit before
  // then. Restores and rewinds stay out of this loop: after one, the window is stale for a cycle in
  // which no group can rename. The pops come one-hot so that the offset needs no carry chain.
  reg  [3:0]          window_sum;

  always @* begin : window_step
    integer n;
    window_sum = 4'd0;
    for (n = 0; n < 9; n = n + 1) begin
      window_sum = window_sum | ({4{pop_select[n]}} & ({1'b0, head_offset} + n[3:0]));
    end
  end

  wire [2:0]          window_offset = window_sum[2:0];
  wire [ROW_BITS-1:0] window_row = window_sum[3] ? head_row_after : head_row;
  wire [ROW_BITS-1:0] window_row_after = window_sum[3] ? head_row_after_two : head_row_after;

  reg [8*TAG_WIDTH-1:0] window_next;

  always @* begin : window_refill
    integer i;
    for (i = 0; i < 8; i = i + 1) begin
      bank_read[TAG_WIDTH*i +: TAG_WIDTH] = row_entry(bank_rows[ROWS*TAG_WIDTH*i +: ROWS*TAG_WIDTH],
                                                      (i >= window_offset) ? window_row : window_row_after);
    end
    window_next = bank_read;
    if (window_offset[0]) begin
      window_next = {window_next[TAG_WIDTH-1:0], window_next[8*TAG_WIDTH-1:TAG_WIDTH]};
    end
    if (window_offset[1]) begin
      window_next = {window_next[2*TAG_WIDTH-1:0], window_next[8*TAG_WIDTH-1:2*TAG_WIDTH]};
    end
    if (window_offset[2]) begin
      window_next = {window_next[4*TAG_WIDTH-1:0], window_next[8*TAG_WIDTH-1:4*TAG_WIDTH]};
    end
  end

  localparam [ROWS*TAG_WIDTH-1:0] WINDOW_ENTRIES = initial_entries(0, 1, 8);
  localparam [8*TAG_WIDTH-1:0]    INITIAL_WINDOW = WINDOW_ENTRIES[8*TAG_WIDTH-1:0];

  always @(posedge clock) begin
    if (reset) begin
      window <= INITIAL_WINDOW;
    end else begin
      window <= window_next;
    end
  end

  // FREE COUNT
  localparam integer DEPTH_WRAPPED = DEPTH % (1 << POINTER_BITS);
  localparam [POINTER_BITS-1:0] DEPTH_VALUE = DEPTH_WRAPPED[POINTER_BITS-1:0];

  wire [POINTER_BITS:0]   restore_distance = {1'b0, tail_row, tail_offset} - {1'b0, restore_head};
  wire [POINTER_BITS-1:0] restore_free = restore_distance[POINTER_BITS] ? restore_distance[POINTER_BITS-1:0] + DEPTH_VALUE : restore_distance[POINTER_BITS-1:0];
  wire [POINTER_BITS-1:0] count_base = restore_load ? restore_free : free_count;
  wire [POINTER_BITS-1:0] count_next = count_base + widen(push_count) + widen(rewind_count) - widen(pop_count);

  always @(posedge clock) begin
    if (reset) begin
      free_count <= INITIAL_TAIL;
    end else begin
      free_count <= count_next;
    end
  end

  function [ROW_BITS-1:0] row_after;
    input [ROW_BITS-1:0] row;
    begin
      row_after = (row == LAST_ROW) ? {ROW_BITS{1'b0}} : row + 1'b1;
    end
  endfunction

  function [ROW_BITS-1:0] row_before;
    input [ROW_BITS-1:0] row;
    begin
      row_before = (row == {ROW_BITS{1'b0}}) ? LAST_ROW : row - 1'b1;
    end
  endfunction

  // Row select tree
  function automatic [TAG_WIDTH-1:0] row_entry;
    input [ROWS*TAG_WIDTH-1:0]           rows;
    input [ROW_BITS-1:0]                 row;
    reg   [(1<<ROW_BITS)*TAG_WIDTH-1:0]  stage;
    integer                              level;
    integer                              n;
    begin
      stage = {(1<<ROW_BITS)*TAG_WIDTH{1'b0}};
      stage[ROWS*TAG_WIDTH-1:0] = rows;
      for (level = ROW_BITS - 1; level >= 0; level = level - 1) begin
        for (n = 0; n < (1 << level); n = n + 1) begin
          stage[TAG_WIDTH*n +: TAG_WIDTH] = row[level] ? stage[TAG_WIDTH*(n + (1 << level)) +: TAG_WIDTH] : stage[TAG_WIDTH*n +: TAG_WIDTH];
        end
      end
      row_entry = stage[TAG_WIDTH-1:0];
    end
  endfunction

  // Reset contents
  function [ROWS*TAG_WIDTH-1:0] initial_entries;
    input integer first;
    input integer stride;
    input integer count;
    integer n;
    integer entry;
    begin
      initial_entries = {ROWS*TAG_WIDTH{1'b0}};
      for (n = 0; n < count; n = n + 1) begin
        entry = first + stride * n;
        if (entry < INITIAL_COUNT) begin
          initial_entries[TAG_WIDTH*n +: TAG_WIDTH] = FIRST_TAG[TAG_WIDTH-1:0] + entry[TAG_WIDTH-1:0];
        end
      end
    end
  endfunction

  function [POINTER_BITS-1:0] widen;
    input [3:0] count;
    begin
      widen = {{(POINTER_BITS-4){1'b0}}, count};
    end
  endfunction

endmodule
