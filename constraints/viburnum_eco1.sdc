# BUFFER MASK
# Release 1.3 adds one crossing to the functional mode of either grade: BUFFER_MASK, a core-domain
# register, into its two-flop synchronizer in clk_ro. The register is written at least one SPI
# transaction before the soft reset that applies it, and the readout copy loads only during that
# reset's hold, so the bits never reach the copy while they change. The path is bounded to one core
# period like the other crossings.
set_max_delay [get_property [get_clocks clk_core] period] -ignore_clock_latency -from [get_cells {u_core.u_register_file.buffer_mask*}] -to [get_pins {u_core.u_mask_control.u_mask_sync.stage*/D}]
set_false_path -hold -from [get_cells {u_core.u_register_file.buffer_mask*}] -to [get_pins {u_core.u_mask_control.u_mask_sync.stage*/D}]
