include = "signoff/outline_standard.toml"

# The sustained workload runs at the revision's period, for power and IR drop.
power.workload = "test=workload +period_ns=1.176"

[files]
odb = "build/narva_prn/results/asap7/narva_prn/eco850/6_final.odb"
gds = "build/narva_prn/results/asap7/narva_prn/eco850/6_final.gds"

# MODES
# The functional constraints take the core period from CORE_PERIOD_PS.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# 850 MHZ TARGET
[[goal]]
figure = "period_ns"
max = 1.176

# ECO LIMITS
# Timing ECO rounds on the routed 770 MHz layout of the standard outline: sizing, Vt swaps and buffers. The netlist,
# macros, pins, power grid and clock tree stay as they are, and at most 1,851 standard cells move, fewer than 3% of
# the layout's cells.
[frozen]
start = "build/narva_prn/results/asap7/narva_prn/base/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline", "clock_tree"]

[[goal]]
figure = "cells_moved"
max = 1851
