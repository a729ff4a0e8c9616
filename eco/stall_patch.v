// Decode stall counters as a patch to the routed 1.1 layout: new cells between existing nets.
module narva_prn_stall_patch (
  input  wire        clock,                  // clk_core leaves
  input  wire        data_clock,             // the slave's gated clk_axi

  // CORE SIDE
  input  wire        core_reset,
  input  wire        dec_valid,
  input  wire        ready_next_n,           // dec_ready's flop, QN
  input  wire        rob_flush_valid,
  input  wire        recovery_start,
  input  wire        recovery_active,
  input  wire [6:0]  in_flight_n,
  input  wire        input_valid_n,
  input  wire        prepare_valid_n,
  input  wire [9:0]  readback_address_n,
  input  wire [31:0] readback_data_next_old, // D of the 1.1 readback register
  input  wire [31:0] readback_data_n,        // QN of the 1.1 readback register
  output wire [31:0] readback_data_next,

  // AXI SIDE
  input  wire        axi_reset,
  input  wire        not_accepting,          // slave reset or core offline
  input  wire        ar_held_n,
  input  wire [31:0] axi_rdata_next_old,
  input  wire        axi_rresp_next_old,     // bit 1, SLVERR
  output wire [31:0] axi_rdata_next,
  output wire        axi_rresp_next,
  output wire [31:0] axi_rdata
);

  // Bits that 1.1 holds in flops. The others were constant and come back as new flops.
  localparam [31:0] EXISTING = 32'h00BF3FFF;

  wire [9:0] readback_address = ~readback_address_n;
  wire       counter_read = (readback_address == 10'h005) | (readback_address == 10'h006);

  // STALL CAUSE
  // The accepted group is rebuilt from the taps that the counters need anyway, so the decode input gains one pin.
  wire       accepted = dec_valid & ~ready_next_n & ~core_reset;
  wire [6:0] groups_claimed = ~in_flight_n + {6'd0, ~input_valid_n} + {6'd0, ~prepare_valid_n};
  wire       groups_covered = accepted ? groups_claimed < 7'd63 : groups_claimed < 7'd64;

  reg \core.admission.stall_other_cause ;

  always @(posedge clock) begin
    \core.admission.stall_other_cause <= rob_flush_valid | recovery_start | recovery_active | ~groups_covered;
  end

  // COUNTERS
  // The increments are mapped apart from the enables, so that dec_valid, which
  // comes late from its port, drives only the enables and not a carry chain.
  reg        \core.stalls.counting ;
  reg [31:0] \core.stalls.stall_free ;
  reg [31:0] \core.stalls.stall_other ;
  wire [31:0] stall_free = \core.stalls.stall_free ;
  wire [31:0] stall_other = \core.stalls.stall_other ;
  wire [31:0] stall_free_next;
  wire [31:0] stall_other_next;

  stall_patch_increment free_increment (.value(stall_free), .next(stall_free_next));
  stall_patch_increment other_increment (.value(stall_other), .next(stall_other_next));

  wire refused = \core.stalls.counting & dec_valid & ready_next_n;

  always @(posedge clock) begin
    \core.stalls.counting <= ~core_reset;
    if (core_reset) begin
      \core.stalls.stall_free <= 32'd0;
      \core.stalls.stall_other <= 32'd0;
    end else begin
      if (refused & ~\core.admission.stall_other_cause ) begin
        \core.stalls.stall_free <= stall_free_next;
      end
      if (refused & \core.admission.stall_other_cause ) begin
        \core.stalls.stall_other <= stall_other_next;
      end
    end
  end

  // READBACK REGISTER
  wire [31:0] counter_value = readback_address[0] ? stall_free : stall_other;
  wire [31:0] revision = {3'd0, readback_address == 10'h000, 28'd0};

  reg [31:0] \core.readback.readback_data ;

  always @(posedge clock) begin
    if (core_reset) begin
      \core.readback.readback_data <= 32'd0;
    end else begin
      \core.readback.readback_data <= (counter_read ? counter_value : revision) & ~EXISTING;
    end
  end

  assign readback_data_next = (~core_reset & counter_read) ? counter_value : readback_data_next_old;

  // READ RESPONSE
  wire [31:0] readback_data = (~readback_data_n & EXISTING) | (\core.readback.readback_data & ~EXISTING);
  wire        read_mapped = (readback_address <= 10'h006)
                          | ((readback_address >= 10'h040) & (readback_address <= 10'h050))
                          | (readback_address == 10'h060);
  wire        ar_held = ~ar_held_n;
  wire        counter_response = ~not_accepting & ar_held & counter_read;

  assign axi_rdata_next = counter_response ? readback_data : axi_rdata_next_old;
  assign axi_rresp_next = ~counter_response & axi_rresp_next_old;

  reg [31:0] \axi_slave.axi_rdata ;

  always @(posedge data_clock) begin
    if (ar_held) begin
      \axi_slave.axi_rdata <= {32{~not_accepting & read_mapped}} & readback_data & ~EXISTING;
    end else begin
      \axi_slave.axi_rdata <= {32{~axi_reset}} & \axi_slave.axi_rdata & ~EXISTING;
    end
  end

  assign axi_rdata = \axi_slave.axi_rdata ;

endmodule

(* keep_hierarchy *)
module stall_patch_increment (
  input  wire [31:0] value,
  output wire [31:0] next
);

  assign next = value + 32'd1;

endmodule
