// AXI4-Lite slave for debug readback of the renamer and for clearing its sticky errors.
module prn_axi_slave (
  input  wire        clock,
  input  wire        reset,
  input  wire        early_core_reset,
  input  wire        core_reset,
  input  wire        core_reset_n_in,
  input  wire        test_mode,
  input  wire        scan_enable,

  // WRITE CHANNELS
  input  wire        axi_awvalid,
  output wire        axi_awready,
  input  wire [11:0] axi_awaddr,
  input  wire        axi_wvalid,
  output wire        axi_wready,
  input  wire [31:0] axi_wdata,
  input  wire [3:0]  axi_wstrb,
  output wire        axi_bvalid,
  input  wire        axi_bready,
  output reg  [1:0]  axi_bresp,

  // READ CHANNELS
  input  wire        axi_arvalid,
  output wire        axi_arready,
  input  wire [11:0] axi_araddr,
  output wire        axi_rvalid,
  input  wire        axi_rready,
  output reg  [31:0] axi_rdata,
  output reg  [1:0]  axi_rresp,

  // CORE SIDE
  output reg  [9:0]  readback_address,
  input  wire [31:0] readback_data,
  output reg  [5:0]  error_clear
);

  // REGISTER MAP, WORD ADDRESSES
  localparam [9:0] STATUS_ADDRESS     = 10'h001;
  localparam [9:0] STALL_OTHER_ADDRESS = 10'h006;  // STALL_FREE is at 10'h005
  localparam [9:0] PRED_MAP_FIRST     = 10'h040;
  localparam [9:0] PRED_MAP_LAST      = 10'h050;
  localparam [9:0] FLAG_MAP_ADDRESS   = 10'h060;

  localparam [1:0] RESPONSE_OKAY   = 2'b00;
  localparam [1:0] RESPONSE_SLVERR = 2'b10;

  reg aw_ready;
  reg w_ready;
  reg aw_held;
  reg w_held;
  reg b_valid;
  reg write_reset_seen;  // core reset during a write not yet answered
  reg write_status;      // held write address is STATUS
  reg [5:0] clear_mask;

  reg ar_ready;
  reg ar_held;
  reg r_valid;

  // CORE RESET
  // The slave sees the core reset only through this flop, so that no core-domain flop reaches an AXI output. It rises
  // at the first clk_axi edge after the early reset rises, which is no later than the edge at which the renamer
  // enters reset, and falls at the first clk_axi edge after the renamer has left it.
  reg core_reset_sampled;

  always @(posedge clock) begin
    core_reset_sampled <= early_core_reset | core_reset;
  end

  // In test mode the pin drives the slave directly, as it drives the reset nets.
  wire core_offline = test_mode ? ~core_reset_n_in : core_reset_sampled;

  // HANDSHAKES
  // The readies are gated after their flops, so that they fall in the first cycle in which either reset is seen.
  wire accepting = ~reset & ~core_offline;

  assign axi_awready = aw_ready & accepting;
  assign axi_wready = w_ready & accepting;
  assign axi_arready = ar_ready & accepting;
  assign axi_bvalid = b_valid & ~reset;
  assign axi_rvalid = r_valid & ~reset;

  wire aw_taken = axi_awvalid & axi_awready;
  wire w_taken = axi_wvalid & axi_wready;
  wire b_taken = axi_bvalid & axi_bready;
  wire ar_taken = axi_arvalid & axi_arready;
  wire r_taken = axi_rvalid & axi_rready;

  // WRITE CONTROL
  wire write_received = aw_held & w_held;
  wire aw_held_next = (aw_held | aw_taken) & ~write_received;
  wire w_held_next = (w_held | w_taken) & ~write_received;
  wire b_valid_next = write_received | (b_valid & ~b_taken);
  wire write_accepted = write_status & ~write_reset_seen & ~core_offline;

  always @(posedge clock) begin
    if (reset) begin
      aw_ready <= 1'b1;
      w_ready <= 1'b1;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      b_valid <= 1'b0;
      write_reset_seen <= 1'b0;
      error_clear <= 6'b0;
    end else begin
      aw_ready <= ~aw_held_next & ~b_valid_next;
      w_ready <= ~w_held_next & ~b_valid_next;
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      b_valid <= b_valid_next;
      write_reset_seen <= (aw_held | w_held) & ~write_received & (write_reset_seen | core_offline);
      error_clear <= clear_mask & {6{write_received & write_accepted}};
    end
  end

  // READ CONTROL
  // The readback register in the core reloads every core cycle from readback_address, which holds from the AR
  // handshake until R is answered, so the data sampled one AXI cycle after the handshake belongs to that address.
  wire r_valid_next = ar_held | (r_valid & ~r_taken);
  wire read_mapped = (readback_address <= STALL_OTHER_ADDRESS)
                   | ((readback_address >= PRED_MAP_FIRST) & (readback_address <= PRED_MAP_LAST))
                   | (readback_address == FLAG_MAP_ADDRESS);
  wire read_accepted = read_mapped & ~core_offline;

  always @(posedge clock) begin
    if (reset) begin
      ar_ready <= 1'b1;
      ar_held <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      ar_ready <= ~ar_taken & ~r_valid_next;
      ar_held <= ar_taken;
      r_valid <= r_valid_next;
    end
  end

  // DATA REGISTERS
  wire data_enable = reset | aw_taken | w_taken | write_received | ar_taken | ar_held;
  wire data_clock;

  prn_clock_gate data_gate (
    .clock(clock),
    .enable(data_enable),
    .scan_enable(scan_enable),
    .gated_clock(data_clock)
  );

  always @(posedge data_clock) begin
    if (reset) begin
      write_status <= 1'b0;
      clear_mask <= 6'b0;
      axi_bresp <= RESPONSE_OKAY;
      readback_address <= 10'b0;
      axi_rdata <= 32'b0;
      axi_rresp <= RESPONSE_OKAY;
    end else begin
      if (aw_taken) begin
        write_status <= axi_awaddr[11:2] == STATUS_ADDRESS;
      end

      if (w_taken) begin
        clear_mask <= axi_wdata[13:8] & {6{axi_wstrb[1]}};
      end

      if (write_received) begin
        axi_bresp <= write_accepted ? RESPONSE_OKAY : RESPONSE_SLVERR;
      end

      if (ar_taken) begin
        readback_address <= axi_araddr[11:2];
      end

      if (ar_held) begin
        axi_rdata <= read_accepted ? readback_data : 32'b0;
        axi_rresp <= read_accepted ? RESPONSE_OKAY : RESPONSE_SLVERR;
      end
    end
  end

endmodule
