// AXI4-Lite register file with double-buffered pose sets.
module rpu_regs
  import rpu_pkg::*;
(
  // AXI CLOCK DOMAIN
  input  logic                 axi_clk,
  input  logic                 axi_rst_n,
  input  logic                 s_axi_awvalid,
  output logic                 s_axi_awready,
  input  logic [7:0]           s_axi_awaddr,
  input  logic                 s_axi_wvalid,
  output logic                 s_axi_wready,
  input  logic [31:0]          s_axi_wdata,
  input  logic [3:0]           s_axi_wstrb,
  output logic                 s_axi_bvalid,
  input  logic                 s_axi_bready,
  output logic [1:0]           s_axi_bresp,
  input  logic                 s_axi_arvalid,
  output logic                 s_axi_arready,
  input  logic [7:0]           s_axi_araddr,
  output logic                 s_axi_rvalid,
  input  logic                 s_axi_rready,
  output logic [31:0]          s_axi_rdata,
  output logic [1:0]           s_axi_rresp,

  // CORE CLOCK DOMAIN
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 eye_start,
  input  logic                 eye_start_eye,
  input  logic                 current_eye,
  input  logic                 column_busy,
  output logic [POSE_BITS-1:0] pose_active,
  output logic                 pose_load,
  output logic [8:0]           hole_threshold
);

  localparam logic [31:0] ID_VALUE = 32'h52505501;
  localparam logic [8:0] THRESH_RESET = 9'd16;
  localparam logic [5:0] ID_WORD = 6'h00;
  localparam logic [5:0] THRESH_WORD = 6'h01;
  localparam logic [5:0] SWAP_WORD = 6'h02;
  localparam logic [5:0] STATUS_WORD = 6'h03;
  localparam logic [5:0] POSE0_WORD = 6'h04;
  localparam logic [5:0] POSE1_WORD = 6'h10;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int SETS = 2;

  // Eye e's set is [e*POSE_BITS +: POSE_BITS], with coefficient i at [i*COEFF_BITS +: COEFF_BITS] inside it.
  logic [SETS*POSE_BITS-1:0] shadow;
  logic [SETS*POSE_BITS-1:0] active;
  logic [8:0]  threshold;
  logic [1:0]  request_toggle;
  logic [1:0]  request_seen;
  logic [1:0]  pending_core;
  logic [1:0]  swap_pending;
  logic [1:0]  swap_now;

  logic        aw_held;
  logic        w_held;
  logic [5:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        aw_accept;
  logic        w_accept;
  logic        write_fire;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        ar_accept;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [5:0]  read_word;
  logic [31:0] read_value;

  logic [SETS*POSE_COEFFS-1:0] pose_write;
  logic [1:0]  pose_set_write;
  logic        write_refused;

  logic        column_busy_q;
  logic        current_eye_q;
  logic        core_in_reset_q;

  // HANDSHAKE OUTPUTS
  // Every handshake output is forced low while the synchronized AXI reset is asserted.
  assign s_axi_awready = axi_rst_n & ~aw_held & ~bvalid_q;
  assign s_axi_wready = axi_rst_n & ~w_held & ~bvalid_q;
  assign s_axi_bvalid = axi_rst_n & bvalid_q;
  assign s_axi_bresp = bresp_q;
  assign s_axi_arready = axi_rst_n & ~rvalid_q;
  assign s_axi_rvalid = axi_rst_n & rvalid_q;
  assign s_axi_rdata = rdata_q;
  assign s_axi_rresp = RESP_OKAY;

  assign aw_accept = s_axi_awvalid & s_axi_awready;
  assign w_accept = s_axi_wvalid & s_axi_wready;
  assign ar_accept = s_axi_arvalid & s_axi_arready;

  // WRITE ADDRESS AND DATA HOLDING
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
    end else begin
      if (aw_accept) begin
        aw_held <= 1'b1;
      end else if (write_fire) begin
        aw_held <= 1'b0;
      end
      if (w_accept) begin
        w_held <= 1'b1;
      end else if (write_fire) begin
        w_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_accept) begin
      write_word <= s_axi_awaddr[7:2];
    end
    if (w_accept) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  assign write_fire = aw_held & w_held;

  // WRITE DECODE
  always_comb begin
    pose_write = '0;
    for (int i = 0; i < POSE_COEFFS; i++) begin
      pose_write[i] = write_fire && (write_word == POSE0_WORD + 6'(i));
      pose_write[POSE_COEFFS + i] = write_fire && (write_word == POSE1_WORD + 6'(i));
    end
  end

  assign pose_set_write[0] = |pose_write[POSE_COEFFS-1:0];
  assign pose_set_write[1] = |pose_write[SETS*POSE_COEFFS-1:POSE_COEFFS];
  assign write_refused = |(pose_set_write & swap_pending);

  // AXI SIDE REGISTERS
  // A SWAP bit written while its request is pending leaves the request as it is, since flipping the toggle again would cancel it.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      shadow <= '0;
      threshold <= THRESH_RESET;
      request_toggle <= 2'b00;
    end else begin
      if (write_fire && write_word == THRESH_WORD) begin
        if (write_strobe[0]) begin
          threshold[7:0] <= write_data[7:0];
        end
        if (write_strobe[1]) begin
          threshold[8] <= write_data[8];
        end
      end
      if (write_fire && write_word == SWAP_WORD && write_strobe[0]) begin
        for (int e = 0; e < SETS; e++) begin
          if (write_data[e] && !swap_pending[e]) begin
            request_toggle[e] <= ~request_toggle[e];
          end
        end
      end
      for (int e = 0; e < SETS; e++) begin
        for (int i = 0; i < POSE_COEFFS; i++) begin
          for (int b = 0; b < COEFF_BITS / 8; b++) begin
            if (pose_write[e*POSE_COEFFS + i] && !swap_pending[e] && write_strobe[b]) begin
              shadow[(e*POSE_COEFFS + i)*COEFF_BITS + 8*b +: 8] <= write_data[8*b +: 8];
            end
          end
        end
      end
    end
  end

  // WRITE RESPONSE
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      bvalid_q <= 1'b0;
    end else if (write_fire) begin
      bvalid_q <= 1'b1;
    end else if (s_axi_bready) begin
      bvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (write_fire) begin
      bresp_q <= write_refused ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // READ
  // A read accepted at the edge where a write takes effect returns the value from before that write.
  assign read_word = s_axi_araddr[7:2];

  always_comb begin
    read_value = '0;
    case (read_word)
      ID_WORD: begin
        read_value = ID_VALUE;
      end
      THRESH_WORD: begin
        read_value = {23'd0, threshold};
      end
      SWAP_WORD: begin
        read_value = {30'd0, swap_pending};
      end
      STATUS_WORD: begin
        read_value = {27'd0, core_in_reset_q, current_eye_q, column_busy_q, swap_pending};
      end
      default: begin
        read_value = '0;
      end
    endcase
    for (int i = 0; i < SETS*POSE_COEFFS; i++) begin
      if (read_word == POSE0_WORD + 6'(i)) begin
        read_value = {{(32 - COEFF_BITS){shadow[i*COEFF_BITS + COEFF_BITS-1]}}, shadow[i*COEFF_BITS +: COEFF_BITS]};
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      rvalid_q <= 1'b0;
    end else if (ar_accept) begin
      rvalid_q <= 1'b1;
    end else if (s_axi_rready) begin
      rvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (ar_accept) begin
      rdata_q <= read_value;
    end
  end

  // SWAP REQUESTS
  // A request crosses to the core clock as a toggle, and the core side keeps it pending until the eye starts.
  // Both clocks come from clk, so every crossing here is an ordinary timed path. The AXI reset clears the
  // core-side half too, so that it cancels requests, while a core reset alone keeps them.
  assign swap_pending = pending_core | (request_toggle ^ request_seen);
  // While the AXI reset clears the toggles, the core side can see a stale difference for one
  // clk cycle, so no swap may start while that reset is asserted.
  assign swap_now[0] = axi_rst_n & eye_start & ~eye_start_eye & swap_pending[0];
  assign swap_now[1] = axi_rst_n & eye_start & eye_start_eye & swap_pending[1];

  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      request_seen <= 2'b00;
      pending_core <= 2'b00;
    end else begin
      request_seen <= request_toggle;
      pending_core <= swap_pending & ~swap_now;
    end
  end

  // ACTIVE POSE SETS
  // The shadow set is stable here because writes to it are refused while its swap is pending.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
    end else begin
      for (int e = 0; e < SETS; e++) begin
        if (swap_now[e]) begin
          active[e*POSE_BITS +: POSE_BITS] <= shadow[e*POSE_BITS +: POSE_BITS];
        end
      end
    end
  end

  // POSE BROADCAST
  // The current eye's set changes only at an eye start, which switches the eye and applies the
  // swap one edge later, and in a core reset. The pose register therefore loads through a clock
  // gate that opens in the cycle after eye_start and while the reset lasts, and the pose stages
  // follow one edge behind it on pose_load.
  logic                 pose_clk;
  logic [POSE_BITS-1:0] pose_active_n;

  always_ff @(posedge clk) begin
    pose_load <= eye_start || !rst_n;
  end

  rpu_clock_gate u_pose_gate (
    .clk         (clk),
    .enable      (pose_load),
    .test_enable (scan_en),
    .gated_clk   (pose_clk)
  );

  // The pose register keeps the complement, like the pose stages it feeds, so
  // the broadcast needs no inverters between the kit's inverting flops.
  always_ff @(posedge pose_clk) begin
    pose_active_n <= ~(current_eye ? active[POSE_BITS +: POSE_BITS] : active[0 +: POSE_BITS]);
  end

  assign pose_active = ~pose_active_n;

  // THRESHOLD
  // The scheduler takes the threshold into each boundary's snapshot on clk.
  assign hole_threshold = threshold;

  // STATUS SAMPLING
  always_ff @(posedge clk) begin
    column_busy_q <= column_busy;
    current_eye_q <= current_eye;
    core_in_reset_q <= ~rst_n;
  end

endmodule
