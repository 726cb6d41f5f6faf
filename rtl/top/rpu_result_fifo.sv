// Lane result queue with a clock-gated entry array and a registered head.
module rpu_result_fifo
  import rpu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   write_valid,
  input  logic [RESULT_BITS-1:0] write_data,
  input  logic                   write_last,

  output logic                   head_valid,
  output logic [RESULT_BITS-1:0] head_data,
  output logic                   head_last,
  input  logic                   head_pop
);

  // The head register is one of the FIFO_DEPTH entries.
  localparam int ENTRIES = FIFO_DEPTH - 1;
  localparam int COUNT_BITS = $clog2(FIFO_DEPTH + 1);
  localparam int WORD_BITS = RESULT_BITS + 1;

  logic [WORD_BITS-1:0]    write_word;
  logic [WORD_BITS-1:0]    storage [ENTRIES];
  logic [ENTRIES-1:0]      entry_clk;
  logic [ENTRIES-1:0]      write_select;
  logic [ENTRIES-1:0]      read_select;
  logic [COUNT_BITS-1:0]   stored;
  logic                    array_empty;
  logic                    head_free;
  logic                    head_load;
  logic [WORD_BITS-1:0]    array_word;
  logic [WORD_BITS-1:0]    head_next;
  logic                    head_clk;

  assign write_word = {write_last, write_data};

  // ENTRY ARRAY
  // Every write lands in the array, also when it goes straight on to the
  // head, so the entry clock enables never wait for the consumer's pop.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    rpu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid && write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [WORD_BITS-1:0] word;

    always_ff @(posedge entry_clk[i]) begin
      word <= write_word;
    end

    assign storage[i] = word;
  end

  // POINTERS AND COUNT
  // One-hot pointers turn the read into an AND-OR of the entries, about a
  // third of the cells of a binary multiplexer at this depth.
  assign array_empty = stored == '0;
  assign head_free = !head_valid || head_pop;
  assign head_load = head_free && (!array_empty || write_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= ENTRIES'(1);
      read_select <= ENTRIES'(1);
      stored <= '0;
    end else begin
      if (write_valid) begin
        write_select <= {write_select[ENTRIES-2:0], write_select[ENTRIES-1]};
      end

      if (head_load) begin
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      end

      stored <= stored + COUNT_BITS'(write_valid) - COUNT_BITS'(head_load);
    end
  end

  // HEAD REGISTER
  always_comb begin
    array_word = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      array_word = array_word | (storage[i] & {WORD_BITS{read_select[i]}});
    end
  end

  assign head_next = array_empty ? write_word : array_word;

  rpu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    {head_last, head_data} <= head_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_load || !head_free;
    end
  end

  // CHECKS
  // Credits bound the entries in flight, so a write into a full queue means
  // a broken credit loop.
  // The checks wait for the first reset, since the synchronized reset itself starts unknown.
  // After any cycle with scan_en high they wait for the next reset, because a scan shift writes
  // shifted tile results into the queue.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      reset_seen <= 1'b0;
    end else if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && write_valid) begin
      overflow_check: assert (COUNT_BITS'(stored) + COUNT_BITS'(head_valid) != COUNT_BITS'(FIFO_DEPTH));
    end

    if (rst_n && reset_seen && head_pop) begin
      pop_check: assert (head_valid);
    end
  end

endmodule
