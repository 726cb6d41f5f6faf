// Unit bench of the back half of the top datapath: crossbar, eight resolve banks, output and scheduler.
`timescale 1ns/1ps
module back_tb;
  import rpu_pkg::*;

  localparam int W = SOURCE_TILE_WIDTH;
  localparam int WIDTH_LOG = $clog2(W);
  localparam int BANKS = LANES;
  localparam int EYE_TILES = (EYE_SIZE + W - 1) / W;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.4445 clk = ~clk;

  // DUT SIGNALS
  logic [LANES-1:0]            head_valid;
  logic [LANES*64-1:0]         head_data;
  logic [LANES-1:0]            head_last;
  logic [LANES-1:0]            head_pop;
  logic                        block_valid;
  logic [44:0]                 block_info;
  logic                        block_pop;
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
  logic [BANKS-1:0]            holes_valid;
  logic [BANKS*8-1:0]          holes_lower;
  logic [BANKS*8-1:0]          holes_upper;
  logic [BANKS-1:0]            drained;
  logic [BANKS-1:0]            record_valid;
  logic [BANKS*57-1:0]         record;
  logic                        out_empty;
  logic                        out_valid;
  logic                        out_ready;
  logic [511:0]                out_data;
  logic                        rr_valid;
  logic                        rr_ready;
  logic [31:0]                 rr_data;
  logic [8:0]                  hole_threshold;

  rpu_xbar u_xbar (
    .clk, .rst_n, .head_valid, .head_data, .head_last, .head_pop, .block_valid, .block_info,
    .block_pop, .stall, .roll_ready, .sched_ready, .splat_valid,
    .splat_entry, .splat_word, .roll_go, .hold, .boundary, .region, .drop_valid, .flag_valid, .cell_x,
    .cell_y
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    rpu_resolve u_bank (
      .clk, .rst_n, .stall,
      .scan_en         (1'b0),
      .splat_valid     (splat_valid[b]),
      .splat_entry     (splat_entry[ENTRY_BITS*b +: ENTRY_BITS]),
      .splat_word      (splat_word[50*b +: 50]),
      .roll_go,
      .roll_wide       (region[15]),
      .roll_tall       (region[16]),
      .hold,
      .roll_ready      (roll_ready[b]),
      .roll_now        (roll_now[b]),
      .holes_valid     (holes_valid[b]),
      .holes_lower     (holes_lower[8*b +: 8]),
      .holes_upper     (holes_upper[8*b +: 8]),
      .drained         (drained[b]),
      .record_valid    (record_valid[b]),
      .record          (record[57*b +: 57])
    );
  end

  rpu_out u_out (
    .clk, .rst_n, .scan_en (1'b0), .record_valid, .record, .roll_now (roll_now[0]),
    .roll_region (region[16:0]), .stall, .empty (out_empty), .out_valid, .out_ready, .out_data
  );

  rpu_sched u_sched (
    .clk, .rst_n, .hole_threshold, .boundary, .region, .drop_valid, .flag_valid, .cell_x, .cell_y,
    .holes_valid, .holes_lower, .holes_upper, .drained, .out_empty, .ready (sched_ready),
    .rr_valid, .rr_ready, .rr_data
  );

  // TEST SETTINGS
  string mode;
  int    regions;
  int    seed;
  int    corrupt;
  int    ready_percent;
  int    arrival_percent;
  int    edges;
  int    min_rate;
  int    errors = 0;

  // STIMULUS AND EXPECTED RESULTS
  typedef struct packed {
    logic [63:0] data;
    logic        last;
  } lane_entry_t;

  lane_entry_t lane_queue [LANES][$];
  logic [44:0] block_queue [$];
  int          lane_visible [LANES];

  logic [49:0] expect_word [int];
  bit          seen_word [int];
  int          region_index [int];
  int          region_eye [int];
  logic [31:0] expect_rr [$];

  function automatic logic [49:0] order_key(input logic [49:0] word);
    return {word[45:30], word[48:46], word[49], word[29:0]};
  endfunction

  function automatic int floor_div(input int value, input int divisor);
    return (value >= 0) ? value / divisor : -((-value + divisor - 1) / divisor);
  endfunction

  function automatic int clamp(input int value, input int low, input int high);
    return (value < low) ? low : (value > high) ? high : value;
  endfunction

  task automatic add_region(input int index, input int rx, input int ry, input int eye,
                            input bit eye_last, input int tx, input int ty);
    int          bw;
    int          bh;
    int          columns;
    int          rows;
    int          height;
    int          beats;
    int          across;
    int          down;
    int          grid;
    bit          written [BANKS][128];
    int          drops [8][8];
    bit          flags [8][8];
    logic [44:0] info;
    bw = (rx == 67) ? 16 : 32;
    bh = (ry == 67) ? 16 : 32;
    columns = bw / W;
    rows = LANES / columns;
    height = bh / rows;
    beats = bw * bh / LANES;
    across = bw / W;
    down = bh / W;
    grid = REGION_SIZE / W + 2;
    foreach (written[b, e]) written[b][e] = 1'b0;
    foreach (drops[x, y]) begin
      drops[x][y] = 0;
      flags[x][y] = 1'b0;
    end

    info = '0;
    info[6:0] = 7'(rx);
    info[13:7] = 7'(ry);
    info[14] = eye[0];
    info[15] = bw == 32;
    info[16] = bh == 32;
    info[17] = 1'b0;
    info[18] = eye_last;
    block_queue.push_back(info);
    region_index[{eye, rx, ry}] = index;
    region_eye[index] = eye;

    for (int j = 0; j < beats; j++) begin
      for (int l = 0; l < LANES; l++) begin
        int          dx;
        int          dy;
        int          weight;
        int          flag;
        logic [63:0] data;
        lane_entry_t item;
        if (mode == "translate") begin
          dx = (l % columns) * W + j % W + tx;
          dy = (l / columns) * height + j / W + ty;
          weight = 1 + $urandom_range(6);
          flag = ($urandom_range(99) < 2) ? 1 : 0;
        end else if (mode == "hits") begin
          dx = $urandom_range(1);
          dy = $urandom_range(1);
          weight = $urandom_range(7);
          flag = $urandom_range(1);
        end else begin
          dx = $urandom_range(31 + 2 * W) - W;
          dy = $urandom_range(31 + 2 * W) - W;
          weight = ($urandom_range(99) < 10) ? 0 : $urandom_range(7);
          flag = ($urandom_range(99) < 5) ? 1 : 0;
        end
        dx = clamp(dx, -W, 31 + W);
        dy = clamp(dy, -W, 31 + W);
        data = '0;
        data[29:0] = 30'($urandom);
        data[45:30] = (mode == "hits") ? 16'($urandom_range(3)) : 16'($urandom);
        data[48:46] = 3'(weight);
        data[49] = flag[0];
        data[56:50] = 7'(dx);
        data[63:57] = 7'(dy);
        item.data = data;
        item.last = j == beats - 1;
        lane_queue[l].push_back(item);

        if (weight != 0) begin
          if (dx >= 0 && dx < bw && dy >= 0 && dy < bh) begin
            int bank;
            int entry;
            int key;
            bank = (dy / height) * columns + dx / W;
            entry = (dy % height) * W + dx % W;
            key = index * 1024 + bank * 128 + entry;
            if (!written[bank][entry] || order_key(data[49:0]) > order_key(expect_word[key])) begin
              expect_word[key] = data[49:0];
            end
            written[bank][entry] = 1'b1;
            if (flag != 0) begin
              flags[dx / W + 1][dy / W + 1] = 1'b1;
            end
          end else begin
            int cx;
            int cy;
            cx = clamp(floor_div(dx, W), -1, across) + 1;
            cy = clamp(floor_div(dy, W), -1, down) + 1;
            drops[cx][cy]++;
          end
        end
      end
    end

    for (int gy = 0; gy <= down + 1; gy++) begin
      for (int gx = 0; gx <= across + 1; gx++) begin
        bit          own;
        int          tile_x;
        int          tile_y;
        int          count;
        logic [31:0] entry;
        own = gx >= 1 && gx <= across && gy >= 1 && gy <= down;
        tile_x = rx * (REGION_SIZE / W) + gx - 1;
        tile_y = ry * (REGION_SIZE / W) + gy - 1;
        count = 0;
        if (own) begin
          for (int py = (gy - 1) * W; py < gy * W; py++) begin
            for (int px = (gx - 1) * W; px < gx * W; px++) begin
              if (!written[(py / height) * columns + px / W][(py % height) * W + px % W]) begin
                count++;
              end
            end
          end
        end else begin
          count = (drops[gx][gy] > 511) ? 511 : drops[gx][gy];
        end
        entry = '0;
        entry[7:0] = 8'(tile_x);
        entry[15:8] = 8'(tile_y);
        entry[16] = eye[0];
        entry[17] = own && count > int'(hole_threshold);
        entry[18] = !own && count > int'(hole_threshold);
        entry[19] = own && flags[gx][gy];
        entry[28:20] = 9'(count);
        entry[29] = tile_x[8];
        entry[30] = tile_y[8];
        if (tile_x >= 0 && tile_x < EYE_TILES && tile_y >= 0 && tile_y < EYE_TILES
            && (entry[17] || entry[18] || entry[19])) begin
          expect_rr.push_back(entry);
        end
      end
    end
    if (eye_last) begin
      expect_rr.push_back({15'b0, eye[0], 16'b0} | 32'h8000_0000);
    end
  endtask

  // FRONT MODEL
  // Entries of a lane become visible at random times and stay until popped, as
  // from a FIFO.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      head_valid[l] = lane_visible[l] > 0;
      head_data[64*l +: 64] = head_valid[l] ? lane_queue[l][0].data : 64'b0;
      head_last[l] = head_valid[l] ? lane_queue[l][0].last : 1'b0;
    end
    block_valid = block_queue.size() > 0;
    block_info = block_valid ? block_queue[0] : 45'b0;
  end

  // OUTPUT RING OVERFLOW
  // A record that arrives while every entry of the output ring is full is lost.
  // The check sits here and not in the RTL, because from an arbitrary start it fires before reset acts.
  always @(posedge clk) begin
    if (rst_n && u_out.arrival && u_out.full) begin
      $display("ERROR output ring overflow at %0t", $time);
      errors++;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        if (head_pop[l]) begin
          if (!head_valid[l]) begin
            $display("ERROR: lane %0d popped while empty", l);
            errors++;
          end else begin
            void'(lane_queue[l].pop_front());
            lane_visible[l]--;
          end
        end
        if (lane_visible[l] < lane_queue[l].size() && $urandom_range(99) < arrival_percent) begin
          lane_visible[l]++;
        end
      end
      if (block_pop) begin
        if (!block_valid) begin
          $display("ERROR: block popped while empty");
          errors++;
        end else begin
          void'(block_queue.pop_front());
        end
      end
    end
    out_ready <= $urandom_range(99) < ready_percent;
    rr_ready <= $urandom_range(99) < ready_percent;
  end

  // OUTPUT CHECK
  int records_seen = 0;
  int beats_seen = 0;

  always @(posedge clk) begin
    if (!rst_n && (out_valid || rr_valid)) begin
      $display("ERROR: handshake valid during reset");
      errors++;
    end
    if (out_valid && out_ready) begin
      logic [47:0] info;
      int          key;
      beats_seen++;
      for (int k = 0; k < BANKS; k++) begin
        info[6*k +: 6] = out_data[64*k+58 +: 6];
      end
      if (info[47:17] != 0) begin
        $display("ERROR: beat info bits above 16 set: %h", info);
        errors++;
      end
      key = {int'(info[14]), int'(info[6:0]), int'(info[13:7])};
      if (!region_index.exists(key)) begin
        $display("ERROR: beat names unknown region rx %0d ry %0d eye %0d", info[6:0], info[13:7], info[14]);
        errors++;
      end else begin
        for (int k = 0; k < BANKS; k++) begin
          logic [63:0] slot;
          int          word_key;
          slot = out_data[64*k +: 64];
          if (slot[57]) begin
            word_key = region_index[key] * 1024 + k * 128 + int'(slot[56:50]);
            records_seen++;
            if (!expect_word.exists(word_key)) begin
              $display("ERROR: region %0d bank %0d entry %0d never written", region_index[key], k, slot[56:50]);
              errors++;
            end else if (seen_word.exists(word_key)) begin
              $display("ERROR: region %0d bank %0d entry %0d sent twice", region_index[key], k, slot[56:50]);
              errors++;
            end else if (slot[49:0] != expect_word[word_key]) begin
              $display("ERROR: region %0d bank %0d entry %0d word %h expected %h", region_index[key], k,
                       slot[56:50], slot[49:0], expect_word[word_key]);
              errors++;
            end
            seen_word[word_key] = 1'b1;
          end else if (slot[56:0] != 0) begin
            $display("ERROR: empty slot %0d not zero", k);
            errors++;
          end
        end
      end
    end
  end

  int rr_seen = 0;

  always @(posedge clk) begin
    if (rr_valid && rr_ready) begin
      rr_seen++;
      if (expect_rr.size() == 0) begin
        $display("ERROR: unexpected re-raster entry %h", rr_data);
        errors++;
      end else begin
        if (rr_data != expect_rr[0]) begin
          $display("ERROR: re-raster entry %h expected %h", rr_data, expect_rr[0]);
          errors++;
        end
        void'(expect_rr.pop_front());
      end
      if (rr_data[31]) begin
        foreach (expect_word[key]) begin
          if (region_eye[key / 1024] == int'(rr_data[16]) && !seen_word.exists(key)) begin
            $display("ERROR: end of eye %0d before region %0d entry %0d left", rr_data[16], key / 1024, key % 1024);
            errors++;
            break;
          end
        end
      end
    end
  end

  // HIT DISTANCES ON BANK 0
  int distance_hits [4];
  int recent_entry [4];
  bit recent_valid [4];

  logic stall_seen;

  always @(posedge clk) begin
    stall_seen <= rst_n & stall;
  end

  always @(posedge clk) begin
    if (rst_n && !stall_seen) begin
      for (int d = 1; d <= 3; d++) begin
        if (splat_valid[0] && recent_valid[d] && recent_entry[d] == int'(splat_entry[ENTRY_BITS-1:0])) begin
          distance_hits[d]++;
        end
      end
      for (int d = 3; d > 1; d--) begin
        recent_entry[d] = recent_entry[d-1];
        recent_valid[d] = recent_valid[d-1];
      end
      recent_entry[1] = int'(splat_entry[ENTRY_BITS-1:0]);
      recent_valid[1] = splat_valid[0];
    end
  end

  // THROUGHPUT
  longint pops = 0;
  longint first_pop = -1;
  longint last_pop = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n && head_pop != 0) begin
      if (first_pop < 0) begin
        first_pop = cycle;
      end
      last_pop = cycle;
      pops += $countones(head_pop);
    end
  end

  // SEQUENCE
  initial begin
    int used [int];
    if (!$value$plusargs("mode=%s", mode)) mode = "random";
    if (!$value$plusargs("regions=%d", regions)) regions = 12;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("corrupt=%d", corrupt)) corrupt = 0;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    if (!$value$plusargs("arrival=%d", arrival_percent)) arrival_percent = 100;
    if (!$value$plusargs("edges=%d", edges)) edges = 1;
    if (!$value$plusargs("min_rate=%d", min_rate)) min_rate = 0;
    void'($urandom(seed));
    hole_threshold = (mode == "translate") ? 9'd16 : 9'(4 + $urandom_range(20));
    for (int l = 0; l < LANES; l++) lane_visible[l] = 0;

    for (int r = 0; r < regions; r++) begin
      int eye;
      int rx;
      int ry;
      eye = (r < regions / 2) ? 0 : 1;
      if (edges == 0) begin
        rx = $urandom_range(66);
        ry = $urandom_range(66);
      end else if (r % 6 == 1) begin
        rx = 67;
        ry = $urandom_range(67);
      end else if (r % 6 == 2) begin
        rx = $urandom_range(67);
        ry = 67;
      end else if (r % 6 == 3) begin
        rx = (r % 12 == 3) ? 67 : 0;
        ry = (r % 12 == 3) ? 67 : 0;
      end else begin
        rx = $urandom_range(66);
        ry = $urandom_range(66);
      end
      while (used.exists({eye, rx, ry})) begin
        rx = $urandom_range(66);
        ry = $urandom_range(66);
      end
      used[{eye, rx, ry}] = 1;
      add_region(r, rx, ry, eye, (r == regions / 2 - 1) || (r == regions - 1), 1, 0);
    end
    if (corrupt != 0) begin
      foreach (expect_word[key]) begin
        expect_word[key][0] = ~expect_word[key][0];
        break;
      end
    end

    repeat (8) @(posedge clk);
    rst_n <= 1'b1;

    fork
      begin
        wait (expect_rr.size() == 0 && records_seen == expect_word.num());
        repeat (50) @(posedge clk);
      end
      begin
        repeat (200000) @(posedge clk);
        $display("ERROR: time-out with %0d records of %0d and %0d re-raster entries left", records_seen,
                 expect_word.num(), expect_rr.size());
        errors++;
      end
    join_any

    for (int l = 0; l < LANES; l++) begin
      if (lane_queue[l].size() != 0) begin
        $display("ERROR: lane %0d has %0d entries left", l, lane_queue[l].size());
        errors++;
      end
    end
    if (records_seen != expect_word.num()) begin
      $display("ERROR: %0d records of %0d", records_seen, expect_word.num());
      errors++;
    end
    $display("mode %s seed %0d: %0d regions, %0d records in %0d beats, %0d re-raster entries", mode, seed,
             regions, records_seen, beats_seen, rr_seen);
    $display("bank 0 hits on one entry at distance 1, 2, 3: %0d %0d %0d", distance_hits[1], distance_hits[2],
             distance_hits[3]);
    $display("lane pops per lane and cycle: %0.4f", real'(pops) / (LANES * real'(last_pop - first_pop + 1)));
    if (1000.0 * real'(pops) < real'(min_rate) * LANES * real'(last_pop - first_pop + 1)) begin
      $display("ERROR: pop rate below %0d per thousand", min_rate);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
