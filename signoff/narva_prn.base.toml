[files]
odb = "build/narva_prn/results/asap7/narva_prn/base12/6_final.odb"
gds = "build/narva_prn/results/asap7/narva_prn/base12/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# FUNCTIONAL ECO LIMITS
# The stall counters go into the routed 1.1 base as added cells. Ports, pins, outline, clock tree and placement stay
# as they are, except for what the change adds or sweeps, listed by name, and at most 3% of the 1.1 base's 61,730
# standard cells move.
[frozen]
start = "build/narva_prn/results/asap7/narva_prn/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

[[goal]]
figure = "cells_moved"
max = 1851
