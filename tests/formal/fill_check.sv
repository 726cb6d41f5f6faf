// Formal harness for the history ring's occupancy and header queue behind the fill port stage.
module fill_check
  import rpu_pkg::*;
(
  input  logic                         clk,
  input  logic                         core_reset_n,
  input  logic                         fill_valid,
  input  logic [LANES*RESULT_BITS-1:0] fill_data,
  input  logic [LANES-1:0]             head_pop
);

  localparam int FLIGHT = TILE_LATENCY + 1;
  localparam int COUNT_BITS = $clog2(FIFO_DEPTH + 1);

  // RESET COPY
  // The fill and the issue clear from copies that load on the same edge, so one stands for both.
  logic reset_n;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_n <= core_reset_n;
    reset_seen <= reset_seen || !reset_n;
  end

  // FILL AND ISSUE
  logic                         fill_ready;
  logic                         write_enable;
  logic [5:0]                   write_address;
  logic [LANES*RESULT_BITS-1:0] write_data;
  logic                         ring_read;
  logic                         ring_ready;
  logic                         header_valid;
  logic [42:0]                  header;
  logic                         header_pop;
  logic                         read_enable;
  logic [5:0]                   read_address;
  logic                         pix_valid;
  logic                         eye_start;
  logic                         eye_start_eye;
  logic                         current_eye;
  logic                         column_busy;

  rpu_fill u_fill (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (1'b0),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_data     (fill_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .ring_read     (ring_read),
    .ring_ready    (ring_ready),
    .header_valid  (header_valid),
    .header        (header),
    .header_pop    (header_pop)
  );

  rpu_issue u_issue (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (1'b0),
    .ring_ready    (ring_ready),
    .ring_read     (ring_read),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     ('0),
    .header_valid  (header_valid),
    .header        (header),
    .header_pop    (header_pop),
    .head_pop      (head_pop),
    .pix_valid     (pix_valid),
    .pix_color     (),
    .pix_depth     (),
    .pix_conf      (),
    .pix_x         (),
    .pix_y         (),
    .pix_row_first (),
    .pix_row_last  (),
    .pix_sub_first (),
    .pix_sub_last  (),
    .pix_region_x  (),
    .pix_region_y  (),
    .block_start   (),
    .block_info    (),
    .eye_start     (eye_start),
    .eye_start_eye (eye_start_eye),
    .current_eye   (current_eye),
    .column_busy   (column_busy)
  );

  // TILES AND LANE FIFOS
  logic [FLIGHT-1:0]                flight;
  logic [LANES-1:0][COUNT_BITS-1:0] fifo_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flight <= '0;
      fifo_count <= '0;
    end else begin
      flight <= {flight[FLIGHT-2:0], pix_valid};
      for (int k = 0; k < LANES; k++) begin
        fifo_count[k] <= fifo_count[k] + COUNT_BITS'(flight[FLIGHT-1]) - COUNT_BITS'(head_pop[k]);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      if (head_pop[k]) begin
        assume (fifo_count[k] != '0);
      end
    end
  end

  // CREDIT BALANCE
  logic [COUNT_BITS+1:0] in_flight;

  always_comb begin
    in_flight = '0;
    for (int i = 0; i < 3; i++) begin
      in_flight = in_flight + (COUNT_BITS+2)'(u_issue.stage_valid[i]);
    end
    in_flight = in_flight + (COUNT_BITS+2)'(pix_valid);
    for (int i = 0; i < FLIGHT; i++) begin
      in_flight = in_flight + (COUNT_BITS+2)'(flight[i]);
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane_check
    always_comb begin
      if (reset_seen && reset_n) begin
        credit_balance: assert (32'(u_issue.credit[k]) + 32'(fifo_count[k]) + 32'(in_flight) == FIFO_DEPTH);
      end
    end
  end

  // RING MODEL
  // Each ring word remembers whether it holds a beat that the issue has not read. A beat is
  // written at the wrapper's write port at the edge where it is taken, and a read frees its
  // word at the edge where the wrapper samples the read.
  logic [63:0] word_held;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_held <= '0;
    end else begin
      if (read_enable) begin
        word_held[read_address] <= 1'b0;
      end
      if (write_enable) begin
        word_held[write_address] <= 1'b1;
      end
    end
  end

  // PROPERTIES
  // The fill's own checks (read_check, space_check) and the header queue's overflow and
  // underflow checks are proved with these.
  always_comb begin
    // The units' own checks wait for the same first reset.
    reset_agree: assert (reset_seen == u_fill.reset_seen && reset_seen == u_issue.reset_seen
                         && reset_seen == u_fill.u_header_queue.reset_seen);

    if (reset_seen && reset_n) begin
      held_count: assert (32'($countones(word_held)) == 32'(u_fill.ring_count) + 32'(u_fill.beat_valid));
      write_free: assert (!write_enable || !word_held[write_address]);
      read_held: assert (!read_enable || word_held[read_address]);
      ready_count: assert (ring_ready == (u_fill.ring_count != '0));
      write_ahead: assert (write_address == read_address + 6'(u_fill.ring_count + 7'(u_fill.beat_valid)));
    end
  end

  // HEADER QUEUE
  // The ring counts the unread beats of the blocks whose headers are queued: the rest of the
  // head block, every block behind it, and the beats taken so far of a block still arriving.
  logic [2:0]  queue_count;
  logic [42:0] queue_header [4];
  logic [7:0]  queue_length [4];
  logic [9:0]  queue_beats;
  logic [1:0]  tail;

  assign queue_header[0] = u_fill.u_header_queue.g_entry[0].word;
  assign queue_header[1] = u_fill.u_header_queue.g_entry[1].word;
  assign queue_header[2] = u_fill.u_header_queue.g_entry[2].word;
  assign queue_header[3] = u_fill.u_header_queue.g_entry[3].word;
  assign queue_count = u_fill.u_header_queue.write_pointer - u_fill.u_header_queue.read_pointer;
  assign tail = 2'(u_fill.u_header_queue.write_pointer - 3'd1);

  always_comb begin
    queue_beats = '0;
    for (int i = 0; i < 4; i++) begin
      queue_length[i] = queue_header[i][39] && queue_header[i][40] ? 8'd128
                      : queue_header[i][39] || queue_header[i][40] ? 8'd64 : 8'd32;
    end
    for (int j = 0; j < 4; j++) begin
      if (3'(j) < queue_count) begin
        if (3'(j) == queue_count - 3'd1 && u_fill.beat_index != '0) begin
          queue_beats = queue_beats + 10'(u_fill.beat_index);
        end else begin
          queue_beats = queue_beats + 10'(queue_length[2'(u_fill.u_header_queue.read_pointer) + 2'(j)]);
        end
      end
    end
  end

  always_comb begin
    if (reset_seen && reset_n) begin
      queue_size: assert (queue_count <= 3'd3);
      queue_ring: assert (10'(u_fill.ring_count) + 10'(u_issue.beat_index) == queue_beats);
      if (queue_count == '0) begin
        queue_empty: assert (u_fill.beat_index == '0 && u_issue.beat_index == '0);
      end else begin
        issue_index: assert (8'(u_issue.beat_index) < queue_length[2'(u_fill.u_header_queue.read_pointer)]);
      end
      if (u_fill.beat_index != '0) begin
        fill_index: assert (queue_count != '0 && 8'(u_fill.beat_index) < queue_length[tail]
                            && 8'(u_fill.block_last_index) == queue_length[tail] - 8'd1);
      end
    end
  end

  // REACHED CASES
  // A full ring and three queued headers lie more than 64 cycles deep, beyond the cover run, and
  // are reached by the benches instead.
  always_comb begin
    if (reset_seen && reset_n) begin
      write_and_read: cover (write_enable && read_enable && u_fill.ring_count != '0);
    end
  end

  // The unread words run from the issue's read address for as many words as the ring counts.
  for (genvar i = 0; i < 64; i++) begin : g_word
    logic [5:0] offset;

    assign offset = 6'(i) - read_address;

    always_comb begin
      if (reset_seen && reset_n) begin
        held_range: assert (word_held[i] == (7'(offset) < u_fill.ring_count + 7'(u_fill.beat_valid)));
      end
    end
  end

endmodule
