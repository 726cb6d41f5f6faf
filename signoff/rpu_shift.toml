include = ["signoff/rpu_shift.limits.toml", "signoff/rpu_layout.toml"]
design = "designs/rpu.json"
name = "rpu_shift"
# As for rpu: the timing audits of the top ran past the 60-minute time-out, so every tool gets three times its own.
patience = 3

# WORKLOAD
# Power and IR come from the scan shift run, over the shift itself (shift_start_ns to shift_end_ns),
# and each tile counts with its own shift run.
[vars]
suffix = "-shift"
workload = "shift"
power_mode = "shift"
window_from = "shift_start_ns"
window_to = "shift_end_ns"
