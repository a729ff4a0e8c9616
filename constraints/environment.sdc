# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The two SRAM views are typical-only, so they carry twice the cells' derate.
set sram_cells [get_lib_cells {*/fakeram7_64x28 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# RESETS
# rst_core_n and rst_axi_n are asynchronous. They enter only the two-flop
# reset synchronizers, or the reset nets directly when test_mode bypasses them.
set_max_delay -ignore_clock_latency 1298.7 -from [get_ports {rst_core_n rst_axi_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]
