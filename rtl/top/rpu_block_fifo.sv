// Small queue of per-block records with clock-gated entries.
module rpu_block_fifo #(
  parameter int WIDTH = 45,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]      storage [DEPTH];
  logic [DEPTH-1:0]      entry_clk;
  logic [POINTER_BITS:0] write_pointer;
  logic [POINTER_BITS:0] read_pointer;
  logic                  full;

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    rpu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clk[i]) begin
      word <= push_data;
    end

    assign storage[i] = word;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end

      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  assign head_valid = write_pointer != read_pointer;
  assign full = write_pointer == {~read_pointer[POINTER_BITS], read_pointer[POINTER_BITS-1:0]};
  assign head_data = storage[read_pointer[POINTER_BITS-1:0]];

  // CHECKS
  // The checks wait for the first reset, since the synchronized reset itself starts unknown.
  // After any cycle with scan_en high they wait for the next reset, because pushes and pops can
  // follow tile results that a scan shift has changed.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      reset_seen <= 1'b0;
    end else if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && push) begin
      overflow_check: assert (!full);
    end

    if (rst_n && reset_seen && pop) begin
      underflow_check: assert (head_valid);
    end
  end

endmodule
