# CLOCKS
# CORE_PERIOD_PS lets one database be timed at the ECO revision's period too.
set clk_period 1298.7
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set clk_period $::env(CORE_PERIOD_PS)
}
create_clock -name clk_core -period $clk_period [get_ports clk_core]

# clk_axi is divided by two from the same source outside the block, so both
# clocks start at time 0 and every other clk_core rising edge meets one of clk_axi.
set axi_period [expr {2 * $clk_period}]
create_clock -name clk_axi -period $axi_period [get_ports clk_axi]

set_clock_uncertainty -setup 39.0 [get_clocks clk_core]
set_clock_uncertainty -setup 78.0 [get_clocks clk_axi]
set_clock_uncertainty -hold 8.0 [all_clocks]

source constraints/environment.sdc

# MODE
# The reset bypass is a test-only path, so the flow holds it off and does not
# repair it. scan_en stays free, so the scan enable tree and the chains are
# timed and repaired.
set_case_analysis 0 [get_ports test_mode]

# RESETS
# rst_core_n and rst_axi_n are asynchronous. With test_mode at 0 they enter
# only the two-flop reset synchronizers.
set_max_delay -ignore_clock_latency 1298.7 -from [get_ports {rst_core_n rst_axi_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set axi_edge [at_mean_arrival clk_axi]

# decode
set decode_in [get_ports -filter "direction == input" dec_*]
set_input_delay {*}$core_edge -min 0 $decode_in
set_input_delay {*}$core_edge -max [expr {0.45 * $clk_period}] $decode_in
set_output_delay {*}$core_edge -min 0 [get_ports dec_ready]
set_output_delay {*}$core_edge -max [expr {0.50 * $clk_period}] [get_ports dec_ready]

# dispatch
set_output_delay {*}$core_edge -min 0 [get_ports disp_*]
set_output_delay {*}$core_edge -max [expr {0.45 * $clk_period}] [get_ports disp_*]

# reorder buffer and writeback
set backend_in [get_ports -filter "direction == input" {rob_* wb_*}]
set_input_delay {*}$core_edge -min 0 $backend_in
set_input_delay {*}$core_edge -max [expr {0.55 * $clk_period}] $backend_in
set_output_delay {*}$core_edge -min 0 [get_ports rob_commit_ready]
set_output_delay {*}$core_edge -max [expr {0.50 * $clk_period}] [get_ports rob_commit_ready]

# AXI4-Lite
set axi_in [get_ports -filter "direction == input" axi_*]
set axi_out [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$axi_edge -min 0 $axi_in
set_input_delay {*}$axi_edge -max [expr {0.40 * $axi_period}] $axi_in
set_output_delay {*}$axi_edge -min 0 $axi_out
set_output_delay {*}$axi_edge -max [expr {0.40 * $axi_period}] $axi_out

# test
# Scan ports keep their shift budget of 30%, taken of the functional clocks,
# so that the flow, which leaves scan_en free, times the scan enable tree and
# repairs hold on the chains. Chain 7 is clocked by clk_axi. test_mode has no
# delay because it is static. Timed at a clock, it would reach the AXI readies
# through the reset bypass within one cycle.
set core_test [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -min 0 $core_test
set_input_delay {*}$core_edge -max [expr {0.30 * $clk_period}] $core_test
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_output_delay {*}$core_edge -max [expr {0.30 * $clk_period}] $core_scan_out
set_input_delay {*}$axi_edge -min 0 [get_ports {scan_in[7]}]
set_input_delay {*}$axi_edge -max [expr {0.30 * $axi_period}] [get_ports {scan_in[7]}]
set_output_delay {*}$axi_edge -min 0 [get_ports {scan_out[7]}]
set_output_delay {*}$axi_edge -max [expr {0.30 * $axi_period}] [get_ports {scan_out[7]}]
