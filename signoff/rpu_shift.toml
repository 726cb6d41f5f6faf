include = ["signoff/rpu_shift.limits.toml", "signoff/rpu_layout.toml"]
design = "designs/rpu.json"
name = "rpu_shift"

# WORKLOAD
# Power and IR come from the scan shift run, and each tile counts with its own shift run.
[vars]
suffix = "-shift"
workload = "shift"
power_mode = "shift"
