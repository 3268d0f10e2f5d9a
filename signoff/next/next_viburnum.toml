# Staging run of the testbench revision in tb/next: evidence for the lock, never sign-off.
include = ["signoff/viburnum.limits.toml", "signoff/viburnum.common.toml"]
design = "designs/next/viburnum.json"
patience = 6

# MODES
# Scan shift runs at 25 MHz on every clock pad in both grades, so both share the shift SDC.
[[mode]]
name = "func"
sdc = ["constraints/viburnum_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/viburnum_shift.sdc"]

# DOUBLE COLUMN
# One layout and one set of views serve both grades. The level check reads the double column's
# sign-off run of this grade.
[[macro]]
name = "double_column"
lef = "build/double_column/views/double_column.lef"
gds = "build/double_column/views/double_column.gds"
lib = { slow = "build/double_column/views/double_column_slow.lib", typical = "build/double_column/views/double_column_typ.lib", fast = "build/double_column/views/double_column_fast.lib" }
report = "build/signoff/double_column/report.json"
