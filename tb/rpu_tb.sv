`timescale 1ns/1ps

module rpu_tb;
  import rpu_pkg::*;

  localparam int W = SOURCE_TILE_WIDTH;
  localparam int MAX_BLOCKS = 2 * 68 * 68;
  localparam int MAX_REGIONS = 2 * 68 * 68;
  localparam int MAX_RR = 4096;
  localparam int MAX_PASSES = 64;
  localparam int MAX_POSES = 8;
  localparam int MAX_AXI = 256;
  localparam int PARAM_WORDS = 16 + MAX_PASSES;
  localparam string CASE_FILES [6] = '{".param.hex", ".blocks.hex", ".poses.hex", ".regions.hex", ".rr.hex",
                                       ".axi.hex"};

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_THRESH = 8'h04;
  localparam logic [7:0] ADDRESS_SWAP = 8'h08;
  localparam logic [7:0] ADDRESS_STATUS = 8'h0C;
  localparam logic [31:0] VALUE_ID = 32'h5250_5501;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int OPEN = 0;
  localparam int DONE = 1;
  localparam int ABORTED = 2;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  // Inputs change this long after the edge that launches them. The core and AXI flops sit
  // behind clock muxes, so an input changed at the edge itself would race their clocks.
  localparam realtime DRIVE = 0.05;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic test_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;
  wire shift_clk_out;
  wire axi_clk_out;
  logic fill_valid = 1'b0;
  wire fill_ready;
  logic [511:0] fill_data = '0;
  wire out_valid;
  logic out_ready = 1'b0;
  wire [511:0] out_data;
  wire rr_valid;
  logic rr_ready = 1'b0;
  wire [31:0] rr_data;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  logic [7:0] s_axi_araddr = '0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  rpu dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .shift_clk_out(shift_clk_out),
    .axi_clk_out(axi_clk_out),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .rr_valid(rr_valid),
    .rr_ready(rr_ready),
    .rr_data(rr_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp)
  );

  // RUN SETTINGS
  string test_name = "";
  string case_folder = "tests/cases";
  real period_ns = 0.889;
  bit verbose = 1'b0;
  int errors = 0;
  string first_error = "";
  bit finished = 1'b0;
  bit rr_log = 1'b0;

  // CASE DATA
  logic [31:0] params [PARAM_WORDS];
  logic [255:0] blocks [MAX_BLOCKS];
  logic [287:0] poses [MAX_POSES];
  logic [1151:0] regions [MAX_REGIONS];
  logic [63:0] rr_lines [MAX_RR];
  logic [159:0] axi_script [MAX_AXI];
  int block_count = 0;
  int region_count = 0;
  int rr_count = 0;
  int pass_count = 0;
  int threshold = 16;
  int axi_count = 0;

  // SCOREBOARD
  int region_of_info [int];
  int region_pass [MAX_REGIONS];
  int region_expected [MAX_REGIONS];
  int region_received [MAX_REGIONS];
  logic [63:0] region_sum [MAX_REGIONS];
  logic [1023:0] region_seen [MAX_REGIONS];
  int bank_first [MAX_REGIONS][LANES];
  int bank_last [MAX_REGIONS][LANES];
  int bank_records [MAX_REGIONS][LANES];
  int pass_eye [MAX_PASSES];
  bit pass_cut [MAX_PASSES];
  int pass_first [MAX_PASSES];
  int pass_blocks [MAX_PASSES];
  int pass_state [MAX_PASSES];
  bit pass_pushed [MAX_PASSES];
  int pass_left [MAX_PASSES];
  int pass_rr_left [MAX_PASSES];
  int pass_abort_cycle [MAX_PASSES];
  int pass_last_out_cycle [MAX_PASSES];
  int pass_end_valid_cycle [MAX_PASSES];
  int pass_done_cycle [MAX_PASSES];
  int rr_left [longint];
  int records_taken = 0;
  int rr_taken = 0;

  // CLOCK DOMAIN STATE
  int cycle = 0;
  bit checking = 1'b0;
  int last_activity = 0;
  int last_abort = -100;
  int core_reset_at = -1;
  int core_reset_length = 12;
  int core_release_at = -1;
  bit core_reset_with_axi = 1'b0;
  bit core_in_reset = 1'b0;
  int core_resets_done = 0;
  int window_low = -1;
  int window_high = -1;
  int arm_pass = -1;
  int arm_offset = -1;
  int arm_min_block = 0;

  // FILL MASTER
  int fill_queue [$];
  int fill_block = -1;
  int fill_beat = 0;
  int fill_beats = 0;
  int fill_accepted = 0;
  int fill_gap = 0;
  int fill_paused = 0;
  int fill_last_cycle = 0;
  bit fill_hold = 1'b0;
  bit fill_offer = 1'b0;                   // valid held high through a core reset
  int fill_reset_refused = 0;
  int fill_reset_taken = 0;
  int fill_release_cycle = -1;
  int fill_ready_edge_low = 0;
  int fill_ready_edge_high = 0;
  int header_count [MAX_BLOCKS];
  int header_cycle [MAX_BLOCKS];

  // READY PATTERNS
  int out_mode = READY_HIGH;
  int out_percent = 100;
  int rr_mode = READY_HIGH;
  int rr_percent = 100;
  logic [31:0] random_state = 32'h1234_5678;

  // AXI MASTER
  bit axi_abort = 1'b0;
  int write_accepted = 0;  // edges from the start of the last write to its later address or data handshake
  int read_accepted = 0;  // edges from the start of the last read to its address handshake

  // HELD OUTPUTS
  bit out_held = 1'b0;
  logic [511:0] out_held_data = '0;
  bit rr_held = 1'b0;
  logic [31:0] rr_held_data = '0;

  // UTILITIES

  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic int unsigned next_random();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic void fail(input string message);
    string line;
    line = $sformatf("cycle %0d: %s", cycle, message);
    $display("ERROR %s", line);
    if (errors == 0) first_error = line;
    errors++;
    if (errors >= 10) finish_run();
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first at %s", errors, first_error);
    end
    $finish;
  endfunction

  // BLOCK GEOMETRY AND PIXELS

  function automatic int block_width(input int b);
    return blocks[b][39] ? 32 : 16;
  endfunction

  function automatic int block_height(input int b);
    return blocks[b][40] ? 32 : 16;
  endfunction

  function automatic int block_beats(input int b);
    return block_width(b) * block_height(b) / LANES;
  endfunction

  function automatic int block_pass(input int b);
    return int'(blocks[b][63:56]);
  endfunction

  // A block may hold the fill low for a number of cycles before two of its beats, so that
  // the issue pauses exactly there.
  function automatic int pause_cycles(input int b, input int beat);
    int cycles;
    cycles = 0;
    for (int i = 0; i < 2; i++) begin
      if (int'(blocks[b][208 + 16 * i +: 8]) == beat) cycles += int'(blocks[b][216 + 16 * i +: 8]);
    end
    return cycles;
  endfunction

  function automatic logic [63:0] lane_word(input int b, input int lane, input int beat);
    logic [255:0] line;
    int columns;
    int rows;
    int sub_height;
    logic [11:0] x;
    logic [11:0] y;
    logic [63:0] h;
    logic [7:0] conf;
    logic [15:0] base;
    logic [15:0] depth;
    logic [79:0] header;
    logic [9:0] sideband;
    line = blocks[b];
    columns = block_width(b) / W;
    rows = LANES / columns;
    sub_height = block_height(b) / rows;
    x = 12'(int'(line[11:0]) + (lane % columns) * W + beat % W);
    y = 12'(int'(line[23:12]) + (lane / columns) * sub_height + beat / W);
    h = mix64({line[95:64], 7'd0, line[38], y, x});
    conf = (h[39:32] & line[143:136]) | line[135:128];
    if (x >= line[155:144] && x < line[179:168] && y >= line[167:156] && y < line[191:180]) begin
      base = line[207:192];
    end else begin
      base = line[111:96];
    end
    depth = base + (h[63:48] & line[127:112]);
    header = {37'd0, line[42:0]};
    sideband = beat == 0 ? header[10 * lane +: 10] : 10'd0;
    return {sideband, conf, depth, h[29:0]};
  endfunction

  function automatic logic [511:0] beat_data(input int b, input int beat);
    logic [511:0] data;
    for (int lane = 0; lane < LANES; lane++) begin
      data[64 * lane +: 64] = lane_word(b, lane, beat);
    end
    return data;
  endfunction

  // CASE LOADING

  function automatic bit file_exists(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string stem;
    stem = $sformatf("%s/w%0d/%s", case_folder, W, test_name);
    foreach (CASE_FILES[i]) begin
      if (!file_exists({stem, CASE_FILES[i]})) begin
        fail($sformatf("vector file %s%s is missing", stem, CASE_FILES[i]));
        finish_run();
        return;
      end
    end
    for (int i = 0; i < PARAM_WORDS; i++) params[i] = '0;
    $readmemh({stem, ".param.hex"}, params);
    block_count = int'(params[0]);
    region_count = int'(params[1]);
    rr_count = int'(params[2]);
    pass_count = int'(params[3]);
    threshold = int'(params[4]);
    random_state = params[6] == 0 ? 32'h1234_5678 : params[6] * 32'h9E37_79B1 + 1;
    axi_count = int'(params[7]);
    if (params[6] == 0) begin
      fail("case parameters have no seed, the parameter file is not a case");
      finish_run();
      return;
    end
    if (block_count > MAX_BLOCKS || region_count > MAX_REGIONS || rr_count > MAX_RR ||
        pass_count > MAX_PASSES || int'(params[5]) > MAX_POSES || axi_count > MAX_AXI) begin
      fail("case exceeds the bench's tables");
      finish_run();
      return;
    end
    if (block_count > 0) $readmemh({stem, ".blocks.hex"}, blocks);
    if (int'(params[5]) > 0) $readmemh({stem, ".poses.hex"}, poses);
    if (region_count > 0) $readmemh({stem, ".regions.hex"}, regions);
    if (rr_count > 0) $readmemh({stem, ".rr.hex"}, rr_lines);
    if (axi_count > 0) $readmemh({stem, ".axi.hex"}, axi_script);
    prepare_scoreboard();
  endtask

  task automatic prepare_scoreboard();
    for (int p = 0; p < pass_count; p++) begin
      pass_eye[p] = int'(params[16 + p][0]);
      pass_cut[p] = params[16 + p][1];
      pass_first[p] = int'(params[16 + p][16:2]);
      pass_blocks[p] = int'(params[16 + p][31:17]);
      pass_state[p] = OPEN;
      pass_pushed[p] = 1'b0;
      pass_left[p] = 0;
      pass_rr_left[p] = 0;
      pass_abort_cycle[p] = 0;
      pass_last_out_cycle[p] = -1;
      pass_end_valid_cycle[p] = -1;
    end
    for (int r = 0; r < region_count; r++) begin
      region_of_info[int'(regions[r][16:0])] = r;
      region_pass[r] = int'(regions[r][31:24]);
      region_expected[r] = int'(regions[r][47:32]);
      region_received[r] = 0;
      region_sum[r] = '0;
      region_seen[r] = '0;
      for (int k = 0; k < LANES; k++) begin
        bank_first[r][k] = -1;
        bank_last[r][k] = -1;
        bank_records[r][k] = 0;
      end
      pass_left[region_pass[r]] += region_expected[r];
    end
    for (int i = 0; i < rr_count; i++) begin
      longint key;
      key = longint'(rr_lines[i]);
      if (!rr_lines[i][31]) begin
        if (rr_left.exists(key)) rr_left[key] += 1;
        else rr_left[key] = 1;
        pass_rr_left[int'(rr_lines[i][47:32])] += 1;
      end
    end
    for (int b = 0; b < MAX_BLOCKS; b++) begin
      header_count[b] = -1;
      header_cycle[b] = -1;
    end
  endtask

  // THRESHOLD CASES
  // The threshold runs build their blocks here. Their poses are the identity, with tz set
  // in pose 1 so that a pixel of inverse depth 0xFFFF fails its projection. Every other
  // pixel lands exactly on its own position with weight 4 + conf / 64 and no flag, which
  // gives the records and re-raster entries of the interface rules directly.

  localparam logic [23:0] COEFFICIENT_ONE = 24'h10_0000;

  function automatic logic [255:0] threshold_block(input int pass, input int eye, input int pose,
                                                   input int rx, input int ry, input int x0, input int y0,
                                                   input int depth, input int dead_x, input int dead_y);
    logic [255:0] line;
    line = '0;
    line[11:0] = 12'(x0);
    line[23:12] = 12'(y0);
    line[30:24] = 7'(rx);
    line[37:31] = 7'(ry);
    line[38] = 1'(eye);
    line[39] = 1'b1;
    line[40] = 1'b1;
    line[41] = 1'b1;
    line[42] = 1'b1;
    line[55:48] = 8'(pose);
    line[63:56] = 8'(pass);
    line[95:64] = 32'h7E5C_0000 + 32'(pass);
    line[111:96] = 16'(depth);
    line[135:128] = 8'h41;
    line[143:136] = 8'hFF;

    // One dead pixel, whose inverse depth fails the projection of pose 1
    if (dead_x >= 0) begin
      line[155:144] = 12'(dead_x);
      line[167:156] = 12'(dead_y);
      line[179:168] = 12'(dead_x + 1);
      line[191:180] = 12'(dead_y + 1);
      line[207:192] = 16'hFFFF;
    end
    return line;
  endfunction

  function automatic int floor_divide(input int value, input int divisor);
    return value >= 0 ? value / divisor : -((divisor - 1 - value) / divisor);
  endfunction

  function automatic int clamp_offset(input int offset);
    if (offset < -W) return -W;
    if (offset > 31 + W) return 31 + W;
    return offset;
  endfunction

  function automatic logic [31:0] rr_entry(input int tile_x, input int tile_y, input int eye,
                                           input int reason, input int count);
    logic [31:0] value;
    value = '0;
    value[7:0] = 8'(tile_x);
    value[15:8] = 8'(tile_y);
    value[16] = 1'(eye);
    value[reason] = 1'b1;
    value[28:20] = count > 511 ? 9'd511 : 9'(count);
    value[29] = 1'((tile_x >> 8) & 1);
    value[30] = 1'((tile_y >> 8) & 1);
    return value;
  endfunction

  // Projection of one pixel under a threshold pose: 1 for the identity, 0 for no splat.
  function automatic bit threshold_lands(input int pose, input logic [15:0] depth);
    longint tz;
    longint w;
    for (int i = 0; i < 11; i++) begin
      logic [23:0] expected;
      expected = (i == 0 || i == 4 || i == 8) ? COEFFICIENT_ONE : 24'd0;
      if (poses[pose][24 * i +: 24] != expected) begin
        fail($sformatf("pose %0d coefficient %0d is outside the threshold model", pose, i));
      end
    end
    tz = longint'({{40{poses[pose][287]}}, poses[pose][264 +: 24]});
    w = (64'sd1 <<< 32) + ((tz * longint'(depth)) >>> 4);
    if (w == (64'sd1 <<< 32)) return 1'b1;
    if (w < (64'sd1 <<< 24) || w >= (64'sd1 <<< 37)) return 1'b0;
    fail($sformatf("pose %0d moves a pixel of depth %h, outside the threshold model", pose, depth));
    return 1'b0;
  endfunction

  // Expected records of block b and the entries of its boundary with THRESH = limit
  function automatic void threshold_expect(input int b, input int limit);
    logic [255:0] line;
    int columns;
    int rows;
    int sub_height;
    int origin_x;
    int origin_y;
    int eye;
    int pass;
    int records;
    logic [1023:0] map;
    logic [63:0] sum;
    bit written [32][32];
    int drops [int];
    line = blocks[b];
    columns = block_width(b) / W;
    rows = LANES / columns;
    sub_height = block_height(b) / rows;
    origin_x = 32 * int'(line[30:24]);
    origin_y = 32 * int'(line[37:31]);
    eye = int'(line[38]);
    pass = block_pass(b);
    records = 0;
    map = '0;
    sum = '0;
    foreach (written[i, j]) written[i][j] = 1'b0;

    // Splats of every pixel
    for (int beat = 0; beat < block_beats(b); beat++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [63:0] word;
        int x;
        int y;
        int dx;
        int dy;
        word = lane_word(b, lane, beat);
        x = int'(line[11:0]) + (lane % columns) * W + beat % W;
        y = int'(line[23:12]) + (lane / columns) * sub_height + beat / W;
        if (word[53:46] == 0 || !threshold_lands(int'(line[55:48]), word[45:30])) continue;
        dx = clamp_offset(x - origin_x);
        dy = clamp_offset(y - origin_y);
        if (dx >= 0 && dx < block_width(b) && dy >= 0 && dy < block_height(b)) begin
          int bank;
          int entry;
          logic [56:0] slot;
          bank = (dy / sub_height) * columns + dx / W;
          entry = (dy % sub_height) * W + dx % W;
          slot = {7'(entry), 1'b0, 3'(4 + word[53:46] / 64), word[45:0]};
          map[bank * 128 + entry] = 1'b1;
          sum += mix64({4'd0, 3'(bank), slot});
          records++;
          written[dx][dy] = 1'b1;
        end else begin
          int key;
          key = (floor_divide(origin_y + dy, W) + 64) * 4096 + floor_divide(origin_x + dx, W) + 64;
          if (drops.exists(key)) drops[key] += 1;
          else drops[key] = 1;
        end
      end
    end

    if (records > 0) begin
      regions[region_count] = '0;
      regions[region_count][16:0] = {line[40:38], line[37:31], line[30:24]};
      regions[region_count][31:24] = 8'(pass);
      regions[region_count][47:32] = 16'(records);
      regions[region_count][127:64] = sum;
      regions[region_count][1151:128] = map;
      region_count++;
    end

    // Own tiles by holes, ring tiles by drops
    for (int tile_y = origin_y / W; tile_y < (origin_y + block_height(b)) / W; tile_y++) begin
      for (int tile_x = origin_x / W; tile_x < (origin_x + block_width(b)) / W; tile_x++) begin
        int holes;
        holes = 0;
        for (int i = 0; i < W; i++) begin
          for (int j = 0; j < W; j++) begin
            if (!written[tile_x * W + i - origin_x][tile_y * W + j - origin_y]) holes++;
          end
        end
        if (holes > limit) begin
          rr_lines[rr_count] = {16'd0, 16'(pass), rr_entry(tile_x, tile_y, eye, 17, holes)};
          rr_count++;
        end
      end
    end
    foreach (drops[key]) begin
      int tile_x;
      int tile_y;
      tile_x = key % 4096 - 64;
      tile_y = key / 4096 - 64;
      if (drops[key] > limit && tile_x >= 0 && tile_y >= 0 && tile_x < 2160 / W && tile_y < 2160 / W) begin
        rr_lines[rr_count] = {16'd0, 16'(pass), rr_entry(tile_x, tile_y, eye, 18, drops[key])};
        rr_count++;
      end
    end
  endfunction

  // Block list of a threshold run: pass p is block p, one full block of its own eye
  task automatic build_threshold_case();
    int limits [$];
    for (int i = 0; i < PARAM_WORDS; i++) params[i] = '0;
    poses[0] = '0;
    poses[0][0 +: 24] = COEFFICIENT_ONE;
    poses[0][96 +: 24] = COEFFICIENT_ONE;
    poses[0][192 +: 24] = COEFFICIENT_ONE;
    poses[1] = poses[0];
    poses[1][264 +: 24] = -COEFFICIENT_ONE;
    random_state = 32'h1234_5678;
    axi_count = 0;
    region_count = 0;
    rr_count = 0;
    if (test_name == "thresh_max") begin
      // 1,024 drops clamped onto one ring tile, then 512 and 511 drops on it in eye 1
      threshold = 511;
      blocks[0] = threshold_block(0, 0, 0, 20, 20, 440, 440, 16'h3000, -1, -1);
      blocks[1] = threshold_block(1, 1, 1, 20, 20, 440, 624, 16'h0000, -1, -1);
      blocks[2] = threshold_block(2, 1, 1, 20, 20, 440, 624, 16'h0000, 440, 624);
      limits = '{511, 511, 511};
    end else begin
      // THRESH written during the scan of pass 0, axi_rst_n during that of pass 1. Pass 1 is
      // one pixel down and right of its region, so its counts are 16 or less and every entry
      // of its scan is lost if the reset value reaches the scan.
      threshold = 0;
      blocks[0] = threshold_block(0, 0, 0, 20, 20, 636, 636, 16'h3000, -1, -1);
      blocks[1] = threshold_block(1, 0, 0, 30, 30, 961, 961, 16'h3000, -1, -1);
      blocks[2] = threshold_block(2, 0, 0, 10, 10, 316, 316, 16'h3000, -1, -1);
      limits = '{0, 0, 16};
    end
    block_count = limits.size();
    pass_count = block_count;
    for (int p = 0; p < pass_count; p++) begin
      params[16 + p] = {15'd1, 15'(p), 1'b0, blocks[p][38]};
      threshold_expect(p, limits[p]);
    end
    for (int i = 0; i < rr_count; i++) begin
      $display("expected pass %0d entry %h", rr_lines[i][47:32], rr_lines[i][31:0]);
    end
    prepare_scoreboard();
    rr_log = 1'b1;
  endtask

  // SCOREBOARD

  function automatic int oldest_open_pass(input int eye);
    for (int p = 0; p < pass_count; p++) begin
      if (pass_eye[p] == eye && pass_state[p] == OPEN) return p;
    end
    return -1;
  endfunction

  function automatic void take_beat(input logic [511:0] data);
    logic [47:0] info;
    logic any_valid;
    int r;
    int p;
    for (int k = 0; k < LANES; k++) begin
      info[6 * k +: 6] = data[64 * k + 58 +: 6];
    end
    any_valid = 1'b0;
    for (int k = 0; k < LANES; k++) any_valid |= data[64 * k + 57];
    if (!any_valid) begin
      fail("out_valid high with no valid slot");
      return;
    end
    if (info[47:17] != 0) fail($sformatf("beat information %h has reserved bits set", info));
    if (!region_of_info.exists(int'(info[16:0]))) begin
      fail($sformatf("output beat names region rx %0d ry %0d eye %0d wide %0d tall %0d, not expected",
                     info[6:0], info[13:7], info[14], info[15], info[16]));
      return;
    end
    r = region_of_info[int'(info[16:0])];
    p = region_pass[r];
    if (pass_state[p] == DONE) begin
      fail($sformatf("record of region %0d after the end-of-eye entry of its pass %0d", r, p));
      return;
    end
    if (pass_state[p] == ABORTED && cycle >= pass_abort_cycle[p] + 3) begin
      fail($sformatf("stale record of region %0d after the reset that cut pass %0d", r, p));
      return;
    end
    for (int q = 0; q < p; q++) begin
      if (pass_state[q] == OPEN && !pass_cut[q] && pass_left[q] != 0) begin
        fail($sformatf("record of pass %0d before pass %0d has drained (%0d records left)", p, q,
                       pass_left[q]));
        return;
      end
    end
    for (int k = 0; k < LANES; k++) begin
      logic [63:0] slot;
      int bit_index;
      slot = data[64 * k +: 64];
      if (!slot[57]) continue;
      bit_index = k * 128 + int'(slot[56:50]);
      if (!regions[r][128 + bit_index]) begin
        fail($sformatf("region %0d bank %0d entry %0d leaves but no splat wrote it (slot %h)", r, k,
                       slot[56:50], slot));
        continue;
      end
      if (region_seen[r][bit_index]) begin
        fail($sformatf("region %0d bank %0d entry %0d leaves twice", r, k, slot[56:50]));
        continue;
      end
      region_seen[r][bit_index] = 1'b1;
      if (bank_first[r][k] < 0) bank_first[r][k] = cycle;
      bank_last[r][k] = cycle;
      bank_records[r][k] += 1;
      region_received[r] += 1;
      region_sum[r] += mix64({4'd0, 3'(k), slot[56:0]});
      pass_left[p] -= 1;
      records_taken++;
      if (verbose) $display("record region %0d bank %0d slot %h", r, k, slot);
    end
    pass_last_out_cycle[p] = cycle;
    if (region_received[r] == region_expected[r] && pass_state[p] == OPEN) begin
      if (region_sum[r] != regions[r][127:64]) begin
        fail($sformatf("region %0d (rx %0d ry %0d eye %0d): %0d records with wrong contents (sum %h, expected %h)",
                       r, info[6:0], info[13:7], info[14], region_received[r], region_sum[r],
                       regions[r][127:64]));
      end
    end
  endfunction

  function automatic void check_end_valid(input logic [31:0] value);
    int p;
    if (!value[31]) return;
    p = oldest_open_pass(int'(value[16]));
    if (p < 0 || pass_cut[p]) return;
    if (pass_end_valid_cycle[p] < 0) pass_end_valid_cycle[p] = cycle;
    if (pass_left[p] != 0) begin
      fail($sformatf("end-of-eye entry of pass %0d raised with %0d records not yet transferred", p,
                     pass_left[p]));
    end
    if (pass_rr_left[p] != 0) begin
      fail($sformatf("end-of-eye entry of pass %0d raised with %0d re-raster entries still missing",
                     p, pass_rr_left[p]));
    end
  endfunction

  function automatic void take_rr(input logic [31:0] value);
    int eye;
    int p;
    longint key;
    eye = int'(value[16]);
    p = oldest_open_pass(eye);
    rr_taken++;
    if (verbose || rr_log) $display("cycle %0d: re-raster entry %h taken", cycle, value);
    if (p < 0) begin
      fail($sformatf("re-raster entry %h with no open pass of eye %0d", value, eye));
      return;
    end
    if (value[31]) begin
      if (value != ({1'b1, 31'd0} | (32'(eye) << 16))) begin
        fail($sformatf("end-of-eye entry %h has other bits set", value));
      end
      if (pass_cut[p]) begin
        fail($sformatf("end-of-eye entry of pass %0d, which has no last block", p));
        return;
      end
      for (int r = 0; r < region_count; r++) begin
        if (region_pass[r] == p && region_received[r] != region_expected[r]) begin
          fail($sformatf("pass %0d ends with region %0d (rx %0d ry %0d) at %0d of %0d records", p, r,
                         regions[r][6:0], regions[r][13:7], region_received[r], region_expected[r]));
        end
      end
      if (pass_rr_left[p] != 0) begin
        fail($sformatf("pass %0d ends with %0d re-raster entries missing", p, pass_rr_left[p]));
        foreach (rr_left[k]) begin
          if (rr_left[k] > 0 && int'(k >>> 32) == p) $display("  missing %h", k[31:0]);
        end
      end
      pass_state[p] = DONE;
      pass_done_cycle[p] = cycle;
      if (verbose) $display("pass %0d done", p);
      return;
    end
    if (pass_cut[p]) return;
    key = longint'({16'd0, 16'(p), value});
    if (rr_left.exists(key) && rr_left[key] > 0) begin
      rr_left[key] -= 1;
      pass_rr_left[p] -= 1;
    end else if (cycle < last_abort + 3) begin
      return;
    end else begin
      fail($sformatf("re-raster entry %h (tile %0d,%0d eye %0d holes %0d drops %0d flag %0d count %0d) not expected in pass %0d",
                     value, {value[29], value[7:0]}, {value[30], value[15:8]}, value[16], value[17], value[18], value[19],
                     value[28:20], p));
    end
  endfunction

  function automatic void abort_passes();
    for (int p = 0; p < pass_count; p++) begin
      if (pass_pushed[p] && pass_state[p] == OPEN) begin
        pass_state[p] = ABORTED;
        pass_abort_cycle[p] = cycle;
        if (!pass_cut[p]) fail($sformatf("pass %0d was cut by a reset before it ended", p));
      end
    end
    last_abort = cycle;
  endfunction

  // CORE CLOCK PROCESS

  always @(posedge clk) begin
    bit taken;
    cycle = cycle + 1;

    // OUTPUT AND RE-RASTER PORTS
    if (checking && !(cycle >= window_low && cycle <= window_high)) begin
      if (out_held && (out_valid !== 1'b1 || out_data !== out_held_data)) begin
        fail("out_valid or out_data changed before the beat was taken");
      end
      if (rr_held && (rr_valid !== 1'b1 || rr_data !== rr_held_data)) begin
        fail($sformatf("rr_valid or rr_data changed before the entry %h was taken", rr_held_data));
      end
    end
    out_held = out_valid === 1'b1 && !out_ready;
    out_held_data = out_data;
    rr_held = rr_valid === 1'b1 && !rr_ready;
    rr_held_data = rr_data;
    if (checking) begin
      if (rr_valid === 1'b1) check_end_valid(rr_data);
      if (rr_valid === 1'b1 && rr_ready) begin
        take_rr(rr_data);
        last_activity = cycle;
      end
      if (out_valid === 1'b1 && out_ready) begin
        take_beat(out_data);
        last_activity = cycle;
      end
      if (cycle >= window_low && cycle <= window_high) begin
        if (fill_ready !== 1'b0 || out_valid !== 1'b0 || rr_valid !== 1'b0) begin
          fail($sformatf("handshake output high in core reset (fill_ready %b out_valid %b rr_valid %b)",
                         fill_ready, out_valid, rr_valid));
        end
      end
    end

    // FILL HANDSHAKE
    // In a core reset the master keeps offering a beat, as a master that holds valid until the
    // transfer does. Beats taken before the synchronized reset reaches the port are discarded by it.
    taken = fill_valid && fill_ready === 1'b1;
    if (fill_release_cycle >= 0 && fill_ready === 1'b1) begin
      // Edges are counted from the first one at which rst_n is high.
      if (fill_ready_edge_low == 0 || cycle - fill_release_cycle < fill_ready_edge_low) begin
        fill_ready_edge_low = cycle - fill_release_cycle;
      end
      if (cycle - fill_release_cycle > fill_ready_edge_high) fill_ready_edge_high = cycle - fill_release_cycle;
      fill_release_cycle = -1;
    end
    if (fill_hold && fill_offer) begin
      if (taken) fill_reset_taken++;
      else if (fill_valid) fill_reset_refused++;
    end else if (taken) begin
      if (fill_beat == 0) begin
        header_count[fill_block] = fill_accepted;
        header_cycle[fill_block] = cycle;
        if (arm_offset >= 0 && block_pass(fill_block) == arm_pass && fill_block >= arm_min_block) begin
          core_reset_at = cycle + arm_offset;
          core_reset_length = 8;
          arm_offset = -1;
        end
      end
      fill_accepted++;
      fill_paused = 0;
      fill_last_cycle = cycle;
      last_activity = cycle;
      fill_beat++;
      if (fill_beat == fill_beats) fill_block = -1;
    end

    // CORE RESET
    if (cycle == core_reset_at) begin
      rst_n <= #DRIVE 1'b0;
      if (core_reset_with_axi) begin
        axi_rst_n <= #DRIVE 1'b0;
        s_axi_awvalid <= #DRIVE 1'b0;
        s_axi_wvalid <= #DRIVE 1'b0;
        s_axi_bready <= #DRIVE 1'b0;
        s_axi_arvalid <= #DRIVE 1'b0;
        s_axi_rready <= #DRIVE 1'b0;
      end
      core_in_reset = 1'b1;
      core_release_at = cycle + core_reset_length;
      // The logic behind the ports resets from the third edge after rst_n falls to the second
      // edge after it rises, and the handshake outputs must be low at those edges.
      window_low = cycle + 3;
      window_high = cycle + core_reset_length + 2;
      fill_hold = 1'b1;
      fill_offer = checking;
      fill_queue.delete();
      fill_block = -1;
      if (checking) abort_passes();
    end
    if (cycle == core_release_at) begin
      rst_n <= #DRIVE 1'b1;
      core_in_reset = 1'b0;
      core_reset_with_axi = 1'b0;
      fill_hold = 1'b0;
      if (fill_offer) fill_valid <= #DRIVE 1'b0;
      if (fill_offer) fill_release_cycle = cycle;
      fill_offer = 1'b0;
      core_resets_done++;
    end

    // FILL DRIVE
    if (fill_hold) begin
      fill_valid <= #DRIVE fill_offer;
    end else if (!(fill_valid && !taken)) begin
      if (fill_block < 0 && fill_queue.size() > 0) begin
        fill_block = fill_queue.pop_front();
        fill_beat = 0;
        fill_beats = block_beats(fill_block);
        fill_paused = 0;
      end
      if (fill_block >= 0 && fill_paused < pause_cycles(fill_block, fill_beat)) begin
        fill_paused++;
        fill_valid <= #DRIVE 1'b0;
      end else if (fill_block >= 0 && (fill_gap == 0 || random_below(100) >= fill_gap)) begin
        fill_valid <= #DRIVE 1'b1;
        fill_data <= #DRIVE beat_data(fill_block, fill_beat);
      end else begin
        fill_valid <= #DRIVE 1'b0;
      end
    end

    // READY DRIVE
    case (out_mode)
      READY_HIGH: out_ready <= #DRIVE 1'b1;
      READY_LOW: out_ready <= #DRIVE 1'b0;
      default: out_ready <= #DRIVE random_below(100) < out_percent;
    endcase
    case (rr_mode)
      READY_HIGH: rr_ready <= #DRIVE 1'b1;
      READY_LOW: rr_ready <= #DRIVE 1'b0;
      default: rr_ready <= #DRIVE random_below(100) < rr_percent;
    endcase
  end

  // CLOCKS
  initial begin
    real high;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  initial begin
    #1;
    if (test_name == "shift") begin
      forever #1.25 test_clk = ~test_clk;
    end
  end

  // WATCHDOG
  initial begin
    int limit;
    #2;
    limit = 40000 + 6 * fill_total_beats() + int'(params[8]) + int'(params[9]) + int'(params[10]);
    if (test_name == "shift" || test_name == "axi") limit = 40000;
    forever begin
      @(posedge clk);
      if (cycle > limit) begin
        fail($sformatf("watchdog: run exceeds %0d cycles", limit));
        finish_run();
      end
      if (checking && cycle - last_activity > 6000 && !all_passes_closed()) begin
        fail("watchdog: no transfer on any port for 6000 cycles");
        finish_run();
      end
    end
  end

  function automatic int fill_total_beats();
    int total;
    total = 0;
    for (int b = 0; b < block_count; b++) total += block_beats(b);
    return total;
  endfunction

  function automatic bit all_passes_closed();
    for (int p = 0; p < pass_count; p++) begin
      if (pass_state[p] == OPEN && pass_pushed[p]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // FLOW HELPERS

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic send_pass(input int p);
    @(negedge clk);
    for (int b = pass_first[p]; b < pass_first[p] + pass_blocks[p]; b++) fill_queue.push_back(b);
    pass_pushed[p] = 1'b1;
  endtask

  task automatic wait_pass_done(input int p);
    while (pass_state[p] == OPEN && !finished) @(posedge clk);
  endtask

  task automatic wait_all_done();
    for (int p = 0; p < pass_count; p++) begin
      if (pass_pushed[p]) wait_pass_done(p);
    end
  endtask

  task automatic wait_first_beats(input int block, input int beats);
    while ((header_count[block] < 0 || fill_accepted < header_count[block] + beats) && !finished) begin
      @(posedge clk);
    end
  endtask

  task automatic schedule_core_reset(input int offset, input bit with_axi);
    @(negedge clk);
    core_reset_with_axi = with_axi;
    core_reset_length = 8;
    core_reset_at = cycle + 1 + offset;
  endtask

  task automatic wait_core_reset_done(input int count);
    while (core_resets_done < count && !finished) @(posedge clk);
  endtask

  task automatic set_ready(input int mode_out, input int percent_out, input int mode_rr,
                           input int percent_rr);
    @(negedge clk);
    out_mode = mode_out;
    out_percent = percent_out;
    rr_mode = mode_rr;
    rr_percent = percent_rr;
  endtask

  // AXI MASTER
  // Every access starts at a rising edge of axi_clk_out and drives with nonblocking
  // assignments, so the inputs change only on that clock's edges.

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int aw_delay, input int w_delay, input int b_delay, input bit at_edge,
                           output logic [1:0] response);
    int address_edges;
    int data_edges;
    response = 2'bxx;
    if (!at_edge) @(posedge axi_clk_out);
    address_edges = aw_delay;
    data_edges = w_delay;
    fork
      begin
        repeat (aw_delay) @(posedge axi_clk_out);
        if (!axi_abort) begin
          s_axi_awaddr <= #DRIVE address;
          s_axi_awvalid <= #DRIVE 1'b1;
          do begin
            @(posedge axi_clk_out);
            address_edges++;
          end while (!axi_abort && s_axi_awready !== 1'b1);
          s_axi_awvalid <= #DRIVE 1'b0;
        end
      end
      begin
        repeat (w_delay) @(posedge axi_clk_out);
        if (!axi_abort) begin
          s_axi_wdata <= #DRIVE data;
          s_axi_wstrb <= #DRIVE strobe;
          s_axi_wvalid <= #DRIVE 1'b1;
          do begin
            @(posedge axi_clk_out);
            data_edges++;
          end while (!axi_abort && s_axi_wready !== 1'b1);
          s_axi_wvalid <= #DRIVE 1'b0;
        end
      end
    join
    write_accepted = address_edges > data_edges ? address_edges : data_edges;
    if (axi_abort) return;
    repeat (b_delay) @(posedge axi_clk_out);
    s_axi_bready <= #DRIVE 1'b1;
    do @(posedge axi_clk_out); while (!axi_abort && s_axi_bvalid !== 1'b1);
    s_axi_bready <= #DRIVE 1'b0;
    if (!axi_abort) response = s_axi_bresp;
  endtask

  task automatic axi_read(input logic [7:0] address, input int ar_delay, input int r_delay,
                          input bit at_edge, output logic [31:0] data, output logic [1:0] response);
    int address_edges;
    data = 'x;
    response = 2'bxx;
    if (!at_edge) @(posedge axi_clk_out);
    repeat (ar_delay) @(posedge axi_clk_out);
    if (axi_abort) return;
    address_edges = ar_delay;
    s_axi_araddr <= #DRIVE address;
    s_axi_arvalid <= #DRIVE 1'b1;
    do begin
      @(posedge axi_clk_out);
      address_edges++;
    end while (!axi_abort && s_axi_arready !== 1'b1);
    read_accepted = address_edges;
    s_axi_arvalid <= #DRIVE 1'b0;
    if (axi_abort) return;
    repeat (r_delay) @(posedge axi_clk_out);
    s_axi_rready <= #DRIVE 1'b1;
    do @(posedge axi_clk_out); while (!axi_abort && s_axi_rvalid !== 1'b1);
    s_axi_rready <= #DRIVE 1'b0;
    if (axi_abort) return;
    data = s_axi_rdata;
    response = s_axi_rresp;
  endtask

  task automatic write_check(input logic [7:0] address, input logic [31:0] data,
                             input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, 4'hF, 0, 0, 0, 1'b0, response);
    if (response !== expected) begin
      fail($sformatf("write %h to %h: response %b, expected %b", data, address, response, expected));
    end
  endtask

  task automatic read_check(input logic [7:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input bit at_edge);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, 0, 0, at_edge, data, response);
    if (response !== OKAY || (data & mask) !== (expected & mask)) begin
      fail($sformatf("read %h: %h response %b, expected %h", address, data, response, expected & mask));
    end
  endtask

  function automatic logic [31:0] pose_coefficient(input int index, input int coefficient);
    logic [23:0] value;
    value = poses[index][24 * coefficient +: 24];
    return {{8{value[23]}}, value};
  endfunction

  task automatic write_pose(input int eye, input int index);
    for (int i = 0; i < 12; i++) begin
      write_check(8'((eye ? 8'h40 : 8'h10) + 4 * i), pose_coefficient(index, i), OKAY);
    end
  endtask

  // The master drops every request when axi_rst_n falls, as the bus master is reset with it.
  task automatic axi_drop();
    axi_abort = 1'b1;
    s_axi_awvalid <= #DRIVE 1'b0;
    s_axi_wvalid <= #DRIVE 1'b0;
    s_axi_bready <= #DRIVE 1'b0;
    s_axi_arvalid <= #DRIVE 1'b0;
    s_axi_rready <= #DRIVE 1'b0;
  endtask

  function automatic void check_axi_quiet(input string when);
    if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_bvalid !== 1'b0 ||
        s_axi_arready !== 1'b0 || s_axi_rvalid !== 1'b0) begin
      fail($sformatf("AXI handshake output high %s (awready %b wready %b bvalid %b arready %b rvalid %b)",
                     when, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
    end
  endfunction

  // axi_rst_n for the given number of axi_clk cycles from this edge, then a read in the first
  // cycle after it ends. The AXI logic resets at the third edge after the assertion up to the
  // second edge after the release, and its handshake outputs must be low at exactly those.
  task automatic axi_reset_pulse(input int length, input logic [7:0] address,
                                 input logic [31:0] expected);
    axi_rst_n <= #DRIVE 1'b0;
    axi_drop();
    for (int edge_number = 1; edge_number <= length; edge_number++) begin
      @(posedge axi_clk_out);
      if (edge_number >= 3) check_axi_quiet("in axi_rst_n");
    end
    axi_rst_n <= #DRIVE 1'b1;
    axi_abort = 1'b0;
    fork
      read_check(address, expected, 32'hFFFF_FFFF, 1'b1);
      begin
        repeat (2) begin
          @(posedge axi_clk_out);
          check_axi_quiet("before axi_rst_n has left the synchronizer");
        end
      end
    join
  endtask

  task automatic setup_poses();
    bit [1:0] used;
    used = '0;
    for (int p = 0; p < pass_count; p++) begin
      if (!used[pass_eye[p]]) begin
        write_pose(pass_eye[p], int'(blocks[pass_first[p]][55:48]));
        used[pass_eye[p]] = 1'b1;
      end
    end
    if (threshold != 16) write_check(ADDRESS_THRESH, 32'(threshold), OKAY);
    write_check(ADDRESS_SWAP, {30'd0, used}, OKAY);
    read_check(ADDRESS_SWAP, {30'd0, used}, 32'h3, 1'b0);
  endtask

  task automatic initial_reset();
    core_reset_at = 2;
    core_reset_length = 12;
    core_reset_with_axi = 1'b0;
    wait_core_reset_done(1);
    repeat (8) @(posedge axi_clk_out);
    axi_rst_n <= #DRIVE 1'b1;
    repeat (4) @(posedge axi_clk_out);
    @(negedge clk);
    checking = 1'b1;
    last_activity = cycle;
  endtask

  task automatic finish_checks();
    wait_cycles(50);
    for (int p = 0; p < pass_count; p++) begin
      if (pass_cut[p] && pass_state[p] != ABORTED) fail($sformatf("pass %0d was meant to be cut by a reset", p));
      if (!pass_cut[p] && pass_state[p] != DONE) fail($sformatf("pass %0d did not end (%0d records left)", p, pass_left[p]));
    end
    if (fill_queue.size() != 0 || fill_block >= 0) fail("fill blocks left unsent");
    if (out_valid === 1'b1) fail("output still valid at the end");
    if (rr_valid === 1'b1) fail($sformatf("re-raster entry %h left at the end", rr_data));
    $display("records %0d, re-raster entries %0d, fill beats %0d, cycles %0d", records_taken, rr_taken,
             fill_accepted, cycle);
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  endtask

  // RUNS

  task automatic run_workload();
    int start_cycle;
    int start_beats;
    int end_cycle;
    int end_beats;
    int rate;
    initial_reset();
    setup_poses();
    set_ready(READY_HIGH, 100, READY_HIGH, 100);
    send_pass(0);

    // The window opens when the first region has left.
    while (region_received[0] != region_expected[0] && !finished) @(posedge clk);
    start_cycle = cycle;
    start_beats = fill_accepted;
    while ((fill_queue.size() != 0 || fill_block >= 0) && !finished) @(posedge clk);
    end_cycle = fill_last_cycle;
    end_beats = fill_accepted;
    rate = (end_beats - start_beats) * LANES * 1000 / (end_cycle - start_cycle);
    $display("FIGURE pixels_per_kcycle %0d", rate);
    $display("FIGURE window_start_ns %0d", int'(start_cycle * period_ns));
    $display("FIGURE window_end_ns %0d", int'(end_cycle * period_ns));
    $display("window of %0d cycles, %0d beats", end_cycle - start_cycle, end_beats - start_beats);
    if (rate < 7976) fail($sformatf("throughput %0d pixels per 1000 cycles, below 7976", rate));
    wait_all_done();

    // Region order at the end of an eye, each pass started on an empty column
    measure_order(int'(params[11]), "eye_order_extra_cycles");
    measure_order(int'(params[12]), "row_order_extra_cycles");
    finish_checks();
  endtask

  // Cycles from a pass's first fill beat to its end-of-eye entry, beyond one cycle a beat.
  // The 1.17 M cycle budget leaves 3,600 cycles over 1,166,400 beats for two eyes, so the
  // order of the specification may cost an eye at most 1,800.
  task automatic measure_order(input int p, input string figure);
    int beats;
    int extra;
    string stalls;
    if (p <= 0 || p >= pass_count) begin
      fail($sformatf("no pass to measure for %s", figure));
      return;
    end
    beats = 0;
    for (int b = pass_first[p]; b < pass_first[p] + pass_blocks[p]; b++) beats += block_beats(b);
    send_pass(p);
    wait_pass_done(p);
    if (finished) return;
    extra = pass_done_cycle[p] - header_cycle[pass_first[p]] - beats;
    stalls = "";
    for (int b = pass_first[p] + 1; b < pass_first[p] + pass_blocks[p]; b++) begin
      int gap;
      gap = header_cycle[b] - header_cycle[b - 1] - block_beats(b - 1);
      if (gap != 0) stalls = {stalls, $sformatf(" %0d,%0d:%0d", blocks[b - 1][30:24], blocks[b - 1][37:31], gap)};
    end
    $display("pass %0d: %0d beats, end-of-eye entry %0d cycles after the first beat", p, beats,
             pass_done_cycle[p] - header_cycle[pass_first[p]]);
    $display("pass %0d: fill stalls after region rx,ry:cycles%s", p, stalls);
    $display("FIGURE %s %0d", figure, extra);
    if (figure == "eye_order_extra_cycles" && extra > 1800) begin
      fail($sformatf("the eye order costs %0d cycles beyond one a beat, above 1800", extra));
    end
  endtask

  function automatic string block_kind(input int b);
    return $sformatf("%0dx%0d", block_width(b), block_height(b));
  endfunction

  // Both eyes back to back, each in the order of the specification. The span runs from the
  // first fill beat of the first eye to the end-of-eye entry of the second. A stall is put
  // down to the boundary that ends the block in whose beats or boundary it fell.
  task automatic run_both_eyes();
    int first_cycle;
    int last;
    int beats;
    int span;
    int tail;
    int boundaries [string];
    int stalled [string];
    int stall_cycles [string];
    string stalls [$];
    initial_reset();
    setup_poses();
    set_ready(READY_HIGH, 100, READY_HIGH, 100);
    for (int p = 0; p < pass_count; p++) send_pass(p);
    wait_all_done();
    if (finished) return;

    // Stalls by boundary kind
    for (int b = 1; b < block_count; b++) begin
      string kind;
      int gap;
      kind = {block_kind(b - 1), " to ", block_kind(b)};
      if (block_pass(b) != block_pass(b - 1)) kind = {kind, " (next eye)"};
      gap = header_cycle[b] - header_cycle[b - 1] - block_beats(b - 1);
      if (!boundaries.exists(kind)) begin
        boundaries[kind] = 0;
        stalled[kind] = 0;
        stall_cycles[kind] = 0;
      end
      boundaries[kind] += 1;
      stall_cycles[kind] += gap;
      if (gap != 0) begin
        stalled[kind] += 1;
        stalls.push_back($sformatf("%0d:%0d,%0d:%0d", block_pass(b - 1), blocks[b - 1][30:24],
                                   blocks[b - 1][37:31], gap));
      end
    end
    foreach (boundaries[kind]) begin
      $display("boundaries %s: %0d, %0d with a stall, %0d cycles", kind, boundaries[kind], stalled[kind],
               stall_cycles[kind]);
    end
    $display("fill stalls after region pass:rx,ry:cycles");
    foreach (stalls[i]) $display("  %s", stalls[i]);

    last = pass_count - 1;
    first_cycle = header_cycle[pass_first[0]];
    beats = fill_total_beats();
    span = pass_done_cycle[last] - first_cycle;
    tail = pass_done_cycle[last] - header_cycle[block_count - 1] - block_beats(block_count - 1);
    $display("last block to end-of-eye entry: %0d cycles beyond its beats", tail);
    for (int p = 0; p < pass_count; p++) begin
      $display("pass %0d (eye %0d): %0d blocks, first beat at cycle %0d, last output beat at %0d, end-of-eye entry at %0d",
               p, pass_eye[p], pass_blocks[p], header_cycle[pass_first[p]], pass_last_out_cycle[p],
               pass_done_cycle[p]);
    end
    $display("FIGURE both_eyes_beats %0d", beats);
    $display("FIGURE both_eyes_last_output_cycles %0d", pass_last_out_cycle[last] - first_cycle);
    $display("FIGURE both_eyes_cycles %0d", span);
    $display("FIGURE both_eyes_extra_cycles %0d", span - beats);
    $display("FIGURE both_eyes_pixels_per_kcycle %0d", longint'(beats) * LANES * 1000 / span);
    if (span > 1170000) fail($sformatf("both eyes take %0d cycles, above 1170000", span));
    finish_checks();
  endtask

  task automatic run_plain(input int gap, input int ready_percent);
    int start_cycle;
    initial_reset();
    setup_poses();
    if (ready_percent < 100) set_ready(READY_RANDOM, ready_percent, READY_RANDOM, ready_percent);
    else set_ready(READY_HIGH, 100, READY_HIGH, 100);
    fill_gap = gap;
    start_cycle = cycle;
    for (int p = 0; p < pass_count; p++) begin
      int loaded;
      int previous;
      loaded = -1;
      previous = -1;
      for (int q = 0; q < p; q++) begin
        if (pass_eye[q] == pass_eye[p]) begin
          loaded = int'(blocks[pass_first[q]][55:48]);
          previous = q;
        end
      end

      // A new pose of an eye is requested once its previous pass has started.
      if (previous >= 0 && loaded != int'(blocks[pass_first[p]][55:48])) begin
        wait_first_beats(pass_first[previous], 100);
        write_pose(pass_eye[p], int'(blocks[pass_first[p]][55:48]));
        write_check(ADDRESS_SWAP, 32'(1 << pass_eye[p]), OKAY);
      end
      send_pass(p);
    end
    while ((fill_queue.size() != 0 || fill_block >= 0) && !finished) @(posedge clk);
    $display("fill of %0d beats took %0d cycles", fill_accepted, fill_last_cycle - start_cycle);
    wait_all_done();
    finish_checks();
  endtask

  task automatic run_backpressure();
    int stall_beats;
    int late;
    initial_reset();
    setup_poses();
    set_ready(READY_LOW, 0, READY_LOW, 0);
    // The passes from params[11] on (all of them if it is 0) are sent after the others are done.
    late = int'(params[11]) > 0 ? int'(params[11]) : pass_count;
    for (int p = 0; p < late; p++) send_pass(p);

    // Both outputs stalled: the fill port must stop once every lane FIFO is full.
    wait_cycles(int'(params[8]) - 500);
    stall_beats = fill_accepted;
    wait_cycles(500);
    $display("first stall: %0d beats accepted, none in its last 500 cycles", fill_accepted);
    if (fill_accepted != stall_beats) fail("fill port still accepts beats with both outputs stalled");
    if (fill_accepted == 0) fail("no beat accepted before the stall");

    set_ready(READY_LOW, 0, READY_HIGH, 100);
    wait_cycles(int'(params[9]));
    set_ready(READY_HIGH, 100, READY_LOW, 0);
    wait_cycles(int'(params[10]));
    set_ready(READY_RANDOM, 55, READY_RANDOM, 35);
    fill_gap = 15;
    wait_cycles(3000);
    set_ready(READY_RANDOM, 90, READY_RANDOM, 10);
    wait_cycles(2000);
    set_ready(READY_RANDOM, 70, READY_RANDOM, 70);
    wait_all_done();

    // Both outputs ready 10% of the time: a sweep ahead of a roll takes several hundred
    // cycles, and blocks that need no bank are taken meanwhile.
    if (late < pass_count) begin
      set_ready(READY_RANDOM, 10, READY_RANDOM, 10);
      for (int p = late; p < pass_count; p++) send_pass(p);
      wait_all_done();
    end
    finish_checks();
  endtask

  task automatic run_eye_end();
    int release_cycle;
    int last_region;
    initial_reset();
    setup_poses();
    set_ready(READY_HIGH, 100, READY_HIGH, 100);
    for (int p = 0; p < pass_count; p++) begin
      int last;
      send_pass(p);
      last = pass_first[p] + pass_blocks[p] - 1;
      wait_first_beats(last, block_beats(last));
      set_ready(READY_LOW, 0, READY_HIGH, 100);
      wait_cycles(int'(params[8]));
      if (pass_state[p] != OPEN || pass_end_valid_cycle[p] >= 0) begin
        fail($sformatf("pass %0d ended while its output was stalled", p));
      end
      set_ready(READY_HIGH, 100, READY_HIGH, 100);
      release_cycle = cycle + 1;
      wait_pass_done(p);
      $display("pass %0d: last output beat at cycle %0d, end-of-eye entry raised at cycle %0d", p,
               pass_last_out_cycle[p], pass_end_valid_cycle[p]);
      $display("pass %0d: output drained %0d cycles after out_ready rose", p,
               pass_last_out_cycle[p] - release_cycle);

      // The last region's records leave only in the end-of-eye sweep, which reads one
      // pending entry of every bank a cycle, so each bank sends them in consecutive cycles.
      for (int r = 0; r < region_count; r++) begin
        if (region_pass[r] == p) last_region = r;
      end
      for (int k = 0; k < LANES; k++) begin
        int span;
        span = bank_last[last_region][k] - bank_first[last_region][k] + 1;
        if (bank_records[last_region][k] > 0
            && (bank_first[last_region][k] < release_cycle || span != bank_records[last_region][k])) begin
          fail($sformatf("pass %0d bank %0d: the sweep sent %0d records of the last region over %0d cycles from cycle %0d",
                         p, k, bank_records[last_region][k], span, bank_first[last_region][k]));
        end
      end
      if (pass_end_valid_cycle[p] <= pass_last_out_cycle[p]) begin
        fail($sformatf("end-of-eye entry of pass %0d raised before its last output beat", p));
      end
    end
    finish_checks();
  endtask

  // Each of the first two boundaries finds rr_ready low and holds its scan on the full queue.
  // THRESH is written during the first scan and reset by axi_rst_n during the second, and
  // both scans must keep the THRESH of 0 that they started with. The third boundary gets 16.
  task automatic run_thresh_boundary();
    initial_reset();
    setup_poses();
    for (int p = 0; p < 2; p++) begin
      int taken_before;
      taken_before = rr_taken;
      set_ready(READY_HIGH, 100, READY_LOW, 0);
      send_pass(p);
      while (rr_valid !== 1'b1 && !finished) @(posedge clk);
      $display("cycle %0d: pass %0d raises rr_valid with %h", cycle, p, rr_data);
      wait_cycles(20);
      if (p == 0) begin
        write_check(ADDRESS_THRESH, 32'd500, OKAY);
        read_check(ADDRESS_THRESH, 32'd500, 32'hFFFF_FFFF, 1'b0);
        $display("cycle %0d: THRESH of 500 written with rr_ready low", cycle);
      end else begin
        @(posedge axi_clk_out);
        axi_reset_pulse(8, ADDRESS_THRESH, 32'd16);
        $display("cycle %0d: axi_rst_n pulse done with rr_ready low", cycle);
      end
      if (rr_taken != taken_before || rr_valid !== 1'b1) fail("re-raster entry taken before rr_ready rose");
      wait_cycles(50);
      set_ready(READY_HIGH, 100, READY_HIGH, 100);
      wait_pass_done(p);
      if (p == 0) write_check(ADDRESS_THRESH, 32'd0, OKAY);
    end
    send_pass(2);
    wait_all_done();
    finish_checks();
  endtask

  task automatic run_eye_swap();
    // Pose sets: 0 and 1 first of eyes 0 and 1, 2 and 3 their second sets.
    initial_reset();
    write_pose(0, 0);
    write_pose(1, 1);
    write_check(ADDRESS_SWAP, 32'h3, OKAY);
    read_check(ADDRESS_SWAP, 32'h3, 32'hFFFF_FFFF, 1'b0);
    read_check(ADDRESS_STATUS, 32'h3, 32'h17, 1'b0);
    write_check(8'h10, 32'h00AB_CDEF, SLVERR);
    read_check(8'h10, pose_coefficient(0, 0), 32'hFFFF_FFFF, 1'b0);
    set_ready(READY_HIGH, 100, READY_HIGH, 100);
    send_pass(0);
    send_pass(1);

    // Mid-eye request for eye 0
    wait_first_beats(pass_first[0], 100);
    read_check(ADDRESS_SWAP, 32'h2, 32'hFFFF_FFFF, 1'b0);
    read_check(ADDRESS_STATUS, 32'h06, 32'h1F, 1'b0);
    write_pose(0, 2);
    write_check(ADDRESS_SWAP, 32'h1, OKAY);
    read_check(ADDRESS_SWAP, 32'h3, 32'hFFFF_FFFF, 1'b0);
    write_check(8'h10 + 8'd20, 32'h0012_3456, SLVERR);
    read_check(8'h10 + 8'd20, pose_coefficient(2, 5), 32'hFFFF_FFFF, 1'b0);
    if (pass_state[0] != OPEN || header_count[pass_first[1]] >= 0) fail("first pass ended before the mid-eye request");

    // Mid-eye request for eye 1
    wait_first_beats(pass_first[1], 100);
    read_check(ADDRESS_SWAP, 32'h1, 32'hFFFF_FFFF, 1'b0);
    read_check(ADDRESS_STATUS, 32'h0D, 32'h1F, 1'b0);
    write_pose(1, 3);
    write_check(ADDRESS_SWAP, 32'h2, OKAY);
    read_check(ADDRESS_SWAP, 32'h3, 32'hFFFF_FFFF, 1'b0);
    send_pass(2);

    // axi_rst_n cancels the request of eye 1
    wait_first_beats(pass_first[2], 100);
    read_check(ADDRESS_SWAP, 32'h2, 32'hFFFF_FFFF, 1'b0);
    @(posedge axi_clk_out);
    axi_reset_pulse(8, ADDRESS_SWAP, 32'h0);
    read_check(8'h40, 32'h0, 32'hFFFF_FFFF, 1'b0);
    read_check(ADDRESS_THRESH, 32'd16, 32'hFFFF_FFFF, 1'b0);
    send_pass(3);
    wait_all_done();
    finish_checks();
  endtask

  task automatic run_resets();
    int offsets;
    int p;
    int resets;
    logic [1:0] response;
    offsets = int'(params[8]);
    initial_reset();
    write_pose(0, 0);
    write_pose(1, 1);
    write_check(ADDRESS_SWAP, 32'h3, OKAY);
    set_ready(READY_RANDOM, 85, READY_RANDOM, 85);
    resets = 1;

    // rst_n alone in mid-traffic, at each offset from a block's first beat
    p = 0;
    send_pass(p);
    send_pass(p + 1);
    for (int offset = 0; offset < offsets; offset++) begin
      wait_pass_done(p);
      wait_first_beats(pass_first[p + 1], 100);
      write_check(ADDRESS_SWAP, 32'h3, OKAY);
      wait_cycles(random_below(24));
      @(negedge clk);
      arm_pass = p + 1;
      arm_min_block = pass_first[p + 1] + 1;
      arm_offset = offset;
      while (!core_in_reset && !finished) @(posedge clk);
      @(negedge clk);
      p += 2;
      fill_queue.push_back(pass_first[p]);
      pass_pushed[p] = 1'b1;
      if (offset + 1 < offsets) begin
        for (int b = pass_first[p + 1]; b < pass_first[p + 1] + pass_blocks[p + 1]; b++) fill_queue.push_back(b);
        pass_pushed[p + 1] = 1'b1;
      end
      wait_core_reset_done(++resets);
      @(posedge axi_clk_out);
      read_check(ADDRESS_ID, VALUE_ID, 32'hFFFF_FFFF, 1'b1);
    end
    wait_pass_done(p);
    p++;

    // rst_n alone in each clk cycle of an AXI write and of an AXI read
    for (int offset = 0; offset < 10; offset++) begin
      @(posedge axi_clk_out);
      fork
        begin
          axi_write(ADDRESS_THRESH, 32'(100 + offset), 4'hF, 0, 0, 0, 1'b1, response);
          if (response !== OKAY) fail($sformatf("write across rst_n: response %b", response));
        end
        schedule_core_reset(offset, 1'b0);
      join
      wait_core_reset_done(++resets);
      read_check(ADDRESS_THRESH, 32'(100 + offset), 32'hFFFF_FFFF, 1'b0);
      @(posedge axi_clk_out);
      fork
        read_check(ADDRESS_ID, VALUE_ID, 32'hFFFF_FFFF, 1'b1);
        schedule_core_reset(offset, 1'b0);
      join
      wait_core_reset_done(++resets);
    end
    write_check(ADDRESS_THRESH, 32'd16, OKAY);

    // axi_rst_n alone in mid-traffic, at each axi_clk cycle of a write
    write_check(ADDRESS_SWAP, 32'h1, OKAY);
    send_pass(p);
    wait_first_beats(pass_first[p], 100);
    for (int offset = 0; offset < 6; offset++) begin
      write_check(ADDRESS_THRESH, 32'd40, OKAY);
      @(posedge axi_clk_out);
      fork
        axi_write(8'h4C, 32'h0055_AA55, 4'hF, 0, offset % 2, 0, 1'b1, response);
        begin
          repeat (offset) @(posedge axi_clk_out);
          axi_reset_pulse(8, ADDRESS_THRESH, 32'd16);
        end
      join
      read_check(8'h4C, 32'h0, 32'hFFFF_FFFF, 1'b0);
      read_check(ADDRESS_SWAP, 32'h0, 32'hFFFF_FFFF, 1'b0);
    end

    // axi_rst_n alone at each axi_clk cycle of a read
    for (int offset = 0; offset < 4; offset++) begin
      logic [31:0] data;
      logic [1:0] read_response;
      write_check(ADDRESS_THRESH, 32'd48, OKAY);
      @(posedge axi_clk_out);
      fork
        axi_read(ADDRESS_THRESH, 0, offset % 2, 1'b1, data, read_response);
        begin
          repeat (offset) @(posedge axi_clk_out);
          axi_reset_pulse(8, ADDRESS_THRESH, 32'd16);
        end
      join
    end
    wait_pass_done(p);
    p++;

    // Both resets together in mid-traffic, then a pass with the cleared active sets
    send_pass(p);
    wait_first_beats(pass_first[p] + 1, 40);
    @(posedge axi_clk_out);
    fork
      axi_write(ADDRESS_THRESH, 32'd16, 4'hF, 0, 0, 0, 1'b1, response);
      begin
        @(negedge clk);
        axi_abort = 1'b1;
        core_reset_with_axi = 1'b1;
        core_reset_length = 8;
        core_reset_at = cycle + 2;
        while (!core_in_reset && !finished) @(posedge clk);
        @(negedge clk);
        fill_queue.push_back(pass_first[p + 1]);
        pass_pushed[p + 1] = 1'b1;
        wait_core_reset_done(++resets);
        for (int edge_number = 1; edge_number <= 8; edge_number++) begin
          @(posedge axi_clk_out);
          if (edge_number >= 3) check_axi_quiet("in axi_rst_n after rst_n");
        end
        axi_rst_n <= #DRIVE 1'b1;
        axi_abort = 1'b0;
        fork
          read_check(ADDRESS_THRESH, 32'd16, 32'hFFFF_FFFF, 1'b1);
          begin
            repeat (2) begin
              @(posedge axi_clk_out);
              check_axi_quiet("before axi_rst_n has left the synchronizer");
            end
          end
        join
      end
    join
    p += 2;
    wait_pass_done(p - 1);

    // Recovery
    write_pose(0, 0);
    write_pose(1, 1);
    write_check(ADDRESS_SWAP, 32'h3, OKAY);
    send_pass(p);
    send_pass(p + 1);
    wait_all_done();

    // Fill beats offered in reset
    $display("FIGURE fill_refused_in_reset_cycles %0d", fill_reset_refused);
    $display("FIGURE fill_taken_in_reset_beats %0d", fill_reset_taken);
    $display("FIGURE fill_first_edge_after_reset_min %0d", fill_ready_edge_low);
    $display("FIGURE fill_first_edge_after_reset_max %0d", fill_ready_edge_high);
    if (fill_reset_refused == 0) fail("no fill beat was offered while fill_ready was low in a core reset");
    finish_checks();
  endtask

  task automatic run_axi();
    initial_reset();
    for (int i = 0; i < axi_count; i++) begin
      logic [159:0] op;
      logic [7:0] address;
      logic [31:0] data;
      logic [31:0] mask;
      logic [1:0] response;
      logic [31:0] read_data;
      logic [1:0] read_response;
      op = axi_script[i];
      address = op[11:4];
      mask = address == ADDRESS_STATUS ? 32'h17 : 32'hFFFF_FFFF;
      case (int'(op[3:0]))
        1: begin
          axi_write(address, op[43:12], op[47:44], int'(op[85:82]), int'(op[89:86]), int'(op[93:90]),
                    1'b0, response);
          if (response !== op[49:48]) begin
            fail($sformatf("access %0d: write %h strobe %b to %h: response %b, expected %b", i,
                           op[43:12], op[47:44], address, response, op[49:48]));
          end
        end
        2: begin
          axi_read(address, int'(op[85:82]), int'(op[93:90]), 1'b0, read_data, read_response);
          if (read_response !== OKAY || (read_data & mask) !== (op[81:50] & mask)) begin
            fail($sformatf("access %0d: read %h gives %h response %b, expected %h", i, address,
                           read_data, read_response, op[81:50] & mask));
          end
        end
        3: begin
          logic [31:0] expected;
          bit read_first;
          @(posedge axi_clk_out);
          fork
            axi_write(address, op[43:12], op[47:44], 0, 0, 0, 1'b1, response);
            axi_read(address, int'(op[85:82]), 0, 1'b1, read_data, read_response);
          join

          // A read accepted up to the edge where the write takes place gives the old value.
          read_first = read_accepted <= write_accepted + 1;
          expected = read_first ? op[159:128] : op[81:50];
          if (response !== op[49:48]) begin
            fail($sformatf("access %0d: colliding write to %h: response %b", i, address, response));
          end
          if (read_response !== OKAY || (read_data & mask) !== (expected & mask)) begin
            fail($sformatf("access %0d: read of %h accepted %0d edges after a write accepted at %0d gives %h, expected %h",
                           i, address, read_accepted, write_accepted, read_data, expected & mask));
          end
        end
        4: begin
          logic [159:0] next;
          next = axi_script[i + 1];
          @(posedge axi_clk_out);
          axi_reset_pulse(8, next[11:4], next[81:50]);
          i++;
        end
        default: fail($sformatf("access %0d: unknown kind %0d", i, op[3:0]));
      endcase
    end
    finish_checks();
  endtask

  realtime shift_edges [$];

  always @(posedge shift_clk_out) shift_edges.push_back($realtime);

  task automatic run_shift();
    int shifts;
    int periods;
    real measure_ns;
    shifts = int'(params[8]);

    // Phase generator with rst_n held low
    core_reset_at = 2;
    core_reset_length = 1000000;
    #20;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #50;
    shift_edges.delete();
    periods = params[9];
    measure_ns = 10.0 * (periods + 1);
    #(measure_ns);
    if (shift_edges.size() < periods) begin
      fail($sformatf("shift_clk_out gave %0d rising edges in %0d ns with rst_n low", shift_edges.size(),
                     10 * (periods + 1)));
    end
    for (int i = 1; i < shift_edges.size(); i++) begin
      if (shift_edges[i] - shift_edges[i - 1] < 9.9 || shift_edges[i] - shift_edges[i - 1] > 10.1) begin
        fail($sformatf("shift_clk_out period %0.3f ns with rst_n low, expected 10 ns",
                       shift_edges[i] - shift_edges[i - 1]));
      end
    end
    $display("shift_clk_out: %0d periods of 10 ns with rst_n held low", shift_edges.size() - 1);

    // Shift with random scan data and scan_en toggling
    @(negedge clk);
    core_release_at = cycle + 1;
    wait_core_reset_done(1);
    @(posedge shift_clk_out);
    $display("FIGURE shift_start_ns %0d", int'($realtime));
    for (int i = 0; i < shifts; i++) begin
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        scan_in[chain] <= #DRIVE next_random() >= 32'h8000_0000;
      end
      scan_en <= #DRIVE (i % 50) != 49;
      @(posedge shift_clk_out);
    end
    $display("FIGURE shift_end_ns %0d", int'($realtime));

    // Leaving test mode, with rst_n low, stops the phase generator
    @(negedge clk);
    core_reset_length = 1000000;
    core_reset_at = cycle + 1;
    #20;
    test_mode = 1'b0;
    scan_en = 1'b0;
    #40;
    begin
      logic level;
      level = shift_clk_out;
      for (int i = 0; i < 40; i++) begin
        #1.25;
        if (shift_clk_out !== level) begin
          fail("shift_clk_out still toggles with test_mode low");
          break;
        end
      end
    end
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
    verbose = $test$plusargs("verbose");
    if (test_name == "thresh_max" || test_name == "thresh_boundary") build_threshold_case();
    else load_case();
    #1;
    case (test_name)
      "workload": run_workload();
      "scale": run_plain(0, 100);
      "depth_edge": run_plain(0, 100);
      "backpressure": run_backpressure();
      "edge_blocks": run_plain(10, 90);
      "eye_swap": run_eye_swap();
      "resets": run_resets();
      "axi": run_axi();
      "shift": run_shift();
      "eye_end": run_eye_end();
      "thresh_max": run_plain(0, 100);
      "thresh_boundary": run_thresh_boundary();
      "both_eyes": run_both_eyes();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

endmodule
