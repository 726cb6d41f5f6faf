// Ring read under lane credits, pixel positions and eye changes.
module rpu_issue
  import rpu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic                                 ring_ready,
  output logic                                 ring_read,
  output logic                                 read_enable,
  output logic [5:0]                           read_address,
  input  logic [LANES*RESULT_BITS-1:0]         read_data,
  input  logic                                 header_valid,
  input  logic [42:0]                          header,
  output logic                                 header_pop,

  input  logic [LANES-1:0]                     head_pop,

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

  output logic                                 block_start,
  output logic [44:0]                          block_info,

  output logic                                 eye_start,
  output logic                                 eye_start_eye,
  output logic                                 current_eye,
  output logic                                 column_busy
);

  localparam int W = SOURCE_TILE_WIDTH;
  localparam int COLUMN_BITS = $clog2(W);
  localparam int ROW_BITS = 7 - COLUMN_BITS;
  localparam int CREDIT_BITS = $clog2(FIFO_DEPTH + 1);
  localparam int SETTLE_CYCLES = 4;
  localparam int READ_LATENCY = 3;

  // Header fields
  localparam int HEADER_REGION_X = 24;
  localparam int HEADER_REGION_Y = 31;
  localparam int HEADER_EYE = 38;
  localparam int HEADER_WIDE = 39;
  localparam int HEADER_TALL = 40;
  localparam int HEADER_EYE_FIRST = 41;

  // Sub-block geometry of lane k for each block shape
  function automatic int sub_columns(bit wide);
    return (wide ? REGION_SIZE : REGION_SIZE / 2) / W;
  endfunction

  function automatic int sub_height(bit wide, bit tall);
    return (tall ? REGION_SIZE : REGION_SIZE / 2) / (LANES / sub_columns(wide));
  endfunction

  function automatic logic [4:0] offset_x(int lane, bit wide);
    return 5'((lane % sub_columns(wide)) * W);
  endfunction

  function automatic logic [4:0] offset_y(int lane, bit wide, bit tall);
    return 5'((lane / sub_columns(wide)) * sub_height(wide, tall));
  endfunction

  typedef enum logic [1:0] {
    RUN,
    DRAIN,
    SETTLE
  } eye_state_t;

  typedef struct packed {
    logic [COORD_BITS-1:0]  origin_x;
    logic [COORD_BITS-1:0]  origin_y;
    logic [COLUMN_BITS-1:0] column;
    logic [ROW_BITS-1:0]    row;
    logic                   wide;
    logic                   tall;
    logic [REGION_BITS-1:0] region_x;
    logic [REGION_BITS-1:0] region_y;
    logic                   row_first;
    logic                   row_last;
    logic                   sub_first;
    logic                   sub_last;
  } beat_t;

  logic [6:0]                        beat_index;
  logic [6:0]                        last_index;
  logic                              first_beat;
  logic                              last_beat;
  logic [LANES-1:0][CREDIT_BITS-1:0] credit;
  logic [LANES-1:0]                  credit_ready;
  logic [LANES-1:0]                  credit_home;
  logic                              column_empty;
  eye_state_t                        eye_state;
  logic [1:0]                        settle_count;
  logic                              eye_ready;
  logic                              eye_change;
  logic                              fire;
  beat_t                             beat;
  beat_t                             stage [READ_LATENCY];
  logic [READ_LATENCY-1:0]           stage_valid;
  beat_t                             read_beat;
  logic                              read_valid;

  // CREDITS
  for (genvar k = 0; k < LANES; k++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[k] <= CREDIT_BITS'(FIFO_DEPTH);
      end else begin
        credit[k] <= credit[k] - CREDIT_BITS'(fire) + CREDIT_BITS'(head_pop[k]);
      end
    end

    assign credit_ready[k] = credit[k] != '0;
    assign credit_home[k] = credit[k] == CREDIT_BITS'(FIFO_DEPTH);
  end

  assign column_empty = &credit_home;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_busy <= 1'b0;
    end else begin
      column_busy <= !column_empty;
    end
  end

  // BLOCK POSITION
  always_comb begin
    case ({header[HEADER_WIDE], header[HEADER_TALL]})
      2'b11: last_index = 7'd127;
      2'b10,
      2'b01: last_index = 7'd63;
      default: last_index = 7'd31;
    endcase
  end

  assign first_beat = beat_index == '0;
  assign last_beat = beat_index == last_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= '0;
    end else if (fire) begin
      beat_index <= last_beat ? '0 : beat_index + 1'b1;
    end
  end

  // EYE CHANGE
  // A block of another eye is held back like a first block, so beats of two
  // eyes never share the column.
  assign eye_change = header_valid && first_beat && !eye_ready
                   && (header[HEADER_EYE_FIRST] || header[HEADER_EYE] != current_eye);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eye_state <= RUN;
      settle_count <= '0;
      eye_ready <= 1'b0;
      eye_start <= 1'b0;
      eye_start_eye <= 1'b0;
      current_eye <= 1'b0;
    end else begin
      eye_start <= 1'b0;

      case (eye_state)
        RUN: begin
          if (eye_change) begin
            eye_state <= DRAIN;
          end
        end

        DRAIN: begin
          if (column_empty) begin
            eye_start <= 1'b1;
            eye_start_eye <= header[HEADER_EYE];
            current_eye <= header[HEADER_EYE];
            settle_count <= 2'(SETTLE_CYCLES - 1);
            eye_state <= SETTLE;
          end
        end

        default: begin
          settle_count <= settle_count - 1'b1;
          if (settle_count == '0) begin
            eye_ready <= 1'b1;
            eye_state <= RUN;
          end
        end
      endcase

      if (fire) begin
        eye_ready <= 1'b0;
      end
    end
  end

  // ISSUE
  assign fire = eye_state == RUN && header_valid && ring_ready && &credit_ready && !eye_change;

  assign ring_read = fire;
  assign read_enable = fire;
  assign header_pop = fire && last_beat;
  assign block_start = fire && first_beat;
  assign block_info = {2'b00, header[23:0], header[42:24]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_address <= '0;
    end else if (fire) begin
      read_address <= read_address + 1'b1;
    end
  end

  // BEAT FIELDS
  assign beat.origin_x = header[11:0];
  assign beat.origin_y = header[23:12];
  assign beat.column = beat_index[COLUMN_BITS-1:0];
  assign beat.row = beat_index[6:COLUMN_BITS];
  assign beat.wide = header[HEADER_WIDE];
  assign beat.tall = header[HEADER_TALL];
  assign beat.region_x = header[HEADER_REGION_X +: REGION_BITS];
  assign beat.region_y = header[HEADER_REGION_Y +: REGION_BITS];
  assign beat.row_first = beat.column == '0;
  assign beat.row_last = beat.column == '1;
  assign beat.sub_first = first_beat;
  assign beat.sub_last = last_beat;

  // SRAM READ STAGES
  // The beat fields follow the read through the wrapper's address register,
  // the macro and the read data register, and meet the lane words there.
  always_ff @(posedge clk) begin
    stage[0] <= beat;
    for (int i = 1; i < READ_LATENCY; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[READ_LATENCY-2:0], fire};
    end
  end

  assign read_beat = stage[READ_LATENCY-1];
  assign read_valid = stage_valid[READ_LATENCY-1];

  // TILE INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      pix_row_first <= 1'b0;
      pix_row_last <= 1'b0;
      pix_sub_first <= 1'b0;
      pix_sub_last <= 1'b0;
    end else begin
      pix_valid <= read_valid;
      pix_row_first <= read_valid && read_beat.row_first;
      pix_row_last <= read_valid && read_beat.row_last;
      pix_sub_first <= read_valid && read_beat.sub_first;
      pix_sub_last <= read_valid && read_beat.sub_last;
    end
  end

  always_ff @(posedge clk) begin
    pix_region_x <= read_beat.region_x;
    pix_region_y <= read_beat.region_y;
  end

  // The lane offsets are multiples of the sub-block size, so the beat's
  // column and row are ORed into their low bits.
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    localparam logic [4:0] OFFSET_X_WIDE = offset_x(k, 1'b1);
    localparam logic [4:0] OFFSET_X_NARROW = offset_x(k, 1'b0);
    localparam logic [4:0] OFFSET_Y_WIDE_TALL = offset_y(k, 1'b1, 1'b1);
    localparam logic [4:0] OFFSET_Y_WIDE = offset_y(k, 1'b1, 1'b0);
    localparam logic [4:0] OFFSET_Y_TALL = offset_y(k, 1'b0, 1'b1);
    localparam logic [4:0] OFFSET_Y_SMALL = offset_y(k, 1'b0, 1'b0);

    logic [4:0] lane_x;
    logic [4:0] lane_y;
    logic [4:0] offset_y_shape;

    always_comb begin
      case ({read_beat.wide, read_beat.tall})
        2'b11: offset_y_shape = OFFSET_Y_WIDE_TALL;
        2'b10: offset_y_shape = OFFSET_Y_WIDE;
        2'b01: offset_y_shape = OFFSET_Y_TALL;
        default: offset_y_shape = OFFSET_Y_SMALL;
      endcase
    end

    assign lane_x = (read_beat.wide ? OFFSET_X_WIDE : OFFSET_X_NARROW) | 5'(read_beat.column);
    assign lane_y = offset_y_shape | 5'(read_beat.row);

    // The registers keep the complement, because the kit's flops have only an
    // inverted output. A plain copy would need an inverter on every tile pin.
    logic [COLOR_BITS-1:0] color_n;
    logic [DEPTH_BITS-1:0] depth_n;
    logic [CONF_BITS-1:0]  conf_n;
    logic [COORD_BITS-1:0] x_n;
    logic [COORD_BITS-1:0] y_n;

    always_ff @(posedge clk) begin
      color_n <= ~read_data[RESULT_BITS*k +: COLOR_BITS];
      depth_n <= ~read_data[RESULT_BITS*k + COLOR_BITS +: DEPTH_BITS];
      conf_n <= ~read_data[RESULT_BITS*k + COLOR_BITS + DEPTH_BITS +: CONF_BITS];
      x_n <= ~(read_beat.origin_x + COORD_BITS'(lane_x));
      y_n <= ~(read_beat.origin_y + COORD_BITS'(lane_y));
    end

    assign pix_color[k] = ~color_n;
    assign pix_depth[k] = ~depth_n;
    assign pix_conf[k] = ~conf_n;
    assign pix_x[k] = ~x_n;
    assign pix_y[k] = ~y_n;
  end

  // CHECKS
  // The checks wait for the first reset, since the synchronized reset itself starts unknown.
  // Credits return on tile results, which a scan shift changes without this logic, so after any
  // cycle with scan_en high the checks wait for the next reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      reset_seen <= 1'b0;
    end else if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_credit_check
    always_ff @(posedge clk) begin
      if (rst_n && reset_seen && head_pop[k]) begin
        credit_check: assert (!credit_home[k] || fire);
      end
    end
  end

endmodule
