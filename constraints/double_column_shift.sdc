# SHIFT CLOCK
# The tester drives the core clock pin at 25 MHz while the chains shift.
set period 40.0
create_clock -name clk_core -period $period [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# SCAN MODE
# scan_en is held high in shift, so every flop takes its SCD input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set signal_inputs [get_ports {clk rst_n config_rst_n shutter_sync all_done tot_enable test_pulse config_shift config_in hit_ready scan_en scan_in}]
set signal_outputs [get_ports {config_out hit_valid hit_pixel[*] hit_toa[*] hit_tot[*] column_done scan_out}]
if {![info exists ::views_without_drivers] || !$::views_without_drivers} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X $signal_inputs
}
set_load 0.020 $signal_outputs
set_max_fanout 8 [current_design]

# PORT BUDGETS
# Shares of the period outside the double column at each port, counted from the mean clock arrival at
# its registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# end of column: hit word and back-pressure
set_input_delay {*}$outside -max [expr {0.15 * $period}] [get_ports hit_ready]
set_input_delay {*}$outside -min 0.0 [get_ports hit_ready]
set_output_delay {*}$outside -max [expr {0.70 * $period}] [get_ports {hit_valid hit_pixel[*] hit_toa[*] hit_tot[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {hit_valid hit_pixel[*] hit_toa[*] hit_tot[*]}]

# frame sequencer: shutter, TOT enable and the AND of the eight column_done outputs
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports {shutter_sync tot_enable}]
set_input_delay {*}$outside -min 0.0 [get_ports {shutter_sync tot_enable}]
set_input_delay {*}$outside -max [expr {0.80 * $period}] [get_ports all_done]
set_input_delay {*}$outside -min 0.0 [get_ports all_done]
set_output_delay {*}$outside -max [expr {0.80 * $period}] [get_ports column_done]
set_output_delay {*}$outside -min 0.0 [get_ports column_done]

# configuration chain
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports {config_shift config_in}]
set_input_delay {*}$outside -min 0.0 [get_ports {config_shift config_in}]
set_output_delay {*}$outside -max [expr {0.60 * $period}] [get_ports config_out]
set_output_delay {*}$outside -min 0.0 [get_ports config_out]

# synchronized resets
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports {rst_n config_rst_n}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n config_rst_n}]

# scan chain, which runs on from the neighbouring double column or the top
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports scan_in]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in]
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]

# FRONT ENDS
# The discriminators are asynchronous and keep their functional bound to the synchronizers' first stages.
set frontend_discs [get_pins -hierarchical *u_frontend/disc]
set_max_delay 1.0 -ignore_clock_latency -from $frontend_discs
# No hold check against an asynchronous discriminator edge.
set_false_path -hold -from $frontend_discs

# TEST PULSE
# The test pulse is asynchronous and keeps its functional share at 140 MHz, 0.18 of the core period, to
# every front end, counted from the pin without an input delay. The front end's test pin has no hold
# check, so no hold exception is needed.
set_max_delay 1.286 -ignore_clock_latency -from [get_ports test_pulse] \
    -to [get_pins -hierarchical *u_frontend/test]
