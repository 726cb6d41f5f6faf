`timescale 1ns/1ps

module reset_tb;
  import rpu_pkg::*;

  localparam realtime CLK_PERIOD = 0.889;
  localparam realtime TEST_CLK_PERIOD = 2.5;
  // Inputs change this long after an edge, as from a register outside the block.
  localparam realtime DRIVE = 0.05;
  localparam int RST_CYCLES = 8;
  localparam int AXI_RST_CYCLES = 8;
  localparam int AXI_TIMEOUT = 64;
  localparam int TAIL_CYCLES = 200;
  localparam logic [31:0] VALUE_ID = 32'h5250_5501;

  // PORTS
  // Inputs are driven from time zero. Every flop of the block starts unknown.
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
  logic out_ready = 1'b1;
  wire [511:0] out_data;
  wire rr_valid;
  logic rr_ready = 1'b1;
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
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .rr_valid(rr_valid),
    .rr_ready(rr_ready),
    .rr_data(rr_data),
    .axi_clk_out(axi_clk_out),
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

  // CLOCKS
  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(TEST_CLK_PERIOD / 2) test_clk = ~test_clk;

  // CONTROL OUTPUTS
  // Core outputs are watched from the release of rst_n, the register port's from the release
  // of axi_rst_n, twice a clk cycle.
  localparam int CORE_OUTPUTS = 5;
  localparam int AXI_OUTPUTS = 5;
  function automatic string core_name(int index);
    case (index)
      0: return "fill_ready";
      1: return "out_valid";
      2: return "rr_valid";
      3: return "axi_clk_out";
      default: return "shift_clk_out";
    endcase
  endfunction

  function automatic string axi_name(int index);
    case (index)
      0: return "s_axi_awready";
      1: return "s_axi_wready";
      2: return "s_axi_bvalid";
      3: return "s_axi_arready";
      default: return "s_axi_rvalid";
    endcase
  endfunction

  wire [CORE_OUTPUTS-1:0] core_outputs = {shift_clk_out, axi_clk_out, rr_valid, out_valid, fill_ready};
  wire [AXI_OUTPUTS-1:0] axi_outputs = {s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready, s_axi_awready};

  logic core_watch = 1'b0;
  logic axi_watch = 1'b0;
  int errors = 0;
  int samples = 0;
  int unknown_core [CORE_OUTPUTS];
  int unknown_axi [AXI_OUTPUTS];

  initial begin
    for (int i = 0; i < CORE_OUTPUTS; i++) unknown_core[i] = 0;
    for (int i = 0; i < AXI_OUTPUTS; i++) unknown_axi[i] = 0;
  end

  task automatic sample();
    if (core_watch) begin
      samples++;
      for (int i = 0; i < CORE_OUTPUTS; i++) begin
        if (core_outputs[i] === 1'bx || core_outputs[i] === 1'bz) begin
          if (unknown_core[i] == 0) $display("%0.3f ns: %s is %b after rst_n was released", $realtime,
                                             core_name(i), core_outputs[i]);
          unknown_core[i]++;
          errors++;
        end
      end
    end
    if (axi_watch) begin
      for (int i = 0; i < AXI_OUTPUTS; i++) begin
        if (axi_outputs[i] === 1'bx || axi_outputs[i] === 1'bz) begin
          if (unknown_axi[i] == 0) $display("%0.3f ns: %s is %b after axi_rst_n was released", $realtime,
                                            axi_name(i), axi_outputs[i]);
          unknown_axi[i]++;
          errors++;
        end
      end
    end
  endtask

  always @(negedge clk) sample();
  always @(posedge clk) #(DRIVE / 2) sample();

  // AXI CLOCK EDGES
  // The bench drives the register port from axi_clk_out and counts only clean rising edges.
  event axi_edge;

  always @(posedge axi_clk_out) begin
    if (axi_clk_out === 1'b1) ->axi_edge;
  end

  task automatic axi_cycles(int count);
    repeat (count) @(axi_edge);
  endtask

  task automatic fail(string message);
    $display("%0.3f ns: %s", $realtime, message);
    errors++;
  endtask

  // REGISTER ACCESSES
  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    int waited;
    s_axi_araddr <= #DRIVE address;
    s_axi_arvalid <= #DRIVE 1'b1;
    s_axi_rready <= #DRIVE 1'b1;
    waited = 0;
    do begin
      axi_cycles(1);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < AXI_TIMEOUT);
    s_axi_arvalid <= #DRIVE 1'b0;
    while (s_axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      axi_cycles(1);
      waited++;
    end
    data = s_axi_rdata;
    s_axi_rready <= #DRIVE 1'b0;
    if (waited >= AXI_TIMEOUT) fail($sformatf("read of 0x%02h found no handshake in %0d axi_clk cycles", address,
                                              AXI_TIMEOUT));
    axi_cycles(1);
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    int waited;
    logic address_done;
    logic data_done;
    s_axi_awaddr <= #DRIVE address;
    s_axi_awvalid <= #DRIVE 1'b1;
    s_axi_wdata <= #DRIVE data;
    s_axi_wstrb <= #DRIVE 4'hF;
    s_axi_wvalid <= #DRIVE 1'b1;
    s_axi_bready <= #DRIVE 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done) && waited < AXI_TIMEOUT) begin
      axi_cycles(1);
      waited++;
      if (s_axi_awready === 1'b1) begin
        address_done = 1'b1;
        s_axi_awvalid <= #DRIVE 1'b0;
      end
      if (s_axi_wready === 1'b1) begin
        data_done = 1'b1;
        s_axi_wvalid <= #DRIVE 1'b0;
      end
    end
    while (s_axi_bvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      axi_cycles(1);
      waited++;
    end
    s_axi_bready <= #DRIVE 1'b0;
    if (waited >= AXI_TIMEOUT) fail($sformatf("write of 0x%02h found no handshake in %0d axi_clk cycles", address,
                                              AXI_TIMEOUT));
    axi_cycles(1);
  endtask

  // SEQUENCE
  // Both resets are asserted from power-up. rst_n is held for its minimum of 8 clk cycles. The
  // AXI clock stands still during a core reset, so axi_rst_n is held for its minimum of 8 axi_clk
  // cycles counted from the restart of axi_clk.
  initial begin
    logic [31:0] data;

    repeat (RST_CYCLES) @(posedge clk);
    rst_n <= #DRIVE 1'b1;
    #(DRIVE);
    core_watch = 1'b1;
    $display("%0.3f ns: rst_n released after %0d clk cycles", $realtime, RST_CYCLES);

    fork
      axi_cycles(AXI_RST_CYCLES);
      begin
        repeat (40 * AXI_RST_CYCLES) @(posedge clk);
        fail("axi_clk_out did not restart after rst_n was released");
      end
    join_any
    disable fork;
    axi_rst_n <= #DRIVE 1'b1;
    #(DRIVE);
    axi_watch = 1'b1;
    $display("%0.3f ns: axi_rst_n released after %0d axi_clk cycles", $realtime, AXI_RST_CYCLES);

    axi_read(8'h00, data);
    if (data !== VALUE_ID) fail($sformatf("ID reads %h, expected %h", data, VALUE_ID));
    axi_write(8'h04, 32'd21);
    axi_read(8'h04, data);
    if (data !== 32'd21) fail($sformatf("THRESH reads %h after writing 21", data));
    $display("%0.3f ns: ID and THRESH accesses done", $realtime);

    repeat (TAIL_CYCLES) @(posedge clk);

    for (int i = 0; i < CORE_OUTPUTS; i++) begin
      if (unknown_core[i] > 0) $display("%s unknown in %0d samples", core_name(i), unknown_core[i]);
    end
    for (int i = 0; i < AXI_OUTPUTS; i++) begin
      if (unknown_axi[i] > 0) $display("%s unknown in %0d samples", axi_name(i), unknown_axi[i]);
    end
    $display("%0d samples of the control outputs over %0.1f ns after rst_n", samples, $realtime);
    if (errors == 0 && samples > 0) $display("RESET CHECK PASS");
    else $display("RESET CHECK FAIL");
    $finish;
  end

endmodule
