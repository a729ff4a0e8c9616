include = "signoff/narva_prn.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/narva_prn/results/asap7/narva_prn/base/1_2_yosys.v"
odb = "build/narva_prn/results/asap7/narva_prn/base/6_final.odb"
gds = "build/narva_prn/results/asap7/narva_prn/base/6_final.gds"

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
