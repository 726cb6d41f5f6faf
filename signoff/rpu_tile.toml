include = "signoff/rpu_tile.limits.toml"
design = "designs/rpu_tile.json"
name = "rpu_tile$suffix"

# WORKLOADS
# The default run takes power over the functional workload's steady window, which the bench prints
# as window_start_ns and window_end_ns. The shift variant (-D suffix=-shift -D workload=shift
# -D power_mode=shift -D window_from=shift_start_ns -D window_to=shift_end_ns) takes it over the
# shift of the scan shift run.
[vars]
suffix = ""
workload = "workload"
power_mode = "func"
window_from = "window_start_ns"
window_to = "window_end_ns"

[files]
synth = "build/rpu_tile/results/asap7/rpu_tile/base/1_2_yosys.v"
odb = "build/rpu_tile/results/asap7/rpu_tile/base/6_final.odb"
gds = "build/rpu_tile/results/asap7/rpu_tile/base/6_final.gds"

# PORT BUDGETS
# Tile ports are registered at the edge, and the top's register on the other side sits a few microns
# away, so each side gets half the period less the 5% port skew.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.488]
output_ns = [0.0, 0.488]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"

[power]
workload = "test=$workload"
mode = "$power_mode"
from_ns = "$window_from"
to_ns = "$window_to"

[[mode]]
name = "func"
sdc = ["constraints/rpu_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpu_tile.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rpu_tile.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["pix_row_last", "pix_sub_last", "test_mode"]
reason = "the tile finds row and sub-block ends from its own column count, and has no clock gate or mux for test_mode to steer; the ports stay so that every tile copy keeps the planned pin set"

# RENAMED DELAY STAGES
# Synthesis keeps each 17-stage delay as one vector and names its bits in words of twice the stage
# width, so some netlist names match a different RTL stage and the pairing by name goes wrong.
[[retimed]]
registers = ["u_conf_17.stage"]
reason = "synthesis names the confidence delay in 16-bit words, so netlist stage[i][j] holds RTL stage[2i + j/8][j%8], and the netlist names stage[1] to stage[8] belong to other RTL stages"

[[retimed]]
registers = ["u_markers_17.stage"]
reason = "synthesis names the marker delay in 4-bit words, so netlist stage[i][j] holds RTL stage[2i + j/2][j%2], and its first five stages also stand for the homography's stage_row_first and stage_sub_first, which carry the same markers"
