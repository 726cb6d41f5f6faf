// Output beat assembly from the eight bank records, with a ring of four entries.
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
  // Four entries in a ring hold the beats; the port shows the entry at the read
  // pointer, so the entry that is shown fills first. Stall is a flop that every
  // bank and the crossbar copy once more, so the banks stop two edges after it
  // rises and up to three beats still arrive behind the one shown.
  localparam int ENTRIES = 4;

  logic [2:0] count;
  logic [1:0] read_ptr;
  logic [1:0] write_ptr;
  logic       full;
  logic       take;
  logic [2:0] count_next;

  assign full = count == 3'(ENTRIES);
  assign take = (count != 3'd0) & out_ready;
  assign count_next = count + {2'b0, arrival} - {2'b0, take};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      read_ptr <= '0;
      write_ptr <= '0;
      stall <= 1'b0;
    end else begin
      count <= count_next;
      if (take) begin
        read_ptr <= read_ptr + 2'd1;
      end
      if (arrival) begin
        write_ptr <= write_ptr + 2'd1;
      end
      stall <= count_next > 3'd1;
    end
  end

  // Each lane's 64 bits select their entry by a copy of the read pointer of
  // their own, so the select has no tree across the column. The keep stops
  // synthesis from merging the copies.
  logic [1:0] read_copy [LANES];

  (* keep *) always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!rst_n) begin
        read_copy[l] <= '0;
      end else if (take) begin
        read_copy[l] <= read_copy[l] + 2'd1;
      end
    end
  end

  // DATA REGISTERS
  // An entry's clock gate sees only the ring's own flops, never out_ready or
  // the bank records from across the column. The entry at the write pointer
  // loads whenever the ring is not full, whether a beat arrives or not: no beat
  // arrives into a full ring (checked below), and an entry loaded without a
  // beat is overwritten before it is shown as valid. The port's ready therefore
  // reaches only the pointer and count flops. All data registers keep the
  // complement, because the kit's flops have only an inverted output.
  logic [ENTRIES-1:0] entry_clk;
  logic [ENTRIES-1:0] entry_load;
  logic [511:0]       entry_data_n [ENTRIES];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    assign entry_load[i] = (write_ptr == 2'(i)) & ~full;

    rpu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [511:0] entry_n;

    always_ff @(posedge entry_clk[i]) begin
      entry_n <= ~beat;
    end

    assign entry_data_n[i] = entry_n;
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      out_data[64*l +: 64] = ~entry_data_n[read_copy[l]][64*l +: 64];
    end
  end

  assign out_valid = (count != 3'd0) & rst_n;
  assign empty = count == 3'd0;

  // CHECKS
  // The entries load only while the ring is not full, so a beat into a full ring would be lost, and
  // every lane's copy of the read pointer equals the pointer.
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
      ring_full_check: assert (!full);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int l = 0; l < LANES; l++) begin
        read_copy_check: assert (read_copy[l] == read_ptr);
      end
    end
  end

endmodule
