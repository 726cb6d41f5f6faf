include = "signoff/rpu.limits.toml"
design = "designs/rpu.json"
name = "rpu$suffix"
patience = 4

# WORKLOADS
# The default run takes power from the functional workload; the shift variant
# (-D suffix=-shift -D workload=shift -D power_mode=shift) takes it from the scan shift run.
[vars]
suffix = ""
workload = "workload"
power_mode = "func"

[files]
synth = "build/rpu/results/asap7/rpu/base/1_2_yosys.v"
odb = "build/rpu/results/asap7/rpu/base/6_final.odb"
gds = "build/rpu/results/asap7/rpu/base/6_final.gds"

# PORT BUDGETS
# The locked budgets cover the data ports in func. The ready inputs of the output and re-raster
# interfaces take the 400 ps of their interface, fill_ready the 445 ps of the fill, and in the test
# modes every port is held to 40% of the shift period.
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
# The bumps' feed points on the M9 straps, from the supply grid of the floorplan; 20 VDD and 19 VSS bumps at 50.0 um, written by flow/rpu/bumps.tcl
sources.VDD = [["M9", 32.780, 30.340], ["M9", 32.780, 35.340], ["M9", 32.780, 40.340], ["M9", 24.140, 30.340], ["M9", 24.140, 35.340], ["M9", 24.140, 40.340], ["M9", 136.460, 30.340], ["M9", 136.460, 35.340], ["M9", 136.460, 40.340], ["M9", 127.820, 30.340], ["M9", 127.820, 35.340], ["M9", 127.820, 40.340], ["M9", 84.620, 80.340], ["M9", 84.620, 85.340], ["M9", 84.620, 90.340], ["M9", 75.980, 80.340], ["M9", 75.980, 85.340], ["M9", 75.980, 90.340], ["M9", 32.780, 130.340], ["M9", 32.780, 135.340], ["M9", 32.780, 140.340], ["M9", 24.140, 130.340], ["M9", 24.140, 135.340], ["M9", 24.140, 140.340], ["M9", 136.460, 130.340], ["M9", 136.460, 135.340], ["M9", 136.460, 140.340], ["M9", 127.820, 130.340], ["M9", 127.820, 135.340], ["M9", 127.820, 140.340], ["M9", 84.620, 180.340], ["M9", 84.620, 185.340], ["M9", 84.620, 190.340], ["M9", 75.980, 180.340], ["M9", 75.980, 185.340], ["M9", 75.980, 190.340], ["M9", 32.780, 230.340], ["M9", 32.780, 235.340], ["M9", 32.780, 240.340], ["M9", 24.140, 230.340], ["M9", 24.140, 235.340], ["M9", 24.140, 240.340], ["M9", 136.460, 230.340], ["M9", 136.460, 235.340], ["M9", 136.460, 240.340], ["M9", 127.820, 230.340], ["M9", 127.820, 235.340], ["M9", 127.820, 240.340], ["M9", 84.620, 280.340], ["M9", 84.620, 285.340], ["M9", 84.620, 290.340], ["M9", 75.980, 280.340], ["M9", 75.980, 285.340], ["M9", 75.980, 290.340], ["M9", 32.780, 330.340], ["M9", 32.780, 335.340], ["M9", 32.780, 340.340], ["M9", 24.140, 330.340], ["M9", 24.140, 335.340], ["M9", 24.140, 340.340], ["M9", 136.460, 330.340], ["M9", 136.460, 335.340], ["M9", 136.460, 340.340], ["M9", 127.820, 330.340], ["M9", 127.820, 335.340], ["M9", 127.820, 340.340], ["M9", 84.620, 380.340], ["M9", 84.620, 385.340], ["M9", 84.620, 390.340], ["M9", 75.980, 380.340], ["M9", 75.980, 385.340], ["M9", 75.980, 390.340], ["M9", 32.780, 430.340], ["M9", 32.780, 435.340], ["M9", 32.780, 440.340], ["M9", 24.140, 430.340], ["M9", 24.140, 435.340], ["M9", 24.140, 440.340], ["M9", 136.460, 430.340], ["M9", 136.460, 435.340], ["M9", 136.460, 440.340], ["M9", 127.820, 430.340], ["M9", 127.820, 435.340], ["M9", 127.820, 440.340], ["M9", 84.620, 480.340], ["M9", 84.620, 485.340], ["M9", 84.620, 490.340], ["M9", 75.980, 480.340], ["M9", 75.980, 485.340], ["M9", 75.980, 490.340], ["M9", 32.780, 530.340], ["M9", 32.780, 535.340], ["M9", 32.780, 540.340], ["M9", 24.140, 530.340], ["M9", 24.140, 535.340], ["M9", 24.140, 540.340], ["M9", 136.460, 530.340], ["M9", 136.460, 535.340], ["M9", 136.460, 540.340], ["M9", 127.820, 530.340], ["M9", 127.820, 535.340], ["M9", 127.820, 540.340], ["M9", 84.620, 580.340], ["M9", 84.620, 585.340], ["M9", 84.620, 590.340], ["M9", 75.980, 580.340], ["M9", 75.980, 585.340], ["M9", 75.980, 590.340], ["M9", 32.780, 630.340], ["M9", 32.780, 635.340], ["M9", 32.780, 640.340], ["M9", 24.140, 630.340], ["M9", 24.140, 635.340], ["M9", 24.140, 640.340], ["M9", 136.460, 630.340], ["M9", 136.460, 635.340], ["M9", 136.460, 640.340], ["M9", 127.820, 630.340], ["M9", 127.820, 635.340], ["M9", 127.820, 640.340]]
sources.VSS = [["M9", 88.940, 30.340], ["M9", 88.940, 35.340], ["M9", 88.940, 40.340], ["M9", 80.300, 30.340], ["M9", 80.300, 35.340], ["M9", 80.300, 40.340], ["M9", 37.100, 80.340], ["M9", 37.100, 85.340], ["M9", 37.100, 90.340], ["M9", 28.460, 80.340], ["M9", 28.460, 85.340], ["M9", 28.460, 90.340], ["M9", 132.140, 80.340], ["M9", 132.140, 85.340], ["M9", 132.140, 90.340], ["M9", 88.940, 130.340], ["M9", 88.940, 135.340], ["M9", 88.940, 140.340], ["M9", 80.300, 130.340], ["M9", 80.300, 135.340], ["M9", 80.300, 140.340], ["M9", 37.100, 180.340], ["M9", 37.100, 185.340], ["M9", 37.100, 190.340], ["M9", 28.460, 180.340], ["M9", 28.460, 185.340], ["M9", 28.460, 190.340], ["M9", 132.140, 180.340], ["M9", 132.140, 185.340], ["M9", 132.140, 190.340], ["M9", 88.940, 230.340], ["M9", 88.940, 235.340], ["M9", 88.940, 240.340], ["M9", 80.300, 230.340], ["M9", 80.300, 235.340], ["M9", 80.300, 240.340], ["M9", 37.100, 280.340], ["M9", 37.100, 285.340], ["M9", 37.100, 290.340], ["M9", 28.460, 280.340], ["M9", 28.460, 285.340], ["M9", 28.460, 290.340], ["M9", 132.140, 280.340], ["M9", 132.140, 285.340], ["M9", 132.140, 290.340], ["M9", 88.940, 330.340], ["M9", 88.940, 335.340], ["M9", 88.940, 340.340], ["M9", 80.300, 330.340], ["M9", 80.300, 335.340], ["M9", 80.300, 340.340], ["M9", 37.100, 380.340], ["M9", 37.100, 385.340], ["M9", 37.100, 390.340], ["M9", 28.460, 380.340], ["M9", 28.460, 385.340], ["M9", 28.460, 390.340], ["M9", 132.140, 380.340], ["M9", 132.140, 385.340], ["M9", 132.140, 390.340], ["M9", 88.940, 430.340], ["M9", 88.940, 435.340], ["M9", 88.940, 440.340], ["M9", 80.300, 430.340], ["M9", 80.300, 435.340], ["M9", 80.300, 440.340], ["M9", 37.100, 480.340], ["M9", 37.100, 485.340], ["M9", 37.100, 490.340], ["M9", 28.460, 480.340], ["M9", 28.460, 485.340], ["M9", 28.460, 490.340], ["M9", 132.140, 480.340], ["M9", 132.140, 485.340], ["M9", 132.140, 490.340], ["M9", 88.940, 530.340], ["M9", 88.940, 535.340], ["M9", 88.940, 540.340], ["M9", 80.300, 530.340], ["M9", 80.300, 535.340], ["M9", 80.300, 540.340], ["M9", 37.100, 580.340], ["M9", 37.100, 585.340], ["M9", 37.100, 590.340], ["M9", 28.460, 580.340], ["M9", 28.460, 585.340], ["M9", 28.460, 590.340], ["M9", 132.140, 580.340], ["M9", 132.140, 585.340], ["M9", 132.140, 590.340], ["M9", 88.940, 630.340], ["M9", 88.940, 635.340], ["M9", 88.940, 640.340], ["M9", 80.300, 630.340], ["M9", 80.300, 635.340], ["M9", 80.300, 640.340]]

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
lef = "build/rpu_tile/results/asap7/rpu_tile/base/rpu_tile.lef"
gds = "build/rpu_tile/results/asap7/rpu_tile/base/6_final.gds"
lib = { slow = "build/rpu_tile/views/rpu_tile_slow.lib", fast = "build/rpu_tile/views/rpu_tile_fast.lib", typical = "build/rpu_tile/views/rpu_tile_typical.lib" }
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
