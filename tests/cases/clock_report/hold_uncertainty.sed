s/^set_clock_uncertainty -hold 0.05 \[get_clocks clk_core\]$/set_clock_uncertainty -hold 0.5 [get_clocks clk_core]/
