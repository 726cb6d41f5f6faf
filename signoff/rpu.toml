include = ["signoff/rpu.limits.toml", "signoff/rpu_layout.toml"]
design = "designs/rpu.json"
name = "rpu"
# The timing audits of the top (clocks, sdc, constrained, exceptions) ran past the 60-minute time-out
# in capture and shift at SS; patience 3 gives every tool three times its time-out.
patience = 3

# WORKLOAD
# Power and IR come from the functional workload's steady window, which the bench prints as
# window_start_ns and window_end_ns. rpu_shift takes them over the shift of the scan shift run.
[vars]
suffix = ""
workload = "workload"
power_mode = "func"
window_from = "window_start_ns"
window_to = "window_end_ns"
