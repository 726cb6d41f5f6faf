// AXI clock divider, shift phase generator and test clock selection.
module rpu_clkgen
  import rpu_pkg::*;
(
  input  logic             clk,
  input  logic             test_clk,
  input  logic             test_mode,
  input  logic             core_reset_n,
  output logic             core_clk,
  output logic             axi_clk,
  output logic [LANES-1:0] tile_clk,
  output logic [3:0]       shift_clk,
  output logic             axi_clk_out,
  output logic             shift_clk_out
);

  logic axi_phase;
  logic axi_phase_next;
  logic axi_divided;
  logic test_mode_sync;
  logic phase_a;
  logic phase_b;
  logic phase_a_next;
  logic phase_b_next;

  // AXI CLOCK DIVIDER
  // The divider stops low during a core reset, so the AXI side pauses with the core.
  assign axi_phase_next = core_reset_n & ~axi_phase;

  rpu_nonscan_flop u_axi_divider (
    .clk (clk),
    .d   (axi_phase_next),
    .q   (axi_phase)
  );

  rpu_clock_buffer u_axi_gate (
    .clk_in  (axi_phase),
    .clk_out (axi_divided)
  );

  assign axi_clk_out = axi_divided;

  // SHIFT PHASE GENERATOR
  // The counter clears only at test_clk edges while test_mode is low, three of them through the
  // synchronizer. It takes no reset, so the tester can hold rst_n low while the shift clocks run.
  rpu_sync u_test_mode_sync (
    .clk (test_clk),
    .d   (test_mode),
    .q   (test_mode_sync)
  );

  assign phase_a_next = test_mode_sync & phase_b;
  assign phase_b_next = test_mode_sync & ~phase_a;

  rpu_nonscan_flop u_phase_a (
    .clk (test_clk),
    .d   (phase_a_next),
    .q   (phase_a)
  );

  rpu_nonscan_flop u_phase_b (
    .clk (test_clk),
    .d   (phase_b_next),
    .q   (phase_b)
  );

  // SHIFT CLOCK GATES
  rpu_clock_inverter u_shift_gate0 (
    .clk_in  (phase_a),
    .clk_out (shift_clk[0])
  );

  rpu_clock_buffer u_shift_gate1 (
    .clk_in  (phase_b),
    .clk_out (shift_clk[1])
  );

  rpu_clock_buffer u_shift_gate2 (
    .clk_in  (phase_a),
    .clk_out (shift_clk[2])
  );

  rpu_clock_inverter u_shift_gate3 (
    .clk_in  (phase_b),
    .clk_out (shift_clk[3])
  );

  // The forwarded shift clock is held low in functional mode, where test_clk may be idle and the counter unknown.
  rpu_clock_mux u_shift_out_mux (
    .clk0    (1'b0),
    .clk1    (shift_clk[0]),
    .select  (test_mode),
    .clk_out (shift_clk_out)
  );

  // ROOT CLOCK MUXES
  rpu_clock_mux u_core_clock_mux (
    .clk0    (clk),
    .clk1    (shift_clk[0]),
    .select  (test_mode),
    .clk_out (core_clk)
  );

  rpu_clock_mux u_axi_clock_mux (
    .clk0    (axi_divided),
    .clk1    (shift_clk[0]),
    .select  (test_mode),
    .clk_out (axi_clk)
  );

  // TILE CLOCK MUXES
  rpu_clock_mux u_tile_clock_mux0 (
    .clk0    (clk),
    .clk1    (shift_clk[0]),
    .select  (test_mode),
    .clk_out (tile_clk[0])
  );

  rpu_clock_mux u_tile_clock_mux1 (
    .clk0    (clk),
    .clk1    (shift_clk[0]),
    .select  (test_mode),
    .clk_out (tile_clk[1])
  );

  rpu_clock_mux u_tile_clock_mux2 (
    .clk0    (clk),
    .clk1    (shift_clk[1]),
    .select  (test_mode),
    .clk_out (tile_clk[2])
  );

  rpu_clock_mux u_tile_clock_mux3 (
    .clk0    (clk),
    .clk1    (shift_clk[1]),
    .select  (test_mode),
    .clk_out (tile_clk[3])
  );

  rpu_clock_mux u_tile_clock_mux4 (
    .clk0    (clk),
    .clk1    (shift_clk[2]),
    .select  (test_mode),
    .clk_out (tile_clk[4])
  );

  rpu_clock_mux u_tile_clock_mux5 (
    .clk0    (clk),
    .clk1    (shift_clk[2]),
    .select  (test_mode),
    .clk_out (tile_clk[5])
  );

  rpu_clock_mux u_tile_clock_mux6 (
    .clk0    (clk),
    .clk1    (shift_clk[3]),
    .select  (test_mode),
    .clk_out (tile_clk[6])
  );

  rpu_clock_mux u_tile_clock_mux7 (
    .clk0    (clk),
    .clk1    (shift_clk[3]),
    .select  (test_mode),
    .clk_out (tile_clk[7])
  );

endmodule
