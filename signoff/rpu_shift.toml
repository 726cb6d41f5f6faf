include = ["signoff/rpu_shift.limits.toml", "signoff/rpu_layout.toml"]
design = "designs/rpu.json"
name = "rpu_shift"

# WORKLOAD
# Power and IR come from the scan shift run, over the shift itself (shift_start_ns to shift_end_ns),
# and each tile counts with its own shift run.
[vars]
suffix = "-shift"
workload = "shift"
power_mode = "shift"
window_from = "shift_start_ns"
window_to = "shift_end_ns"
