// Registered copy of the synchronized reset, placed beside the logic it clears.
module rpu_reset_stage (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n
);

  // The keep stops synthesis from merging the equal copies into one flop.
  (* keep *) always_ff @(posedge clk) begin
    reset_n <= reset_n_in;
  end

endmodule
