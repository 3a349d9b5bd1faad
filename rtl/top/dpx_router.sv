// Request router: admits dequeue descriptors and grants chunks, tags, lanes and inputs.
module dpx_router
  import dpx_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // DEQUEUE WINDOWS, BY EGRESS
  input  logic [SLICES-1:0][4:0]        window_valid,     // four live of five positions
  input  logic [SLICES-1:0][4:0]        window_alloc,
  input  logic [SLICES-1:0][4:0][127:0] window_desc,
  input  logic [SLICES-1:0][3:0]        arrival_owner,    // one-hot
  input  logic [SLICES-1:0][63:0]       arrival_slot,     // one-hot
  output logic [SLICES-1:0]             arrival_alloc,
  output logic [SLICES-1:0][4:0]        remove,

  // ALLOCATED BITS, BY OWNER
  input  logic [SLICES-1:0]             enq_sent,
  input  logic [SLICES-1:0][5:0]        enq_sent_slot,
  output logic [SLICES-1:0]             clear_valid,
  output logic [SLICES-1:0][5:0]        clear_slot,

  // TAG CREDITS, BY EGRESS
  input  logic [SLICES-1:0]             crd,

  // TEMPLATE WRITES
  input  logic                          tpl_req,
  input  logic [2:0]                    tpl_template,
  input  logic [5:0]                    tpl_count,
  output logic                          tpl_ack,

  // COMMAND BUSES, BY OWNER
  output logic [SLICES-1:0]             cmd_valid,
  output logic [SLICES-1:0][1:0]        cmd_kind,
  output logic [SLICES-1:0][1:0]        cmd_dest,
  output logic [SLICES-1:0]             cmd_lane,
  output logic [SLICES-1:0][4:0]        cmd_tag,
  output logic [SLICES-1:0][4:0]        cmd_beats,
  output logic [SLICES-1:0][5:0]        cmd_slot,
  output logic [SLICES-1:0][7:0]        cmd_pair,
  output logic [SLICES-1:0]             cmd_bank,
  output logic [SLICES-1:0][13:0]       cmd_length,
  output logic [SLICES-1:0][2:0]        cmd_template,
  output logic [SLICES-1:0][87:0]       cmd_rewrite,
  output logic [SLICES-1:0][8:0]        cmd_total,
  output logic [SLICES-1:0][5:0]        cmd_last_bytes,

  // EVENTS, BY EGRESS
  output logic [SLICES-1:0]             evt_rejected,
  output logic [SLICES-1:0]             evt_discarded
);

  localparam int WINDOW = 5;      // positions shown by a TM link, four of them live
  localparam int TAG_INDEX = $clog2(TRACKER_ENTRIES);
  localparam int CREDIT_BITS = $clog2(TRACKER_ENTRIES + 1);
  localparam int BUSY_BITS = $clog2(TRACKER_ENTRIES);
  localparam int WALK_BITS = 9;   // 2 x 256 pairs - 1 cycles at most

  // ALLOCATED BITS AND TEMPLATE COUNTS
  logic [SLICES*SLOTS-1:0]       allocated;      // owner o, slot s at o x SLOTS + s
  logic [TEMPLATES-1:0][5:0]     count_copy;
  logic                          tpl_req_seen;
  logic                          template_issue;
  logic                          quiet;          // no template command this cycle

  // EGRESS STATE
  // Each busy counter has a flag that equals counter == 0, registered with it,
  // so the arbitration starts from flops.
  logic [SLICES-1:0][CREDIT_BITS-1:0]     free_tags;
  logic [SLICES-1:0]                      tags_free;
  logic [SLICES-1:0][TAG_INDEX-1:0]       next_tag;
  logic [SLICES-1:0][1:0][BUSY_BITS-1:0]  input_busy;
  logic [SLICES-1:0][1:0]                 input_idle;
  logic [SLICES-1:0]                      progress;        // a packet between its first and last chunk
  logic [SLICES-1:0][1:0]                 progress_owner;
  logic [SLICES-1:0][8:0]                 remaining;

  // OWNER STATE
  logic [SLICES-1:0][BUSY_BITS-1:0]  lane_busy;
  logic [SLICES-1:0]                 lane_idle;
  logic [SLICES-1:0][WALK_BITS-1:0]  walk_busy;      // discard walk still running
  logic [SLICES-1:0]                 walk_idle;
  logic [SLICES-1:0][1:0]            rotate;         // round-robin start
  logic [SLICES-1:0]                 held;
  logic [SLICES-1:0]                 owner_free;

  // PER EGRESS CHOICE
  logic [SLICES-1:0][WINDOW-1:0]      pick;
  logic [SLICES-1:0]                  input_choice;
  logic [SLICES-1:0]                  use_resume;
  logic [SLICES-1:0][CREDIT_BITS-1:0] resume_chunk;
  logic [SLICES-1:0]                  resume_last;
  logic [SLICES-1:0][CREDIT_BITS-1:0] resume_rest;     // free tags after the resume chunk
  logic [SLICES-1:0][127:0]           pick_desc;
  logic [SLICES-1:0][5:0]             pick_slot;
  logic [SLICES-1:0][8:0]             pick_beats;
  logic [SLICES-1:0][5:0]             pick_tail;
  logic [SLICES-1:0][CREDIT_BITS-1:0] pick_chunk;
  logic [SLICES-1:0][CREDIT_BITS-1:0] pick_rest;       // free tags after the start chunk
  logic [SLICES-1:0][WALK_BITS-1:0]   pick_walk;       // discard walk cycles, less one
  logic [SLICES-1:0]                  pick_last;
  logic [SLICES-1:0][1:0]             pick_owner;
  logic [SLICES-1:0]                  pick_reject;
  logic [SLICES-1:0]                  pick_discard;
  logic [SLICES-1:0]                  pick_start;

  // ARBITRATION AND OUTCOME
  logic [SLICES-1:0][SLICES-1:0]      request;         // by owner, then egress
  logic [SLICES-1:0][SLICES-1:0]      grant;           // by owner, then egress
  logic [SLICES-1:0]                  won;
  logic [SLICES-1:0]                  go_resume;
  logic [SLICES-1:0]                  go_start;
  logic [SLICES-1:0]                  go_discard;
  logic [SLICES-1:0]                  go_reject;
  logic [SLICES-1:0]                  go_chunk;
  logic [SLICES-1:0][CREDIT_BITS-1:0] chunk;

  // TEMPLATE COMMAND
  // The count copy changes on the edge that registers the template command,
  // so a packet granted on a later edge uses the new count.
  assign template_issue = tpl_req_seen && !tpl_ack;
  assign quiet = !template_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tpl_req_seen <= 1'b0;
      tpl_ack <= 1'b0;
      count_copy <= '0;
    end else begin
      tpl_req_seen <= tpl_req;
      if (template_issue) begin
        tpl_ack <= 1'b1;
        count_copy[tpl_template] <= tpl_count;
      end else if (!tpl_req_seen) begin
        tpl_ack <= 1'b0;
      end
    end
  end

  // OWNER AVAILABILITY
  for (genvar o = 0; o < SLICES; o++) begin : g_owner_free
    logic [SLICES-1:0] holds;

    for (genvar e = 0; e < SLICES; e++) begin : g_hold
      assign holds[e] = progress[e] && progress_owner[e] == 2'(o);
    end

    assign held[o] = holds != '0;
    assign owner_free[o] = !held[o] && lane_idle[o] && walk_idle[o];
  end

  // EGRESS CHOICE
  for (genvar e = 0; e < SLICES; e++) begin : g_egress
    logic                               input_free;
    logic [WINDOW-1:0][1:0]             owner;
    logic [WINDOW-1:0][SLICES-1:0]      owner_hot;
    logic [WINDOW-1:0][8:0]             beats;
    logic [WINDOW-1:0][5:0]             tail;
    logic [WINDOW-1:0][CREDIT_BITS-1:0] size;
    logic [WINDOW-1:0][CREDIT_BITS-1:0] rest;
    logic [WINDOW-1:0][WALK_BITS-1:0]   walk;
    logic [WINDOW-1:0]                  last;
    logic [WINDOW-1:0]                  reject;
    logic [WINDOW-1:0]                  discard;
    logic [WINDOW-1:0]                  start;
    logic [WINDOW-1:0]                  act;

    assign input_free = input_idle[e] != 2'b00;
    assign input_choice[e] = !input_idle[e][0];

    // ARRIVAL LOOKUP
    // A descriptor's allocated bit is read in its first cycle in the queue.
    // The TM link keeps it from then on and drops it on every later clear.
    always_comb begin
      arrival_alloc[e] = 1'b0;
      for (int o = 0; o < SLICES; o++) begin
        arrival_alloc[e] = arrival_alloc[e] || (arrival_owner[e][o] && (allocated[o*SLOTS +: SLOTS] & arrival_slot[e]) != '0);
      end
    end

    // CANDIDATES
    // A free slot is rejected with no other condition. A discard needs only
    // its owner, and a start also needs a tag, a free input and no packet in
    // progress on this egress.
    for (genvar j = 0; j < WINDOW; j++) begin : g_candidate
      logic [13:0]       length;
      logic [2:0]        template;
      logic [5:0]        containers;
      logic [14:0]       span;
      logic [9:0]        count;
      logic [8:0]        pairs;
      logic              drop;
      logic              usable;
      logic [WINDOW-1:0] older;

      assign length = window_desc[e][j][DESC_LENGTH +: 14];
      assign template = window_desc[e][j][DEQ_TEMPLATE +: 3];
      assign containers = count_copy[template];
      assign span = 15'({containers, 1'b0}) + 15'(length);
      assign count = 10'((span + 15'd31) >> 5);
      assign pairs = 9'(length[13:6]) + 9'(length[5:0] != 6'd0);
      assign owner[j] = window_desc[e][j][DESC_OWNER +: 2];
      assign owner_hot[j] = SLICES'(1) << owner[j];
      assign beats[j] = count[8:0];
      assign tail[j] = span[4:0] == 5'd0 ? 6'd32 : {1'b0, span[4:0]};
      assign last[j] = count <= 10'(free_tags[e]);
      assign size[j] = last[j] ? CREDIT_BITS'(count) : free_tags[e];
      assign rest[j] = last[j] ? CREDIT_BITS'(10'(free_tags[e]) - count) : '0;
      assign walk[j] = pairs == 9'd0 ? WALK_BITS'(1) : WALK_BITS'({pairs, 1'b0} - 10'd1);
      assign drop = window_desc[e][j][DEQ_DISCARD] || (containers == 6'd0 && length == 14'd0);

      for (genvar i = 0; i < WINDOW; i++) begin : g_older
        if (i < j) begin : g_before
          assign older[i] = window_valid[e][i] && window_desc[e][i][DESC_OWNER +: 2] == owner[j];
        end else begin : g_after
          assign older[i] = 1'b0;
        end
      end

      assign usable = window_valid[e][j] && window_alloc[e][j] && owner_free[owner[j]] && older == '0 && quiet;
      assign reject[j] = window_valid[e][j] && !window_alloc[e][j];
      assign discard[j] = usable && drop;
      assign start[j] = usable && !drop && tags_free[e] && input_free && !progress[e];
      assign act[j] = reject[j] || discard[j] || start[j];
    end

    // OLDEST ACTION IN THE WINDOW
    always_comb begin
      logic taken;
      taken = 1'b0;
      for (int j = 0; j < WINDOW; j++) begin
        pick[e][j] = act[j] && !taken;
        taken = taken || act[j];
      end
    end

    always_comb begin
      pick_desc[e] = '0;
      pick_beats[e] = '0;
      pick_tail[e] = '0;
      pick_chunk[e] = '0;
      pick_rest[e] = '0;
      pick_walk[e] = '0;
      pick_last[e] = 1'b0;
      pick_owner[e] = '0;
      pick_reject[e] = 1'b0;
      pick_discard[e] = 1'b0;
      pick_start[e] = 1'b0;
      for (int j = 0; j < WINDOW; j++) begin
        if (pick[e][j]) begin
          pick_desc[e] = pick_desc[e] | window_desc[e][j];
          pick_beats[e] = pick_beats[e] | beats[j];
          pick_tail[e] = pick_tail[e] | tail[j];
          pick_chunk[e] = pick_chunk[e] | size[j];
          pick_rest[e] = pick_rest[e] | rest[j];
          pick_walk[e] = pick_walk[e] | walk[j];
          pick_last[e] = pick_last[e] | last[j];
          pick_owner[e] = pick_owner[e] | owner[j];
          pick_reject[e] = pick_reject[e] | reject[j];
          pick_discard[e] = pick_discard[e] | discard[j];
          pick_start[e] = pick_start[e] | start[j];
        end
      end
    end

    assign pick_slot[e] = pick_desc[e][DESC_SLOT +: 6];

    // RESUME
    // The next chunk of the packet in progress goes ahead of the window.
    assign resume_last[e] = remaining[e] <= 9'(free_tags[e]);
    assign resume_chunk[e] = resume_last[e] ? CREDIT_BITS'(remaining[e]) : free_tags[e];
    assign resume_rest[e] = resume_last[e] ? CREDIT_BITS'(9'(free_tags[e]) - remaining[e]) : '0;
    assign use_resume[e] = progress[e] && lane_idle[progress_owner[e]] && tags_free[e] && input_free && quiet;

    // REQUEST
    // The egress asks the owner of its chosen entry, or the owner of its
    // packet in progress.
    always_comb begin
      for (int o = 0; o < SLICES; o++) begin
        request[o][e] = 1'b0;
        for (int j = 0; j < WINDOW; j++) begin
          request[o][e] = request[o][e] || (pick[e][j] && (start[j] || discard[j]) && owner_hot[j][o]);
        end
        if (use_resume[e]) begin
          request[o][e] = progress_owner[e] == 2'(o);
        end
      end
    end

    // OUTCOME
    assign won[e] = grant[0][e] || grant[1][e] || grant[2][e] || grant[3][e];
    assign go_resume[e] = use_resume[e] && won[e];
    assign go_start[e] = !use_resume[e] && pick_start[e] && won[e];
    assign go_discard[e] = !use_resume[e] && pick_discard[e] && won[e];
    assign go_reject[e] = !use_resume[e] && pick_reject[e];
    assign go_chunk[e] = go_resume[e] || go_start[e];
    assign chunk[e] = use_resume[e] ? resume_chunk[e] : pick_chunk[e];
    assign remove[e] = (go_start[e] || go_discard[e] || go_reject[e]) ? pick[e] : '0;

    // EGRESS STATE
    // Every next value is formed ahead of the grant, which only selects it.
    always_ff @(posedge clk) begin
      logic [CREDIT_BITS-1:0] free_granted;
      logic [CREDIT_BITS-1:0] free_idle;
      logic [TAG_INDEX:0]     tag_sum;
      free_granted = (use_resume[e] ? resume_rest[e] : pick_rest[e]) + CREDIT_BITS'(crd[e]);
      free_idle = free_tags[e] + CREDIT_BITS'(crd[e]);
      tag_sum = (TAG_INDEX+1)'(next_tag[e]) + (TAG_INDEX+1)'(chunk[e]);
      if (!rst_n) begin
        free_tags[e] <= CREDIT_BITS'(TRACKER_ENTRIES);
        tags_free[e] <= 1'b1;
        next_tag[e] <= '0;
        input_busy[e] <= '0;
        input_idle[e] <= 2'b11;
        progress[e] <= 1'b0;
        progress_owner[e] <= '0;
        remaining[e] <= '0;
      end else begin
        free_tags[e] <= go_chunk[e] ? free_granted : free_idle;
        tags_free[e] <= go_chunk[e] ? free_granted != '0 : free_idle != '0;
        if (go_chunk[e]) begin
          if (tag_sum >= (TAG_INDEX+1)'(TRACKER_ENTRIES)) begin
            next_tag[e] <= TAG_INDEX'(tag_sum - (TAG_INDEX+1)'(TRACKER_ENTRIES));
          end else begin
            next_tag[e] <= TAG_INDEX'(tag_sum);
          end
        end
        for (int k = 0; k < 2; k++) begin
          if (go_chunk[e] && input_choice[e] == 1'(k)) begin
            input_busy[e][k] <= BUSY_BITS'(chunk[e] - 1'b1);
            input_idle[e][k] <= chunk[e] == CREDIT_BITS'(1);
          end else if (!input_idle[e][k]) begin
            input_busy[e][k] <= input_busy[e][k] - 1'b1;
            input_idle[e][k] <= input_busy[e][k] == BUSY_BITS'(1);
          end
        end
        if (go_start[e]) begin
          progress[e] <= !pick_last[e];
          progress_owner[e] <= pick_owner[e];
          remaining[e] <= pick_beats[e] - 9'(pick_chunk[e]);
        end else if (go_resume[e]) begin
          progress[e] <= !resume_last[e];
          remaining[e] <= remaining[e] - 9'(resume_chunk[e]);
        end
      end
    end

    // CHECKS
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!go_chunk[e] || (chunk[e] != '0 && chunk[e] <= free_tags[e]))
          else $error("tags over-granted");
        assert (free_tags[e] + CREDIT_BITS'(crd[e]) <= CREDIT_BITS'(TRACKER_ENTRIES))
          else $error("more tag credits returned than granted");
        assert (!go_chunk[e] || input_busy[e][input_choice[e]] == '0)
          else $error("egress input booked twice");
        assert (tags_free[e] == (free_tags[e] != '0) && input_idle[e][0] == (input_busy[e][0] == '0)
                && input_idle[e][1] == (input_busy[e][1] == '0))
          else $error("egress idle flag differs from its counter");
      end
    end
  end

  // OWNERS
  for (genvar o = 0; o < SLICES; o++) begin : g_owner
    logic                 first;
    logic                 lane_set;
    logic                 walk_set;
    logic [BUSY_BITS-1:0] lane_value;
    logic [WALK_BITS-1:0] walk_value;
    logic [5:0]           slot;
    logic [SLOTS-1:0]     set_mask;
    logic [SLOTS-1:0]     clear_mask;

    // ARBITRATION
    // One command a cycle on each owner bus, round robin over the egresses.
    // The order comes from the rotation register alone.
    always_comb begin
      for (int e = 0; e < SLICES; e++) begin
        logic [1:0] distance;
        logic       blocked;
        distance = 2'(e) - rotate[o];
        blocked = 1'b0;
        for (int other = 0; other < SLICES; other++) begin
          logic [1:0] other_distance;
          other_distance = 2'(other) - rotate[o];
          if (other_distance < distance && request[o][other]) begin
            blocked = 1'b1;
          end
        end
        grant[o][e] = request[o][e] && !blocked;
      end
    end

    // GRANTED EGRESS
    always_comb begin
      first = 1'b0;
      lane_set = 1'b0;
      walk_set = 1'b0;
      lane_value = '0;
      walk_value = '0;
      slot = '0;
      set_mask = '0;
      clear_mask = '0;
      for (int e = 0; e < SLICES; e++) begin
        if (grant[o][e]) begin
          slot = slot | pick_slot[e];
          if (!use_resume[e]) begin
            first = 1'b1;
            clear_mask[pick_slot[e]] = 1'b1;
          end
        end
        if (grant[o][e] && go_chunk[e]) begin
          lane_set = 1'b1;
          lane_value = lane_value | BUSY_BITS'(chunk[e] - 1'b1);
        end
        if (grant[o][e] && go_discard[e]) begin
          walk_set = 1'b1;
          walk_value = walk_value | pick_walk[e];
        end
      end
      if (enq_sent[o]) begin
        set_mask[enq_sent_slot[o]] = 1'b1;
      end
    end

    // COMMAND BUS
    // Wide fields load every cycle from the granted egress, or zero, and are
    // read only with cmd_valid.
    always_ff @(posedge clk) begin
      logic [1:0]   kind;
      logic [1:0]   dest;
      logic         lane;
      logic [4:0]   tag;
      logic [4:0]   beats;
      logic [127:0] desc;
      logic [8:0]   total;
      logic [5:0]   tail;
      kind = '0;
      dest = '0;
      lane = 1'b0;
      tag = '0;
      beats = '0;
      desc = '0;
      total = '0;
      tail = '0;
      for (int e = 0; e < SLICES; e++) begin
        if (grant[o][e]) begin
          kind = kind | (use_resume[e] ? CMD_RESUME : (pick_start[e] ? CMD_START : CMD_DISCARD));
          dest = dest | 2'(e);
          lane = lane | input_choice[e];
          tag = tag | 5'(next_tag[e]);
          beats = beats | 5'(chunk[e]);
          desc = desc | pick_desc[e];
          total = total | pick_beats[e];
          tail = tail | pick_tail[e];
        end
      end
      cmd_kind[o] <= template_issue ? CMD_TEMPLATE : kind;
      cmd_template[o] <= template_issue ? tpl_template : desc[DEQ_TEMPLATE +: 3];
      cmd_dest[o] <= dest;
      cmd_lane[o] <= lane;
      cmd_tag[o] <= tag;
      cmd_beats[o] <= beats;
      cmd_slot[o] <= desc[DESC_SLOT +: 6];
      cmd_pair[o] <= desc[DESC_PAIR +: 8];
      cmd_bank[o] <= desc[DESC_BANK];
      cmd_length[o] <= desc[DESC_LENGTH +: 14];
      cmd_rewrite[o] <= desc[DEQ_REWRITE +: 88];
      cmd_total[o] <= total;
      cmd_last_bytes[o] <= tail;
      clear_slot[o] <= slot;
    end

    // OWNER STATE
    // A discard walk takes two cycles a pair, so the owner's next walk
    // command waits 2 x pairs cycles.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cmd_valid[o] <= 1'b0;
        clear_valid[o] <= 1'b0;
        allocated[o*SLOTS +: SLOTS] <= '0;
        lane_busy[o] <= '0;
        lane_idle[o] <= 1'b1;
        walk_busy[o] <= '0;
        walk_idle[o] <= 1'b1;
        rotate[o] <= '0;
      end else begin
        cmd_valid[o] <= template_issue || grant[o] != '0;
        clear_valid[o] <= first;
        allocated[o*SLOTS +: SLOTS] <= (allocated[o*SLOTS +: SLOTS] & ~clear_mask) | set_mask;
        if (lane_set) begin
          lane_busy[o] <= lane_value;
          lane_idle[o] <= lane_value == '0;
        end else if (!lane_idle[o]) begin
          lane_busy[o] <= lane_busy[o] - 1'b1;
          lane_idle[o] <= lane_busy[o] == BUSY_BITS'(1);
        end
        if (walk_set) begin
          walk_busy[o] <= walk_value;
          walk_idle[o] <= 1'b0;
        end else if (!walk_idle[o]) begin
          walk_busy[o] <= walk_busy[o] - 1'b1;
          walk_idle[o] <= walk_busy[o] == WALK_BITS'(1);
        end
        for (int e = 0; e < SLICES; e++) begin
          if (grant[o][e]) begin
            rotate[o] <= 2'(e + 1);
          end
        end
      end
    end

    // CHECKS
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert ((grant[o] & (grant[o] - 1'b1)) == '0)
          else $error("two commands on one owner bus");
        assert (!(lane_set && !lane_idle[o]))
          else $error("owner lane booked twice");
        assert ((set_mask & clear_mask) == '0)
          else $error("allocated bit set and cleared in one cycle");
        assert (lane_idle[o] == (lane_busy[o] == '0) && walk_idle[o] == (walk_busy[o] == '0))
          else $error("owner idle flag differs from its counter");
      end
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_rejected <= '0;
      evt_discarded <= '0;
    end else begin
      evt_rejected <= go_reject;
      evt_discarded <= go_discard;
    end
  end

endmodule
