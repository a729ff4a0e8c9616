kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 1.2987           # reset pins into their synchronizers

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.2987              # 770 MHz
uncertainty_ns = [0.008, 0.039]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 2.5974              # half the core clock
uncertainty_ns = [0.008, 0.078]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.3]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "disp_*"
modes = ["func"]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "rob_*"
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "wb_*"
modes = ["func"]
input_pct = [0, 55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# PORTS, SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x28 = 1.5
macro_mw.fakeregfile_64x64 = 3.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_group_rate_pct"
min = 100

[[goal]]
figure = "bench_max_latency_cycles"
max = 5

# OUTLINE AT RTL FREEZE
# 1.3 to 1 at 46% starting utilization: 169.884 x 130.680 um die
[[goal]]
figure = "die_area_um2"
max = 22201
