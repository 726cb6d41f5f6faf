// Block markers carried beside the tiles to the lane result queues.
module rpu_side_delay
  import rpu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             beat_valid,
  input  logic             beat_first,
  input  logic             beat_last,
  input  logic             block_start,
  input  logic [44:0]      block_info,

  input  logic [LANES-1:0] res_valid,
  output logic [LANES-1:0] result_last,

  output logic             block_push,
  output logic [44:0]      block_push_info
);

  // The tile samples the issue registers one edge after they load, and its
  // result leaves TILE_LATENCY edges later.
  localparam int DELAY = TILE_LATENCY + 1;

  logic [DELAY-1:0] valid_line;
  logic [DELAY-1:0] first_line;
  logic [DELAY-2:0] last_line;
  logic [LANES-1:0] last_copy;
  logic             info_pending;
  logic             info_clk;

  // MARKER LINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_line <= '0;
      first_line <= '0;
      last_line <= '0;
    end else begin
      valid_line <= {valid_line[DELAY-2:0], beat_valid};
      first_line <= {first_line[DELAY-2:0], beat_first};
      last_line <= {last_line[DELAY-3:0], beat_last};
    end
  end

  // The last stage of the marker line has one copy for each lane, placed by
  // its result queue, so that no single flop drives the whole column. The keep
  // stops synthesis from merging the equal copies.
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_copy <= '0;
    end else begin
      last_copy <= {LANES{last_line[DELAY-2]}};
    end
  end

  assign result_last = last_copy;
  assign block_push = first_line[DELAY-1];

  // BLOCK INFO
  // Blocks are at least 32 beats long and the line is shorter, so one held
  // record covers every block between its issue and its first result.
  rpu_clock_gate u_info_gate (
    .clk         (clk),
    .enable      (block_start),
    .test_enable (scan_en),
    .gated_clk   (info_clk)
  );

  always_ff @(posedge info_clk) begin
    block_push_info <= block_info;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_pending <= 1'b0;
    end else if (block_start) begin
      info_pending <= 1'b1;
    end else if (block_push) begin
      info_pending <= 1'b0;
    end
  end

  // CHECKS
  // The checks wait for the first reset, since the synchronized reset itself starts unknown. A scan
  // shift moves the tile's flops through the chains but not this line, so after any cycle with
  // scan_en high the checks wait for the next reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      reset_seen <= 1'b0;
    end else if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      alignment_check: assert (res_valid == {LANES{valid_line[DELAY-1]}});
      last_copy_check: assert (last_copy == {LANES{last_copy[0]}});
    end

    if (rst_n && reset_seen && block_start) begin
      info_check: assert (!info_pending || block_push);
    end
  end

endmodule
