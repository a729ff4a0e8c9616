include = "signoff/outline_standard.toml"

[files]
odb = "build/narva_prn/results/asap7/narva_prn/base/6_final.odb"
gds = "build/narva_prn/results/asap7/narva_prn/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
