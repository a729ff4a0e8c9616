# MODE
# Scan shift is off; the reset bypass is held off in the shared constraints.
set_case_analysis 0 [get_ports scan_en]

source constraints/narva_prn.sdc
