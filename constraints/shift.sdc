# CLOCKS
# The tester shifts both domains at 100 MHz with aligned edges.
set shift_period 10000.0
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_axi -period $shift_period [get_ports clk_axi]
set_clock_uncertainty -setup 300.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# MODE
# Every scan flop takes SI, and test_mode drives the reset nets from the pins.
# The tester holds both resets inactive while it shifts: SI bypasses the
# synchronous resets of the scan flops, and the first synchronizer stages are
# on no chain, so a reset edge in shift would only disturb state that is not
# being shifted.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports {rst_core_n rst_axi_n}]

source constraints/environment.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set axi_edge [at_mean_arrival clk_axi]
set budget [expr {0.30 * $shift_period}]

# core domain, with scan chains 0 to 6
set core_in [get_ports -filter "direction == input" {dec_* rob_* wb_* rst_core_n}]
set core_in [concat $core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]]
set core_out [get_ports -filter "direction == output" {dec_* disp_* rob_*}]
set core_out [concat $core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]]
set_input_delay {*}$core_edge -min 0 $core_in
set_input_delay {*}$core_edge -max $budget $core_in
set_output_delay {*}$core_edge -min 0 $core_out
set_output_delay {*}$core_edge -max $budget $core_out

# AXI domain, with scan chain 7
set axi_in [concat [get_ports -filter "direction == input" axi_*] [get_ports {scan_in[7] rst_axi_n}]]
set axi_out [concat [get_ports -filter "direction == output" axi_*] [get_ports {scan_out[7]}]]
set_input_delay {*}$axi_edge -min 0 $axi_in
set_input_delay {*}$axi_edge -max $budget $axi_in
set_output_delay {*}$axi_edge -min 0 $axi_out
set_output_delay {*}$axi_edge -max $budget $axi_out
