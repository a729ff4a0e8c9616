include = ["signoff/narva_prn.limits.toml", "signoff/narva_prn.$variant.toml"]
name = "narva_prn-$variant"
design = "design.json"
patience = 4

# CLOCK DOMAINS
# clk_axi is the core clock divided by two outside the block, so the two clocks keep a fixed phase and every path
# between them is timed (specification, Clocking).
related_clocks = [["clk_core", "clk_axi"]]

# VARIANTS
# base is the 770 MHz layout of the standard outline; eco800 and eco850 are the 800 and 850 MHz revisions made from it
# by timing ECO rounds. compact is the same netlist placed and routed in 80% of the die area, and compact800 its
# 800 MHz revision. All five are compared with the one netlist synthesized from the RTL. The outline goals and the
# power feed points follow the outline, so each variant's file includes those of its own outline.
[vars]
variant = "base"

[files]
synth = "build/narva_prn/results/asap7/narva_prn/base/1_2_yosys.v"

# WRITEBACK VISIBILITY
# A writeback in cycle w is seen by groups leaving in w+2 or later and by none before (specification, Ready bits
# and writeback). The bench measures it at the pins in every run.
[[goal]]
figure = "bench_min_writeback_seen_cycles"
min = 2

[[goal]]
figure = "bench_max_writeback_unseen_cycles"
max = 1

# TIED AND UNREAD AXI BITS
# The responses are OKAY and SLVERR only, so response bit 0 is always 0 (specification, Transfers and responses).
# Every read data bit belongs to a stall counter, so none is constant.
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "response bit 0 is 0 for OKAY and SLVERR"

# Addresses are word aligned, and only STATUS[13:8] in byte lane 1 can be written.
[[allow]]
what = "unread_input"
names = [
  "axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wdata[0]", "axi_wdata[1]", "axi_wdata[2]",
  "axi_wdata[3]", "axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[14]", "axi_wdata[15]",
  "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]",
  "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]",
  "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[0]", "axi_wstrb[2]", "axi_wstrb[3]"
]
reason = "address bits 1:0 select a byte in a word; a write clears STATUS[13:8] only, under wstrb[1]"

# MACROS
[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# SCAN PORTS IN FUNCTIONAL MODE
# The flow times the scan inputs and outputs at their shift budget of 30%, taken of the functional clocks, so that
# the scan enable tree and the chains get hold repair.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after floorplan, and the chains are stitched by placement"

# ASYNCHRONOUS RESETS
# The two reset pins are the only asynchronous inputs. Each goes through a two-flop synchronizer in its own domain.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n"]
modes = ["func"]
reason = "each reset pin feeds only a two-flop synchronizer in its domain (specification, Clocking and resets)"
