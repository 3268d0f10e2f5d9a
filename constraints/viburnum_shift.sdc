# SHIFT CLOCKS
# The tester drives all three clock pads at 25 MHz and in phase while the chains
# shift, so the domains are timed against each other like one clock.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_ro -period 40.0 [get_ports clk_ro]
create_clock -name spi_sclk -period 40.0 [get_ports spi_sclk]
create_generated_clock -name lane_clk -source [get_ports clk_ro] -divide_by 1 -invert [get_ports lane_clk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Scan shift: test mode bypasses the reset synchronizers and scan_en selects the
# chains.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds rst_n high while shifting. In test mode it reaches every
# register's clear directly, so a low level would empty the chains.
set_case_analysis 1 [get_ports rst_n]

# The SPI slave's transaction clear has no test-mode bypass, so the tester holds
# spi_cs_n low while shifting to keep the slave's registers in the chains.
set_case_analysis 0 [get_ports spi_cs_n]

# BOARD
set_input_transition 0.5 [all_inputs]
set_load 8.0 [all_outputs]
set_max_fanout 8 [current_design]

# SCAN PORTS
# lane_data[3:0] carry the chain outputs in test mode, lane_data[7:4] are 0. Each
# chain enters a double column and ends on a readout flop. Budgets are the
# tester's, at the pad pins, against the ideal clock edge.
set_input_delay -clock clk_core -max 10.0 [get_ports {scan_in[*]}]
set_input_delay -clock clk_core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock clk_ro -max 10.0 [get_ports {lane_data[0] lane_data[1] lane_data[2] lane_data[3]}]
set_output_delay -clock clk_ro -min 0.0 [get_ports {lane_data[0] lane_data[1] lane_data[2] lane_data[3]}]

# SPI
# The SPI pins keep their functional budgets while the chains shift.
set_input_delay -clock spi_sclk -max 20.0 [get_ports spi_mosi]
set_input_delay -clock spi_sclk -min 0.0 [get_ports spi_mosi]
set_output_delay -clock spi_sclk -max 22.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# ASYNCHRONOUS INPUTS
# The shutter is a level sampled by the sequencer's two-flop synchronizer. No
# clock samples it at the pin, so its wire is bounded and hold is not checked.
set_max_delay 7.142 -ignore_clock_latency -from [get_ports shutter]
set_false_path -hold -from [get_ports shutter]

# The test pulse goes through each pixel's mask gate to its front end without a
# register, and keeps its functional share at 140 MHz to the double columns.
set_max_delay 2.286 -ignore_clock_latency -from [get_ports test_pulse] -to [get_pins {u_core.g_dc*.u_double_column/test_pulse}]
set_false_path -hold -from [get_ports test_pulse]

# STATUS OUTPUT
# buf_full is a registered level that the board reads without a clock.
set_max_delay 10.0 -ignore_clock_latency -from [get_cells {u_core.buf_full*}] -to [get_ports buf_full]
set_false_path -hold -to [get_ports buf_full]
