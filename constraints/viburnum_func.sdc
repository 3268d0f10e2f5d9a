# CORE CLOCK
# The crossings and asynchronous inputs below are bounded by this period too.
set core_period 7.142
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.215 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# READOUT CLOCK
create_clock -name clk_ro -period 10.0 [get_ports clk_ro]
set_clock_uncertainty -setup 0.30 [get_clocks clk_ro]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ro]

# lane_clk is clk_ro inverted in the serializer and forwarded through its pad,
# so the board samples lane_data on its rising edge in the middle of the eye.
create_generated_clock -name lane_clk -source [get_ports clk_ro] -divide_by 1 -invert [get_ports lane_clk]
set_clock_uncertainty -setup 0.30 [get_clocks lane_clk]
set_clock_uncertainty -hold 0.05 [get_clocks lane_clk]

# SPI CLOCK
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 1.5 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sclk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Scan and test mode are off in functional operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# BOARD
set_input_transition 0.5 [all_inputs]
set_load 8.0 [all_outputs]
set_max_fanout 8 [current_design]

# LANES
set_output_delay -clock lane_clk -max 4.5 [get_ports {lane_data[*]}]
set_output_delay -clock lane_clk -min -1.0 [get_ports {lane_data[*]}]

# SPI, MODE 0
# The slave samples spi_mosi on the rising edge and launches spi_miso on the
# rising edge too, so the master takes spi_miso one full period later. Budgets
# are the board's, at the pad pins, against the ideal clock edge.
set_input_delay -clock spi_sclk -max 20.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sclk -max 22.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# SCAN INPUTS
# scan_en is 0, so the scan inputs reach no register in functional operation.
# They keep a budget on the core clock all the same.
set_input_delay -clock clk_core -max 2.0 [get_ports {scan_in[*]}]
set_input_delay -clock clk_core -min 0.0 [get_ports {scan_in[*]}]

# ASYNCHRONOUS INPUTS
# rst_n asserts every domain at once and is released by each domain's own
# reset_sync, or while spi_sclk is idle for the SPI slave. No clock samples it
# at the pin, so its wire is bounded to one core period and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The shutter is a level sampled by the sequencer's two-flop synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_ports shutter]
set_false_path -hold -from [get_ports shutter]

# The test pulse goes through each pixel's mask gate to its front end without a
# register, and must reach every front end within half a core period of the pin.
# The top takes 0.32 of the period to the double columns, which take 0.18. The
# pad alone is about 1 ns at slow.
set_max_delay [expr {0.32 * $core_period}] -ignore_clock_latency -from [get_ports test_pulse] -to [get_pins {u_core.g_dc*.u_double_column/test_pulse}]
set_false_path -hold -from [get_ports test_pulse]

# STATUS OUTPUT
# buf_full is a registered level that the board reads without a clock.
set_max_delay 10.0 -ignore_clock_latency -from [get_cells {u_core.buf_full*}] -to [get_ports buf_full]
set_false_path -hold -to [get_ports buf_full]

# CORE TO READOUT
# The three input clocks are asynchronous, so no path between them has a hold
# check. Each crossing below is bounded to one core period, the shorter of the
# two, so that a synchronizer never sees two changes of one word at once.

# Write pointers, Gray coded in each end of column, synchronized in the drain.
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_core.g_eoc*.u_end_of_column.write_pointer_gray*}] -to [get_pins {u_core.u_drain.u_write_pointer_sync.stage*/D}]
set_false_path -hold -from [get_cells {u_core.g_eoc*.u_end_of_column.write_pointer_gray*}] -to [get_pins {u_core.u_drain.u_write_pointer_sync.stage*/D}]

# The readout soft reset is a core-domain pulse that asserts the readout
# reset_sync asynchronously. Its release is synchronized in clk_ro.
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_core.u_register_file.readout_soft_reset*}] -to [get_clocks clk_ro]
set_false_path -hold -from [get_cells {u_core.u_register_file.readout_soft_reset*}] -to [get_clocks clk_ro]

# The core reset asserts the readout side's buffer hold asynchronously, from
# its synchronizer or from the soft reset pulse through that synchronizer's
# clear. The release is synchronized in clk_ro.
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_core.u_clock_reset.u_core_sync.second_stage* u_core.u_register_file.core_soft_reset*}] -to [get_clocks clk_ro]
set_false_path -hold -from [get_cells {u_core.u_clock_reset.u_core_sync.second_stage* u_core.u_register_file.core_soft_reset*}] -to [get_clocks clk_ro]

# READOUT TO CORE
# Read pointers, Gray coded in the drain, synchronized in each end of column.
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_core.u_drain.read_pointer_gray*}] -to [get_pins {u_core.g_eoc*.u_end_of_column.u_read_pointer_sync.stage*/D}]
set_false_path -hold -from [get_cells {u_core.u_drain.read_pointer_gray*}] -to [get_pins {u_core.g_eoc*.u_end_of_column.u_read_pointer_sync.stage*/D}]

# Parity error count, Gray coded in the drain, synchronized in the register file.
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_core.u_drain.parity_errors_gray*}] -to [get_pins {u_core.u_register_file.u_parity_sync.stage*/D}]
set_false_path -hold -from [get_cells {u_core.u_drain.parity_errors_gray*}] -to [get_pins {u_core.u_register_file.u_parity_sync.stage*/D}]

# The readout reset asserts the core side's buffer hold asynchronously, and its
# release is synchronized in clk_core.
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_core.u_clock_reset.u_readout_sync.second_stage*}] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells {u_core.u_clock_reset.u_readout_sync.second_stage*}] -to [get_clocks clk_core]

# SPI TO CORE
# The request toggle flips once per transaction and is synchronized in the
# register file.
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_core.u_spi_slave.request_toggle*}] -to [get_pins {u_core.u_register_file.u_toggle_sync.stage*/D}]
set_false_path -hold -from [get_cells {u_core.u_spi_slave.request_toggle*}] -to [get_pins {u_core.u_register_file.u_toggle_sync.stage*/D}]

# The request fields hold until the next transaction and are loaded only after
# the synchronized toggle has changed, two core cycles after they settled.
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_core.u_spi_slave.request_write* u_core.u_spi_slave.request_address* u_core.u_spi_slave.request_data*}] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells {u_core.u_spi_slave.request_write* u_core.u_spi_slave.request_address* u_core.u_spi_slave.request_data*}] -to [get_clocks clk_core]

# CORE TO SPI
# The holding register changes within 8 core cycles after a read request and is
# loaded into the MISO shift register at the 8th edge of a later transaction, so
# it is stable whenever it is sampled.
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_core.u_register_file.read_data*}] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_cells {u_core.u_register_file.read_data*}] -to [get_clocks spi_sclk]

# SCAN LOCKUP LATCHES
# A lockup latch sits where a chain passes from one clock to another. With
# scan_en at 0 no flop takes its output, so the crossing carries nothing, and it
# is bounded like the crossings above.
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_scan_lockup_*}]
set_false_path -hold -from [get_cells {u_scan_lockup_*}]
