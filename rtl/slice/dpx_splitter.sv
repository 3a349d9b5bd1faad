// Splitter: strips the header bytes of each packet, realigns its payload into cells and enqueues it.
module dpx_splitter
  import dpx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [255:0] beat_data,
  input  logic         beat_sop,
  input  logic         beat_eop,
  input  logic [5:0]   beat_bytes,

  input  logic         vector_valid,
  output logic         vector_ready,
  input  logic [511:0] vector_data,
  input  logic [6:0]   vector_strip,

  input  logic         slot_alloc_valid,
  input  logic [5:0]   slot_alloc_slot,
  output logic         slot_alloc_take,

  output logic         header_wr_valid,
  output logic [5:0]   header_wr_slot,
  output logic [511:0] header_wr_data,
  input  logic         header_wr_ready,

  input  logic         read_valid,
  input  logic         read_bank,
  output logic         payload_wr_valid,
  output logic         payload_wr_bank,
  output logic [7:0]   payload_wr_pair,
  output logic [255:0] payload_wr_data,

  input  logic         buf_alloc_valid,
  input  logic [7:0]   buf_alloc_pair,
  output logic         buf_alloc_credit,
  output logic         buf_link_valid,
  output logic [7:0]   buf_link_pair,
  output logic [7:0]   buf_link_next,
  output logic         buf_link_bank,

  output logic         enq_valid,
  output logic [5:0]   enq_slot,
  output logic [7:0]   enq_pair,
  output logic         enq_bank,
  output logic [13:0]  enq_length,
  output logic [6:0]   enq_strip,
  output logic         enq_error,
  input  logic         enq_credit,

  output logic         evt_drop
);

  localparam int CELL_LIMIT = MAX_PAYLOAD / 32;

  // NEXT PACKET
  logic        next_valid;
  logic [5:0]  next_slot;
  logic [6:0]  next_strip;
  logic        next_strip_bad;
  logic        vector_take;

  // The vector is written straight from the ingress stage into the slot that
  // the pool offers, so it is taken in a cycle without a header read.
  assign header_wr_valid = vector_valid && slot_alloc_valid && !next_valid;
  assign header_wr_slot = slot_alloc_slot;
  assign header_wr_data = vector_data;
  assign vector_ready = slot_alloc_valid && !next_valid && header_wr_ready;
  assign vector_take = vector_valid && vector_ready;
  assign slot_alloc_take = vector_take;

  // PAIR QUEUE
  logic [ALLOC_QUEUE_DEPTH-1:0][7:0] alloc_pair;
  logic [1:0]  alloc_write;
  logic [1:0]  alloc_read;
  logic [2:0]  alloc_count;
  logic [7:0]  alloc_head;
  logic        alloc_pop;

  assign alloc_head = alloc_pair[alloc_read];

  always_ff @(posedge clk) begin
    if (buf_alloc_valid) begin
      alloc_pair[alloc_write] <= buf_alloc_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_write <= 2'd0;
      alloc_read <= 2'd0;
      alloc_count <= 3'd0;
      buf_alloc_credit <= 1'b0;
    end else begin
      if (buf_alloc_valid) begin
        alloc_write <= alloc_write + 2'd1;
      end
      if (alloc_pop) begin
        alloc_read <= alloc_read + 2'd1;
      end
      alloc_count <= alloc_count + {2'd0, buf_alloc_valid} - {2'd0, alloc_pop};
      buf_alloc_credit <= alloc_pop;
    end
  end

  // PACKET STATE
  logic               in_packet;
  logic [5:0]         packet_slot;
  logic [6:0]         packet_strip;
  logic [7:0]         packet_pair;       // first pair
  logic [7:0]         current_pair;      // pair of the last cell
  logic [1:0]         skip;              // beats left before the first full cell
  logic [8:0]         cells;             // cells produced so far
  logic signed [15:0] payload;           // payload bytes so far, negative inside the header
  logic               over;              // payload beyond the longest stored
  logic               error;
  logic [2:0]         credits;           // enqueue credits not yet reserved

  // BEAT PLAN
  logic               start;
  logic               drop;
  logic               take;
  logic               load;
  logic [6:0]         strip_now;
  logic [4:0]         shift;
  logic [2:0]         skip_now;
  logic [8:0]         cells_now;
  logic [7:0]         pair_now;
  logic [5:0]         bytes_used;
  logic               merge;
  logic               tail;
  logic               marker;
  logic [9:0]         tail_index;
  logic               merge_new_pair;
  logic               tail_new_pair;
  logic [7:0]         merge_pair;
  logic [7:0]         tail_pair;
  logic [31:1]        mask;              // byte 0 always comes from the older beat
  logic signed [15:0] payload_now;
  logic signed [15:0] payload_sum;
  logic               over_before;
  logic               error_sum;
  logic               beat_bad;

  assign start = beat_sop && !in_packet;
  assign drop = !beat_sop && !in_packet;
  assign strip_now = start ? next_strip : packet_strip;
  assign shift = strip_now[4:0];

  // Cell c is bytes 32c to 32c + 31 of the payload. With the strip at
  // 32S + s, it is the tail of rotated beat c + S and the head of rotated beat
  // c + S + 1, so beats 0 to S give no full cell and the packet's last beat
  // can give two. Byte j of a merged cell comes from the older beat while
  // j + s < 32.
  assign skip_now = start ? {1'b0, strip_now[6:5]} + 3'd1 : {1'b0, skip};
  assign cells_now = start ? 9'd0 : cells;
  assign pair_now = start ? alloc_head : current_pair;
  assign bytes_used = !beat_eop ? 6'd32 : (beat_bytes > 6'd32 ? 6'd32 : beat_bytes);

  assign merge = skip_now == 3'd0 && cells_now < 9'(CELL_LIMIT);
  assign tail_index = {1'b0, cells_now} + {9'd0, merge};
  assign tail = beat_eop && bytes_used > {1'b0, shift} && skip_now <= 3'd1 && tail_index < 10'(CELL_LIMIT);
  assign marker = beat_eop && !merge && !tail;

  assign merge_new_pair = merge && !cells_now[0] && cells_now != 9'd0;
  assign tail_new_pair = tail && !tail_index[0] && tail_index != 10'd0;
  assign merge_pair = merge_new_pair ? alloc_head : pair_now;
  assign tail_pair = (merge_new_pair || tail_new_pair) ? alloc_head : pair_now;

  always_comb begin
    for (int j = 1; j < 32; j++) begin
      mask[j] = 6'(j) + {1'b0, shift} < 6'd32;
    end
  end

  // LENGTH AND ERRORS
  // The sum is carried without saturation. The overflow flag is set from the
  // registered sum a beat later, which is long before the sum could wrap, and
  // the last beat's own sum is judged in the length stage below.
  assign payload_now = start ? 16'sd0 - signed'({9'd0, next_strip}) : payload;
  assign payload_sum = payload_now + signed'({10'd0, bytes_used});
  assign over_before = !start && (over || payload > signed'(16'(MAX_PAYLOAD)));
  assign beat_bad = beat_eop ? (beat_bytes == 6'd0 || beat_bytes > 6'd32) : beat_bytes != 6'd32;
  assign error_sum = (start ? next_strip_bad : error) || beat_bad || (beat_sop && in_packet);

  // BEAT HANDSHAKE
  // A beat outside a packet is dropped. A beat that opens a pair needs one in
  // the queue, the first beat needs its vector and the last beat reserves an
  // enqueue credit. Other beats must not wait for a pair, because the packet
  // that takes the last free pair could never finish.
  logic p1_valid;
  logic p1_advance;
  logic pair_needed;

  assign pair_needed = start || merge_new_pair || tail_new_pair;
  assign beat_ready = drop
                    || ((!p1_valid || p1_advance)
                        && (!pair_needed || alloc_count != 3'd0)
                        && (!start || next_valid)
                        && (!beat_eop || credits != 3'd0));
  assign take = beat_valid && beat_ready;
  assign load = take && !drop;
  assign alloc_pop = load && pair_needed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      in_packet <= 1'b0;
      evt_drop <= 1'b0;
    end else begin
      if (vector_take) begin
        next_valid <= 1'b1;
      end else if (load && start) begin
        next_valid <= 1'b0;
      end
      if (load) begin
        in_packet <= !beat_eop;
      end
      evt_drop <= take && drop;
    end
  end

  always_ff @(posedge clk) begin
    if (vector_take) begin
      next_slot <= slot_alloc_slot;
      next_strip <= vector_strip;
      next_strip_bad <= vector_strip < 7'd14 || vector_strip > 7'd64;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      if (start) begin
        packet_slot <= next_slot;
        packet_strip <= next_strip;
        packet_pair <= alloc_head;
      end
      skip <= skip_now == 3'd0 ? 2'd0 : 2'(skip_now - 3'd1);
      cells <= cells_now + {8'd0, merge};
      current_pair <= merge_pair;
      error <= error_sum;
      over <= over_before;
      payload <= payload_sum;
    end
  end

  // ROTATE STAGE
  logic [255:0] p1_data;
  logic [31:1]  p1_mask;
  logic         p1_merge;
  logic         p1_tail;
  logic         p1_marker;
  logic         p1_merge_last;
  logic [7:0]   p1_merge_pair;
  logic         p1_merge_pair_first;
  logic         p1_merge_packet_first;
  logic [7:0]   p1_tail_pair;
  logic         p1_tail_pair_first;
  logic         p1_tail_packet_first;

  dpx_strip_rotator u_rotator (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load),
    .shift   (shift),
    .data    (beat_data),
    .rotated (p1_data)
  );

  always_ff @(posedge clk) begin
    if (load) begin
      p1_mask <= mask;
      p1_merge <= merge;
      p1_tail <= tail;
      p1_marker <= marker;
      p1_merge_last <= beat_eop && !tail;
      p1_merge_pair <= merge_pair;
      p1_merge_pair_first <= !cells_now[0];
      p1_merge_packet_first <= cells_now == 9'd0;
      p1_tail_pair <= tail_pair;
      p1_tail_pair_first <= !tail_index[0];
      p1_tail_packet_first <= tail_index == 10'd0;
    end
  end

  // MERGE STAGE
  // The older rotated beat stays in the previous register. When the last beat
  // gives two cells, the second is the last beat alone and leaves a cycle
  // later from the previous register, while the next packet's first beat,
  // which never completes a cell, moves up behind it.
  logic [255:0] previous;
  logic         previous_clk;
  logic         tail_pending;
  logic [7:0]   tail_pending_pair;
  logic         tail_pending_pair_first;
  logic         tail_pending_packet_first;
  logic         cell_room;
  logic         cell_valid;
  logic [255:0] cell_data;
  logic         cell_marker;
  logic [7:0]   cell_pair;
  logic         cell_pair_first;
  logic         cell_packet_first;
  logic         cell_last;
  logic         p1_emits;
  logic         p1_go;
  logic         tail_go;
  logic         done_valid;
  logic         done_bank;

  assign p1_emits = p1_merge || p1_tail || p1_marker;
  assign tail_go = tail_pending && cell_room;
  assign p1_go = p1_valid && p1_emits && cell_room && !tail_pending;
  assign p1_advance = p1_valid && (p1_emits ? (cell_room && !tail_pending) : (!tail_pending || cell_room));
  assign cell_valid = tail_go || p1_go;

  always_comb begin
    cell_data[7:0] = (tail_pending || p1_merge) ? previous[7:0] : p1_data[7:0];
    for (int j = 1; j < 32; j++) begin
      cell_data[8*j +: 8] = (tail_pending || (p1_merge && p1_mask[j])) ? previous[8*j +: 8] : p1_data[8*j +: 8];
    end
  end

  always_comb begin
    cell_marker = 1'b0;
    if (tail_pending) begin
      cell_pair = tail_pending_pair;
      cell_pair_first = tail_pending_pair_first;
      cell_packet_first = tail_pending_packet_first;
      cell_last = 1'b1;
    end else if (p1_merge) begin
      cell_pair = p1_merge_pair;
      cell_pair_first = p1_merge_pair_first;
      cell_packet_first = p1_merge_packet_first;
      cell_last = p1_merge_last;
    end else begin
      cell_marker = p1_marker;
      cell_pair = p1_tail_pair;
      cell_pair_first = p1_tail_pair_first;
      cell_packet_first = p1_tail_packet_first;
      cell_last = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      tail_pending <= 1'b0;
    end else begin
      p1_valid <= load || (p1_valid && !p1_advance);
      tail_pending <= (tail_pending && !cell_room) || (p1_go && p1_merge && p1_tail);
    end
  end

  dpx_clock_gate u_previous_gate (
    .clk       (clk),
    .enable    (p1_advance),
    .scan_en   (scan_en),
    .gated_clk (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous <= p1_data;
  end

  always_ff @(posedge clk) begin
    if (p1_go && p1_merge && p1_tail) begin
      tail_pending_pair <= p1_tail_pair;
      tail_pending_pair_first <= p1_tail_pair_first;
      tail_pending_packet_first <= p1_tail_packet_first;
    end
  end

  dpx_cell_writer u_writer (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cell_valid        (cell_valid),
    .cell_room         (cell_room),
    .cell_data         (cell_data),
    .cell_marker       (cell_marker),
    .cell_pair         (cell_pair),
    .cell_pair_first   (cell_pair_first),
    .cell_packet_first (cell_packet_first),
    .cell_last         (cell_last),
    .read_valid        (read_valid),
    .read_bank         (read_bank),
    .payload_wr_valid  (payload_wr_valid),
    .payload_wr_bank   (payload_wr_bank),
    .payload_wr_pair   (payload_wr_pair),
    .payload_wr_data   (payload_wr_data),
    .buf_link_valid    (buf_link_valid),
    .buf_link_pair     (buf_link_pair),
    .buf_link_next     (buf_link_next),
    .buf_link_bank     (buf_link_bank),
    .done_valid        (done_valid),
    .done_bank         (done_bank)
  );

  // DESCRIPTOR QUEUE
  // A descriptor is queued with the packet's last beat, given its length and
  // error flag by the length stage in the next cycle, and completed with its
  // first bank once the writer has written the packet's last cell. Its credit
  // was reserved with the last beat, so it leaves as soon as it is complete.
  logic [ENQ_QUEUE_DEPTH-1:0][5:0]  desc_slot;
  logic [ENQ_QUEUE_DEPTH-1:0][7:0]  desc_pair;
  logic [ENQ_QUEUE_DEPTH-1:0][6:0]  desc_strip;
  logic [ENQ_QUEUE_DEPTH-1:0][13:0] desc_length;
  logic [ENQ_QUEUE_DEPTH-1:0]       desc_error;
  logic [ENQ_QUEUE_DEPTH-1:0]       desc_bank;
  logic [2:0]  desc_write;
  logic [2:0]  desc_done;
  logic [2:0]  desc_read;
  logic        desc_push;
  logic        desc_send;

  // LENGTH STAGE
  logic               length_pending;
  logic [1:0]         length_index;
  logic signed [15:0] length_sum;
  logic               length_over_before;
  logic               length_error;
  logic               length_over;
  logic               length_empty;
  logic [13:0]        length_value;

  assign desc_push = load && beat_eop;
  assign desc_send = desc_read != desc_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_pending <= 1'b0;
    end else begin
      length_pending <= desc_push;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_push) begin
      length_index <= desc_write[1:0];
      length_sum <= payload_sum;
      length_over_before <= over_before;
      length_error <= error_sum;
    end
  end

  assign length_over = length_over_before || length_sum > signed'(16'(MAX_PAYLOAD));
  assign length_empty = !length_over && length_sum <= 16'sd0;
  assign length_value = length_over ? 14'(MAX_PAYLOAD) : (length_empty ? 14'd0 : length_sum[13:0]);

  always_ff @(posedge clk) begin
    if (desc_push) begin
      desc_slot[desc_write[1:0]] <= start ? next_slot : packet_slot;
      desc_pair[desc_write[1:0]] <= start ? alloc_head : packet_pair;
      desc_strip[desc_write[1:0]] <= strip_now;
    end
    if (length_pending) begin
      desc_length[length_index] <= length_value;
      desc_error[length_index] <= length_error || length_empty || length_over;
    end
    if (done_valid) begin
      desc_bank[desc_done[1:0]] <= done_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_write <= 3'd0;
      desc_done <= 3'd0;
      desc_read <= 3'd0;
      credits <= 3'(ENQ_QUEUE_DEPTH);
      enq_valid <= 1'b0;
    end else begin
      if (desc_push) begin
        desc_write <= desc_write + 3'd1;
      end
      if (done_valid) begin
        desc_done <= desc_done + 3'd1;
      end
      if (desc_send) begin
        desc_read <= desc_read + 3'd1;
      end
      credits <= credits - {2'd0, desc_push} + {2'd0, enq_credit};
      enq_valid <= desc_send;
    end
  end

  // ENQUEUE OUTPUT
  always_ff @(posedge clk) begin
    if (desc_send) begin
      enq_slot <= desc_slot[desc_read[1:0]];
      enq_pair <= desc_pair[desc_read[1:0]];
      enq_bank <= desc_bank[desc_read[1:0]];
      enq_length <= desc_length[desc_read[1:0]];
      enq_strip <= desc_strip[desc_read[1:0]];
      enq_error <= desc_error[desc_read[1:0]];
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(buf_alloc_valid && alloc_count == 3'(ALLOC_QUEUE_DEPTH)))
        else $error("pair queue overflow");
      assert (!(enq_credit && credits == 3'(ENQ_QUEUE_DEPTH)))
        else $error("enqueue credit beyond the queue depth");
      assert (!(done_valid && desc_done == desc_write))
        else $error("packet finished before its descriptor was queued");
      assert (!(desc_send && length_pending && length_index == desc_read[1:0]))
        else $error("descriptor sent before its length was set");
    end
  end

endmodule
