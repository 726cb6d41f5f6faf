// Front datapath from the fill port to the lane result queues.
module rpu_front
  import rpu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic                                 fill_valid,
  output logic                                 fill_ready,
  input  logic [LANES*RESULT_BITS-1:0]         fill_data,

  output logic                                 pix_valid,
  output logic [LANES-1:0][COLOR_BITS-1:0]     pix_color,
  output logic [LANES-1:0][DEPTH_BITS-1:0]     pix_depth,
  output logic [LANES-1:0][CONF_BITS-1:0]      pix_conf,
  output logic [LANES-1:0][COORD_BITS-1:0]     pix_x,
  output logic [LANES-1:0][COORD_BITS-1:0]     pix_y,
  output logic                                 pix_row_first,
  output logic                                 pix_row_last,
  output logic                                 pix_sub_first,
  output logic                                 pix_sub_last,
  output logic [REGION_BITS-1:0]               pix_region_x,
  output logic [REGION_BITS-1:0]               pix_region_y,

  input  logic [LANES-1:0]                     res_valid,
  input  logic [LANES-1:0][RESULT_BITS-1:0]    res_data,

  output logic [LANES-1:0]                     head_valid,
  output logic [LANES-1:0][RESULT_BITS-1:0]    head_data,
  output logic [LANES-1:0]                     head_last,
  input  logic [LANES-1:0]                     head_pop,
  output logic                                 block_valid,
  output logic [44:0]                          block_info,
  input  logic                                 block_pop,

  output logic                                 eye_start,
  output logic                                 eye_start_eye,
  output logic                                 current_eye,
  output logic                                 column_busy
);

  logic                         write_enable;
  logic [5:0]                   write_address;
  logic [LANES*RESULT_BITS-1:0] write_data;
  logic                         read_enable;
  logic [5:0]                   read_address;
  logic [LANES*RESULT_BITS-1:0] read_data;
  logic                         ring_read;
  logic                         ring_ready;
  logic                         header_valid;
  logic [42:0]                  header;
  logic                         header_pop;
  logic                         block_start;
  logic [44:0]                  issue_block_info;
  logic [LANES-1:0]             result_last;
  logic                         block_push;
  logic [44:0]                  block_push_info;

  // RESET COPIES
  // Each group of the front clears from its own registered copy of the reset.
  // The copies all lag the input by one cycle, so the groups leave reset
  // together and fill_ready stays gated by the copy that clears the fill.
  logic fill_reset_n;
  logic issue_reset_n;
  logic side_delay_reset_n;
  logic block_fifo_reset_n;

  rpu_reset_stage u_fill_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_n    (fill_reset_n)
  );

  rpu_reset_stage u_issue_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_n    (issue_reset_n)
  );

  rpu_reset_stage u_side_delay_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_n    (side_delay_reset_n)
  );

  rpu_reset_stage u_block_fifo_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_n    (block_fifo_reset_n)
  );

  // FILL
  rpu_fill u_fill (
    .clk           (clk),
    .rst_n         (fill_reset_n),
    .scan_en       (scan_en),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_data     (fill_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .ring_read     (ring_read),
    .ring_ready    (ring_ready),
    .header_valid  (header_valid),
    .header        (header),
    .header_pop    (header_pop)
  );

  // HISTORY RING
  for (genvar k = 0; k < LANES; k++) begin : g_history
    rpu_sram_64x64 u_history (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[RESULT_BITS*k +: RESULT_BITS]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[RESULT_BITS*k +: RESULT_BITS])
    );
  end

  // ISSUE
  rpu_issue u_issue (
    .clk           (clk),
    .rst_n         (issue_reset_n),
    .scan_en       (scan_en),
    .ring_ready    (ring_ready),
    .ring_read     (ring_read),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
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
    .block_info    (issue_block_info),
    .eye_start     (eye_start),
    .eye_start_eye (eye_start_eye),
    .current_eye   (current_eye),
    .column_busy   (column_busy)
  );

  // SIDE DELAY
  rpu_side_delay u_side_delay (
    .clk             (clk),
    .rst_n           (side_delay_reset_n),
    .scan_en         (scan_en),
    .beat_valid      (pix_valid),
    .beat_first      (pix_sub_first),
    .beat_last       (pix_sub_last),
    .block_start     (block_start),
    .block_info      (issue_block_info),
    .res_valid       (res_valid),
    .result_last     (result_last),
    .block_push      (block_push),
    .block_push_info (block_push_info)
  );

  // LANE RESULT QUEUES
  for (genvar k = 0; k < LANES; k++) begin : g_result
    logic fifo_reset_n;

    rpu_reset_stage u_fifo_reset (
      .clk        (clk),
      .reset_n_in (rst_n),
      .reset_n    (fifo_reset_n)
    );

    rpu_result_fifo u_result_fifo (
      .clk         (clk),
      .rst_n       (fifo_reset_n),
      .scan_en     (scan_en),
      .write_valid (res_valid[k]),
      .write_data  (res_data[k]),
      .write_last  (result_last[k]),
      .head_valid  (head_valid[k]),
      .head_data   (head_data[k]),
      .head_last   (head_last[k]),
      .head_pop    (head_pop[k])
    );
  end

  // BLOCK INFO QUEUE
  rpu_block_fifo #(
    .WIDTH (45),
    .DEPTH (4)
  ) u_block_fifo (
    .clk        (clk),
    .rst_n      (block_fifo_reset_n),
    .scan_en    (scan_en),
    .push       (block_push),
    .push_data  (block_push_info),
    .head_valid (block_valid),
    .head_data  (block_info),
    .pop        (block_pop)
  );

endmodule
