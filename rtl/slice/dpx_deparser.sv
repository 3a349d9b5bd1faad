// Egress deparser: rebuilds each packet's header and merges it with its payload cells.
module dpx_deparser
  import dpx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cmd_valid,
  input  logic [1:0]   cmd_kind,
  input  logic [1:0]   cmd_dest,
  input  logic         cmd_lane,
  input  logic [4:0]   cmd_tag,
  input  logic [4:0]   cmd_beats,
  input  logic [5:0]   cmd_slot,
  input  logic [7:0]   cmd_pair,
  input  logic         cmd_bank,
  input  logic [13:0]  cmd_length,
  input  logic [2:0]   cmd_template,
  input  logic [87:0]  cmd_rewrite,
  input  logic [8:0]   cmd_total,
  input  logic [5:0]   cmd_last_bytes,

  input  logic         ptr_valid,
  input  logic [7:0]   ptr_pair,
  input  logic         ptr_bank,
  output logic         ptr_credit,

  output logic [2:0]   count_template,
  input  logic [5:0]   template_count,
  output logic [2:0]   list_template,
  input  logic [159:0] template_list,

  output logic         header_rd_valid,
  output logic [5:0]   header_rd_slot,
  input  logic [511:0] header_rd_data,

  output logic         payload_rd_valid,
  output logic         payload_rd_bank,
  output logic [7:0]   payload_rd_pair,
  input  logic [255:0] payload_rd_data,

  output logic         slot_release_valid,
  output logic [5:0]   slot_release_slot,
  output logic         discard_release_valid,
  output logic [5:0]   discard_release_slot,

  output logic         pair_release_valid,
  output logic [7:0]   pair_release_pair,

  output logic         ret_valid,
  output logic [1:0]   ret_dest,
  output logic         ret_lane,
  output logic [4:0]   ret_tag,
  output logic [255:0] ret_data,
  output logic         ret_sop,
  output logic         ret_eop,
  output logic [5:0]   ret_bytes
);

  localparam logic [1:0] WALK_FIRST = 2'd0;   // first cell of the held pair
  localparam logic [1:0] WALK_SECOND = 2'd1;  // second cell of the held pair
  localparam logic [1:0] WALK_NEXT = 2'd2;    // first cell of the pair at the queue head

  // Stage registers: s1 after the header address edge, s2 after the header
  // data edge, s3 after the crossbar edge, then the ret outputs. Cell reads
  // run one stage behind the header read and land in the window at the
  // crossbar edge.

  // COMMAND DECODE
  logic start;
  logic resume;
  logic discard;
  logic chunk_open;
  logic issue;

  // HELD PACKET STATE
  logic [4:0]  chunk_left;
  logic [4:0]  tag;
  logic [1:0]  dest;
  logic        lane;
  logic [8:0]  beats_left;
  logic [1:0]  header_left;     // header-only beats still to send
  logic        first_payload;   // the beat that meets header and payload is still to come
  logic [8:0]  cells_left;
  logic [1:0]  walk;
  logic [7:0]  pair;
  logic        bank;
  logic [3:0]  shift;
  logic [5:0]  last_bytes;

  // BEAT VIEW
  logic [4:0]  view_chunk;
  logic [4:0]  view_tag;
  logic [1:0]  view_dest;
  logic        view_lane;
  logic [8:0]  view_beats_left;
  logic [1:0]  view_header_left;
  logic        view_first_payload;
  logic [8:0]  view_cells_left;
  logic [1:0]  view_walk;
  logic [7:0]  view_pair;
  logic        view_bank;
  logic [3:0]  view_shift;
  logic [5:0]  view_last_bytes;
  logic [8:0]  start_cells;
  logic [4:0]  next_tag;

  logic        beat_last;
  logic        beat_header;
  logic        beat_mixed;
  logic        beat_read;
  logic        read_next;
  logic [7:0]  read_pair;
  logic        read_bank;
  logic        pair_done;
  logic        empty_payload;

  logic        head_valid;
  logic [7:0]  head_pair;
  logic        head_bank;
  logic        pointer_pop;

  assign start = cmd_valid && cmd_kind == CMD_START;
  assign resume = cmd_valid && cmd_kind == CMD_RESUME;
  assign discard = cmd_valid && cmd_kind == CMD_DISCARD;
  assign chunk_open = chunk_left != 5'd0;
  assign issue = start || resume || chunk_open;

  // A start takes its packet fields from the command, a resume only its chunk
  // fields, and every later beat of a chunk runs on the held state.
  assign view_chunk = (start || resume) ? cmd_beats : chunk_left;
  assign view_tag = (start || resume) ? cmd_tag : tag;
  assign view_dest = (start || resume) ? cmd_dest : dest;
  assign view_lane = (start || resume) ? cmd_lane : lane;

  assign count_template = cmd_template;
  assign start_cells = cmd_length[13:5] + 9'(cmd_length[4:0] != 5'd0);

  assign view_beats_left = start ? cmd_total : beats_left;
  assign view_header_left = start ? template_count[5:4] : header_left;
  assign view_first_payload = start || first_payload;
  assign view_cells_left = start ? start_cells : cells_left;
  assign view_walk = start ? WALK_FIRST : walk;
  assign view_pair = start ? cmd_pair : pair;
  assign view_bank = start ? cmd_bank : bank;
  assign view_shift = start ? template_count[3:0] : shift;
  assign view_last_bytes = start ? cmd_last_bytes : last_bytes;

  assign next_tag = (view_tag == 5'(TRACKER_ENTRIES - 1)) ? 5'd0 : view_tag + 5'd1;

  // BEAT DECODE
  assign beat_last = view_beats_left == 9'd1;
  assign beat_header = view_header_left != 2'd0;
  assign beat_mixed = !beat_header && view_first_payload && view_shift != 4'd0;
  assign beat_read = issue && !beat_header && view_cells_left != 9'd0;
  assign read_next = view_walk == WALK_NEXT;

  // CELL ADDRESS
  always_comb begin
    read_pair = view_pair;
    read_bank = view_bank;
    if (view_walk == WALK_SECOND) begin
      read_bank = !view_bank;
    end
    if (read_next) begin
      read_pair = head_pair;
      read_bank = head_bank;
    end
  end

  assign pointer_pop = beat_read && read_next;

  dpx_pointer_queue u_pointer_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push_valid (ptr_valid),
    .push_pair  (ptr_pair),
    .push_bank  (ptr_bank),
    .head_valid (head_valid),
    .head_pair  (head_pair),
    .head_bank  (head_bank),
    .pop        (pointer_pop),
    .credit     (ptr_credit)
  );

  // HEADER READ
  assign header_rd_valid = start;
  assign header_rd_slot = cmd_slot;

  // HELD STATE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_left <= '0;
      tag <= '0;
      dest <= '0;
      lane <= 1'b0;
      beats_left <= '0;
      header_left <= '0;
      first_payload <= 1'b0;
      cells_left <= '0;
      walk <= WALK_FIRST;
      pair <= '0;
      bank <= 1'b0;
      shift <= '0;
      last_bytes <= '0;
    end else if (issue) begin
      chunk_left <= view_chunk - 5'd1;
      tag <= next_tag;
      dest <= view_dest;
      lane <= view_lane;
      beats_left <= view_beats_left - 9'd1;
      header_left <= view_header_left - 2'(beat_header);
      first_payload <= view_first_payload && beat_header;
      cells_left <= view_cells_left - 9'(beat_read);
      shift <= view_shift;
      last_bytes <= view_last_bytes;
      walk <= view_walk;
      pair <= view_pair;
      bank <= view_bank;
      if (beat_read) begin
        walk <= (view_walk == WALK_SECOND) ? WALK_NEXT : WALK_SECOND;
        pair <= read_pair;
      end
      if (pointer_pop) begin
        bank <= head_bank;
      end
    end
  end

  // CELL READ
  // The cell read is issued one cycle after its address is chosen, straight
  // from flops. The splitter steers its writes by the read bank in the same
  // cycle, so a late read request would also delay every payload write.
  logic       read_valid;
  logic       read_done;
  logic [7:0] read_pair_q;
  logic       read_bank_q;

  assign pair_done = beat_read && (view_walk == WALK_SECOND || view_cells_left == 9'd1);
  assign empty_payload = start && cmd_length == 14'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_valid <= beat_read;
      read_done <= pair_done || empty_payload;
    end
  end

  always_ff @(posedge clk) begin
    read_pair_q <= read_pair;
    read_bank_q <= read_bank;
  end

  assign payload_rd_valid = read_valid;
  assign payload_rd_bank = read_bank_q;
  assign payload_rd_pair = read_pair_q;

  // RELEASES
  // A pair goes back in the cycle after its last cell read, or after the
  // header read when the packet has no payload, so the splitter never
  // overwrites a cell still due.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_release_valid <= 1'b0;
      discard_release_valid <= 1'b0;
      pair_release_valid <= 1'b0;
    end else begin
      slot_release_valid <= start;
      discard_release_valid <= discard;
      pair_release_valid <= read_done;
    end
  end

  always_ff @(posedge clk) begin
    slot_release_slot <= cmd_slot;
    discard_release_slot <= cmd_slot;
    pair_release_pair <= read_pair_q;
  end

  // STAGE 1: ADDRESSES LATCHED
  logic        s1_valid;
  logic        s1_sop;
  logic        s1_eop;
  logic [5:0]  s1_bytes;
  logic [4:0]  s1_tag;
  logic [1:0]  s1_dest;
  logic        s1_lane;
  logic        s1_header;
  logic        s1_mixed;
  logic [3:0]  s1_shift;
  logic [2:0]  s1_template;
  logic [87:0] s1_rewrite;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    s1_sop <= start;
    s1_eop <= beat_last;
    s1_bytes <= beat_last ? view_last_bytes : 6'd32;
    s1_tag <= view_tag;
    s1_dest <= view_dest;
    s1_lane <= view_lane;
    s1_header <= beat_header;
    s1_mixed <= beat_mixed;
    s1_shift <= view_shift;
    s1_template <= cmd_template;
    s1_rewrite <= cmd_rewrite;
  end

  // STAGE 2: HEADER DATA AND REWRITES
  logic [31:0][15:0] stored_container;
  logic [31:0][15:0] rewritten;
  logic [511:0]      header_vector;
  logic [79:0]       template_upper;  // entries 16 to 31
  logic [79:0]       s2_select;
  logic              header_clk;
  logic              s2_valid;
  logic              s2_sop;
  logic              s2_eop;
  logic [5:0]        s2_bytes;
  logic [4:0]        s2_tag;
  logic [1:0]        s2_dest;
  logic              s2_lane;
  logic              s2_header;
  logic              s2_mixed;
  logic [3:0]        s2_shift;

  assign stored_container = header_rd_data;
  assign list_template = s1_template;

  // Each container keeps its stored value or takes the last valid rewrite
  // that names it. The matches are settled from flops, so the late SRAM data
  // meets a single AND-OR level.
  for (genvar c = 0; c < CONTAINERS; c++) begin : g_rewrite
    logic [3:0]  match;
    logic [3:0]  wins;
    logic        keep;
    logic [15:0] stored;
    logic [15:0] value;

    assign stored = stored_container[c];

    for (genvar r = 0; r < 4; r++) begin : g_match
      assign match[r] = s1_rewrite[REWRITE_BITS*r] && s1_rewrite[REWRITE_BITS*r+1 +: 5] == 5'(c);
    end

    assign wins[3] = match[3];
    assign wins[2] = match[2] && !match[3];
    assign wins[1] = match[1] && !match[3] && !match[2];
    assign wins[0] = match[0] && !match[3] && !match[2] && !match[1];
    assign keep = match == 4'd0;

    always_comb begin
      value = stored & {16{keep}};
      for (int r = 0; r < 4; r++) begin
        value = value | (s1_rewrite[REWRITE_BITS*r+6 +: 16] & {16{wins[r]}});
      end
    end

    assign rewritten[c] = value;
  end

  // The template is copied at the packet's first beat, so a template write
  // while the packet is in flight leaves it untouched. The first beat takes
  // entries 0 to 15 straight from the table, and any later beat that carries
  // header takes entries 16 to 31, so only those are held.
  dpx_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (s1_valid && s1_sop),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_vector <= rewritten;
    template_upper <= template_list[159:80];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_select <= s1_sop ? template_list[79:0] : template_upper;
    s2_sop <= s1_sop;
    s2_eop <= s1_eop;
    s2_bytes <= s1_bytes;
    s2_tag <= s1_tag;
    s2_dest <= s1_dest;
    s2_lane <= s1_lane;
    s2_header <= s1_header;
    s2_mixed <= s1_mixed;
    s2_shift <= s1_shift;
  end

  // STAGE 3: CONTAINER CROSSBAR AND CELL WINDOW
  logic [255:0] crossbar_beat;
  logic [255:0] s3_header_beat;
  logic [255:0] window_new;
  logic [255:16] window_previous;
  logic         window_clk;
  logic [15:0]  header_lanes;
  logic [31:0]  keep_bytes;
  logic         s3_valid;
  logic         s3_sop;
  logic         s3_eop;
  logic [5:0]   s3_bytes;
  logic [4:0]   s3_tag;
  logic [1:0]   s3_dest;
  logic         s3_lane;
  logic [3:0]   s3_fine_pick;
  logic [3:0]   s3_coarse_pick;
  logic [15:0]  s3_header_lanes;
  logic [31:0]  s3_keep_bytes;

  dpx_container_xbar u_container_xbar (
    .header_vector (header_vector),
    .select        (s2_select),
    .beat          (crossbar_beat)
  );

  for (genvar q = 0; q < 15; q++) begin : g_header_lane
    assign header_lanes[q] = s2_header || (s2_mixed && 4'(q) < s2_shift);
  end

  assign header_lanes[15] = s2_header;

  for (genvar j = 0; j < 32; j++) begin : g_keep
    assign keep_bytes[j] = !s2_eop || 6'(j) < s2_bytes;
  end

  // The window takes the cell straight from the store. It moves on every
  // beat that carries payload and holds otherwise, which keeps the rotator
  // residue across a gap between chunks.
  dpx_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (s2_valid && !s2_header),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_new <= payload_rd_data;
    window_previous <= window_new[255:16];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_header_beat <= crossbar_beat;
    s3_sop <= s2_sop;
    s3_eop <= s2_eop;
    s3_bytes <= s2_bytes;
    s3_tag <= s2_tag;
    s3_dest <= s2_dest;
    s3_lane <= s2_lane;
    s3_fine_pick <= 4'd1 << s2_shift[1:0];
    s3_coarse_pick <= 4'd1 << s2_shift[3:2];
    s3_header_lanes <= header_lanes;
    s3_keep_bytes <= keep_bytes;
  end

  // STAGE 4: MERGE ROTATOR AND LANE OUTPUT
  logic [255:0] merged_beat;

  dpx_merge_rotator u_merge_rotator (
    .cell_new      (window_new),
    .cell_previous (window_previous),
    .fine_pick     (s3_fine_pick),
    .coarse_pick   (s3_coarse_pick),
    .header_beat   (s3_header_beat),
    .header_lanes  (s3_header_lanes),
    .keep_bytes    (s3_keep_bytes),
    .beat          (merged_beat)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      ret_dest <= '0;
      ret_lane <= 1'b0;
      ret_tag <= '0;
      ret_sop <= 1'b0;
      ret_eop <= 1'b0;
      ret_bytes <= '0;
    end else begin
      ret_valid <= s3_valid;
      ret_dest <= s3_dest;
      ret_lane <= s3_lane;
      ret_tag <= s3_tag;
      ret_sop <= s3_sop;
      ret_eop <= s3_eop;
      ret_bytes <= s3_bytes;
    end
  end

  always_ff @(posedge clk) begin
    ret_data <= merged_beat;
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!((start || resume) && chunk_open))
        else $error("command for a chunk arrived inside the previous chunk");
      assert (!(beat_read && read_next && !head_valid))
        else $error("pointer queue ran dry with a cell due");
      assert (!((start || resume) && cmd_beats == 5'd0))
        else $error("chunk of zero beats");
      assert (!(start && beats_left != 9'd0))
        else $error("start while a packet is still in progress");
      assert (!(resume && (beats_left == 9'd0 || 9'(cmd_beats) > beats_left)))
        else $error("resume beyond the end of the packet");
      assert (!(issue && beat_last && view_chunk != 5'd1))
        else $error("chunk runs past the end of the packet");
      assert (!((start || resume) && cmd_tag >= 5'(TRACKER_ENTRIES)))
        else $error("tag %0d outside the tracker", cmd_tag);
    end
  end

endmodule
