// Re-raster scheduler: hole and drop counts per output tile and the re-raster queue.
module rpu_sched
  import rpu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [8:0]         hole_threshold,
  input  logic               boundary,
  input  logic [17:0]        region,         // {eye_last, tall, wide, eye, ry, rx}, valid after boundary
  input  logic [LANES-1:0]   drop_valid,
  input  logic [LANES-1:0]   flag_valid,
  input  logic [LANES*3-1:0] cell_x,
  input  logic [LANES*3-1:0] cell_y,
  input  logic [LANES-1:0]   holes_valid,
  input  logic [LANES*8-1:0] holes_lower,
  input  logic [LANES*8-1:0] holes_upper,
  input  logic [LANES-1:0]   drained,
  input  logic               out_empty,
  output logic               ready,
  output logic               rr_valid,
  input  logic               rr_ready,
  output logic [31:0]        rr_data
);

  localparam int WIDTH_LOG = $clog2(SOURCE_TILE_WIDTH);
  localparam int GRID = REGION_SIZE / SOURCE_TILE_WIDTH + 2;
  localparam int CELLS = GRID * GRID;
  localparam int EYE_TILES = (EYE_SIZE + SOURCE_TILE_WIDTH - 1) / SOURCE_TILE_WIDTH;
  localparam int BANKS = LANES;
  localparam int QUEUE_DEPTH = 4;

  // EVENT REGISTERS
  logic               boundary_seen;
  logic [LANES-1:0]   drop_seen;
  logic [LANES-1:0]   flag_seen;
  logic [LANES*3-1:0] x_seen;
  logic [LANES*3-1:0] y_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      boundary_seen <= 1'b0;
      drop_seen <= '0;
      flag_seen <= '0;
    end else begin
      boundary_seen <= boundary;
      drop_seen <= drop_valid;
      flag_seen <= flag_valid;
    end
  end

  always_ff @(posedge clk) begin
    x_seen <= cell_x;
    y_seen <= cell_y;
  end

  // CELL HITS
  // Each cell's drops of one cycle are counted into a flop before they are
  // added, so the compare, the count and the add take separate cycles.
  logic [3:0]       cell_hits [CELLS];
  logic [CELLS-1:0] cell_marked;
  logic             boundary_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      boundary_hit <= 1'b0;
    end else begin
      boundary_hit <= boundary_seen;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CELLS; c++) begin
      logic [3:0] hits;
      logic       marked;
      hits = '0;
      marked = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (x_seen[3*l +: 3] == 3'(c % GRID) && y_seen[3*l +: 3] == 3'(c / GRID)) begin
          hits = hits + {3'b0, drop_seen[l]};
          marked = marked | flag_seen[l];
        end
      end
      if (!rst_n) begin
        cell_hits[c] <= '0;
        cell_marked[c] <= 1'b0;
      end else begin
        cell_hits[c] <= hits;
        cell_marked[c] <= marked;
      end
    end
  end

  // LIVE COUNTS AND SNAPSHOT
  // Counts of the region that just ended are moved to the snapshot on the
  // registered boundary, together with the events of its last cycle.
  // A drop lands outside the region, so the cells inside the smallest region
  // shape never count one and keep no drop counter. The chains have no room
  // for flops that nothing reads.
  function automatic logic [CELLS-1:0] drop_cells();
    for (int c = 0; c < CELLS; c++) begin
      drop_cells[c] = !((c % GRID) >= 1 && (c % GRID) <= 16 / SOURCE_TILE_WIDTH
                        && (c / GRID) >= 1 && (c / GRID) <= 16 / SOURCE_TILE_WIDTH);
    end
  endfunction

  localparam logic [CELLS-1:0] DROP_CELLS = drop_cells();

  logic [8:0]       live_drops [CELLS];
  logic [CELLS-1:0] live_over;          // count passed 511
  logic [CELLS-1:0] live_flags;
  logic [8:0]       snap_drops [CELLS];
  logic [CELLS-1:0] snap_over;
  logic [CELLS-1:0] snap_flags;
  logic [17:0]      snap_region;
  logic [8:0]       snap_threshold;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CELLS; c++) begin
      logic [9:0] total;
      logic [8:0] saturated;
      total = {1'b0, live_drops[c]} + {6'b0, cell_hits[c]};
      saturated = total[9] ? 9'd511 : total[8:0];
      if (!rst_n) begin
        live_flags[c] <= 1'b0;
      end else if (boundary_hit) begin
        live_flags[c] <= 1'b0;
        snap_flags[c] <= live_flags[c] | cell_marked[c];
      end else begin
        live_flags[c] <= live_flags[c] | cell_marked[c];
      end
      if (DROP_CELLS[c]) begin
        if (!rst_n) begin
          live_drops[c] <= '0;
          live_over[c] <= 1'b0;
        end else if (boundary_hit) begin
          live_drops[c] <= '0;
          live_over[c] <= 1'b0;
          snap_drops[c] <= saturated;
          snap_over[c] <= live_over[c] | total[9];
        end else begin
          live_drops[c] <= saturated;
          live_over[c] <= live_over[c] | total[9];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (boundary_hit) begin
      snap_region <= region;
      snap_threshold <= hole_threshold;
    end
  end

  // BANK HOLE REPORTS
  logic [7:0]       bank_lower [BANKS];
  logic [7:0]       bank_upper [BANKS];
  logic [BANKS-1:0] reported;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (holes_valid[b]) begin
        bank_lower[b] <= holes_lower[8*b +: 8];
        bank_upper[b] <= holes_upper[8*b +: 8];
      end
    end
  end

  // CONTROL
  typedef enum logic [2:0] {
    IDLE,
    COLLECT,
    SCAN,
    FINISH,
    EYE_END
  } state_t;

  state_t     state;
  logic       scan_stall;
  logic [2:0] scan_x;
  logic [2:0] scan_y;
  logic [2:0] last_x;
  logic [2:0] last_y;
  logic       s1_valid;
  logic       s2_valid;
  logic       s3_valid;
  logic       queue_full;
  logic       eye_push;

  assign last_x = 3'((16 << snap_region[15]) >> WIDTH_LOG) + 3'd1;
  assign last_y = 3'((16 << snap_region[16]) >> WIDTH_LOG) + 3'd1;

  // The drain flags come from across the column and from the output, so they
  // are registered before the end-of-eye test. Once every bank is drained at
  // the end of an eye, no record can follow, so the older flags are safe.
  logic banks_drained;
  logic output_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      banks_drained <= 1'b0;
      output_empty <= 1'b0;
    end else begin
      banks_drained <= &drained;
      output_empty <= out_empty;
    end
  end

  assign eye_push = (state == EYE_END) & banks_drained & output_empty & ~queue_full;

  // The crossbar reads ready from its own flop, which follows the state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ready <= 1'b1;
      reported <= '0;
      scan_x <= '0;
      scan_y <= '0;
    end else begin
      reported <= reported | holes_valid;
      case (state)
        IDLE: begin
          ready <= ~boundary;
          if (boundary) begin
            state <= COLLECT;
          end
        end
        COLLECT: begin
          if (&reported && !boundary_seen && !boundary_hit) begin
            state <= SCAN;
            reported <= '0;
            scan_x <= '0;
            scan_y <= '0;
          end
        end
        SCAN: begin
          if (!scan_stall) begin
            if (scan_x == last_x) begin
              scan_x <= '0;
              scan_y <= scan_y + 3'd1;
              if (scan_y == last_y) begin
                state <= FINISH;
              end
            end else begin
              scan_x <= scan_x + 3'd1;
            end
          end
        end
        FINISH: begin
          if (!s1_valid && !s2_valid && !s3_valid) begin
            state <= snap_region[17] ? EYE_END : IDLE;
            ready <= ~snap_region[17];
          end
        end
        EYE_END: begin
          if (eye_push) begin
            state <= IDLE;
            ready <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
          ready <= 1'b1;
        end
      endcase
    end
  end

  // SCAN STAGE 1: PARTIAL HOLE SUMS
  // Bank b covers tile column b mod columns, and each half of its entries
  // (lower and upper tile row for W = 8) is added into the cell it falls in.
  logic [2:0]  columns_log;
  logic [2:0]  height_log;
  logic [2:0]  s1_x;
  logic [2:0]  s1_y;
  logic [$clog2(CELLS)-1:0] s1_cell;   // y * GRID + x, so stage 2 selects without an add
  logic [9:0]  s1_partial [4];

  assign columns_log = 3'(4 - WIDTH_LOG) + {2'b0, snap_region[15]};
  assign height_log = 3'(5 - WIDTH_LOG) + {2'b0, snap_region[15]} + {2'b0, snap_region[16]};
  assign scan_stall = s3_valid & queue_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (!scan_stall) begin
      s1_valid <= state == SCAN;
    end
  end

  always_ff @(posedge clk) begin
    if (!scan_stall) begin
      s1_x <= scan_x;
      s1_y <= scan_y;
      s1_cell <= $bits(s1_cell)'(int'(scan_y) * GRID + int'(scan_x));
      for (int p = 0; p < 4; p++) begin
        logic [9:0] sum;
        sum = '0;
        for (int i = 0; i < 4; i++) begin
          logic [2:0] b;
          logic [7:0] column;
          logic [7:0] row;
          logic [7:0] lower_cell_y;
          logic [7:0] upper_cell_y;
          b = 3'(2 * p + i / 2);
          column = {5'b0, b} & ((8'd1 << columns_log) - 8'd1);
          row = ({5'b0, b} >> columns_log) << height_log;
          lower_cell_y = (row >> WIDTH_LOG) + 8'd1;
          upper_cell_y = ((row + 8'(SOURCE_TILE_WIDTH)) >> WIDTH_LOG) + 8'd1;
          if (column + 8'd1 == {5'b0, scan_x}) begin
            if (i % 2 == 0 && lower_cell_y == {5'b0, scan_y}) begin
              sum = sum + {2'b0, bank_lower[b]};
            end
            if (i % 2 == 1 && upper_cell_y == {5'b0, scan_y}) begin
              sum = sum + {2'b0, bank_upper[b]};
            end
          end
        end
        s1_partial[p] <= sum;
      end
    end
  end

  // SCAN STAGE 2: CELL TOTALS
  logic              s2_own;
  logic              s2_in_eye;
  logic              s2_flag;
  logic [9:0]        s2_holes;
  logic [8:0]        s2_drops;
  logic              s2_over;
  logic [8:0]        s2_tile_x;
  logic [8:0]        s2_tile_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (!scan_stall) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!scan_stall) begin
      logic signed [10:0] tile_x;
      logic signed [10:0] tile_y;
      tile_x = $signed({4'b0, snap_region[6:0]} << (5 - WIDTH_LOG)) + $signed({8'b0, s1_x}) - 11'sd1;
      tile_y = $signed({4'b0, snap_region[13:7]} << (5 - WIDTH_LOG)) + $signed({8'b0, s1_y}) - 11'sd1;
      s2_own <= (s1_x != 3'd0) && (s1_x != last_x) && (s1_y != 3'd0) && (s1_y != last_y);
      s2_in_eye <= (tile_x >= 0) && (tile_x < 11'(EYE_TILES)) && (tile_y >= 0) && (tile_y < 11'(EYE_TILES));
      s2_holes <= (s1_partial[0] + s1_partial[1]) + (s1_partial[2] + s1_partial[3]);
      s2_drops <= DROP_CELLS[s1_cell] ? snap_drops[s1_cell] : '0;
      s2_over <= DROP_CELLS[s1_cell] & snap_over[s1_cell];
      s2_flag <= snap_flags[s1_cell];
      s2_tile_x <= 9'(tile_x);
      s2_tile_y <= 9'(tile_y);
    end
  end

  // SCAN STAGE 3: QUEUE ENTRY
  logic [31:0] s3_entry;

  always_comb begin
    logic [8:0] count;
    logic       over;
    logic       hole_reason;
    logic       drop_reason;
    logic       flag_reason;
    // The field saturates at 511, so a count beyond it passes every threshold by its own flag.
    count = s2_own ? (s2_holes[9] ? 9'd511 : s2_holes[8:0]) : s2_drops;
    over = s2_own ? s2_holes[9] : s2_over;
    hole_reason = s2_own & (over | (count > snap_threshold));
    drop_reason = ~s2_own & (over | (count > snap_threshold));
    flag_reason = s2_own & s2_flag;
    s3_entry = '0;
    s3_entry[7:0] = s2_tile_x[7:0];
    s3_entry[15:8] = s2_tile_y[7:0];
    s3_entry[16] = snap_region[14];
    s3_entry[17] = hole_reason;
    s3_entry[18] = drop_reason;
    s3_entry[19] = flag_reason;
    s3_entry[28:20] = count;
    s3_entry[29] = s2_tile_x[8];
    s3_entry[30] = s2_tile_y[8];
  end

  logic [31:0] s3_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else if (!scan_stall) begin
      s3_valid <= s2_valid & s2_in_eye & (s3_entry[17] | s3_entry[18] | s3_entry[19]);
    end
  end

  always_ff @(posedge clk) begin
    if (!scan_stall) begin
      s3_data <= s3_entry;
    end
  end

  // RE-RASTER QUEUE
  // A shift queue keeps the head in a flop that drives rr_data directly.
  logic [31:0]                  queue [QUEUE_DEPTH];
  logic [$clog2(QUEUE_DEPTH):0] queue_count;
  logic                         push;
  logic                         pop;
  logic [31:0]                  push_data;

  assign queue_full = queue_count == ($clog2(QUEUE_DEPTH)+1)'(QUEUE_DEPTH);
  assign push = (s3_valid & ~queue_full) | eye_push;
  assign push_data = eye_push ? {15'b0, snap_region[14], 16'b0} | 32'h8000_0000 : s3_data;
  assign pop = rr_valid & rr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + ($clog2(QUEUE_DEPTH)+1)'(push) - ($clog2(QUEUE_DEPTH)+1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      logic [$clog2(QUEUE_DEPTH):0] slot;
      slot = pop ? queue_count - 1'b1 : queue_count;
      if (pop && i < QUEUE_DEPTH - 1) begin
        queue[i] <= queue[i+1];
      end
      if (push && slot == ($clog2(QUEUE_DEPTH)+1)'(i)) begin
        queue[i] <= push_data;
      end
    end
  end

  assign rr_valid = (queue_count != 0) & rst_n;
  assign rr_data = queue[0];

endmodule
