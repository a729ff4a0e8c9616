# TIMING PER CORNER
# The stock report reads the SPEF into one corner only, which leaves the fast
# corner's hold a few picoseconds off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
