include = ["signoff/rpu.limits.toml", "signoff/rpu_layout.toml"]
design = "designs/rpu.json"
name = "rpu"

# WORKLOAD
# Power and IR come from the functional workload; rpu_shift takes them from the scan shift run.
[vars]
suffix = ""
workload = "workload"
power_mode = "func"
