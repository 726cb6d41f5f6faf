// Output beat assembly from the eight bank records, with a three-entry skid buffer.
module rpu_out
  import rpu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [LANES-1:0]   record_valid,   // one pulse per record
  input  logic [LANES*57-1:0] record,
  input  logic               roll_now,
  input  logic [16:0]        roll_region,    // {tall, wide, eye, ry, rx}
  output logic               stall,
  output logic               empty,
  output logic               out_valid,
  input  logic               out_ready,
  output logic [511:0]       out_data
);

  localparam int SKID_ENTRIES = 3;

  // DRAIN REGION
  // Records leave a bank from the edge of its roll on, so the region switches
  // at that edge and every slot of one beat shares it.
  logic [16:0] drain_region;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_region <= '0;
    end else if (roll_now) begin
      drain_region <= roll_region;
    end
  end

  // BEAT
  logic [47:0]  info;
  logic [511:0] beat;
  logic         arrival;

  assign info = {31'b0, drain_region};
  assign arrival = |record_valid;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      beat[64*k +: 64] = {info[6*k +: 6], record_valid[k], record_valid[k] ? record[57*k +: 57] : 57'b0};
    end
  end

  // OCCUPANCY
  // The output register fills first, so the skid entries hold beats only
  // behind a full output register. Stall is a flop that every bank and the
  // crossbar copy once more, so the banks stop two edges after it rises and
  // up to three beats still arrive, one into each skid entry.
  logic       out_full;
  logic       out_free;
  logic [1:0] skid_count;
  logic [1:0] skid_read;
  logic [1:0] skid_write;
  logic       skid_empty;
  logic       skid_full;
  logic       to_skid;
  logic       from_skid;
  logic [1:0] skid_count_next;

  assign out_free = ~out_full | out_ready;
  assign skid_empty = skid_count == 2'd0;
  assign skid_full = skid_count == 2'(SKID_ENTRIES);
  assign to_skid = arrival & ~(skid_empty & out_free);
  assign from_skid = out_free & ~skid_empty;
  assign skid_count_next = skid_count + {1'b0, to_skid} - {1'b0, from_skid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_full <= 1'b0;
      skid_count <= '0;
      skid_read <= '0;
      skid_write <= '0;
      stall <= 1'b0;
    end else begin
      if (out_free) begin
        out_full <= ~skid_empty | arrival;
      end
      skid_count <= skid_count_next;
      if (from_skid) begin
        skid_read <= (skid_read == 2'(SKID_ENTRIES - 1)) ? 2'd0 : skid_read + 2'd1;
      end
      if (to_skid) begin
        skid_write <= (skid_write == 2'(SKID_ENTRIES - 1)) ? 2'd0 : skid_write + 2'd1;
      end
      stall <= skid_count_next != 2'd0;
    end
  end

  // DATA REGISTERS
  // The clock gates see only local flops and out_ready, never the bank records
  // from across the column. The output register and the skid entry at the
  // write pointer therefore load whenever they are free, whether a beat
  // arrives or not, and only the counts follow the records. All data
  // registers keep the complement, because the kit's flops have only an
  // inverted output, so the port needs no inverters.
  // A skid entry's clock gate sees only the skid flops. The entry at the
  // write pointer loads whenever the skid is not full: no beat arrives into a
  // full skid (the banks stop two edges after stall and at most three beats
  // follow, one an entry, checked below), and a load while the skid is empty
  // and the output register takes the beat leaves the entry unread. A gate's
  // clock pin sits ahead of its registers in the tree, so out_ready in the
  // enables missed setup by about 370 ps after repair.
  logic                     out_clk;
  logic [SKID_ENTRIES-1:0]  skid_clk;
  logic [SKID_ENTRIES-1:0]  skid_load;
  logic [511:0]             out_data_n;
  logic [511:0]             skid_data_n [SKID_ENTRIES];

  rpu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_free),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  for (genvar i = 0; i < SKID_ENTRIES; i++) begin : g_skid
    assign skid_load[i] = (skid_write == 2'(i)) & ~skid_full;

    rpu_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_load[i]),
      .test_enable (scan_en),
      .gated_clk   (skid_clk[i])
    );

    logic [511:0] entry_n;

    always_ff @(posedge skid_clk[i]) begin
      entry_n <= ~beat;
    end

    assign skid_data_n[i] = entry_n;
  end

  always_ff @(posedge out_clk) begin
    out_data_n <= skid_empty ? ~beat : skid_data_n[skid_read];
  end

  assign out_data = ~out_data_n;

  assign out_valid = out_full & rst_n;
  assign empty = ~out_full;

  // CHECKS
  // The skid entries load only while the skid is not full, so a beat into a full skid would be lost.
  // The check waits for the first reset, and after a cycle with scan_en high for the next one.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      reset_seen <= 1'b0;
    end else if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && arrival) begin
      skid_full_check: assert (!skid_full);
    end
  end

endmodule
