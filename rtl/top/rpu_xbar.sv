// Crossbar from the lane result heads to the resolve banks, with the block barrier.
module rpu_xbar
  import rpu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [LANES-1:0]           head_valid,
  input  logic [LANES*64-1:0]        head_data,
  input  logic [LANES-1:0]           head_last,
  output logic [LANES-1:0]           head_pop,
  input  logic                       block_valid,
  input  logic [44:0]                block_info,
  output logic                       block_pop,
  input  logic                       stall,
  input  logic [LANES-1:0]           roll_ready,
  input  logic                       sched_ready,
  output logic [LANES-1:0]           splat_valid,
  output logic [LANES*ENTRY_BITS-1:0] splat_entry,
  output logic [LANES*50-1:0]        splat_word,
  output logic                       roll_go,
  output logic                       hold,
  output logic                       boundary,
  output logic [17:0]                region,     // {eye_last, tall, wide, eye, ry, rx}
  output logic [LANES-1:0]           drop_valid,
  output logic [LANES-1:0]           flag_valid,
  output logic [LANES*3-1:0]         cell_x,
  output logic [LANES*3-1:0]         cell_y
);

  localparam int WIDTH_LOG = $clog2(SOURCE_TILE_WIDTH);
  localparam int BANKS = LANES;

  // BLOCK STAGE
  // The block information is staged in two slots, so the next block's shape
  // is in a flop when its first entries arrive. The end of a block only flips
  // the read slot, which keeps the boundary away from the data.
  logic [1:0]  info_count;
  logic        info_read;
  logic [18:0] info_slot [2];
  logic [1:0]  shape_now;     // {tall, wide}
  logic [1:0]  shape_after;
  logic [18:0] info_ended;
  logic        info_live;     // copy of info_count != 0 for the boundary test
  logic        unused_info;
  logic        block_end;

  assign shape_now = info_slot[info_read][16:15];
  assign shape_after = info_slot[~info_read][16:15];
  assign info_ended = info_slot[~info_read];
  assign unused_info = ^{block_info[44:19], info_ended[17]};
  assign block_pop = block_valid & (info_count != 2'd2);

  logic [1:0]       info_count_next;
  logic [LANES-1:0] info_full;

  assign info_count_next = info_count + {1'b0, block_pop} - {1'b0, block_end};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_count <= '0;
      info_read <= 1'b0;
    end else begin
      info_count <= info_count_next;
      info_read <= info_read ^ block_end;
    end
  end

  // Each lane reads whether both slots are full from its own copy of the
  // test, and the boundary test reads whether any slot is full from another,
  // so the shared count, which sits by the block queue, is not in the loop
  // through every lane. The keep stops synthesis from merging the copies.
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_full <= '0;
      info_live <= 1'b0;
    end else begin
      info_full <= {LANES{info_count_next == 2'd2}};
      info_live <= info_count_next != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (block_pop && (info_read ^ (info_count != 2'd0)) == 1'(i)) begin
        info_slot[i] <= block_info[18:0];
      end
    end
  end

  // LANE STAGES
  // Each lane keeps its next two entries in flops, so a pop depends only on the
  // registered fill level and the arbitration never reaches back into the lane
  // FIFOs within one cycle.
  logic [1:0]          stage_count [LANES];
  logic [64:0]         stage_first [LANES];    // {last, result}
  logic [64:0]         stage_second [LANES];
  logic [LANES-1:0]    stage_valid;
  logic [LANES-1:0]    load;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      stage_valid[l] = stage_count[l] != 2'd0;
      head_pop[l] = head_valid[l] & (stage_count[l] != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!rst_n) begin
        stage_count[l] <= '0;
      end else begin
        stage_count[l] <= stage_count[l] + {1'b0, head_pop[l]} - {1'b0, load[l]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (load[l]) begin
        if (stage_count[l] == 2'd2) begin
          stage_first[l] <= stage_second[l];
        end else if (head_pop[l]) begin
          stage_first[l] <= {head_last[l], head_data[64*l +: 64]};
        end
      end else if (head_pop[l]) begin
        if (stage_count[l] == 2'd0) begin
          stage_first[l] <= {head_last[l], head_data[64*l +: 64]};
        end else begin
          stage_second[l] <= {head_last[l], head_data[64*l +: 64]};
        end
      end
    end
  end

  // LANE CLASSIFICATION
  // The entries after a lane's last one belong to the next block and are
  // classified against that block's shape, so they can wait in the present
  // queue and go in the first cycle after the boundary.
  logic [LANES-1:0] is_next;
  logic [LANES-1:0] loaded_last;
  logic [LANES-1:0] shape_wide;
  logic [LANES-1:0] shape_tall;
  logic [LANES-1:0] in_region;
  logic [LANES-1:0] splat;
  logic [BANKS-1:0] target [LANES];
  logic [ENTRY_BITS-1:0] entry [LANES];
  logic [2:0]       lane_cell_x [LANES];
  logic [2:0]       lane_cell_y [LANES];

  logic [LANES-1:0]      present_valid;
  logic [LANES-1:0]      present_next;
  logic [LANES-1:0]      present_last;
  logic [LANES-1:0]      present_claim;
  logic [LANES-1:0]      present_drop;
  logic [LANES-1:0]      present_flag;
  logic [BANKS-1:0]      present_bank [LANES];
  logic [ENTRY_BITS-1:0] present_entry [LANES];
  logic [49:0]           present_word [LANES];
  logic [2:0]            present_cell_x [LANES];
  logic [2:0]            present_cell_y [LANES];
  logic [LANES-1:0]      done;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic signed [6:0] dx;
      logic signed [6:0] dy;
      logic signed [6:0] tile_x;
      logic signed [6:0] tile_y;
      logic [6:0] row;
      logic [6:0] row_offset;
      logic [2:0] lane_columns_log;
      logic [2:0] lane_height_log;
      logic [3:0] lane_across;
      logic [3:0] lane_down;
      is_next[l] = loaded_last[l];
      shape_wide[l] = is_next[l] ? shape_after[0] : shape_now[0];
      shape_tall[l] = is_next[l] ? shape_after[1] : shape_now[1];
      lane_columns_log = 3'(4 - WIDTH_LOG) + {2'b0, shape_wide[l]};
      lane_height_log = 3'(5 - WIDTH_LOG) + {2'b0, shape_wide[l]} + {2'b0, shape_tall[l]};
      lane_across = 4'(1 << lane_columns_log);
      lane_down = 4'((16 << shape_tall[l]) >> WIDTH_LOG);
      dx = stage_first[l][56:50];
      dy = stage_first[l][63:57];
      splat[l] = stage_first[l][48:46] != 3'd0;
      in_region[l] = (dx >= 0) && (dx < (7'sd16 <<< shape_wide[l])) && (dy >= 0) && (dy < (7'sd16 <<< shape_tall[l]));
      row = 7'(dy) >> lane_height_log;
      row_offset = 7'(dy) & ((7'd1 << lane_height_log) - 7'd1);
      target[l] = '0;
      target[l][3'((row << lane_columns_log) | (7'(dx) >> WIDTH_LOG))] = splat[l] & in_region[l];
      entry[l] = ENTRY_BITS'((row_offset << WIDTH_LOG) | (7'(dx) & 7'(SOURCE_TILE_WIDTH - 1)));

      tile_x = dx >>> WIDTH_LOG;
      tile_y = dy >>> WIDTH_LOG;
      if (tile_x > $signed({3'b0, lane_across})) begin
        tile_x = $signed({3'b0, lane_across});
      end
      if (tile_y > $signed({3'b0, lane_down})) begin
        tile_y = $signed({3'b0, lane_down});
      end
      lane_cell_x[l] = 3'(tile_x + 7'sd1);
      lane_cell_y[l] = 3'(tile_y + 7'sd1);
    end
  end

  // PRESENT QUEUE
  // Each lane presents the head of a queue of two classified entries. An
  // entry moves in by the registered count alone, so the arbiter's outcome
  // reaches only the count, the read pointer and the flags, and no data.
  logic [LANES-1:0]      live;
  logic [LANES-1:0]      taken;
  logic [1:0]            queue_count [LANES];
  logic [LANES-1:0]      queue_read;
  logic [1:0]            data_read [LANES];   // copies of queue_read for the data select
  logic [LANES-1:0]      queue_write;
  logic [1:0]            slot_next [LANES];
  logic [1:0]            slot_last [LANES];
  logic [1:0]            slot_claim [LANES];
  logic [1:0]            slot_drop [LANES];
  logic [1:0]            slot_flag [LANES];
  logic [BANKS-1:0]      slot_bank [LANES][2];
  logic [ENTRY_BITS-1:0] slot_entry [LANES][2];
  logic [49:0]           slot_word [LANES][2];
  logic [2:0]            slot_cell_x [LANES][2];
  logic [2:0]            slot_cell_y [LANES][2];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      present_valid[l] = queue_count[l] != 2'd0;
      present_next[l] = slot_next[l][queue_read[l]];
      present_last[l] = slot_last[l][queue_read[l]];
      present_claim[l] = slot_claim[l][queue_read[l]];
      present_drop[l] = slot_drop[l][queue_read[l]];
      present_flag[l] = slot_flag[l][queue_read[l]];
      present_bank[l] = slot_bank[l][queue_read[l]];
      present_entry[l] = slot_entry[l][data_read[l][0]];
      present_word[l] = {slot_word[l][data_read[l][1]][49:25], slot_word[l][data_read[l][0]][24:0]};
      present_cell_x[l] = slot_cell_x[l][data_read[l][0]];
      present_cell_y[l] = slot_cell_y[l][data_read[l][1]];
      queue_write[l] = queue_read[l] ^ (queue_count[l] != 2'd0);
      load[l] = stage_valid[l] & (queue_count[l] != 2'd2) & (~is_next[l] | info_full[l]);
    end
  end

  assign live = present_valid & ~present_next;

  // Two copies of each lane's read pointer select the data, half the word
  // each, so the pointer that the arbiter needs drives only the control bits.
  // The keep stops synthesis from merging the copies.
  (* keep *) always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!rst_n) begin
        data_read[l] <= '0;
      end else begin
        data_read[l] <= {2{queue_read[l] ^ taken[l]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!rst_n) begin
        queue_count[l] <= '0;
        queue_read[l] <= 1'b0;
        loaded_last[l] <= 1'b0;
        slot_next[l] <= '0;
      end else begin
        queue_count[l] <= queue_count[l] + {1'b0, load[l]} - {1'b0, taken[l]};
        queue_read[l] <= queue_read[l] ^ taken[l];
        if (block_end) begin
          loaded_last[l] <= 1'b0;
        end else if (load[l] && !is_next[l] && stage_first[l][64]) begin
          loaded_last[l] <= 1'b1;
        end
        for (int i = 0; i < 2; i++) begin
          if (load[l] && queue_write[l] == 1'(i)) begin
            slot_next[l][i] <= is_next[l] & ~block_end;
          end else begin
            slot_next[l][i] <= slot_next[l][i] & ~block_end;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < 2; i++) begin
        if (load[l] && queue_write[l] == 1'(i)) begin
          slot_last[l][i] <= stage_first[l][64];
          slot_claim[l][i] <= splat[l] & in_region[l];
          slot_drop[l][i] <= splat[l] & ~in_region[l];
          slot_flag[l][i] <= stage_first[l][49];
          slot_bank[l][i] <= target[l];
          slot_entry[l][i] <= entry[l];
          slot_word[l][i] <= stage_first[l][49:0];
          slot_cell_x[l][i] <= lane_cell_x[l];
          slot_cell_y[l][i] <= lane_cell_y[l];
        end
      end
    end
  end

  // STALL COPY
  // The crossbar registers the output's stall in the same edge as the banks
  // do, so both hold in the same cycles.
  logic stalled;

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      stalled <= 1'b0;
    end else begin
      stalled <= stall;
    end
  end

  // BANK ARBITRATION
  // Each bank keeps a mask of the lanes above the one it granted last and gives them priority.
  logic [LANES-1:0]  request [BANKS];
  logic [LANES-1:0]  choice [BANKS];
  logic [LANES-1:0]  grant [BANKS];
  logic [LANES-1:0]  above [BANKS];
  logic              splat_open;
  logic              token_wait;

  assign splat_open = ~stalled & ~hold;

  // Each bank's grant and port registers take their own copy of splat_open,
  // loaded from the same next state, so the two shared flops do not drive
  // every bank's port along the column. The keep stops synthesis from
  // merging the copies.
  logic             hold_next;
  logic [BANKS-1:0] bank_open;

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_open <= '1;
    end else begin
      bank_open <= {BANKS{~stall & ~hold_next}};
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [LANES-1:0] masked;
      for (int l = 0; l < LANES; l++) begin
        request[b][l] = live[l] & present_bank[l][b];
      end
      masked = request[b] & above[b];
      if (|masked) begin
        choice[b] = masked & (~masked + 1'b1);
      end else begin
        choice[b] = request[b] & (~request[b] + 1'b1);
      end
      grant[b] = bank_open[b] ? choice[b] : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        above[b] <= {LANES{1'b1}};
      end else if (|grant[b]) begin
        above[b] <= ~((grant[b] << 1) - 1'b1);
      end
    end
  end

  // BANK PORTS
  // The splats and the boundary leave in registers, which the banks take in
  // the same cycles as these registers load, so they hold with the banks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      splat_valid <= '0;
      roll_go <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (bank_open[b]) begin
          splat_valid[b] <= |request[b];
        end
      end
      if (splat_open) begin
        roll_go <= token_wait;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (bank_open[b]) begin
        logic [ENTRY_BITS-1:0] chosen_entry;
        logic [49:0] chosen_word;
        chosen_entry = '0;
        chosen_word = '0;
        for (int l = 0; l < LANES; l++) begin
          if (choice[b][l]) begin
            chosen_entry = chosen_entry | present_entry[l];
            chosen_word = chosen_word | present_word[l];
          end
        end
        splat_entry[ENTRY_BITS*b +: ENTRY_BITS] <= chosen_entry;
        splat_word[50*b +: 50] <= chosen_word;
      end
    end
  end

  // CONSUMPTION
  // Weight 0 is discarded and an outside splat is dropped, so neither needs a bank.
  logic [LANES-1:0] chosen;
  logic [LANES-1:0] granted;
  logic             all_done;

  always_comb begin
    chosen = '0;
    for (int b = 0; b < BANKS; b++) begin
      chosen = chosen | choice[b];
    end
  end

  assign granted = chosen & {LANES{splat_open}};

  assign taken = live & (~present_claim | granted);
  // The boundary test does not wait for the arbiters: in the cycle that ends a
  // block every lane still open must go, so each bank it targets has it as
  // the only requester.
  logic [BANKS-1:0] lone_bank;
  logic [LANES-1:0] lone;
  logic [LANES-1:0] finishing;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      lone_bank[b] = (request[b] & (request[b] - 1'b1)) == '0;
    end
    for (int l = 0; l < LANES; l++) begin
      lone[l] = |(present_bank[l] & lone_bank);
    end
  end

  assign finishing = live & present_last & (~present_claim | (lone & {LANES{splat_open}}));
  assign all_done = &(done | finishing);

  // BARRIER
  // The boundary is taken into token_wait in the cycle of the block's last
  // entries and leaves with the next block's first splats. The banks pass it
  // through their arrival stage and stage I in step with the registers below,
  // and every bank reports in roll_ready whether its pending entries are all
  // claimed. The report on a boundary in arrival comes back in time to hold it
  // in I, so a bank that still sweeps holds every bank and the crossbar. A new
  // boundary waits until the last one has rolled in every bank.
  logic roll_arrive;
  logic roll_in;
  logic roll_a;
  logic roll_b;
  logic roll_c;
  logic roll_done;
  logic roll_busy;

  assign roll_busy = token_wait | roll_go | roll_arrive | roll_in | roll_a | roll_b | roll_c | roll_done;
  assign block_end = all_done & info_live & ~roll_busy & sched_ready;
  assign hold_next = (splat_open ? roll_arrive : roll_in) & ~(&roll_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
      token_wait <= 1'b0;
      roll_arrive <= 1'b0;
      roll_in <= 1'b0;
      roll_a <= 1'b0;
      roll_b <= 1'b0;
      roll_c <= 1'b0;
      roll_done <= 1'b0;
      hold <= 1'b0;
    end else begin
      if (block_end) begin
        done <= '0;
      end else begin
        done <= done | (taken & present_last);
      end

      if (block_end) begin
        token_wait <= 1'b1;
      end else if (splat_open) begin
        token_wait <= 1'b0;
      end

      if (splat_open) begin
        roll_arrive <= roll_go;
        roll_in <= roll_arrive;
      end
      if (!stalled) begin
        roll_a <= roll_in & ~hold;
        roll_b <= roll_a;
        roll_c <= roll_b;
        roll_done <= roll_c;
      end
      hold <= hold_next;
    end
  end

  // The region follows one edge after the boundary, from the slot that the
  // boundary has just freed and that a new block can fill only an edge later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region <= '0;
    end else if (boundary) begin
      region <= {info_ended[18], info_ended[16:0]};
    end
  end

  // SCHEDULER EVENTS
  // Drops, flags and the boundary leave in flops, since the scheduler sits
  // away from most lanes. The delay is the same for all of them, so the
  // boundary still closes the counts of its own block.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      boundary <= 1'b0;
      drop_valid <= '0;
      flag_valid <= '0;
    end else begin
      boundary <= block_end;
      drop_valid <= live & present_drop;
      flag_valid <= granted & present_flag;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      cell_x[3*l +: 3] <= present_cell_x[l];
      cell_y[3*l +: 3] <= present_cell_y[l];
    end
  end

  // CHECKS
  // The copies agree with the shared state they stand for in every cycle after the first reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      info_copy_check: assert (info_full == {LANES{info_count == 2'd2}});
      live_copy_check: assert (info_live == (info_count != 2'd0));
      for (int l = 0; l < LANES; l++) begin
        read_copy_check: assert (data_read[l] == {2{queue_read[l]}});
      end
      open_copy_check: assert (bank_open == {BANKS{splat_open}});
    end
  end

endmodule
