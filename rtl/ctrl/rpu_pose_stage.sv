// Pose broadcast register placed above one tile.
module rpu_pose_stage
  import rpu_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 load_in,
  input  logic [POSE_BITS-1:0] pose_in,
  output logic [POSE_BITS-1:0] pose_out
);

  // The keeps stop synthesis from merging the eight equal stages into one,
  // which would drive all eight tiles from a single flop.
  logic                 load;
  logic                 pose_clk;
  logic [POSE_BITS-1:0] pose_n;

  // LOAD ENABLE
  // The stage registers the register file's pose_load beside its own clock gate, so the
  // gate's enable does not cross the column. The copy lags by one edge, as pose_in does.
  (* keep *) always_ff @(posedge clk) begin
    load <= load_in;
  end

  rpu_clock_gate u_pose_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (pose_clk)
  );

  // POSE REGISTER
  // The register keeps the complement, because the kit's flops have only an
  // inverted output. A plain copy would need an inverter on every tile pin.
  (* keep *) always_ff @(posedge pose_clk) begin
    pose_n <= ~pose_in;
  end

  assign pose_out = ~pose_n;

endmodule
