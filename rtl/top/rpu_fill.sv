// History fill port, ring write side and block header queue.
module rpu_fill
  import rpu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          fill_valid,
  output logic                          fill_ready,
  input  logic [LANES*RESULT_BITS-1:0]  fill_data,

  output logic                          write_enable,
  output logic [5:0]                    write_address,
  output logic [LANES*RESULT_BITS-1:0]  write_data,

  input  logic                          ring_read,
  output logic                          ring_ready,

  output logic                          header_valid,
  output logic [42:0]                   header,
  input  logic                          header_pop
);

  localparam int RING_BEATS = 64;
  localparam int SIDEBAND_BITS = 10;
  localparam int SIDEBAND_LSB = 54;
  localparam int HEADER_BITS = 43;
  localparam int HEADER_WIDE = 39;
  localparam int HEADER_TALL = 40;

  logic                   accept;
  logic                   beat_valid;
  logic [HEADER_BITS-1:0] beat_header;
  logic [5:0]             write_pointer;
  logic [6:0]             ring_count;
  logic [6:0]             ring_next;
  logic [6:0]             beat_index;
  logic [6:0]             block_last_index;
  logic                   first_beat;
  logic [6:0]             shape_last_index;
  logic [6:0]             last_index;

  // PORT STAGE
  // fill_valid reaches flop inputs only, through the accept gate: beat_valid here and the write
  // enable register of every history SRAM wrapper. The wrappers' write data registers take fill_data
  // in every cycle and serve as the port register of the beat, and beat_header takes its sideband.
  assign accept = fill_valid && fill_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  // Header bit i sits in bit i mod 10 of lane i div 10's sideband.
  for (genvar i = 0; i < HEADER_BITS; i++) begin : g_header_bit
    always_ff @(posedge clk) begin
      beat_header[i] <= fill_data[RESULT_BITS*(i/SIDEBAND_BITS) + SIDEBAND_LSB + i%SIDEBAND_BITS];
    end
  end

  // RING WRITE
  // A beat taken at an edge is written at the next free word, which is the pointer advanced by the
  // beat taken at the edge before.
  assign write_enable = accept;
  assign write_data = fill_data;
  assign write_address = write_pointer + 6'(beat_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_address;
    end
  end

  // RING OCCUPANCY
  // ring_count holds the beats behind beat_valid that the issue has not read. The ready register
  // looks one beat ahead: it rises only if the ring holds a free word for a beat taken while it is
  // high, even when a beat is also taken at the edge where it loads and nothing is read.
  assign ring_next = ring_count + 7'(beat_valid) - 7'(ring_read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_count <= '0;
      ring_ready <= 1'b0;
      fill_ready <= 1'b0;
    end else begin
      ring_count <= ring_next;
      ring_ready <= ring_next != '0;
      fill_ready <= ring_next + 7'(fill_ready) < 7'(RING_BEATS);
    end
  end

  // BLOCK BOUNDARIES
  assign first_beat = beat_index == '0;

  always_comb begin
    case ({beat_header[HEADER_WIDE], beat_header[HEADER_TALL]})
      2'b11: shape_last_index = 7'd127;
      2'b10,
      2'b01: shape_last_index = 7'd63;
      default: shape_last_index = 7'd31;
    endcase
  end

  assign last_index = first_beat ? shape_last_index : block_last_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= '0;
    end else if (beat_valid) begin
      beat_index <= beat_index == last_index ? '0 : beat_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && first_beat) begin
      block_last_index <= last_index;
    end
  end

  // HEADER QUEUE
  rpu_block_fifo #(
    .WIDTH (HEADER_BITS),
    .DEPTH (4)
  ) u_header_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (beat_valid && first_beat),
    .push_data  (beat_header),
    .head_valid (header_valid),
    .head_data  (header),
    .pop        (header_pop)
  );

  // CHECKS
  // The checks wait for the first reset, since the synchronized reset itself starts unknown.
  // Ring reads follow the credits from the tile results, which a scan shift changes, so after any
  // cycle with scan_en high the checks wait for the next reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      reset_seen <= 1'b0;
    end else if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && ring_read) begin
      read_check: assert (ring_count != '0);
    end

    if (rst_n && reset_seen) begin
      space_check: assert (ring_count + 7'(beat_valid) <= 7'(RING_BEATS));
    end
  end

endmodule
