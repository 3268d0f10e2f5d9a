# Double column partition, 160 MHz core clock grade: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 7000                       # twice the estimate of 3,500

[limits]
ir_drop_pct = 1.0                  # partition's share of the 3% per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 6.25                   # core clock, 160 MHz grade
uncertainty_ns = [0.05, 0.188]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # scan shift, 25 MHz
uncertainty_ns = [0.05, 1.2]

# FROZEN OUTLINE
# 168 x 846.72 um, two pixels of 84 um by 16 rows of 52.92 um, frozen with the RTL.
[[goal]]
figure = "die_area_um2"
min = 142248
max = 142250
