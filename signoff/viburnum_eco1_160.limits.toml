# Viburnum-ROC chip top after the buffer mask ECO, 160 MHz core clock grade: the specification's limits, as for the chip top
kind = "block"
kit = "ihp-sg13g2"
cells = 10000                      # top level's own logic, twice its estimate of 5,000

[limits]
ir_drop_pct = 2.0                  # top's share of the 3% per rail; the double column holds the other 1%

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true                     # the chip is delivered filled

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.25                   # 160 MHz grade
uncertainty_ns = [0.05, 0.188]     # hold 50 ps, setup 3%

[[timing.clock]]
name = "clk_ro"
modes = ["func"]
period_ns = 10.0                   # 100 MHz
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "lane_clk"
modes = ["func"]
period_ns = 10.0                   # forwarded readout clock
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "spi_sclk"
modes = ["func"]
period_ns = 50.0                   # 20 MHz
uncertainty_ns = [0.05, 1.5]

# SCAN SHIFT
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # 25 MHz on every clock pad
uncertainty_ns = [0.05, 1.2]

# LANES AT THE BOARD
[[timing.port]]
name = ["lane_data*", "lane_clk"]
load_ff = 8000                     # board load in every mode

[[timing.port]]
name = "lane_data*"
modes = ["func"]
output_ns = [-1.0, 4.5]            # 1.0 ns hold, 4.5 ns setup against lane_clk
against = "pin"

# SPI MODE 0
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 22.0]

# THROUGHPUT AND DEAD TIME
[[goal]]
figure = "bench_max_readout_cycles_per_word"
max = 2.5                          # one 20-bit word per 2.5 readout cycles

[[goal]]
figure = "frame_dead_margin_cycles"
value = "bench_max_frame_dead_cycles - 2 * bench_rows - 6"
max = 0

[[goal]]
figure = "frame_fill_margin_cycles"
value = "bench_max_frame_fill_cycles - 2 * bench_rows - 6"
max = 0

# FROZEN OUTLINE
# Square die of 2,525 um from 56% flat utilization, frozen with the RTL.
[[goal]]
figure = "die_area_um2"
min = 6375624
max = 6375626
