# Double column partition: all that both core clock grades share. Each grade's configuration
# (double_column.toml at 140 MHz, double_column_160.toml at 160 MHz) includes this file beside its own
# locked limits, and names its functional SDC.
[files]
synth = "build/double_column/synth/double_column.v"
def = "build/double_column/final.def"
gds = "build/double_column/final.gds"

# CORNERS
# The chip testbench runs this partition in place, so the pads of the top need their views too.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["build/viburnum/views/sg13g2_IOPadAnalog.lib", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["build/viburnum/views/sg13g2_IOPadAnalog.lib", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["build/viburnum/views/sg13g2_IOPadAnalog.lib", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS
[[macro]]
name = "pixel_frontend"
lef = "views/pixel_frontend.lef"
lib = { slow = "views/pixel_frontend_slow_1p08V_125C.lib", typical = "views/pixel_frontend_typ_1p20V_25C.lib", fast = "views/pixel_frontend_fast_1p32V_m40C.lib" }
model = ["tb/pixel_frontend_model.sv"]

# The front end's Liberty files are generated, and each run compares them with a fresh build.
[[rebuilt]]
committed = "views/pixel_frontend_*.lib"
built = "build/views/pixel_frontend_*.lib"

# The chip testbench runs this partition in place, next to the top's SRAMs.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_model.sv"]

# BENCHES
# The double column alone: TOT after a pulse that outlasts the TOA range and a second pulse in the
# same frame, a pulse still high at the close, and hits at the edges of the frame.
[[extra_bench]]
top = "double_column_tot_tb"
files = ["tb/tb_pkg.sv", "tests/bench/double_column_tot_tb.sv"]
plusargs = ["+test=all"]
timescale = "1ns/1ps"

# PORT BUDGETS
# Shares of the period spent outside the partition, derived in the specification (Timing budgets).
[[timing.port]]
name = ["clk", "test_pulse"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["hit_ready"]
input_pct = [0, 15]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["shutter_sync", "tot_enable", "config_shift", "config_in", "rst_n", "config_rst_n"]
input_pct = [0, 40]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["all_done"]
input_pct = [0, 80]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["scan_en", "scan_in"]
modes = ["func"]
input_pct = [0, 40]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_pct = [0, 50]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["hit_valid", "hit_pixel*", "hit_toa*", "hit_tot*"]
output_pct = [0, 70]
load_ff = 20

[[timing.port]]
name = ["column_done"]
output_pct = [0, 80]
load_ff = 20

[[timing.port]]
name = ["config_out"]
output_pct = [0, 60]
load_ff = 20

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_pct = [0, 60]
load_ff = 20

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_pct = [0, 50]
load_ff = 20

[[timing.analog_port]]
name = ["bias*"]
reason = "front-end biases, wired straight to every front end"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["g_sp*.u_superpixel.g_px*.u_pixel.u_frontend/disc"]
reason = "the discriminator output is asynchronous to the core clock"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# POWER
# The double column's share of the chip's 40 mW core budget. The top's own flops, clock trees, logic
# and SRAMs are not gated and took 9.1 mW in release 1.0, which leaves 30.9 mW for eight columns.
[[goal]]
figure = "power_mw"
max = 3.8
