// Reprojection splat unit: eight lane tiles, history staging, crossbar, resolve banks and scheduler.
module rpu
  import rpu_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   axi_rst_n,
  input  logic                   test_clk,

  // TEST
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  output logic                   shift_clk_out,

  // HISTORY FILL
  input  logic                   fill_valid,
  output logic                   fill_ready,
  input  logic [511:0]           fill_data,

  // RESOLVED OUTPUT
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [511:0]           out_data,

  // RE-RASTER QUEUE
  output logic                   rr_valid,
  input  logic                   rr_ready,
  output logic [31:0]            rr_data,

  // REGISTER FILE
  output logic                   axi_clk_out,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [7:0]             s_axi_awaddr,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  output logic [1:0]             s_axi_bresp,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  input  logic [7:0]             s_axi_araddr,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp
);

  localparam int BANKS = LANES;

  // CLOCKS
  logic             core_clk;
  logic             axi_clk;
  logic [LANES-1:0] tile_clk;
  logic [3:0]       shift_clk;
  logic             core_reset_n;
  logic             axi_reset_n;

  rpu_clkgen u_clkgen (
    .clk           (clk),
    .test_clk      (test_clk),
    .test_mode     (test_mode),
    .core_reset_n  (core_reset_n),
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .tile_clk      (tile_clk),
    .shift_clk     (shift_clk),
    .axi_clk_out   (axi_clk_out),
    .shift_clk_out (shift_clk_out)
  );

  // RESETS
  // Every unit on the core clock clears from its own registered copy of the
  // synchronized reset, placed beside it by the placer, so no flop drives the
  // reset pins of the whole column. All copies lag by one cycle, so the units
  // still enter and leave reset in the same cycle. The clock divider alone
  // takes the synchronizer output.
  rpu_rst u_rst (
    .core_clk     (core_clk),
    .axi_clk      (axi_clk),
    .rst_n        (rst_n),
    .axi_rst_n    (axi_rst_n),
    .core_reset_n (core_reset_n),
    .axi_reset_n  (axi_reset_n)
  );

  // SCAN ENABLE PER PHASE
  logic [3:0] scan_enable;

  rpu_scan_enable u_scan_enable (
    .shift_clk   (shift_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_enable (scan_enable)
  );

  // The flow stitches the chains and rewires these outputs.
  assign scan_out = '0;

  // REGISTER FILE
  logic                 regs_reset_n;
  logic                 eye_start;
  logic                 eye_start_eye;
  logic                 current_eye;
  logic                 column_busy;
  logic [POSE_BITS-1:0] pose_active;
  logic                 pose_load;
  logic [8:0]           hole_threshold;

  rpu_reset_stage u_regs_reset (
    .clk        (core_clk),
    .reset_n_in (core_reset_n),
    .reset_n    (regs_reset_n)
  );

  rpu_regs u_regs (
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_reset_n),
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
    .clk            (core_clk),
    .rst_n          (regs_reset_n),
    .scan_en        (scan_enable[0]),
    .eye_start      (eye_start),
    .eye_start_eye  (eye_start_eye),
    .current_eye    (current_eye),
    .column_busy    (column_busy),
    .pose_active    (pose_active),
    .pose_load      (pose_load),
    .hole_threshold (hole_threshold)
  );

  // FILL, ISSUE AND LANE FIFOS
  logic                              pix_valid;
  logic [LANES-1:0][COLOR_BITS-1:0]  pix_color;
  logic [LANES-1:0][DEPTH_BITS-1:0]  pix_depth;
  logic [LANES-1:0][CONF_BITS-1:0]   pix_conf;
  logic [LANES-1:0][COORD_BITS-1:0]  pix_x;
  logic [LANES-1:0][COORD_BITS-1:0]  pix_y;
  logic                              pix_row_first;
  logic                              pix_row_last;
  logic                              pix_sub_first;
  logic                              pix_sub_last;
  logic [REGION_BITS-1:0]            pix_region_x;
  logic [REGION_BITS-1:0]            pix_region_y;
  logic [LANES-1:0]                  res_valid;
  logic [LANES-1:0][RESULT_BITS-1:0] res_data;
  logic [LANES-1:0]                  head_valid;
  logic [LANES-1:0][RESULT_BITS-1:0] head_data;
  logic [LANES-1:0]                  head_last;
  logic [LANES-1:0]                  head_pop;
  logic                              block_valid;
  logic [44:0]                       block_info;
  logic                              block_pop;
  logic                              front_fill_ready;

  rpu_front u_front (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_enable[0]),
    .fill_valid    (fill_valid),
    .fill_ready    (front_fill_ready),
    .fill_data     (fill_data),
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
    .res_valid     (res_valid),
    .res_data      (res_data),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_last     (head_last),
    .head_pop      (head_pop),
    .block_valid   (block_valid),
    .block_info    (block_info),
    .block_pop     (block_pop),
    .eye_start     (eye_start),
    .eye_start_eye (eye_start_eye),
    .current_eye   (current_eye),
    .column_busy   (column_busy)
  );

  // LANE TILES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [POSE_BITS-1:0] tile_pose;
    logic                 tile_reset_n;

    rpu_reset_stage u_tile_reset (
      .clk        (core_clk),
      .reset_n_in (core_reset_n),
      .reset_n    (tile_reset_n)
    );

    rpu_pose_stage u_pose_stage (
      .clk      (core_clk),
      .scan_en  (scan_enable[0]),
      .load_in  (pose_load),
      .pose_in  (pose_active),
      .pose_out (tile_pose)
    );

    rpu_tile u_tile (
      .clk           (tile_clk[lane]),
      .rst_n         (tile_reset_n),
      .test_mode     (test_mode),
      .scan_en       (scan_enable[lane / 2]),
      .scan_in       (scan_in),
      .scan_out      (),
      .cfg_pose      (tile_pose),
      .pix_valid     (pix_valid),
      .pix_color     (pix_color[lane]),
      .pix_depth     (pix_depth[lane]),
      .pix_conf      (pix_conf[lane]),
      .pix_x         (pix_x[lane]),
      .pix_y         (pix_y[lane]),
      .pix_row_first (pix_row_first),
      .pix_row_last  (pix_row_last),
      .pix_sub_first (pix_sub_first),
      .pix_sub_last  (pix_sub_last),
      .pix_region_x  (pix_region_x),
      .pix_region_y  (pix_region_y),
      .res_valid     (res_valid[lane]),
      .res_data      (res_data[lane])
    );
  end

  // CROSSBAR
  logic                        xbar_reset_n;
  logic                        stall;
  logic [BANKS-1:0]            roll_ready;
  logic                        hold;
  logic [BANKS-1:0]            roll_now;
  logic                        sched_ready;
  logic [BANKS-1:0]            splat_valid;
  logic [BANKS*ENTRY_BITS-1:0] splat_entry;
  logic [BANKS*50-1:0]         splat_word;
  logic                        roll_go;
  logic                        boundary;
  logic [17:0]                 region;
  logic [LANES-1:0]            drop_valid;
  logic [LANES-1:0]            flag_valid;
  logic [LANES*3-1:0]          cell_x;
  logic [LANES*3-1:0]          cell_y;

  rpu_reset_stage u_xbar_reset (
    .clk        (core_clk),
    .reset_n_in (core_reset_n),
    .reset_n    (xbar_reset_n)
  );

  rpu_xbar u_xbar (
    .clk             (core_clk),
    .rst_n           (xbar_reset_n),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_last       (head_last),
    .head_pop        (head_pop),
    .block_valid     (block_valid),
    .block_info      (block_info),
    .block_pop       (block_pop),
    .stall           (stall),
    .roll_ready      (roll_ready),
    .sched_ready     (sched_ready),
    .splat_valid     (splat_valid),
    .splat_entry     (splat_entry),
    .splat_word      (splat_word),
    .roll_go         (roll_go),
    .hold            (hold),
    .boundary        (boundary),
    .region          (region),
    .drop_valid      (drop_valid),
    .flag_valid      (flag_valid),
    .cell_x          (cell_x),
    .cell_y          (cell_y)
  );

  // RESOLVE BANKS
  logic [BANKS-1:0]     holes_valid;
  logic [BANKS*8-1:0]   holes_lower;
  logic [BANKS*8-1:0]   holes_upper;
  logic [BANKS-1:0]     drained;
  logic [BANKS-1:0]     record_valid;
  logic [BANKS*57-1:0]  record;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic bank_reset_n;

    rpu_reset_stage u_bank_reset (
      .clk        (core_clk),
      .reset_n_in (core_reset_n),
      .reset_n    (bank_reset_n)
    );

    rpu_resolve u_resolve (
      .clk             (core_clk),
      .rst_n           (bank_reset_n),
      .scan_en         (scan_enable[0]),
      .stall           (stall),
      .splat_valid     (splat_valid[bank]),
      .splat_entry     (splat_entry[ENTRY_BITS*bank +: ENTRY_BITS]),
      .splat_word      (splat_word[50*bank +: 50]),
      .roll_go         (roll_go),
      .roll_wide       (region[15]),
      .roll_tall       (region[16]),
      .hold            (hold),
      .roll_ready      (roll_ready[bank]),
      .roll_now        (roll_now[bank]),
      .holes_valid     (holes_valid[bank]),
      .holes_lower     (holes_lower[8*bank +: 8]),
      .holes_upper     (holes_upper[8*bank +: 8]),
      .drained         (drained[bank]),
      .record_valid    (record_valid[bank]),
      .record          (record[57*bank +: 57])
    );
  end

  // OUTPUT
  logic out_reset_n;
  logic out_empty;
  logic out_full;

  rpu_reset_stage u_out_reset (
    .clk        (core_clk),
    .reset_n_in (core_reset_n),
    .reset_n    (out_reset_n)
  );

  rpu_out u_out (
    .clk          (core_clk),
    .rst_n        (out_reset_n),
    .scan_en      (scan_enable[0]),
    .record_valid (record_valid),
    .record       (record),
    .roll_now     (roll_now[0]),
    .roll_region  (region[16:0]),
    .stall        (stall),
    .empty        (out_empty),
    .out_valid    (out_full),
    .out_ready    (out_ready),
    .out_data     (out_data)
  );

  // RE-RASTER SCHEDULER
  logic sched_reset_n;
  logic rr_full;

  rpu_reset_stage u_sched_reset (
    .clk        (core_clk),
    .reset_n_in (core_reset_n),
    .reset_n    (sched_reset_n)
  );

  rpu_sched u_sched (
    .clk            (core_clk),
    .rst_n          (sched_reset_n),
    .hole_threshold (hole_threshold),
    .boundary       (boundary),
    .region         (region),
    .drop_valid     (drop_valid),
    .flag_valid     (flag_valid),
    .cell_x         (cell_x),
    .cell_y         (cell_y),
    .holes_valid    (holes_valid),
    .holes_lower    (holes_lower),
    .holes_upper    (holes_upper),
    .drained        (drained),
    .out_empty      (out_empty),
    .ready          (sched_ready),
    .rr_valid       (rr_full),
    .rr_ready       (rr_ready),
    .rr_data        (rr_data)
  );

  // PORT HANDSHAKE GATES
  // Each unit gates its handshake output with its own reset copy, which enters
  // reset one edge after the synchronizer. The synchronizer output gates the
  // ports as well, so the outputs fall at the edge where the synchronized reset
  // asserts and rise only after the units have left reset.
  assign fill_ready = front_fill_ready & core_reset_n;
  assign out_valid = out_full & core_reset_n;
  assign rr_valid = rr_full & core_reset_n;

endmodule
