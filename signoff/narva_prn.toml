include = "signoff/narva_prn.limits.toml"
design = "design.json"
patience = 4

# CLOCK DOMAINS
# clk_axi is the core clock divided by two outside the block, so the two clocks keep a fixed phase and every path
# between them is timed (specification, Clocking).
related_clocks = [["clk_core", "clk_axi"]]

[files]
synth = "build/narva_prn/results/asap7/narva_prn/base/1_2_yosys.v"
odb = "build/narva_prn/results/asap7/narva_prn/base/6_final.odb"
gds = "build/narva_prn/results/asap7/narva_prn/base/6_final.gds"

# POWER FEED
# One bump site per rail on the core's 50 um lattice, VDD at (25 + 50i, 25 + 50j) um and VSS at (50i, 50j) um from
# the core origin at (2.16, 2.16). Each point is moved along x to the centre of the nearest M9 strap of its net.
[power]
sources.VDD = [
  ["M9", 28.36, 27.16], ["M9", 76.96, 27.16], ["M9", 125.56, 27.16],
  ["M9", 28.36, 77.16], ["M9", 76.96, 77.16], ["M9", 125.56, 77.16],
  ["M9", 28.36, 127.16], ["M9", 76.96, 127.16], ["M9", 125.56, 127.16],
]
sources.VSS = [
  ["M9", 4.16, 2.16], ["M9", 52.76, 2.16], ["M9", 101.36, 2.16], ["M9", 149.96, 2.16],
  ["M9", 4.16, 52.16], ["M9", 52.76, 52.16], ["M9", 101.36, 52.16], ["M9", 149.96, 52.16],
  ["M9", 4.16, 102.16], ["M9", 52.76, 102.16], ["M9", 101.36, 102.16], ["M9", 149.96, 102.16],
]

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
# The responses are OKAY and SLVERR only, and no register field uses these data bits, so they read as 0
# (specification, Registers).
[[allow]]
what = "constant_output"
names = [
  "axi_bresp[0]", "axi_rresp[0]", "axi_rdata[14]", "axi_rdata[15]", "axi_rdata[22]", "axi_rdata[24]",
  "axi_rdata[25]", "axi_rdata[26]", "axi_rdata[27]", "axi_rdata[28]", "axi_rdata[29]", "axi_rdata[30]",
  "axi_rdata[31]"
]
reason = "response bit 0 is 0 for OKAY and SLVERR; data bits 14, 15, 22 and 24 to 31 belong to no register field"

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

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# In shift mode test_mode is 1, and each reset pin drives its domain's reset net directly, past the synchronizer, so
# that the tester controls resets; the pins are timed as ordinary inputs with 30% of the period in that mode.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_axi_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers; the tester drives the pins as timed inputs"
