# Chip top after the buffer mask ECO, 140 MHz core clock grade, the specification's main target.
include = ["signoff/viburnum_eco1.limits.toml", "signoff/viburnum_eco1.common.toml", "signoff/viburnum_eco1.frozen.toml"]
design = "designs/viburnum_eco1.json"
patience = 6

# MODES
# The functional mode adds the ECO's crossing to the grade's SDC. Scan shift runs at 25 MHz on every
# clock pad in both grades, so both share the shift SDC.
[[mode]]
name = "func"
sdc = ["constraints/viburnum_func.sdc", "constraints/viburnum_eco1.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/viburnum_shift.sdc"]

# DOUBLE COLUMN
# The ECO does not touch the double column: its layout, views and sign-off of this grade serve both
# releases.
[[macro]]
name = "double_column"
lef = "build/double_column/views/double_column.lef"
gds = "build/double_column/views/double_column.gds"
lib = { slow = "build/double_column/views/double_column_slow.lib", typical = "build/double_column/views/double_column_typ.lib", fast = "build/double_column/views/double_column_fast.lib" }
report = "build/signoff/double_column/report.json"
