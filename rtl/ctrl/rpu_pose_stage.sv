// Pose broadcast register placed above one tile.
module rpu_pose_stage
  import rpu_pkg::*;
(
  input  logic                 clk,
  input  logic [POSE_BITS-1:0] pose_in,
  output logic [POSE_BITS-1:0] pose_out
);

  // The register keeps the complement, because the kit's flops have only an
  // inverted output. A plain copy would need an inverter on every tile pin.
  // The keep stops synthesis from merging the eight equal stages into one,
  // which would drive all eight tiles from a single flop.
  logic [POSE_BITS-1:0] pose_n;

  (* keep *) always_ff @(posedge clk) begin
    pose_n <= ~pose_in;
  end

  assign pose_out = ~pose_n;

endmodule
