[files]
synth = "build/rpu/results/asap7/rpu/base/1_2_yosys.v"
odb = "build/rpu/results/asap7/rpu/base/6_final.odb"
gds = "build/rpu/results/asap7/rpu/base/6_final.gds"

# PORT BUDGETS
# The locked budgets cover the data ports in func. The ready inputs of the output and re-raster
# interfaces take the 400 ps of their interface, fill_ready the 445 ps of the fill, and in the test
# modes every port is held to 40% of the shift period. The locked limits hold the test-mode budgets
# of the scan, fill, output, re-raster and AXI ports at the pin of their forwarded clock,
# shift_clk_out, where the SDC times them.
[[timing.port]]
name = "out_ready"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "rr_ready"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "fill_ready"
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[power]
workload = "test=$workload"
mode = "$power_mode"
from_ns = "$window_from"
to_ns = "$window_to"
# The bumps' feed points on the M9 straps, from the supply grid of the floorplan; 20 VDD and 19 VSS bumps at 50.0 um, written by flow/rpu/bumps.tcl
sources.VDD = [
  ["M9", 32.580, 27.840],
  ["M9", 32.580, 30.340],
  ["M9", 32.580, 32.840],
  ["M9", 32.580, 35.340],
  ["M9", 32.580, 37.840],
  ["M9", 32.580, 40.340],
  ["M9", 32.580, 42.840],
  ["M9", 136.260, 27.840],
  ["M9", 136.260, 30.340],
  ["M9", 136.260, 32.840],
  ["M9", 136.260, 35.340],
  ["M9", 136.260, 37.840],
  ["M9", 136.260, 40.340],
  ["M9", 136.260, 42.840],
  ["M9", 127.620, 27.840],
  ["M9", 127.620, 30.340],
  ["M9", 127.620, 32.840],
  ["M9", 127.620, 35.340],
  ["M9", 127.620, 37.840],
  ["M9", 127.620, 40.340],
  ["M9", 127.620, 42.840],
  ["M9", 84.420, 77.840],
  ["M9", 84.420, 80.340],
  ["M9", 84.420, 82.840],
  ["M9", 84.420, 85.340],
  ["M9", 84.420, 87.840],
  ["M9", 84.420, 90.340],
  ["M9", 84.420, 92.840],
  ["M9", 75.780, 77.840],
  ["M9", 75.780, 80.340],
  ["M9", 75.780, 82.840],
  ["M9", 75.780, 85.340],
  ["M9", 75.780, 87.840],
  ["M9", 75.780, 90.340],
  ["M9", 75.780, 92.840],
  ["M9", 32.580, 127.840],
  ["M9", 32.580, 130.340],
  ["M9", 32.580, 132.840],
  ["M9", 32.580, 135.340],
  ["M9", 32.580, 137.840],
  ["M9", 32.580, 140.340],
  ["M9", 32.580, 142.840],
  ["M9", 136.260, 127.840],
  ["M9", 136.260, 130.340],
  ["M9", 136.260, 132.840],
  ["M9", 136.260, 135.340],
  ["M9", 136.260, 137.840],
  ["M9", 136.260, 140.340],
  ["M9", 136.260, 142.840],
  ["M9", 127.620, 127.840],
  ["M9", 127.620, 130.340],
  ["M9", 127.620, 132.840],
  ["M9", 127.620, 135.340],
  ["M9", 127.620, 137.840],
  ["M9", 127.620, 140.340],
  ["M9", 127.620, 142.840],
  ["M9", 84.420, 177.840],
  ["M9", 84.420, 180.340],
  ["M9", 84.420, 182.840],
  ["M9", 84.420, 185.340],
  ["M9", 84.420, 187.840],
  ["M9", 84.420, 190.340],
  ["M9", 84.420, 192.840],
  ["M9", 75.780, 177.840],
  ["M9", 75.780, 180.340],
  ["M9", 75.780, 182.840],
  ["M9", 75.780, 185.340],
  ["M9", 75.780, 187.840],
  ["M9", 75.780, 190.340],
  ["M9", 75.780, 192.840],
  ["M9", 32.580, 227.840],
  ["M9", 32.580, 230.340],
  ["M9", 32.580, 232.840],
  ["M9", 32.580, 235.340],
  ["M9", 32.580, 237.840],
  ["M9", 32.580, 240.340],
  ["M9", 32.580, 242.840],
  ["M9", 136.260, 227.840],
  ["M9", 136.260, 230.340],
  ["M9", 136.260, 232.840],
  ["M9", 136.260, 235.340],
  ["M9", 136.260, 237.840],
  ["M9", 136.260, 240.340],
  ["M9", 136.260, 242.840],
  ["M9", 127.620, 227.840],
  ["M9", 127.620, 230.340],
  ["M9", 127.620, 232.840],
  ["M9", 127.620, 235.340],
  ["M9", 127.620, 237.840],
  ["M9", 127.620, 240.340],
  ["M9", 127.620, 242.840],
  ["M9", 84.420, 277.840],
  ["M9", 84.420, 280.340],
  ["M9", 84.420, 282.840],
  ["M9", 84.420, 285.340],
  ["M9", 84.420, 287.840],
  ["M9", 84.420, 290.340],
  ["M9", 84.420, 292.840],
  ["M9", 75.780, 277.840],
  ["M9", 75.780, 280.340],
  ["M9", 75.780, 282.840],
  ["M9", 75.780, 285.340],
  ["M9", 75.780, 287.840],
  ["M9", 75.780, 290.340],
  ["M9", 75.780, 292.840],
  ["M9", 32.580, 327.840],
  ["M9", 32.580, 330.340],
  ["M9", 32.580, 332.840],
  ["M9", 32.580, 335.340],
  ["M9", 32.580, 337.840],
  ["M9", 32.580, 340.340],
  ["M9", 32.580, 342.840],
  ["M9", 136.260, 327.840],
  ["M9", 136.260, 330.340],
  ["M9", 136.260, 332.840],
  ["M9", 136.260, 335.340],
  ["M9", 136.260, 337.840],
  ["M9", 136.260, 340.340],
  ["M9", 136.260, 342.840],
  ["M9", 127.620, 327.840],
  ["M9", 127.620, 330.340],
  ["M9", 127.620, 332.840],
  ["M9", 127.620, 335.340],
  ["M9", 127.620, 337.840],
  ["M9", 127.620, 340.340],
  ["M9", 127.620, 342.840],
  ["M9", 84.420, 377.840],
  ["M9", 84.420, 380.340],
  ["M9", 84.420, 382.840],
  ["M9", 84.420, 385.340],
  ["M9", 84.420, 387.840],
  ["M9", 84.420, 390.340],
  ["M9", 84.420, 392.840],
  ["M9", 75.780, 377.840],
  ["M9", 75.780, 380.340],
  ["M9", 75.780, 382.840],
  ["M9", 75.780, 385.340],
  ["M9", 75.780, 387.840],
  ["M9", 75.780, 390.340],
  ["M9", 75.780, 392.840],
  ["M9", 32.580, 427.840],
  ["M9", 32.580, 430.340],
  ["M9", 32.580, 432.840],
  ["M9", 32.580, 435.340],
  ["M9", 32.580, 437.840],
  ["M9", 32.580, 440.340],
  ["M9", 32.580, 442.840],
  ["M9", 136.260, 427.840],
  ["M9", 136.260, 430.340],
  ["M9", 136.260, 432.840],
  ["M9", 136.260, 435.340],
  ["M9", 136.260, 437.840],
  ["M9", 136.260, 440.340],
  ["M9", 136.260, 442.840],
  ["M9", 127.620, 427.840],
  ["M9", 127.620, 430.340],
  ["M9", 127.620, 432.840],
  ["M9", 127.620, 435.340],
  ["M9", 127.620, 437.840],
  ["M9", 127.620, 440.340],
  ["M9", 127.620, 442.840],
  ["M9", 84.420, 477.840],
  ["M9", 84.420, 480.340],
  ["M9", 84.420, 482.840],
  ["M9", 84.420, 485.340],
  ["M9", 84.420, 487.840],
  ["M9", 84.420, 490.340],
  ["M9", 84.420, 492.840],
  ["M9", 75.780, 477.840],
  ["M9", 75.780, 480.340],
  ["M9", 75.780, 482.840],
  ["M9", 75.780, 485.340],
  ["M9", 75.780, 487.840],
  ["M9", 75.780, 490.340],
  ["M9", 75.780, 492.840],
  ["M9", 32.580, 527.840],
  ["M9", 32.580, 530.340],
  ["M9", 32.580, 532.840],
  ["M9", 32.580, 535.340],
  ["M9", 32.580, 537.840],
  ["M9", 32.580, 540.340],
  ["M9", 32.580, 542.840],
  ["M9", 136.260, 527.840],
  ["M9", 136.260, 530.340],
  ["M9", 136.260, 532.840],
  ["M9", 136.260, 535.340],
  ["M9", 136.260, 537.840],
  ["M9", 136.260, 540.340],
  ["M9", 136.260, 542.840],
  ["M9", 127.620, 527.840],
  ["M9", 127.620, 530.340],
  ["M9", 127.620, 532.840],
  ["M9", 127.620, 535.340],
  ["M9", 127.620, 537.840],
  ["M9", 127.620, 540.340],
  ["M9", 127.620, 542.840],
  ["M9", 84.420, 577.840],
  ["M9", 84.420, 580.340],
  ["M9", 84.420, 582.840],
  ["M9", 84.420, 585.340],
  ["M9", 84.420, 587.840],
  ["M9", 84.420, 590.340],
  ["M9", 84.420, 592.840],
  ["M9", 75.780, 577.840],
  ["M9", 75.780, 580.340],
  ["M9", 75.780, 582.840],
  ["M9", 75.780, 585.340],
  ["M9", 75.780, 587.840],
  ["M9", 75.780, 590.340],
  ["M9", 75.780, 592.840],
  ["M9", 32.580, 627.840],
  ["M9", 32.580, 630.340],
  ["M9", 32.580, 632.840],
  ["M9", 32.580, 635.340],
  ["M9", 32.580, 637.840],
  ["M9", 32.580, 640.340],
  ["M9", 32.580, 642.840],
  ["M9", 136.260, 627.840],
  ["M9", 136.260, 630.340],
  ["M9", 136.260, 632.840],
  ["M9", 136.260, 635.340],
  ["M9", 136.260, 637.840],
  ["M9", 136.260, 640.340],
  ["M9", 136.260, 642.840],
  ["M9", 127.620, 627.840],
  ["M9", 127.620, 630.340],
  ["M9", 127.620, 632.840],
  ["M9", 127.620, 635.340],
  ["M9", 127.620, 637.840],
  ["M9", 127.620, 640.340],
  ["M9", 127.620, 642.840],
]
sources.VSS = [
  ["M9", 88.740, 27.840],
  ["M9", 88.740, 30.340],
  ["M9", 88.740, 32.840],
  ["M9", 88.740, 35.340],
  ["M9", 88.740, 37.840],
  ["M9", 88.740, 40.340],
  ["M9", 88.740, 42.840],
  ["M9", 80.100, 27.840],
  ["M9", 80.100, 30.340],
  ["M9", 80.100, 32.840],
  ["M9", 80.100, 35.340],
  ["M9", 80.100, 37.840],
  ["M9", 80.100, 40.340],
  ["M9", 80.100, 42.840],
  ["M9", 36.900, 77.840],
  ["M9", 36.900, 80.340],
  ["M9", 36.900, 82.840],
  ["M9", 36.900, 85.340],
  ["M9", 36.900, 87.840],
  ["M9", 36.900, 90.340],
  ["M9", 36.900, 92.840],
  ["M9", 28.260, 77.840],
  ["M9", 28.260, 80.340],
  ["M9", 28.260, 82.840],
  ["M9", 28.260, 85.340],
  ["M9", 28.260, 87.840],
  ["M9", 28.260, 90.340],
  ["M9", 28.260, 92.840],
  ["M9", 131.940, 77.840],
  ["M9", 131.940, 80.340],
  ["M9", 131.940, 82.840],
  ["M9", 131.940, 85.340],
  ["M9", 131.940, 87.840],
  ["M9", 131.940, 90.340],
  ["M9", 131.940, 92.840],
  ["M9", 88.740, 127.840],
  ["M9", 88.740, 130.340],
  ["M9", 88.740, 132.840],
  ["M9", 88.740, 135.340],
  ["M9", 88.740, 137.840],
  ["M9", 88.740, 140.340],
  ["M9", 88.740, 142.840],
  ["M9", 80.100, 127.840],
  ["M9", 80.100, 130.340],
  ["M9", 80.100, 132.840],
  ["M9", 80.100, 135.340],
  ["M9", 80.100, 137.840],
  ["M9", 80.100, 140.340],
  ["M9", 80.100, 142.840],
  ["M9", 36.900, 177.840],
  ["M9", 36.900, 180.340],
  ["M9", 36.900, 182.840],
  ["M9", 36.900, 185.340],
  ["M9", 36.900, 187.840],
  ["M9", 36.900, 190.340],
  ["M9", 36.900, 192.840],
  ["M9", 28.260, 177.840],
  ["M9", 28.260, 180.340],
  ["M9", 28.260, 182.840],
  ["M9", 28.260, 185.340],
  ["M9", 28.260, 187.840],
  ["M9", 28.260, 190.340],
  ["M9", 28.260, 192.840],
  ["M9", 131.940, 177.840],
  ["M9", 131.940, 180.340],
  ["M9", 131.940, 182.840],
  ["M9", 131.940, 185.340],
  ["M9", 131.940, 187.840],
  ["M9", 131.940, 190.340],
  ["M9", 131.940, 192.840],
  ["M9", 88.740, 227.840],
  ["M9", 88.740, 230.340],
  ["M9", 88.740, 232.840],
  ["M9", 88.740, 235.340],
  ["M9", 88.740, 237.840],
  ["M9", 88.740, 240.340],
  ["M9", 88.740, 242.840],
  ["M9", 80.100, 227.840],
  ["M9", 80.100, 230.340],
  ["M9", 80.100, 232.840],
  ["M9", 80.100, 235.340],
  ["M9", 80.100, 237.840],
  ["M9", 80.100, 240.340],
  ["M9", 80.100, 242.840],
  ["M9", 36.900, 277.840],
  ["M9", 36.900, 280.340],
  ["M9", 36.900, 282.840],
  ["M9", 36.900, 285.340],
  ["M9", 36.900, 287.840],
  ["M9", 36.900, 290.340],
  ["M9", 36.900, 292.840],
  ["M9", 28.260, 277.840],
  ["M9", 28.260, 280.340],
  ["M9", 28.260, 282.840],
  ["M9", 28.260, 285.340],
  ["M9", 28.260, 287.840],
  ["M9", 28.260, 290.340],
  ["M9", 28.260, 292.840],
  ["M9", 131.940, 277.840],
  ["M9", 131.940, 280.340],
  ["M9", 131.940, 282.840],
  ["M9", 131.940, 285.340],
  ["M9", 131.940, 287.840],
  ["M9", 131.940, 290.340],
  ["M9", 131.940, 292.840],
  ["M9", 88.740, 327.840],
  ["M9", 88.740, 330.340],
  ["M9", 88.740, 332.840],
  ["M9", 88.740, 335.340],
  ["M9", 88.740, 337.840],
  ["M9", 88.740, 340.340],
  ["M9", 88.740, 342.840],
  ["M9", 80.100, 327.840],
  ["M9", 80.100, 330.340],
  ["M9", 80.100, 332.840],
  ["M9", 80.100, 335.340],
  ["M9", 80.100, 337.840],
  ["M9", 80.100, 340.340],
  ["M9", 80.100, 342.840],
  ["M9", 36.900, 377.840],
  ["M9", 36.900, 380.340],
  ["M9", 36.900, 382.840],
  ["M9", 36.900, 385.340],
  ["M9", 36.900, 387.840],
  ["M9", 36.900, 390.340],
  ["M9", 36.900, 392.840],
  ["M9", 28.260, 377.840],
  ["M9", 28.260, 380.340],
  ["M9", 28.260, 382.840],
  ["M9", 28.260, 385.340],
  ["M9", 28.260, 387.840],
  ["M9", 28.260, 390.340],
  ["M9", 28.260, 392.840],
  ["M9", 131.940, 377.840],
  ["M9", 131.940, 380.340],
  ["M9", 131.940, 382.840],
  ["M9", 131.940, 385.340],
  ["M9", 131.940, 387.840],
  ["M9", 131.940, 390.340],
  ["M9", 131.940, 392.840],
  ["M9", 88.740, 427.840],
  ["M9", 88.740, 430.340],
  ["M9", 88.740, 432.840],
  ["M9", 88.740, 435.340],
  ["M9", 88.740, 437.840],
  ["M9", 88.740, 440.340],
  ["M9", 88.740, 442.840],
  ["M9", 80.100, 427.840],
  ["M9", 80.100, 430.340],
  ["M9", 80.100, 432.840],
  ["M9", 80.100, 435.340],
  ["M9", 80.100, 437.840],
  ["M9", 80.100, 440.340],
  ["M9", 80.100, 442.840],
  ["M9", 36.900, 477.840],
  ["M9", 36.900, 480.340],
  ["M9", 36.900, 482.840],
  ["M9", 36.900, 485.340],
  ["M9", 36.900, 487.840],
  ["M9", 36.900, 490.340],
  ["M9", 36.900, 492.840],
  ["M9", 28.260, 477.840],
  ["M9", 28.260, 480.340],
  ["M9", 28.260, 482.840],
  ["M9", 28.260, 485.340],
  ["M9", 28.260, 487.840],
  ["M9", 28.260, 490.340],
  ["M9", 28.260, 492.840],
  ["M9", 131.940, 477.840],
  ["M9", 131.940, 480.340],
  ["M9", 131.940, 482.840],
  ["M9", 131.940, 485.340],
  ["M9", 131.940, 487.840],
  ["M9", 131.940, 490.340],
  ["M9", 131.940, 492.840],
  ["M9", 88.740, 527.840],
  ["M9", 88.740, 530.340],
  ["M9", 88.740, 532.840],
  ["M9", 88.740, 535.340],
  ["M9", 88.740, 537.840],
  ["M9", 88.740, 540.340],
  ["M9", 88.740, 542.840],
  ["M9", 80.100, 527.840],
  ["M9", 80.100, 530.340],
  ["M9", 80.100, 532.840],
  ["M9", 80.100, 535.340],
  ["M9", 80.100, 537.840],
  ["M9", 80.100, 540.340],
  ["M9", 80.100, 542.840],
  ["M9", 36.900, 577.840],
  ["M9", 36.900, 580.340],
  ["M9", 36.900, 582.840],
  ["M9", 36.900, 585.340],
  ["M9", 36.900, 587.840],
  ["M9", 36.900, 590.340],
  ["M9", 36.900, 592.840],
  ["M9", 28.260, 577.840],
  ["M9", 28.260, 580.340],
  ["M9", 28.260, 582.840],
  ["M9", 28.260, 585.340],
  ["M9", 28.260, 587.840],
  ["M9", 28.260, 590.340],
  ["M9", 28.260, 592.840],
  ["M9", 131.940, 577.840],
  ["M9", 131.940, 580.340],
  ["M9", 131.940, 582.840],
  ["M9", 131.940, 585.340],
  ["M9", 131.940, 587.840],
  ["M9", 131.940, 590.340],
  ["M9", 131.940, 592.840],
  ["M9", 88.740, 627.840],
  ["M9", 88.740, 630.340],
  ["M9", 88.740, 632.840],
  ["M9", 88.740, 635.340],
  ["M9", 88.740, 637.840],
  ["M9", 88.740, 640.340],
  ["M9", 88.740, 642.840],
  ["M9", 80.100, 627.840],
  ["M9", 80.100, 630.340],
  ["M9", 80.100, 632.840],
  ["M9", 80.100, 635.340],
  ["M9", 80.100, 637.840],
  ["M9", 80.100, 640.340],
  ["M9", 80.100, 642.840],
]

