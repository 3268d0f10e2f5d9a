# Chip top after the buffer mask ECO (release 1.3): all that both core clock grades share. Each
# grade's configuration includes this file beside its own locked limits and names its functional
# SDCs. The layout is the routed top of release 1.2.1 with the ECO stage's changes.
[files]
synth = "build/eco1/viburnum/synth/viburnum.v"
def = "build/eco1/viburnum/eco.def"
gds = "build/eco1/viburnum/viburnum.gds"

# CORNERS
# The kit's analog pad view carries a pad-to-pad arc of 1000 ns that stops synthesis. The flow writes
# that cell's own view without the arc, and a copy of each corner's pad library without the cell.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["build/viburnum/views/sg13g2_IOPadAnalog.lib", "build/viburnum/views/sg13g2_io_slow_1p08V_3p0V_125C_no_analog.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["build/viburnum/views/sg13g2_IOPadAnalog.lib", "build/viburnum/views/sg13g2_io_typ_1p2V_3p3V_25C_no_analog.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["build/viburnum/views/sg13g2_IOPadAnalog.lib", "build/viburnum/views/sg13g2_io_fast_1p32V_3p6V_m40C_no_analog.lib"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_model.sv"]

[[macro]]
name = "pixel_frontend"
lef = "views/pixel_frontend.lef"
lib = { slow = "views/pixel_frontend_slow_1p08V_125C.lib", typical = "views/pixel_frontend_typ_1p20V_25C.lib", fast = "views/pixel_frontend_fast_1p32V_m40C.lib" }
model = ["tb/pixel_frontend_model.sv"]

# The front end's Liberty files are generated, and each run compares them with a fresh build.
[[rebuilt]]
committed = "views/pixel_frontend_*.lib"
built = "build/views/pixel_frontend_*.lib"

# The pad ring's corner and filler cells are the kit's, placed with the pads.
[[macro]]
name = "sg13g2_Corner"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler1000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler2000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler4000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"


# BENCHES
# The chip with a pulse on every pixel that outlasts the TOA range and a second pulse in the same
# frame, where TOT must keep the first pulse's ticks.
[[extra_bench]]
top = "viburnum_tot_tb"
files = ["tb/tb_pkg.sv", "tb/scoreboard_pkg.sv", "tb/lane_monitor.sv", "tests/bench/viburnum_tot_tb.sv"]
plusargs = ["+test=long_pulse"]
timescale = "1ns/1ps"

# PORTS
[[timing.port]]
name = ["spi_miso", "buf_full"]
load_ff = 8000

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "spi_mosi"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "spi_miso"
modes = ["shift"]
output_ns = [0.0, 22.0]

[[timing.port]]
name = ["lane_data[0]", "lane_data[1]", "lane_data[2]", "lane_data[3]"]
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.analog_port]]
name = ["bias*"]
reason = "front-end biases, wired through the analog pads to every front end"

[[timing.macro_pin]]
name = ["u_pad_bottom_lane_data_*/pad", "u_pad_bottom_lane_clk/pad", "u_pad_left_spi_miso/pad", "u_pad_right_buf_full/pad"]
reason = "the board's 8 pF lies above the pads' Liberty limit and inside their delay tables"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["shutter"]
reason = "the shutter is an asynchronous pin"

# The SPI slave is cleared by rst_n, and by spi_cs_n high, without a synchronizer: spi_sclk is idle
# while either is active, so the release meets no clock edge, and the time from spi_cs_n falling to
# the first edge is timed as recovery.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.*"]
modes = ["func"]
reason = "the SPI slave's clear is released while its clock is idle, as the interface requires of the master"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset, released by one synchronizer per domain"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clock_reset.u_core_sync.second_stage", "u_core.u_clock_reset.u_readout_sync.second_stage", "u_core.u_register_file.readout_soft_reset"]
reason = "either domain's reset, the readout soft reset among them, asserts both buffer holds at once, and each hold is released by a synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_eoc*.u_end_of_column.write_pointer_gray", "u_core.u_drain.read_pointer_gray", "u_core.u_drain.parity_errors_gray"]
reason = "Gray-coded pointers and count, one bit changes per source cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_register_file.buffer_mask"]
to = ["u_core.u_mask_control.u_mask_sync.*"]
reason = "BUFFER_MASK is written at least one SPI transaction before the soft reset whose buffer hold applies it, so the bits are stable whenever the readout copy loads"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.request_toggle"]
reason = "request toggle of the SPI handshake"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.request_write", "u_core.u_spi_slave.request_address", "u_core.u_spi_slave.request_data"]
reason = "held from one complete transaction to the next and taken after the synchronized toggle"

[[crossing]]
scheme = "other"
from = ["u_core.u_register_file.read_data"]
reason = "holding register, written within 8 core cycles after a transaction and read by the SPI slave at the 8th edge of the next one"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*"]
stage = "layout"
reason = "scan flops and lockup latches are inserted and stitched after the floorplan"

[[allow]]
what = "latch"
names = ["u_scan_lockup_*"]
reason = "lockup latches between clock domains on the scan chains"

# DECKS
[decks]
extra_rules = false


# POWER
# Core power without the pads, on the workload at the typical corner.
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 40.0

# FROZEN
# The ECO keeps the routed top of release 1.2.1 as it stands: ports, pad pins and their order, the
# outline, every start cell where it was, the clock tree and the bond pad and grid layers. The new
# cells go into free sites and the base layers change, since the top has no spare cells. The new
# registers join the clock tree at its leaves, and the cells that the patch leaves without a load are
# removed: both are named in signoff/viburnum_eco1.frozen.toml, which the ECO stage's lists give.
[frozen]
start = "build/viburnum/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopMetal2", "TopVia1", "TopVia2"]

# ECO FIGURES
# The proved patch holds about 1,000 cells: 76 new registers and about 920 cells of logic copied from
# the patched RTL's synthesis, and the new registers take a leaf clock buffer for every eight. Repair
# of the new paths may add as many cells again. The patch replaces the logic ahead of the nets that
# it substitutes and of the endpoints that it copies whole, about 900 cells, and no more than that
# can be removed. Every net of a new or removed cell is routed again, two to three a cell, and the
# router moves some neighbours. No start cell moves or changes size.
[[goal]]
figure = "cells_added"
max = 2000

[[goal]]
figure = "cells_removed"
max = 1000

[[goal]]
figure = "nets_rerouted"
max = 5000

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
