// Unit bench of the register file with the clock generator and reset synchronizers.
`timescale 1ns / 1ps

module tb_regs;
  import rpu_pkg::*;

  localparam real CLK_HALF = 0.4445;
  localparam real TEST_CLK_HALF = 1.25;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic clk = 1'b0;
  logic test_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic core_clk;
  logic axi_clk;
  logic core_reset_n;
  logic axi_reset_n;
  logic [LANES-1:0] tile_clk;
  logic [3:0] shift_clk;
  logic axi_clk_out;
  logic shift_clk_out;

  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [7:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  logic eye_start = 1'b0;
  logic eye_start_eye = 1'b0;
  logic current_eye = 1'b0;
  logic column_busy = 1'b0;
  logic [POSE_BITS-1:0] pose_active;
  logic pose_load;
  logic [POSE_BITS-1:0] tile_pose;
  logic [8:0] hole_threshold;

  int errors = 0;
  logic [31:0] id_expected = 32'h52505501;
  logic [COEFF_BITS-1:0] expected_shadow [2][POSE_COEFFS];
  logic [COEFF_BITS-1:0] expected_active [2][POSE_COEFFS];

  always #(CLK_HALF) clk = ~clk;
  always #(TEST_CLK_HALF) test_clk = ~test_clk;

  // DESIGN UNDER TEST
  rpu_clkgen u_clkgen (
    .clk           (clk),
    .test_clk      (test_clk),
    .test_mode     (1'b0),
    .core_reset_n  (core_reset_n),
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .tile_clk      (tile_clk),
    .shift_clk     (shift_clk),
    .axi_clk_out   (axi_clk_out),
    .shift_clk_out (shift_clk_out)
  );

  rpu_rst u_rst (
    .core_clk     (core_clk),
    .axi_clk      (axi_clk),
    .rst_n        (rst_n),
    .axi_rst_n    (axi_rst_n),
    .core_reset_n (core_reset_n),
    .axi_reset_n  (axi_reset_n)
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
    .rst_n          (core_reset_n),
    .scan_en        (1'b0),
    .eye_start      (eye_start),
    .eye_start_eye  (eye_start_eye),
    .current_eye    (current_eye),
    .column_busy    (column_busy),
    .pose_active    (pose_active),
    .pose_load      (pose_load),
    .hole_threshold (hole_threshold)
  );

  rpu_pose_stage u_pose_stage (
    .clk      (core_clk),
    .scan_en  (1'b0),
    .load_in  (pose_load),
    .pose_in  (pose_active),
    .pose_out (tile_pose)
  );

  // CHECK HELPERS
  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL %0.3f ns: %s", $realtime, what);
    end
  endtask

  task automatic check_value(input logic [31:0] seen, input logic [31:0] expected, input string what);
    check(seen === expected, $sformatf("%s: read 0x%08x, expected 0x%08x", what, seen, expected));
  endtask

  // AXI MASTER
  // Order 0 sends the address and data together, 1 sends the address first and 2 the data first.
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, output logic [1:0] response);
    bit address_done = 0;
    bit data_done = 0;
    bit address_taken;
    bit data_taken;
    int guard = 0;
    @(posedge axi_clk);
    #0.1;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    while (!(address_done && data_done)) begin
      s_axi_awvalid = !address_done && (order != 2 || data_done);
      s_axi_wvalid = !data_done && (order != 1 || address_done);
      @(negedge axi_clk);
      address_taken = s_axi_awvalid && s_axi_awready;
      data_taken = s_axi_wvalid && s_axi_wready;
      @(posedge axi_clk);
      #0.1;
      address_done = address_done || address_taken;
      data_done = data_done || data_taken;
      guard++;
      check(guard < 50, $sformatf("write handshake to 0x%02x timed out", address));
      if (guard >= 50) begin
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    guard = 0;
    forever begin
      @(negedge axi_clk);
      if (s_axi_bvalid) begin
        response = s_axi_bresp;
        break;
      end
      guard++;
      if (guard >= 50) begin
        check(0, "write response timed out");
        response = 2'bxx;
        break;
      end
    end
    @(posedge axi_clk);
    #0.1;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    int guard = 0;
    @(posedge axi_clk);
    #0.1;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    forever begin
      @(negedge axi_clk);
      if (s_axi_arready) begin
        break;
      end
      guard++;
      if (guard >= 50) begin
        check(0, $sformatf("read address 0x%02x timed out", address));
        break;
      end
    end
    @(posedge axi_clk);
    #0.1;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    guard = 0;
    forever begin
      @(negedge axi_clk);
      if (s_axi_rvalid) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        break;
      end
      guard++;
      if (guard >= 50) begin
        check(0, "read data timed out");
        data = 'x;
        response = 'x;
        break;
      end
    end
    @(posedge axi_clk);
    #0.1;
    s_axi_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    check_value(data, expected, what);
    check(response == OKAY, $sformatf("%s: read response %0d", what, response));
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input int order, input logic [1:0] expected, input string what);
    logic [1:0] response;
    axi_write(address, data, strobe, order, response);
    check(response === expected, $sformatf("%s: write response %0d, expected %0d", what, response, expected));
  endtask

  function automatic logic [31:0] extend(input logic [COEFF_BITS-1:0] coefficient);
    return {{(32 - COEFF_BITS){coefficient[COEFF_BITS-1]}}, coefficient};
  endfunction

  function automatic logic [7:0] pose_address(input int eye, input int index);
    return 8'((eye == 0 ? 8'h10 : 8'h40) + 4 * index);
  endfunction

  task automatic clear_expected(input int eye, input bit both);
    for (int i = 0; i < POSE_COEFFS; i++) begin
      expected_active[eye][i] = '0;
      if (both) begin
        expected_shadow[eye][i] = '0;
      end
    end
  endtask

  task automatic take_shadow(input int eye);
    for (int i = 0; i < POSE_COEFFS; i++) begin
      expected_active[eye][i] = expected_shadow[eye][i];
    end
  endtask

  // CORE SIDE STIMULUS
  // The issue switches current_eye at the edge where it raises eye_start, and at no other time
  // outside a core reset.
  task automatic start_eye(input logic eye);
    @(posedge core_clk);
    #0.1;
    eye_start = 1'b1;
    eye_start_eye = eye;
    current_eye = eye;
    @(posedge core_clk);
    #0.1;
    eye_start = 1'b0;
  endtask

  // The pose stage loads one edge after pose_active, three edges after eye_start falls.
  task automatic expect_pose(input logic eye, input string what);
    check(current_eye === eye, $sformatf("%s: current eye is %0d", what, current_eye));
    repeat (3) @(posedge core_clk);
    #0.1;
    for (int i = 0; i < POSE_COEFFS; i++) begin
      check(pose_active[i*COEFF_BITS +: COEFF_BITS] === expected_active[eye][i],
            $sformatf("%s: pose_active coefficient %0d differs from active set %0d", what, i, eye));
      check(tile_pose[i*COEFF_BITS +: COEFF_BITS] === expected_active[eye][i],
            $sformatf("%s: pose stage coefficient %0d differs from active set %0d", what, i, eye));
    end
  endtask

  task automatic check_handshakes_idle(input string what);
    check(!s_axi_awready && !s_axi_wready && !s_axi_arready && !s_axi_bvalid && !s_axi_rvalid,
          $sformatf("%s: a handshake output is high in reset", what));
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] data;
    logic [1:0] response;

    clear_expected(0, 1);
    clear_expected(1, 1);
    if ($test$plusargs("bad_id")) begin
      id_expected = 32'h52505502;
    end

    // Reset
    repeat (20) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    check_handshakes_idle("AXI reset held");
    repeat (8) @(posedge clk);
    #0.1;
    axi_rst_n = 1'b1;
    repeat (6) @(posedge axi_clk);
    #0.1;

    // Identification and reset values
    expect_read(8'h00, id_expected, "ID");
    expect_read(8'h04, 32'd16, "THRESH reset value");
    expect_read(8'h08, 32'd0, "SWAP reset value");
    expect_read(8'h0C, 32'd0, "STATUS reset value");
    check(hole_threshold == 9'd16, "hole_threshold reset value");

    // Write orders and strobes
    expect_write(8'h04, 32'h000001AB, 4'hF, 0, OKAY, "THRESH, address and data together");
    expect_read(8'h04, 32'h000001AB, "THRESH after full write");
    expect_write(8'h04, 32'hFFFFFEFF, 4'h1, 1, OKAY, "THRESH, address first");
    expect_read(8'h04, 32'h000001FF, "THRESH after low byte");
    expect_write(8'h04, 32'h00000000, 4'h2, 2, OKAY, "THRESH, data first");
    expect_read(8'h04, 32'h000000FF, "THRESH after second byte");
    repeat (2) @(posedge core_clk);
    #0.1;
    check(hole_threshold == 9'h0FF, "hole_threshold follows THRESH");

    // Pose coefficients
    for (int e = 0; e < 2; e++) begin
      for (int i = 0; i < POSE_COEFFS; i++) begin
        expected_shadow[e][i] = 24'(32'h00A5_0000 * (e + 1) + 32'h0001_0203 * i + (i[0] ? 32'h0080_0000 : 0));
        expect_write(pose_address(e, i), {8'h5A, expected_shadow[e][i]}, 4'hF, (e + i) % 3, OKAY, "pose write");
      end
    end
    for (int e = 0; e < 2; e++) begin
      for (int i = 0; i < POSE_COEFFS; i++) begin
        expect_read(pose_address(e, i), extend(expected_shadow[e][i]), $sformatf("POSE%0d_%0d", e, i));
      end
    end
    expect_write(pose_address(1, 3), 32'hFFABCDEF, 4'h2, 0, OKAY, "pose byte write");
    expected_shadow[1][3] = {expected_shadow[1][3][23:16], 8'hCD, expected_shadow[1][3][7:0]};
    expect_read(pose_address(1, 3), extend(expected_shadow[1][3]), "POSE1_3 after byte write");

    // Unmapped and read-only addresses
    expect_read(8'h70, 32'd0, "unmapped 0x70");
    expect_read(8'hFC, 32'd0, "unmapped 0xFC");
    expect_write(8'h7C, 32'hFFFFFFFF, 4'hF, 0, OKAY, "unmapped write");
    expect_write(8'h00, 32'h0, 4'hF, 0, OKAY, "ID write");
    expect_read(8'h00, id_expected, "ID after write");
    expect_write(8'h0C, 32'hFFFFFFFF, 4'hF, 0, OKAY, "STATUS write");
    expect_read(8'h0C, 32'd0, "STATUS after write");

    // Swap request and refused writes
    expect_pose(1'b0, "active set 0 before any swap");
    expect_write(8'h08, 32'h1, 4'hF, 0, OKAY, "SWAP eye 0");
    expect_read(8'h08, 32'h1, "SWAP pending eye 0");
    expect_read(8'h0C, 32'h1, "STATUS pending eye 0");
    expect_write(pose_address(0, 2), 32'h00123456, 4'hF, 1, SLVERR, "pose 0 write while pending");
    expect_read(pose_address(0, 2), extend(expected_shadow[0][2]), "POSE0_2 unchanged after refused write");
    expect_write(pose_address(1, 2), 32'h00654321, 4'hF, 2, OKAY, "pose 1 write while eye 0 pending");
    expected_shadow[1][2] = 24'h654321;
    expect_write(8'h08, 32'h1, 4'hF, 0, OKAY, "SWAP eye 0 again while pending");
    expect_read(8'h08, 32'h1, "SWAP still pending eye 0");

    // Swap on eye start
    start_eye(1'b1);
    expect_read(8'h08, 32'h1, "eye 1 start leaves eye 0 pending");
    expect_pose(1'b1, "active set 1 unchanged by eye 1 start");
    start_eye(1'b0);
    take_shadow(0);
    expect_pose(1'b0, "active set 0 after swap");
    expect_read(8'h08, 32'h0, "SWAP cleared by swap");
    expect_write(pose_address(0, 2), 32'h00123456, 4'hF, 0, OKAY, "pose 0 write after swap");
    expected_shadow[0][2] = 24'h123456;
    expect_pose(1'b0, "active set 0 unchanged by shadow write");
    start_eye(1'b0);
    expect_pose(1'b0, "eye 0 start without request");

    // Both eyes
    expect_write(8'h08, 32'h3, 4'h1, 0, OKAY, "SWAP both eyes");
    expect_read(8'h08, 32'h3, "SWAP pending both");
    start_eye(1'b1);
    take_shadow(1);
    expect_pose(1'b1, "active set 1 after swap");
    expect_read(8'h08, 32'h1, "SWAP eye 0 left pending");
    start_eye(1'b0);
    take_shadow(0);
    expect_pose(1'b0, "active set 0 after second swap");
    expect_write(8'h08, 32'h3, 4'h2, 0, OKAY, "SWAP without its byte strobe");
    expect_read(8'h08, 32'h0, "SWAP ignores a write without strobe 0");

    // Status inputs
    column_busy = 1'b1;
    start_eye(1'b1);
    repeat (4) @(posedge core_clk);
    expect_read(8'h0C, 32'hC, "STATUS busy and eye 1");
    column_busy = 1'b0;
    start_eye(1'b0);

    // Read at the edge where a write takes effect
    @(posedge axi_clk);
    #0.1;
    s_axi_awaddr = 8'h04;
    s_axi_wdata = 32'h55;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    @(posedge axi_clk);
    #0.1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_araddr = 8'h04;
    s_axi_arvalid = 1'b1;
    @(negedge axi_clk);
    check(s_axi_arready, "read accepted at the write's edge");
    @(posedge axi_clk);
    #0.1;
    s_axi_arvalid = 1'b0;
    check(s_axi_rvalid && s_axi_rdata == 32'hFF, "read at the write's edge returns the old value");
    check(s_axi_bvalid && s_axi_bresp == OKAY, "write response after the write's edge");
    s_axi_rready = 1'b1;
    s_axi_bready = 1'b1;
    @(posedge axi_clk);
    #0.1;
    s_axi_rready = 1'b0;
    s_axi_bready = 1'b0;
    expect_read(8'h04, 32'h55, "read after the write's edge returns the new value");

    // AXI reset alone cancels requests and clears the shadow sets
    expect_write(8'h08, 32'h2, 4'hF, 0, OKAY, "SWAP eye 1 before AXI reset");
    expect_write(pose_address(1, 0), 32'h1, 4'hF, 0, SLVERR, "pose 1 refused before AXI reset");
    @(posedge clk);
    #0.1;
    axi_rst_n = 1'b0;
    repeat (6) @(posedge clk);
    check_handshakes_idle("AXI reset alone");
    repeat (10) @(posedge clk);
    #0.1;
    axi_rst_n = 1'b1;
    repeat (4) @(posedge axi_clk);
    #0.1;
    expect_read(8'h08, 32'h0, "SWAP cancelled by AXI reset");
    expect_read(8'h04, 32'd16, "THRESH after AXI reset");
    expect_read(pose_address(1, 0), 32'h0, "POSE1_0 after AXI reset");
    start_eye(1'b1);
    expect_pose(1'b1, "active set 1 kept through AXI reset");
    for (int i = 0; i < POSE_COEFFS; i++) begin
      expected_shadow[0][i] = '0;
      expected_shadow[1][i] = '0;
    end

    // Core reset alone clears the active sets and keeps a pending request
    expect_write(pose_address(0, 5), 32'h00777777, 4'hF, 0, OKAY, "pose 0 before core reset");
    expected_shadow[0][5] = 24'h777777;
    expect_write(8'h08, 32'h1, 4'hF, 0, OKAY, "SWAP eye 0 before core reset");
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    current_eye = 1'b0;
    repeat (16) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (6) @(posedge clk);
    clear_expected(0, 0);
    clear_expected(1, 0);
    expect_pose(1'b0, "active set 0 cleared by core reset");
    start_eye(1'b1);
    expect_pose(1'b1, "active set 1 cleared by core reset");
    expect_read(pose_address(0, 5), 32'h00777777, "POSE0_5 kept through core reset");
    expect_read(8'h08, 32'h1, "SWAP kept through core reset");
    start_eye(1'b0);
    take_shadow(0);
    expect_pose(1'b0, "swap after core reset");

    if (errors == 0) begin
      $display("PASS tb_regs");
    end else begin
      $display("FAIL tb_regs with %0d errors", errors);
      $fatal(1, "tb_regs failed");
    end
    $finish;
  end

  // TRACE
  always @(posedge axi_clk) begin
    if ($test$plusargs("trace")) begin
      $display("%0.3f aw %b%b w %b%b b %b%b ar %b%b r %b%b held %b%b fire %b pend %b",
               $realtime, s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_bready,
               s_axi_arvalid, s_axi_arready, s_axi_rvalid, s_axi_rready, u_regs.aw_held, u_regs.w_held,
               u_regs.write_fire, u_regs.swap_pending);
    end
  end

  // WATCHDOG
  initial begin
    #200000;
    $display("FAIL tb_regs watchdog");
    $fatal(1, "tb_regs watchdog");
  end

endmodule