[[mode]]
name = "func"
sdc = ["constraints/rpu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpu.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rpu.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]
lib = { typical = "build/rpu_sram_views/fakeregfile_64x64_power.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]
lib = { typical = "build/rpu_sram_views/fakeregfile_128x64_power.lib" }

[[macro]]
name = "rpu_tile"
lef = "build/views/rpu_tile/rpu_tile.lef"
gds = "build/views/rpu_tile/rpu_tile.gds"
lib = { slow = "build/views/rpu_tile/rpu_tile_slow.lib", fast = "build/views/rpu_tile/rpu_tile_fast.lib", typical = "build/views/rpu_tile/rpu_tile_typical.lib" }
# Each tile counts with the power of its own run of the same workload. Without this entry the top's
# functional run took the tile's shift-workload figure (3.36 mW against 15.68 mW).
report = "build/signoff/rpu_tile$suffix/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "g_lane*.u_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis, which rewires each tile's scan inputs to the chain ahead of it; with scan_en low they feed only the tile's scan flops' shift inputs"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the scan chains' lockup latches (DLLx1, low-transparent on the launching phase) at the crossings from tiles 1, 3, 5 and 7, four on each of the 144 chains, as the plan's scan architecture specifies"

[[allow]]
what = "constant_output"
names = ["out_data[191]", "out_data[250]", "out_data[251]", "out_data[252]", "out_data[253]", "out_data[254]", "out_data[255]", "out_data[314]", "out_data[315]", "out_data[316]", "out_data[317]", "out_data[318]", "out_data[319]", "out_data[378]", "out_data[379]", "out_data[380]", "out_data[381]", "out_data[382]", "out_data[383]", "out_data[442]", "out_data[443]", "out_data[444]", "out_data[445]", "out_data[446]", "out_data[447]", "out_data[506]", "out_data[507]", "out_data[508]", "out_data[509]", "out_data[510]", "out_data[511]"]
reason = "bits [47:17] of the 48-bit beat information are zero by the interface specification (the region fields fill [16:0]); they leave in the sidebands of slots 2 to 7"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp"]
reason = "the register file answers reads with OKAY and writes with OKAY or SLVERR only, so bresp[0] and both rresp bits are always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "address bits [1:0] are ignored, and no register holds a written bit above 23 (pose coefficients are 24 bits, [31:24] read as copies of bit 23), so the top byte lane and its strobe are not read"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst.u_core_reset_sync.u_stage1"]
reason = "the core reset is asynchronous at its pin and enters its two-flop synchronizer, whose output releases the core"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_rst.u_axi_reset_sync.u_stage1"]
reason = "the register port's reset is asynchronous at its pin and enters its own two-flop synchronizer on axi_clk"

[[crossing]]
scheme = "other"
from = ["u_rst.u_core_reset_sync.u_stage2"]
to = ["u_clkgen.u_axi_divider.u_cell"]
modes = ["shift", "capture"]
reason = "in the test modes the synchronized core reset runs on the first shift phase while the AXI divider still toggles on clk; the divider only clocks the AXI tree in functional mode, since the AXI clock mux passes the shift phase in both test modes, so its state reaches no register's data; the SDC bounds the path to one clk period"
