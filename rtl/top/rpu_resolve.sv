// Depth-resolve bank around one 128x64 SRAM, with current and pending maps in flops.
module rpu_resolve
  import rpu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  stall,          // output filling, every stage holds two edges later
  input  logic                  splat_valid,
  input  logic [ENTRY_BITS-1:0] splat_entry,
  input  logic [49:0]           splat_word,     // {flag, weight, depth, color}
  input  logic                  roll_go,        // boundary enters ahead of this cycle's splat
  input  logic                  roll_wide,
  input  logic                  roll_tall,
  input  logic                  hold,           // boundary waits in stage I
  output logic                  roll_ready,
  output logic                  roll_now,
  output logic                  holes_valid,
  output logic [7:0]            holes_lower,
  output logic [7:0]            holes_upper,
  output logic                  drained,
  output logic                  record_valid,
  output logic [56:0]           record          // {entry, word}
);

  localparam int ENTRIES = 1 << ENTRY_BITS;
  localparam int WORD_BITS = 50;
  localparam int GROUPS = ENTRIES / 8;
  localparam int PART_ENTRIES = SOURCE_TILE_WIDTH * SOURCE_TILE_WIDTH;

  // HELPERS
  // Both encoders find the entry inside every group of eight in parallel with
  // the choice of the group, and then select, which costs far less than a
  // prefix over all 128 entries.
  function automatic logic [ENTRY_BITS-1:0] lowest_index(input logic [ENTRIES-1:0] map);
    logic [GROUPS-1:0] busy;
    logic [2:0] member [GROUPS];
    logic [3:0] group;
    for (int g = 0; g < GROUPS; g++) begin
      busy[g] = |map[8*g +: 8];
      member[g] = '0;
      for (int i = 7; i >= 0; i--) begin
        if (map[8*g+i]) begin
          member[g] = 3'(i);
        end
      end
    end
    group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (busy[g]) begin
        group = 4'(g);
      end
    end
    return {group, member[group]};
  endfunction

  function automatic logic [ENTRY_BITS-1:0] highest_index(input logic [ENTRIES-1:0] map);
    logic [GROUPS-1:0] busy;
    logic [2:0] member [GROUPS];
    logic [3:0] group;
    for (int g = 0; g < GROUPS; g++) begin
      busy[g] = |map[8*g +: 8];
      member[g] = '0;
      for (int i = 0; i < 8; i++) begin
        if (map[8*g+i]) begin
          member[g] = 3'(i);
        end
      end
    end
    group = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (busy[g]) begin
        group = 4'(g);
      end
    end
    return {group, member[group]};
  endfunction

  function automatic logic [WORD_BITS-1:0] order_key(input logic [WORD_BITS-1:0] word);
    return {word[45:30], word[48:46], word[49], word[29:0]};
  endfunction

  // STALL COPY
  // Each bank registers the output's stall next to its own clock gates and
  // SRAM, so the flop in rpu_out drives only the copies across the column.
  // The keep stops synthesis from merging the eight equal copies into one.
  logic stalled;

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      stalled <= 1'b0;
    end else begin
      stalled <= stall;
    end
  end

  // BANK CLOCK
  // Every bank register except the hole report moves only while the output
  // is not stalled, so they share one gated clock. Reset opens the gate, so a
  // reset takes one edge also during a stall.
  logic bank_clk;

  rpu_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (!stalled || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // INPUT STAGES
  // The crossbar's splat and boundary marker cross the column into the arrival
  // stage and then wait one more stage in I. The two stages give the crossbar
  // time to see every bank's registered roll_ready for a boundary in arrival
  // and to hold it in I. While held, both stages keep their contents and
  // the sweep uses the read port.
  logic                  line_clk;

  rpu_clock_gate u_line_gate (
    .clk         (clk),
    .enable      ((!stalled && !hold) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  logic                  arrive_valid;
  logic                  arrive_roll;
  logic [ENTRY_BITS-1:0] arrive_entry;
  logic [WORD_BITS-1:0]  arrive_word;

  logic                  in_valid;
  logic                  in_roll;
  logic [ENTRY_BITS-1:0] in_entry;
  logic [WORD_BITS-1:0]  in_word;

  always_ff @(posedge line_clk) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
      arrive_roll <= 1'b0;
      in_valid <= 1'b0;
      in_roll <= 1'b0;
    end else begin
      arrive_valid <= splat_valid;
      arrive_roll <= roll_go;
      in_valid <= arrive_valid;
      in_roll <= arrive_roll;
    end
  end

  always_ff @(posedge line_clk) begin
    arrive_entry <= splat_entry;
    arrive_word <= splat_word;
    in_entry <= arrive_entry;
    in_word <= arrive_word;
  end

  // PIPELINE STATE
  // The middle registers of the word copies keep the complement, because the
  // kit's flops have only an inverted output and a copy of a copy then needs
  // no inverter.
  logic                  a_valid;
  logic                  a_read;
  logic                  a_splat;
  logic                  a_roll;
  logic [ENTRY_BITS-1:0] a_entry;
  logic [WORD_BITS-1:0]  a_word;

  logic                  b_valid;
  logic                  b_read;
  logic                  b_splat;
  logic                  b_roll;
  logic [ENTRY_BITS-1:0] b_entry;
  logic [WORD_BITS-1:0]  b_word_n;

  logic                  c_valid;
  logic                  c_read;
  logic                  c_splat;
  logic                  c_roll;
  logic                  c_hit1;
  logic                  c_hit2;
  logic                  c_hit3;
  logic [ENTRY_BITS-1:0] c_entry;
  logic [WORD_BITS-1:0]  c_word;

  logic                  h1_wrote;
  logic                  h2_wrote;
  logic                  h3_wrote;
  logic [ENTRY_BITS-1:0] h1_entry;
  logic [ENTRY_BITS-1:0] h2_entry;
  logic [WORD_BITS-1:0]  h1_word;
  logic [WORD_BITS-1:0]  h2_word_n;
  logic [WORD_BITS-1:0]  h3_word;

  logic [ENTRIES-1:0]    current;
  logic [ENTRIES-1:0]    pending;

  logic [WORD_BITS-1:0]  stored;
  logic                  nearer;
  logic                  current_bit;
  logic                  pending_bit;
  logic                  roll;
  logic                  wrote;
  logic                  emit;

  logic                  sweep_found;
  logic [ENTRY_BITS-1:0] sweep_low;
  logic [ENTRY_BITS-1:0] sweep_high;

  // UNCLAIMED PENDING ENTRIES
  // A register keeps the pending entries that no read in flight has claimed.
  // A read claims its entry when it is issued, and the roll loads the new
  // pending entries less those claimed by the reads that travel behind it.
  // The view for the sweep also leaves out the splat waiting in I, unless a
  // boundary travels with it, since such a splat claims nothing before the roll.
  // The issued entry is cleared from the decoded candidates rather than from
  // the chosen address, which keeps the compare and the choice out of the decode.
  logic                  issue_splat;
  logic                  issue_read;
  logic [ENTRY_BITS-1:0] issue_entry;
  logic [ENTRIES-1:0]    unclaimed;
  logic [ENTRIES-1:0]    issue_select;
  logic [ENTRIES-1:0]    behind_roll;
  logic [ENTRIES-1:0]    waiting;
  logic [ENTRIES-1:0]    in_select;
  logic [ENTRIES-1:0]    view;
  logic [ENTRIES-1:0]    low_select;
  logic [ENTRIES-1:0]    high_select;
  logic [ENTRIES-1:0]    sweep_select;
  logic                  low_free;
  logic                  high_free;

  assign issue_splat = in_valid & ~hold;

  always_comb begin
    in_select = '0;
    in_select[in_entry] = 1'b1;
    waiting = (in_valid && !in_roll) ? in_select : '0;
    low_select = '0;
    low_select[sweep_low] = 1'b1;
    high_select = '0;
    high_select[sweep_high] = 1'b1;
    sweep_select = low_free ? low_select : (high_free ? high_select : '0);
    issue_select = issue_splat ? in_select : sweep_select;
    behind_roll = issue_select;
    if (a_valid && a_read) begin
      behind_roll[a_entry] = 1'b1;
    end
    if (b_valid && b_read) begin
      behind_roll[b_entry] = 1'b1;
    end
    if (c_read) begin
      behind_roll[c_entry] = 1'b1;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      unclaimed <= '0;
    end else if (roll) begin
      unclaimed <= current & ~behind_roll;
    end else begin
      unclaimed <= unclaimed & ~issue_select;
    end
  end

  assign view = unclaimed & ~waiting;

  // SWEEP CHOICE
  // Candidates are one cycle old, so the entry loaded into A since then is skipped.
  // A sweep takes the read port when I has no splat or is held. The hold from
  // the crossbar only selects between the splat and the sweep at the end, and
  // a stall needs no term here because everything that an issue loads is
  // frozen with the bank.
  logic sweep_free;
  logic [ENTRY_BITS-1:0] sweep_entry;

  assign low_free = sweep_found & ~(a_valid & a_read & (a_entry == sweep_low));
  assign high_free = sweep_found & ~(a_valid & a_read & (a_entry == sweep_high));
  assign sweep_free = low_free | high_free;
  assign sweep_entry = low_free ? sweep_low : sweep_high;

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      sweep_found <= 1'b0;
    end else begin
      sweep_found <= |view;
    end
  end

  always_ff @(posedge bank_clk) begin
    sweep_low <= lowest_index(view);
    sweep_high <= highest_index(view);
  end

  // SRAM
  // The wrapper registers the read address and the write port, so a read is
  // issued from the incoming request and a write lands two edges after C.
  // The wrapper holds with the bank, so read data always arrives in C.
  logic                  read_enable;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]           read_data;     // upper bits unused
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  write_enable;

  assign issue_read = issue_splat | sweep_free;
  assign issue_entry = issue_splat ? in_entry : sweep_entry;
  assign read_enable = issue_read;
  assign write_enable = wrote;

  rpu_sram_128x64 u_sram (
    .clk           (clk),
    .test_enable   (scan_en),
    .hold          (stalled),
    .read_enable   (read_enable),
    .read_address  (issue_entry),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (c_entry),
    .write_data    ({14'b0, c_word})
  );

  // STAGE A
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= issue_read | (in_roll & ~hold);
    end
  end

  always_ff @(posedge bank_clk) begin
    a_read <= issue_read;
    a_splat <= issue_splat;
    a_roll <= in_roll & ~hold;
    a_entry <= issue_entry;
    a_word <= in_word;
  end

  // STAGE B
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge bank_clk) begin
    b_read <= a_read;
    b_splat <= a_splat;
    b_roll <= a_roll;
    b_entry <= a_entry;
    b_word_n <= ~a_word;
  end

  // STAGE C
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge bank_clk) begin
    c_read <= b_read;
    c_splat <= b_splat;
    c_roll <= b_roll;
    c_entry <= b_entry;
    c_word <= ~b_word_n;
    c_hit1 <= b_entry == c_entry;
    c_hit2 <= b_entry == h1_entry;
    c_hit3 <= b_entry == h2_entry;
  end

  // FORWARDING AND DEPTH TEST
  always_comb begin
    if (c_hit1 && h1_wrote) begin
      stored = h1_word;
    end else if (c_hit2 && h2_wrote) begin
      stored = ~h2_word_n;
    end else if (c_hit3 && h3_wrote) begin
      stored = h3_word;
    end else begin
      stored = read_data[WORD_BITS-1:0];
    end
  end

  assign nearer = order_key(c_word) > order_key(stored);
  assign roll = c_valid & c_roll;
  assign current_bit = ~roll & current[c_entry];
  assign pending_bit = roll ? current[c_entry] : pending[c_entry];
  assign wrote = c_valid & c_splat & (~current_bit | nearer);
  assign emit = c_valid & c_read & pending_bit;
  assign roll_now = roll & ~stalled;

  // WRITE HISTORY
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      h1_wrote <= 1'b0;
      h2_wrote <= 1'b0;
      h3_wrote <= 1'b0;
    end else begin
      h1_wrote <= wrote;
      h2_wrote <= h1_wrote;
      h3_wrote <= h2_wrote;
    end
  end

  always_ff @(posedge bank_clk) begin
    h1_entry <= c_entry;
    h2_entry <= h1_entry;
    h1_word <= c_word;
    h2_word_n <= ~h1_word;
    h3_word <= ~h2_word_n;
  end

  // MAPS
  logic [ENTRIES-1:0] current_base;
  logic [ENTRIES-1:0] pending_base;
  logic [ENTRIES-1:0] entry_select;

  always_comb begin
    entry_select = '0;
    entry_select[c_entry] = 1'b1;
  end

  assign current_base = roll ? '0 : current;
  assign pending_base = roll ? current : pending;

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      current <= '0;
      pending <= '0;
    end else begin
      current <= current_base | (wrote ? entry_select : '0);
      pending <= pending_base & ~(emit ? entry_select : '0);
    end
  end

  // OUTPUT RECORD
  // The valid bit runs on the free clock and pulses once per record, so the
  // output takes a record without knowing the stall.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= emit & ~stalled;
    end
  end

  always_ff @(posedge bank_clk) begin
    record <= {c_entry, stored};
  end

  // ROLL READY
  // The flag says that every pending entry left unclaimed will be claimed by a
  // splat already in the input stages ahead of the next boundary. Once ready,
  // it stays ready until that boundary rolls, so the crossbar may act on it two
  // cycles late. A splat in the same stage as a boundary is behind it, and a
  // roll in A to C reloads the map.
  logic [ENTRIES-1:0] ahead;
  logic [ENTRIES-1:0] arrive_select;
  logic               roll_flight;

  always_comb begin
    arrive_select = '0;
    arrive_select[arrive_entry] = 1'b1;
    ahead = '0;
    if (in_valid && !in_roll) begin
      ahead = ahead | in_select;
    end
    if (arrive_valid && !arrive_roll && !in_roll) begin
      ahead = ahead | arrive_select;
    end
  end

  assign roll_flight = (a_valid & a_roll) | (b_valid & b_roll) | (c_valid & c_roll);

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      roll_ready <= 1'b0;
    end else begin
      roll_ready <= ~roll_flight & ((unclaimed & ~ahead) == '0);
    end
  end

  // The drained flag goes to the scheduler across the column, so it leaves a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= ~|pending & ~record_valid;
    end
  end

  // HOLE COUNT
  // Entries written in the region are counted as they are first written, so
  // the holes follow from the shape's size at the roll without a popcount.
  // The lower and upper halves are the two output tiles of a bank for W = 8.
  logic [7:0] written_lower;
  logic [7:0] written_upper;
  logic [7:0] size_lower;
  logic [7:0] size_upper;
  logic [8:0] shape_entries;
  logic       first_write;
  logic       upper_entry;

  assign shape_entries = 9'd32 << ({1'b0, roll_wide} + {1'b0, roll_tall});
  assign size_lower = (shape_entries > 9'(PART_ENTRIES)) ? 8'(PART_ENTRIES) : shape_entries[7:0];
  assign size_upper = 8'(shape_entries - {1'b0, size_lower});
  assign first_write = wrote & ~current_bit;
  assign upper_entry = (PART_ENTRIES < ENTRIES) && (int'(c_entry) >= PART_ENTRIES);

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      written_lower <= '0;
      written_upper <= '0;
    end else begin
      if (roll) begin
        written_lower <= {7'b0, first_write & ~upper_entry};
        written_upper <= {7'b0, first_write & upper_entry};
      end else begin
        written_lower <= written_lower + {7'b0, first_write & ~upper_entry};
        written_upper <= written_upper + {7'b0, first_write & upper_entry};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holes_valid <= 1'b0;
    end else begin
      holes_valid <= roll_now;
    end
  end

  always_ff @(posedge clk) begin
    if (roll_now) begin
      holes_lower <= size_lower - written_lower;
      holes_upper <= size_upper - written_upper;
    end
  end

endmodule
