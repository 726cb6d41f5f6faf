// Formal harness comparing the gated pose registers with the ungated registers they replace.
module pose_check
  import rpu_pkg::*;
(
  input  logic                         clk,
  input  logic                         core_reset_n,
  input  logic                         axi_rst_n,
  input  logic                         ring_ready,
  input  logic                         header_valid,
  input  logic [42:0]                  header,
  input  logic [LANES-1:0]             head_pop,
  input  logic                         s_axi_awvalid,
  input  logic [7:0]                   s_axi_awaddr,
  input  logic                         s_axi_wvalid,
  input  logic [31:0]                  s_axi_wdata,
  input  logic [3:0]                   s_axi_wstrb,
  input  logic                         s_axi_bready,
  input  logic                         s_axi_arvalid,
  input  logic [7:0]                   s_axi_araddr,
  input  logic                         s_axi_rready
);

  localparam int FLIGHT = TILE_LATENCY + 1;
  localparam int COUNT_BITS = $clog2(FIFO_DEPTH + 1);

  // RESET COPY
  // The register file and the issue clear from copies of the synchronized reset that load on the
  // same edge, so one copy stands for both.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= core_reset_n;
  end

  // ISSUE
  logic                                 ring_read;
  logic                                 read_enable;
  logic [5:0]                           read_address;
  logic                                 header_pop;
  logic                                 pix_valid;
  logic [LANES-1:0][COLOR_BITS-1:0]     pix_color;
  logic [LANES-1:0][DEPTH_BITS-1:0]     pix_depth;
  logic [LANES-1:0][CONF_BITS-1:0]      pix_conf;
  logic [LANES-1:0][COORD_BITS-1:0]     pix_x;
  logic [LANES-1:0][COORD_BITS-1:0]     pix_y;
  logic                                 pix_row_first;
  logic                                 pix_row_last;
  logic                                 pix_sub_first;
  logic                                 pix_sub_last;
  logic [REGION_BITS-1:0]               pix_region_x;
  logic [REGION_BITS-1:0]               pix_region_y;
  logic                                 block_start;
  logic [44:0]                          block_info;
  logic                                 eye_start;
  logic                                 eye_start_eye;
  logic                                 current_eye;
  logic                                 column_busy;

  rpu_issue u_issue (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (1'b0),
    .ring_ready    (ring_ready),
    .ring_read     (ring_read),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     ('0),
    .header_valid  (header_valid),
    .header        (header),
    .header_pop    (header_pop),
    .head_pop      (head_pop),
    .pix_valid     (pix_valid),
    .pix_color     (pix_color),
    .pix_depth     (pix_depth),
    .pix_conf      (pix_conf),
    .pix_x         (pix_x),
    .pix_y         (pix_y),
    .pix_row_first (pix_row_first),
    .pix_row_last  (pix_row_last),
    .pix_sub_first (pix_sub_first),
    .pix_sub_last  (pix_sub_last),
    .pix_region_x  (pix_region_x),
    .pix_region_y  (pix_region_y),
    .block_start   (block_start),
    .block_info    (block_info),
    .eye_start     (eye_start),
    .eye_start_eye (eye_start_eye),
    .current_eye   (current_eye),
    .column_busy   (column_busy)
  );

  // TILES AND LANE FIFOS
  // A pixel on the tiles' west port at cycle c is in the tile's input register from c + 1, and
  // its result can be popped from its lane FIFO from c + 22 on. The tile reads its pose register
  // for the pixel until the result leaves, which covers cfg_pose from c to c + 19.
  logic [FLIGHT-1:0]                   flight;
  logic [LANES-1:0][COUNT_BITS-1:0]    fifo_count;
  logic                                tile_reads;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flight <= '0;
      fifo_count <= '0;
    end else begin
      flight <= {flight[FLIGHT-2:0], pix_valid};
      for (int k = 0; k < LANES; k++) begin
        fifo_count[k] <= fifo_count[k] + COUNT_BITS'(flight[FLIGHT-1]) - COUNT_BITS'(head_pop[k]);
      end
    end
  end

  assign tile_reads = pix_valid || |flight[TILE_LATENCY-2:0];

  // REGISTER FILE AND POSE STAGES
  logic                          s_axi_awready;
  logic                          s_axi_wready;
  logic                          s_axi_bvalid;
  logic [1:0]                    s_axi_bresp;
  logic                          s_axi_arready;
  logic                          s_axi_rvalid;
  logic [31:0]                   s_axi_rdata;
  logic [1:0]                    s_axi_rresp;
  logic [POSE_BITS-1:0]          pose_active;
  logic                          pose_load;
  logic [8:0]                    hole_threshold;
  logic [LANES-1:0][POSE_BITS-1:0] tile_pose;

  rpu_regs u_regs (
    .axi_clk        (clk),
    .axi_rst_n      (axi_rst_n),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (1'b0),
    .eye_start      (eye_start),
    .eye_start_eye  (eye_start_eye),
    .current_eye    (current_eye),
    .column_busy    (column_busy),
    .pose_active    (pose_active),
    .pose_load      (pose_load),
    .hole_threshold (hole_threshold)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    rpu_pose_stage u_pose_stage (
      .clk      (clk),
      .scan_en  (1'b0),
      .load_in  (pose_load),
      .pose_in  (pose_active),
      .pose_out (tile_pose[k])
    );
  end

  // UNGATED REFERENCE
  // The registers as they stood before the clock gates, loading in every cycle.
  logic [POSE_BITS-1:0] reference_active_n;
  logic [POSE_BITS-1:0] reference_stage_n;

  always_ff @(posedge clk) begin
    reference_active_n <= ~(current_eye ? u_regs.active[POSE_BITS +: POSE_BITS] : u_regs.active[0 +: POSE_BITS]);
    reference_stage_n <= reference_active_n;
  end

  // SETTLING
  // From an unknown start both versions hold unknown values until the first core reset has
  // loaded them, which takes three edges after the register file's copy first falls.
  logic       reset_seen = 1'b0;
  logic [2:0] settled = '0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || !reset_n;
    settled <= {settled[1:0], reset_seen};
  end

  // ENVIRONMENT
  // A lane pops only a result that has arrived, and the unit runs in functional mode.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      if (head_pop[k]) begin
        assume (fifo_count[k] != '0);
      end
    end
  end

  // CREDIT BALANCE
  // Every credit is either home, in the issue's read stages, at the tile port, in a tile or in a
  // lane FIFO.
  logic [COUNT_BITS+1:0] in_flight;

  always_comb begin
    in_flight = '0;
    for (int i = 0; i < 3; i++) begin
      in_flight = in_flight + (COUNT_BITS+2)'(u_issue.stage_valid[i]);
    end
    in_flight = in_flight + (COUNT_BITS+2)'(pix_valid);
    for (int i = 0; i < FLIGHT; i++) begin
      in_flight = in_flight + (COUNT_BITS+2)'(flight[i]);
    end
  end

  // PROPERTIES
  logic eye_start_before;
  logic eye_start_two_before;

  always_ff @(posedge clk) begin
    eye_start_before <= eye_start;
    eye_start_two_before <= eye_start_before;
  end

  always_comb begin
    // The issue's own checks wait for the same first reset.
    reset_agree: assert (reset_seen == u_issue.reset_seen);

    if (settled[2]) begin
      // Outside the cycle after an eye start the register file's pose equals the ungated one.
      // The ungated register held the new eye with the old set in that cycle.
      if (!eye_start_before) begin
        active_equal: assert (pose_active == ~reference_active_n);
      end
    end
  end

  // REACHED CASES
  // A tile reads a swapped set, and a tile reads after an eye change with a swap of the new eye.
  logic eye_changed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      eye_changed <= 1'b0;
    end else if (u_regs.swap_now[1]) begin
      eye_changed <= 1'b1;
    end
  end

  always_comb begin
    if (settled[2]) begin
      swap_read: cover (tile_reads && tile_pose[7] != '0);
      eye_change_read: cover (tile_reads && eye_changed && tile_pose[7] != '0);
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane_check
    always_comb begin
      if (reset_seen && reset_n) begin
        credit_balance: assert (32'(u_issue.credit[k]) + 32'(fifo_count[k]) + 32'(in_flight) == FIFO_DEPTH);
      end

      if (settled[2]) begin
        // Outside the second cycle after an eye start each stage equals the ungated one.
        if (!eye_start_two_before) begin
          stage_equal: assert (tile_pose[k] == ~reference_stage_n);
        end

        // Wherever a tile may read its pose for a pixel, the stage equals the ungated one.
        if (tile_reads) begin
          tile_equal: assert (tile_pose[k] == ~reference_stage_n);
        end
      end
    end
  end

endmodule
