kind = "block"
kit = "asap7"
cells = 154000

[limits]
ir_drop_pct = 2.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_64x64 = 2.0
fakeregfile_128x64 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func", "shift", "capture"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "axi_clk*"
modes = ["func", "shift", "capture"]
period_ns = 1.778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "test_clk"
modes = ["func", "shift", "capture"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "shift_clk*"
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "rr_*"
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.710]
output_ns = [0.0, 0.710]
against = "pin"

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "fill_*"
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "out_*"
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "rr_*"
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "s_axi_*"
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
against = "pin"

[[goal]]
figure = "bench_pixels_per_kcycle"
min = 7976

[[goal]]
figure = "die_area_um2"
max = 110700
