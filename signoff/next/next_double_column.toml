# Staging run of the testbench revision in tb/next: evidence for the lock, never sign-off.
include = ["signoff/double_column.limits.toml", "signoff/double_column.common.toml"]
design = "designs/next/double_column.json"

# MODES
# Scan shift runs at 25 MHz on every clock pad in both grades, so both share the shift SDC.
[[mode]]
name = "func"
sdc = ["constraints/double_column_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/double_column_shift.sdc"]
