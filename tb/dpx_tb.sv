// Self-checking testbench of dpx_top, which also covers slice 0 where it stands.
`timescale 1ns / 1ps

module dpx_tb;
  import dpx_bench_pkg::*;

  localparam int LINE_BITS = 188;
  localparam int RESET_CORE = 0;
  localparam int RESET_AXI = 1;
  localparam int RESET_BOTH = 2;
  localparam int VECTOR_WORDS = 1 << 17;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  int cycle = 0;

  // INGRESS PORTS
  logic ing_valid[GROUPS] = '{default: 1'b0};
  logic ing_ready[GROUPS];
  logic [255:0] ing_data[GROUPS] = '{default: '0};
  logic ing_sop[GROUPS] = '{default: 1'b0};
  logic ing_eop[GROUPS] = '{default: 1'b0};
  logic [5:0] ing_bytes[GROUPS] = '{default: '0};
  logic ing_hv_valid[GROUPS] = '{default: 1'b0};
  logic ing_hv_ready[GROUPS];
  logic [511:0] ing_hv_data[GROUPS] = '{default: '0};
  logic [6:0] ing_hv_strip[GROUPS] = '{default: '0};

  // EGRESS PORTS
  logic egr_valid[GROUPS];
  logic egr_ready[GROUPS] = '{default: 1'b0};
  logic [255:0] egr_data[GROUPS];
  logic egr_sop[GROUPS];
  logic egr_eop[GROUPS];
  logic [5:0] egr_bytes[GROUPS];

  // TM LINK PORTS
  logic tm_enq_valid[GROUPS];
  logic [63:0] tm_enq_desc[GROUPS];
  logic tm_enq_credit[GROUPS] = '{default: 1'b0};
  logic tm_deq_valid[GROUPS] = '{default: 1'b0};
  logic [127:0] tm_deq_desc[GROUPS] = '{default: '0};
  logic tm_deq_credit[GROUPS];

  // AXI4-LITE PORTS
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  // SCAN
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  // DEVICE UNDER TEST
`define DPX_GROUP_PORTS(i) \
    .ing``i``_valid(ing_valid[i]), \
    .ing``i``_ready(ing_ready[i]), \
    .ing``i``_data(ing_data[i]), \
    .ing``i``_sop(ing_sop[i]), \
    .ing``i``_eop(ing_eop[i]), \
    .ing``i``_bytes(ing_bytes[i]), \
    .ing``i``_hv_valid(ing_hv_valid[i]), \
    .ing``i``_hv_ready(ing_hv_ready[i]), \
    .ing``i``_hv_data(ing_hv_data[i]), \
    .ing``i``_hv_strip(ing_hv_strip[i]), \
    .egr``i``_valid(egr_valid[i]), \
    .egr``i``_ready(egr_ready[i]), \
    .egr``i``_data(egr_data[i]), \
    .egr``i``_sop(egr_sop[i]), \
    .egr``i``_eop(egr_eop[i]), \
    .egr``i``_bytes(egr_bytes[i]), \
    .tm``i``_enq_valid(tm_enq_valid[i]), \
    .tm``i``_enq_desc(tm_enq_desc[i]), \
    .tm``i``_enq_credit(tm_enq_credit[i]), \
    .tm``i``_deq_valid(tm_deq_valid[i]), \
    .tm``i``_deq_desc(tm_deq_desc[i]), \
    .tm``i``_deq_credit(tm_deq_credit[i]),

  dpx_top dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    `DPX_GROUP_PORTS(0)
    `DPX_GROUP_PORTS(1)
    `DPX_GROUP_PORTS(2)
    `DPX_GROUP_PORTS(3)
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`undef DPX_GROUP_PORTS

  // RUN STATE
  string test = "workload";
  int errors = 0;
  int checked_beats = 0;
  int checked_packets = 0;
  int checked_descriptors = 0;
  int min_beats = 200;
  int cycle_limit = 20000;
  int progress_cycle = 0;
  int fail_cycle = -1;
  bit bench_live = 1'b0;
  int unsigned next_id = 1;

  // RESET STATE
  int core_low_samples = 0;
  int core_reset_cycle = -1000;
  int core_release_cycle = -1000;
  int axi_low_samples = 0;

  // SOURCE KNOBS
  int quota[GROUPS] = '{default: 0};
  bit source_on[GROUPS] = '{default: 1'b1};
  int stream_gap_pct = 0;
  int vector_gap_pct = 0;
  int vector_lag_pct = 0;
  bit size_by_payload = 1'b0;
  int size_min = 64;
  int size_max = 256;
  int long_pct = 0;
  int long_min = 1500;
  int long_max = 1500;
  int strip_min = 14;
  int strip_max = 64;
  int templates_used = 4;
  int discard_pct = 0;
  int rewrite_pct = 50;
  int line_bytes = 0;                        // size of every packet of a paced source, 0 for none
  int tm_delay_max = 0;
  int take_delay_max = 0;
  bit tm_manual = 1'b0;
  bit tm_park[GROUPS] = '{default: 1'b0};
  bit enq_hold[GROUPS] = '{default: 1'b0};  // the TM takes nothing out of its enqueue queue

  // SINK KNOBS
  int ready_pct[GROUPS] = '{default: 100};
  bit ready_hold[GROUPS] = '{default: 1'b0};
  int stall_pct = 0;
  int stall_min = 1;
  int stall_max = 1;
  int stall_left[GROUPS] = '{default: 0};
  bit ready_plan[GROUPS][$];                 // ready for the coming cycles, ahead of the random choice
  Packet stall_target[GROUPS];
  int stall_beats[GROUPS][$];                // beat counts of stall_target at which ready falls
  int stall_cycles = 20;

  // SOURCE STATE
  Packet stream_q[GROUPS][$];
  Packet vector_q[GROUPS][$];
  Packet scripted[GROUPS][$];
  int beat_index[GROUPS] = '{default: 0};
  int pace_origin[GROUPS] = '{default: 0};
  longint paced_bytes[GROUPS] = '{default: 0};
  longint ingress_bytes[GROUPS] = '{default: 0};
  longint sent_bytes[GROUPS] = '{default: 0};  // ingress bytes by egress port group
  int ingress_last_cycle[GROUPS] = '{default: 0};

  // TM STATE
  Packet await_enq[GROUPS][$];
  Packet tm_enq_q[GROUPS][$];
  Packet tm_pool[GROUPS][$];
  DequeueEntry tm_out[GROUPS][$];
  Packet last_enqueued[GROUPS];
  int enq_received[GROUPS] = '{default: 0};
  int enq_credits_seen[GROUPS] = '{default: 0};
  int enq_credit_pending[GROUPS] = '{default: 0};
  int enq_last_cycle[GROUPS] = '{default: 0};
  bit extra_enq_credit[GROUPS] = '{default: 1'b0};
  bit credit_is_extra[GROUPS] = '{default: 1'b0};
  int deq_credits[GROUPS] = '{default: 0};
  int deq_credit_total[GROUPS] = '{default: 0};
  int deq_accepted[GROUPS] = '{default: 0};
  int deq_credit_cycle[GROUPS] = '{default: 0};
  int deq_credit_first[GROUPS] = '{default: 0};
  bit slot_live[GROUPS][SLOTS];
  bit pair_live[GROUPS][PAIRS];
  Packet enqueued_log[$];

  // EGRESS SCOREBOARD
  Packet exp_q[GROUPS][GROUPS][$];
  bit egress_in_packet[GROUPS] = '{default: 1'b0};
  bit egress_lost[GROUPS] = '{default: 1'b0};
  int egress_beat_count[GROUPS] = '{default: 0};
  int egress_first_cycle[GROUPS] = '{default: 0};
  bit egress_paused[GROUPS] = '{default: 1'b0};
  int valid_seen_cycle[GROUPS] = '{default: 0};  // -1 arms, then the first cycle with egr_valid
  int completed[GROUPS][GROUPS] = '{default: '{default: 0}};
  int cand_owner[GROUPS][$];
  TemplateVersion cand_version[GROUPS][$];
  int last_serial[GROUPS][TEMPLATES];
  bit egress_held[GROUPS] = '{default: 1'b0};
  logic [255:0] held_data[GROUPS];
  logic [7:0] held_flags[GROUPS];
  longint egress_bytes[GROUPS] = '{default: 0};
  int max_latency = 0;
  bit measure_latency = 1'b0;

  // TEMPLATES
  TemplateVersion tpl_hist[TEMPLATES][$];
  int version_serial = 0;

  // EVENTS AND FLAGS
  int unsigned events[GROUPS][COUNTERS];
  int unsigned counter_base[GROUPS][COUNTERS];
  int unsigned event_ring[256][GROUPS][COUNTERS];
  logic [19:0] flags_expected = '0;

  // AXI MASTER STATE
  AxiRequest axi_write_q[$];
  AxiRequest axi_read_q[$];
  AxiRequest write_issue;
  AxiRequest read_issue;
  AxiRequest write_wait[$];
  AxiRequest read_wait[$];
  bit aw_done = 1'b0;
  bit w_done = 1'b0;
  int write_age = 0;
  int read_age = 0;
  int bready_pct = 100;
  int rready_pct = 100;
  bit b_held = 1'b0;
  logic [1:0] held_bresp;
  bit r_held = 1'b0;
  logic [33:0] held_rbeat;

  // VECTOR FILE
  logic [31:0] vector_words[VECTOR_WORDS];

  // REPORTING

  // A miss ends the run 200 cycles later, which leaves room for the misses
  // that follow from it and keeps a failing run short.
  function automatic void miss(string text);
    if (errors >= 12) return;
    errors++;
    if (fail_cycle < 0) fail_cycle = cycle + 200;
    $display("MISS at cycle %0d: %s", cycle, text);
    if (errors >= 12) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void event_count(int group, int counter);
    events[group][counter]++;
  endfunction

  function automatic void flag(int group, int which);
    flags_expected[group+4*which] = 1'b1;
  endfunction

  // TEMPLATE MODEL

  function automatic void templates_cleared();
    TemplateVersion version;
    for (int t = 0; t < TEMPLATES; t++) begin
      version = new();
      version.serial = ++version_serial;
      version.from_cycle = cycle;
      tpl_hist[t].delete();
      tpl_hist[t].push_back(version);
      foreach (last_serial[g]) last_serial[g][t] = 0;
    end
  endfunction

  function automatic TemplateVersion latest(int t);
    return tpl_hist[t][tpl_hist[t].size()-1];
  endfunction

  // Word -1 is TEMPLATE_COUNT; -2 marks an address outside the templates.
  function automatic int template_word(logic [11:0] addr, output int t);
    int offset;
    t = 0;
    if (addr < 12'h200 || addr >= 12'h400 || !in_map(addr)) return -2;
    t = int'(addr - 12'h200) / 64;
    offset = int'(addr - 12'h200) % 64;
    return offset == 0 ? -1 : offset / 4 - 1;
  endfunction

  function automatic void push_version(int t, int word, logic [31:0] data, logic [3:0] strobe, int from);
    TemplateVersion version = latest(t).copy();
    version.write(word, data, strobe);
    version.serial = ++version_serial;
    version.from_cycle = from;
    version.to_cycle = NEVER;
    latest(t).to_cycle = from + 2;
    tpl_hist[t].push_back(version);
  endfunction

  function automatic void template_write_begin(AxiRequest request);
    int t;
    int word = template_word(request.addr, t);
    TemplateVersion version;
    if (word < -1) return;
    request.previous = latest(t);
    version = request.previous.copy();
    version.write(word, request.data, request.strobe);
    version.serial = ++version_serial;
    version.from_cycle = cycle;
    version.to_cycle = NEVER;
    tpl_hist[t].push_back(version);
    request.version = version;
  endfunction

  // A write taken before a core reset and answered after it has been
  // carried out again on the cleared template.
  function automatic void template_write_end(AxiRequest request);
    int t;
    int word = template_word(request.addr, t);
    if (request.version == null) return;
    if (request.accept_cycle < core_reset_cycle) begin
      if (request.response_cycle >= core_release_cycle)
        push_version(t, word, request.data, request.strobe, core_release_cycle);
    end else begin
      request.previous.to_cycle = cycle + 2;
    end
  endfunction

  function automatic logic [31:0] template_register(int t, int word);
    return word < 0 ? latest(t).count_word() : latest(t).entry_word(word);
  endfunction

  // PACKET GENERATION

  function automatic void random_rewrites(Packet packet);
    TemplateVersion version = latest(packet.template_index);
    for (int r = 0; r < 4; r++) begin
      packet.rewrite_valid[r] = $urandom_range(99, 0) < rewrite_pct;
      if (r > 0 && $urandom_range(99, 0) < 15)
        packet.rewrite_container[r] = packet.rewrite_container[r-1];
      else if (version.count > 0 && $urandom_range(99, 0) < 70)
        packet.rewrite_container[r] = version.entries[$urandom_range(version.count - 1, 0)];
      else
        packet.rewrite_container[r] = 5'($urandom);
      packet.rewrite_value[r] = 16'($urandom);
    end
  endfunction

  function automatic int choose_egress(int group);
    return $urandom_range(GROUPS - 1, 0);
  endfunction

  function automatic Packet new_packet(int group, int length, int strip);
    Packet packet = new(next_id++, group);
    packet.length = length;
    packet.strip = strip;
    packet.vector = random_vector();
    packet.form_beats();
    return packet;
  endfunction

  function automatic void choose_dequeue(Packet packet, int template_index, int egress);
    packet.template_index = template_index;
    packet.egress = egress;
    packet.discard = $urandom_range(99, 0) < discard_pct;
    packet.tm_delay = $urandom_range(tm_delay_max, 0);
    random_rewrites(packet);
  endfunction

  function automatic Packet random_packet(int group);
    int strip = $urandom_range(strip_max, strip_min);
    int length;
    Packet packet;
    if (long_pct > 0 && $urandom_range(99, 0) < long_pct) length = $urandom_range(long_max, long_min);
    else length = $urandom_range(size_max, size_min);
    if (size_by_payload) length = length + strip;
    if (length <= strip) length = strip + 1;
    packet = new_packet(group, length, strip);
    choose_dequeue(packet, $urandom_range(templates_used - 1, 0), choose_egress(group));
    return packet;
  endfunction

  // Line packets leave as long as they came: every template holds 7
  // containers and the strip is 14 bytes.
  function automatic Packet line_packet(int group);
    Packet packet = new_packet(group, line_bytes, 14);
    choose_dequeue(packet, $urandom_range(TEMPLATES - 1, 0), choose_egress(group));
    packet.discard = 1'b0;
    return packet;
  endfunction

  function automatic Packet make_packet(int group);
    if (scripted[group].size() > 0) return scripted[group].pop_front();
    if (line_bytes > 0) return line_packet(group);
    return random_packet(group);
  endfunction

  function automatic Packet malformed_packet(int group, shape_e shape);
    Packet packet;
    int beat;
    case (shape)
      BAD_STRIP: begin
        packet = new_packet(group, $urandom_range(260, 140),
                            $urandom_range(1, 0) ? $urandom_range(13, 0) : $urandom_range(127, 65));
        packet.expect_length = -1;
      end
      NO_PAYLOAD: begin
        packet = new_packet(group, 40, $urandom_range(64, 40));
        packet.length = $urandom_range(1, 0) ? packet.strip : $urandom_range(packet.strip, 1);
        packet.form_beats();
        packet.expect_length = 0;
      end
      BAD_BYTES: begin
        packet = new_packet(group, $urandom_range(300, 100), $urandom_range(64, 14));
        beat = $urandom_range(packet.beats() - 1, 0);
        packet.beat_bytes[beat] = $urandom_range(1, 0) ? 0 : $urandom_range(63, 33);
        packet.expect_length = -1;
      end
      SHORT_BEAT: begin
        packet = new_packet(group, $urandom_range(300, 100), $urandom_range(64, 14));
        beat = $urandom_range(packet.beats() - 2, 0);
        packet.beat_bytes[beat] = $urandom_range(31, 1);
        packet.expect_length = -1;
      end
      INNER_SOP: begin
        packet = new_packet(group, $urandom_range(300, 100), $urandom_range(64, 14));
        beat = $urandom_range(packet.beats() - 1, 1);
        packet.beat_sop[beat] = 1'b1;
      end
      OVERSIZE: begin
        packet = new_packet(group, 0, $urandom_range(64, 14));
        packet.length = packet.strip + MAX_PAYLOAD + $urandom_range(100, 1);
        packet.form_beats();
        packet.expect_length = MAX_PAYLOAD;
      end
      STRAY: begin
        packet = new_packet(group, 32, 14);
        packet.beat_sop[0] = 1'b0;
        packet.beat_eop[0] = $urandom_range(1, 0);
        packet.beat_bytes[0] = $urandom_range(32, 1);
      end
      default: packet = random_packet(group);
    endcase
    packet.shape = shape;
    if (shape != WELL_FORMED) begin
      packet.expect_error = 1'b1;
      packet.egress = $urandom_range(GROUPS - 1, 0);
      packet.template_index = 0;
      random_rewrites(packet);
    end
    return packet;
  endfunction

  // INGRESS SOURCES

  function automatic void packet_ended(int group, Packet packet);
    progress_cycle = cycle;
    if (packet.shape == STRAY) begin
      event_count(group, CNT_DROPPED);
      flag(group, FLAG_DROPPED);
      return;
    end
    if (packet.shape != WELL_FORMED) begin
      event_count(group, CNT_MALFORMED);
      flag(group, FLAG_MALFORMED);
    end
    await_enq[group].push_back(packet);
  endfunction

  // A lagging vector is offered only once its packet's first beat has
  // waited on the stream for that many cycles.
  function automatic bit vector_due(Packet packet);
    if (packet.vector_lag == 0) return 1'b1;
    return packet.first_offer_cycle >= 0 && cycle - packet.first_offer_cycle >= packet.vector_lag;
  endfunction

  // A paced source starts a packet only while the bytes that it has offered
  // since its origin stay within 188 bits per cycle. Packets that the block
  // held back are sent late and never skipped.
  function automatic bit packet_due(int group);
    if (line_bytes == 0) return 1'b1;
    return longint'(cycle - pace_origin[group]) * LINE_BITS >= 8 * paced_bytes[group];
  endfunction

  task automatic ingress_step(int group);
    Packet packet;
    bit beat_taken;
    int beat;

    // handshakes
    if (ing_hv_valid[group] && ing_hv_ready[group]) begin
      packet = vector_q[group].pop_front();
      packet.vector_taken = 1'b1;
    end
    beat_taken = ing_valid[group] && ing_ready[group];
    if (beat_taken) begin
      packet = stream_q[group][0];
      beat = beat_index[group];
      if (beat == 0 && packet.shape != STRAY && !packet.vector_taken)
        miss($sformatf("ing%0d took the first beat of %s before its header vector", group, packet.describe()));
      ingress_bytes[group] += packet.beat_bytes[beat] > BEAT_BYTES ? BEAT_BYTES : packet.beat_bytes[beat];
      sent_bytes[packet.egress] += packet.beat_bytes[beat] > BEAT_BYTES ? BEAT_BYTES : packet.beat_bytes[beat];
      ingress_last_cycle[group] = cycle;
      beat_index[group]++;
      if (beat_index[group] == packet.beats()) begin
        void'(stream_q[group].pop_front());
        beat_index[group] = 0;
        packet_ended(group, packet);
      end
    end

    // generation
    while (stream_q[group].size() < 3 && quota[group] > 0) begin
      packet = make_packet(group);
      if ($urandom_range(99, 0) < vector_lag_pct) packet.vector_lag = $urandom_range(6, 1);
      quota[group]--;
      stream_q[group].push_back(packet);
      if (packet.shape != STRAY) vector_q[group].push_back(packet);
    end

    // stream beat
    if (!ing_valid[group] || beat_taken) begin
      if (stream_q[group].size() > 0 && (beat_index[group] > 0 || source_on[group] && packet_due(group))
          && $urandom_range(99, 0) >= stream_gap_pct) begin
        packet = stream_q[group][0];
        beat = beat_index[group];
        if (beat == 0 && packet.first_offer_cycle < 0) begin
          packet.first_offer_cycle = cycle;
          paced_bytes[group] += packet.length;
        end
        ing_valid[group] <= 1'b1;
        ing_data[group] <= packet.beat_data(beat);
        ing_sop[group] <= packet.beat_sop[beat];
        ing_eop[group] <= packet.beat_eop[beat];
        ing_bytes[group] <= 6'(packet.beat_bytes[beat]);
      end else begin
        ing_valid[group] <= 1'b0;
      end
    end

    // header vector
    if (!ing_hv_valid[group] || ing_hv_ready[group]) begin
      if (vector_q[group].size() > 0 && source_on[group] && vector_due(vector_q[group][0])
          && $urandom_range(99, 0) >= vector_gap_pct) begin
        ing_hv_valid[group] <= 1'b1;
        ing_hv_data[group] <= vector_q[group][0].vector;
        ing_hv_strip[group] <= 7'(vector_q[group][0].strip);
      end else begin
        ing_hv_valid[group] <= 1'b0;
      end
    end
  endtask

  // TM MODEL

  function automatic void check_enqueue(int group, Packet packet, logic [63:0] desc);
    int slot = int'(desc[7:2]);
    int pair = int'(desc[15:8]);
    int length = int'(desc[30:17]);
    string name = $sformatf("tm%0d enqueue descriptor %h for %s", group, desc, packet.describe());
    if (int'(desc[1:0]) != group) miss({name, ": wrong owner"});
    if (desc[63:39] != 0) miss({name, ": bits 63:39 not zero"});
    if (int'(desc[37:31]) != packet.strip) miss({name, ": wrong strip"});
    if (desc[38] != packet.expect_error)
      miss($sformatf("%s: error bit %0d, expected %0d", name, desc[38], packet.expect_error));
    if (packet.expect_length >= 0 && length != packet.expect_length)
      miss($sformatf("%s: length %0d, expected %0d", name, length, packet.expect_length));
    if (length > MAX_PAYLOAD) miss({name, ": length above 9216"});
    if (slot_live[group][slot]) miss($sformatf("%s: slot %0d still holds a packet not yet dequeued", name, slot));
    if (pair_live[group][pair]) miss($sformatf("%s: pair %0d starts a packet not yet dequeued", name, pair));
    slot_live[group][slot] = 1'b1;
    pair_live[group][pair] = 1'b1;
    packet.slot = slot;
    packet.pair = pair;
    packet.bank = int'(desc[16]);
    packet.stored_length = length;
    packet.enq_cycle = cycle;
    checked_descriptors++;
  endfunction

  function automatic void tm_route(Packet packet);
    DequeueEntry entry;
    if (packet.expect_error && !packet.send_despite_error) packet.discard = 1'b1;
    if (tm_manual || tm_park[packet.group]) begin
      tm_pool[packet.group].push_back(packet);
    end else begin
      entry = new(packet, DEQ_NORMAL, cycle + packet.tm_delay);
      tm_out[packet.egress].push_back(entry);
    end
  endfunction

  task automatic enqueue_step(int group);
    Packet packet;

    // descriptor
    if (tm_enq_valid[group]) begin
      enq_received[group]++;
      enq_last_cycle[group] = cycle;
      progress_cycle = cycle;
      event_count(group, CNT_ENQUEUED);
      if (enq_received[group] > TM_ENQ_DEPTH + enq_credits_seen[group])
        miss($sformatf("tm%0d enqueue descriptor sent without a credit", group));
      if (await_enq[group].size() == 0) begin
        miss($sformatf("tm%0d enqueue descriptor %h with no packet ended on ing%0d", group, tm_enq_desc[group], group));
      end else begin
        packet = await_enq[group].pop_front();
        check_enqueue(group, packet, tm_enq_desc[group]);
        last_enqueued[group] = packet;
        enqueued_log.push_back(packet);
        packet.take_cycle = cycle + $urandom_range(take_delay_max, 0);
        tm_enq_q[group].push_back(packet);
      end
    end
    if (tm_enq_credit[group] && !credit_is_extra[group]) enq_credits_seen[group]++;

    // queue read-out
    while (!enq_hold[group] && tm_enq_q[group].size() > 0 && tm_enq_q[group][0].take_cycle <= cycle) begin
      packet = tm_enq_q[group].pop_front();
      enq_credit_pending[group]++;
      tm_route(packet);
    end

    // credit return
    credit_is_extra[group] = 1'b0;
    if (extra_enq_credit[group]) begin
      extra_enq_credit[group] = 1'b0;
      credit_is_extra[group] = 1'b1;
      tm_enq_credit[group] <= 1'b1;
      flag(group, FLAG_ENQ_CREDIT);
    end else if (enq_credit_pending[group] > 0) begin
      enq_credit_pending[group]--;
      tm_enq_credit[group] <= 1'b1;
    end else begin
      tm_enq_credit[group] <= 1'b0;
    end
  endtask

  function automatic void cross_check_vector(Packet packet);
    TemplateVersion version = latest(packet.template_index);
    int total;
    packet.has_expected = 1'b0;
    total = packet.egress_length(version);
    if (total != packet.expected.size()) begin
      miss($sformatf("%s: bench model gives %0d egress bytes, vector file %0d", packet.describe(), total,
                     packet.expected.size()));
    end else begin
      for (int k = 0; k < total; k++) begin
        if (packet.egress_byte(version, k) != packet.expected[k]) begin
          miss($sformatf("%s: bench model and vector file differ at egress byte %0d", packet.describe(), k));
          break;
        end
      end
    end
    packet.has_expected = 1'b1;
  endfunction

  function automatic void dequeue_sent(int link, DequeueEntry entry);
    Packet packet = entry.packet;
    packet.deq_cycle = cycle + 1;
    progress_cycle = cycle;
    case (entry.kind)
      DEQ_NO_CREDIT: begin
        flag(link, FLAG_DEQ_CREDIT);
      end
      DEQ_REJECT: begin
        deq_credits[link]--;
        deq_accepted[link]++;
        event_count(link, CNT_REJECTED);
        flag(link, FLAG_REJECTED);
      end
      default: begin
        deq_credits[link]--;
        deq_accepted[link]++;
        slot_live[packet.group][packet.slot] = 1'b0;
        pair_live[packet.group][packet.pair] = 1'b0;
        packet.apply_rewrites();
        if (packet.has_expected && !packet.discard) cross_check_vector(packet);
        if (packet.discard || packet.egress_length(latest(packet.template_index)) == 0)
          event_count(link, CNT_DISCARDED);
        else
          exp_q[link][packet.group].push_back(packet);
      end
    endcase
  endfunction

  task automatic dequeue_step(int link);
    DequeueEntry entry;
    bit send;

    if (tm_deq_credit[link]) begin
      deq_credits[link]++;
      deq_credit_total[link]++;
      deq_credit_cycle[link] = cycle;
      if (deq_credit_total[link] == 1) deq_credit_first[link] = cycle;
      if (deq_credit_total[link] > BLOCK_DEQ_DEPTH + deq_accepted[link])
        miss($sformatf("tm%0d dequeue credit beyond the queue depth (%0d credits for %0d descriptors)", link,
                       deq_credit_total[link], deq_accepted[link]));
    end

    tm_deq_valid[link] <= 1'b0;
    if (tm_out[link].size() > 0 && tm_out[link][0].ready_cycle <= cycle) begin
      entry = tm_out[link][0];
      send = entry.kind == DEQ_NO_CREDIT ? deq_credits[link] == 0 : deq_credits[link] > 0;
      if (send) begin
        void'(tm_out[link].pop_front());
        entry.sent_cycle = cycle;
        tm_deq_valid[link] <= 1'b1;
        tm_deq_desc[link] <= entry.desc;
        dequeue_sent(link, entry);
      end
    end
  endtask

  // EGRESS SINKS AND SCOREBOARD

  function automatic bit beat_matches(int link, Packet packet, TemplateVersion version, int beat);
    int total = packet.egress_length(version);
    int beats = (total + BEAT_BYTES - 1) / BEAT_BYTES;
    int expected_bytes;
    int index;
    logic [7:0] expected;
    if (beat >= beats) return 0;
    if (egr_sop[link] != (beat == 0)) return 0;
    if (egr_eop[link] != (beat == beats - 1)) return 0;
    expected_bytes = beat == beats - 1 ? total - BEAT_BYTES * beat : BEAT_BYTES;
    if (int'(egr_bytes[link]) != expected_bytes) return 0;
    for (int j = 0; j < BEAT_BYTES; j++) begin
      index = BEAT_BYTES * beat + j;
      expected = index < total ? packet.egress_byte(version, index) : 8'h00;
      if (egr_data[link][8*j+:8] != expected) return 0;
    end
    return 1;
  endfunction

  function automatic string expected_beat_text(int link, Packet packet, TemplateVersion version, int beat);
    int total = packet.egress_length(version);
    int beats = (total + BEAT_BYTES - 1) / BEAT_BYTES;
    logic [255:0] data = '0;
    for (int j = 0; j < BEAT_BYTES; j++)
      if (BEAT_BYTES * beat + j < total) data[8*j+:8] = packet.egress_byte(version, BEAT_BYTES * beat + j);
    return $sformatf("beat %0d of %0d, sop %0d eop %0d bytes %0d data %h", beat, beats, beat == 0,
                     beat == beats - 1, beat == beats - 1 ? total - BEAT_BYTES * beat : BEAT_BYTES, data);
  endfunction

  function automatic void report_unexpected(int link, int beat);
    Packet packet;
    string text;
    text = $sformatf("egr%0d beat not expected: sop %0d eop %0d bytes %0d data %h", link, egr_sop[link],
                     egr_eop[link], egr_bytes[link], egr_data[link]);
    for (int o = 0; o < GROUPS; o++) begin
      if (beat > 0 && o != cand_owner[link][0]) continue;
      for (int k = 0; k < exp_q[link][o].size(); k++) begin
        packet = exp_q[link][o][k];
        if (k > 0 && beat == 0 && beat_matches(link, packet, latest(packet.template_index), 0))
          text = {text, $sformatf("\n  it starts %s, which is behind %0d earlier packets of owner %0d",
                                  packet.describe(), k, o)};
      end
      if (exp_q[link][o].size() > 0) begin
        packet = exp_q[link][o][0];
        text = {text, $sformatf("\n  owner %0d head %s expects %s", o, packet.describe(),
                                expected_beat_text(link, packet, beat == 0 || cand_version[link].size() == 0 ?
                                                   latest(packet.template_index) : cand_version[link][0], beat))};
      end
    end
    miss(text);
  endfunction

  function automatic void add_candidates(int link);
    Packet packet;
    TemplateVersion version;
    int t;
    cand_owner[link].delete();
    cand_version[link].delete();
    for (int o = 0; o < GROUPS; o++) begin
      if (exp_q[link][o].size() == 0) continue;
      packet = exp_q[link][o][0];
      if (packet.has_expected) begin
        if (beat_matches(link, packet, null, 0)) begin
          cand_owner[link].push_back(o);
          cand_version[link].push_back(null);
        end
        continue;
      end
      t = packet.template_index;
      for (int v = tpl_hist[t].size() - 1; v >= 0; v--) begin
        version = tpl_hist[t][v];
        if (version.to_cycle < packet.deq_cycle) break;
        if (version.from_cycle > cycle || version.serial < last_serial[link][t]) continue;
        if (beat_matches(link, packet, version, 0)) begin
          cand_owner[link].push_back(o);
          cand_version[link].push_back(version);
        end
      end
    end
  endfunction

  function automatic void finish_packet(int link);
    int best = 0;
    int owner;
    Packet packet;
    for (int k = 1; k < cand_owner[link].size(); k++)
      if (cand_version[link][k] != null && cand_version[link][best] != null
          && cand_version[link][k].serial < cand_version[link][best].serial)
        best = k;
    owner = cand_owner[link][best];
    packet = exp_q[link][owner].pop_front();
    if (cand_version[link][best] != null) last_serial[link][packet.template_index] = cand_version[link][best].serial;
    packet.first_beat_cycle = egress_first_cycle[link];
    packet.last_beat_cycle = cycle;
    packet.paused = egress_paused[link];
    if (cand_version[link][best] != null) packet.used_count = cand_version[link][best].count;
    completed[link][owner]++;
    if (measure_latency && packet.first_beat_cycle - packet.deq_cycle > max_latency)
      max_latency = packet.first_beat_cycle - packet.deq_cycle;
    checked_packets++;
  endfunction

  function automatic void egress_beat(int link);
    progress_cycle = cycle;
    egress_bytes[link] += egr_bytes[link];
    if (egr_eop[link]) event_count(link, CNT_EGRESSED);
    if (egress_lost[link]) begin
      if (egr_eop[link]) egress_lost[link] = 1'b0;
      return;
    end
    if (!egress_in_packet[link]) begin
      if (!egr_sop[link]) begin
        miss($sformatf("egr%0d beat outside a packet without sop", link));
        egress_lost[link] = !egr_eop[link];
        return;
      end
      add_candidates(link);
      if (cand_owner[link].size() == 0) begin
        report_unexpected(link, 0);
        egress_lost[link] = !egr_eop[link];
        return;
      end
      egress_in_packet[link] = 1'b1;
      egress_beat_count[link] = 0;
      egress_first_cycle[link] = cycle;
      egress_paused[link] = 1'b0;
    end else begin
      for (int k = cand_owner[link].size() - 1; k >= 0; k--) begin
        if (!beat_matches(link, exp_q[link][cand_owner[link][k]][0], cand_version[link][k], egress_beat_count[link])) begin
          if (cand_owner[link].size() == 1) begin
            report_unexpected(link, egress_beat_count[link]);
            egress_in_packet[link] = 1'b0;
            egress_lost[link] = !egr_eop[link];
            return;
          end
          cand_owner[link].delete(k);
          cand_version[link].delete(k);
        end
      end
    end
    checked_beats++;
    egress_beat_count[link]++;
    if (egr_eop[link]) begin
      finish_packet(link);
      egress_in_packet[link] = 1'b0;
    end
  endfunction

  function automatic bit next_ready(int link);
    if (ready_hold[link]) return 1'b0;
    if (ready_plan[link].size() > 0) return ready_plan[link].pop_front();
    if (egress_in_packet[link] && stall_beats[link].size() > 0 && cand_owner[link].size() == 1
        && exp_q[link][cand_owner[link][0]][0] == stall_target[link]
        && egress_beat_count[link] == stall_beats[link][0]) begin
      void'(stall_beats[link].pop_front());
      stall_left[link] = stall_cycles;
    end
    if (stall_left[link] > 0) begin
      stall_left[link]--;
      return 1'b0;
    end
    if (egress_in_packet[link] && stall_pct > 0 && $urandom_range(999, 0) < 10 * stall_pct) begin
      stall_left[link] = $urandom_range(stall_max, stall_min) - 1;
      return 1'b0;
    end
    return $urandom_range(99, 0) < ready_pct[link];
  endfunction

  task automatic egress_step(int link);
    if (egress_held[link] && (!egr_valid[link] || egr_data[link] != held_data[link]
                              || {egr_sop[link], egr_eop[link], egr_bytes[link]} != held_flags[link]))
      miss($sformatf("egr%0d changed a beat that was not taken", link));
    if (egress_in_packet[link] && !egr_valid[link]) egress_paused[link] = 1'b1;
    if (valid_seen_cycle[link] == -1 && egr_valid[link]) valid_seen_cycle[link] = cycle;
    egress_held[link] = egr_valid[link] && !egr_ready[link];
    held_data[link] = egr_data[link];
    held_flags[link] = {egr_sop[link], egr_eop[link], egr_bytes[link]};
    if (egr_valid[link] && egr_ready[link]) egress_beat(link);
    egr_ready[link] <= next_ready(link);
  endtask

  // CORE CLOCK PROCESS

  function automatic void flush_core();
    for (int g = 0; g < GROUPS; g++) begin
      stream_q[g].delete();
      vector_q[g].delete();
      beat_index[g] = 0;
      await_enq[g].delete();
      tm_enq_q[g].delete();
      tm_pool[g].delete();
      tm_out[g].delete();
      last_enqueued[g] = null;
      enq_received[g] = 0;
      enq_credits_seen[g] = 0;
      enq_credit_pending[g] = 0;
      extra_enq_credit[g] = 1'b0;
      credit_is_extra[g] = 1'b0;
      deq_credits[g] = 0;
      deq_credit_total[g] = 0;
      deq_accepted[g] = 0;
      egress_in_packet[g] = 1'b0;
      egress_lost[g] = 1'b0;
      egress_held[g] = 1'b0;
      egress_paused[g] = 1'b0;
      stall_left[g] = 0;
      ready_plan[g].delete();
      stall_beats[g].delete();
      deq_credit_first[g] = 0;
      for (int o = 0; o < GROUPS; o++) exp_q[g][o].delete();
      for (int s = 0; s < SLOTS; s++) slot_live[g][s] = 1'b0;
      for (int p = 0; p < PAIRS; p++) pair_live[g][p] = 1'b0;
      for (int c = 0; c < COUNTERS; c++) begin
        events[g][c] = 0;
        counter_base[g][c] = 0;
      end
    end
    flags_expected = '0;
    templates_cleared();
  endfunction

  // Outputs on clk must be low by the last cycle of a minimum-length core
  // reset; earlier cycles of the reset may still show the old state.
  function automatic void check_core_quiet();
    for (int g = 0; g < GROUPS; g++)
      if (egr_valid[g] || tm_enq_valid[g] || tm_deq_credit[g] || ing_ready[g] || ing_hv_ready[g])
        miss($sformatf("group %0d output high in core reset (egr_valid %0d enq_valid %0d deq_credit %0d ready %0d hv_ready %0d)",
                       g, egr_valid[g], tm_enq_valid[g], tm_deq_credit[g], ing_ready[g], ing_hv_ready[g]));
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst_n) begin
      if (core_low_samples == 0) begin
        core_reset_cycle = cycle;
        flush_core();
      end
      core_low_samples++;
      for (int g = 0; g < GROUPS; g++) begin
        ing_valid[g] <= 1'b0;
        ing_hv_valid[g] <= 1'b0;
        tm_enq_credit[g] <= 1'b0;
        tm_deq_valid[g] <= 1'b0;
        egr_ready[g] <= 1'b1;
      end
      if (core_low_samples >= 8) check_core_quiet();
    end else begin
      if (core_low_samples > 0) core_release_cycle = cycle;
      core_low_samples = 0;
      for (int g = 0; g < GROUPS; g++) begin
        egress_step(g);
        enqueue_step(g);
        dequeue_step(g);
        ingress_step(g);
      end
    end

    event_ring[cycle%256] = events;
    if (fail_cycle >= 0 && cycle >= fail_cycle) begin
      $display("BENCH FAIL");
      $finish;
    end
    if (bench_live && cycle > cycle_limit) begin
      miss($sformatf("watchdog: run passed %0d cycles", cycle_limit));
      $display("BENCH FAIL");
      $finish;
    end
    if (bench_live && cycle - progress_cycle > 4000) begin
      miss("watchdog: no transfer for 4000 cycles");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // AXI4-LITE MASTER

  function automatic void drop_axi();
    if (write_issue != null) write_issue.dropped = 1'b1;
    if (read_issue != null) read_issue.dropped = 1'b1;
    foreach (write_wait[k]) write_wait[k].dropped = 1'b1;
    foreach (read_wait[k]) read_wait[k].dropped = 1'b1;
    foreach (axi_write_q[k]) axi_write_q[k].dropped = 1'b1;
    foreach (axi_read_q[k]) axi_read_q[k].dropped = 1'b1;
    write_issue = null;
    read_issue = null;
    write_wait.delete();
    read_wait.delete();
    axi_write_q.delete();
    axi_read_q.delete();
    b_held = 1'b0;
    r_held = 1'b0;
  endfunction

  task automatic axi_write_channel();
    AxiRequest request;
    bit aw_shake = s_axi_awvalid && s_axi_awready;
    bit w_shake = s_axi_wvalid && s_axi_wready;

    // response
    if (b_held && (!s_axi_bvalid || s_axi_bresp != held_bresp)) miss("write response changed before it was taken");
    b_held = s_axi_bvalid && !s_axi_bready;
    held_bresp = s_axi_bresp;
    if (s_axi_bvalid && write_wait.size() == 0) begin
      miss("write response with no write outstanding");
    end else if (s_axi_bvalid) begin
      if (write_wait[0].response_cycle < 0) write_wait[0].response_cycle = cycle;
      if (s_axi_bready) begin
        request = write_wait.pop_front();
        request.resp = s_axi_bresp;
        request.complete_cycle = cycle;
        request.done = 1'b1;
        template_write_end(request);
        progress_cycle = cycle;
      end
    end

    // address and data
    if (aw_shake != w_shake) miss("awready and wready did not rise together");
    if (write_issue != null) begin
      if (aw_shake) aw_done = 1'b1;
      if (w_shake) w_done = 1'b1;
      if (aw_done && w_done) begin
        if (write_wait.size() > 0) miss("slave took a second write before answering the first");
        write_issue.accept_cycle = cycle;
        template_write_begin(write_issue);
        write_wait.push_back(write_issue);
        write_issue = null;
      end
    end

    // issue
    if (write_issue == null && axi_write_q.size() > 0 && (write_wait.size() == 0 || axi_write_q[0].pipelined)) begin
      write_issue = axi_write_q.pop_front();
      write_issue.issue_cycle = cycle;
      aw_done = 1'b0;
      w_done = 1'b0;
      write_age = 0;
      s_axi_awaddr <= write_issue.addr;
      s_axi_wdata <= write_issue.data;
      s_axi_wstrb <= write_issue.strobe;
    end
    if (write_issue != null) begin
      s_axi_awvalid <= !aw_done && write_age >= write_issue.aw_delay;
      s_axi_wvalid <= !w_done && write_age >= write_issue.w_delay;
      write_age++;
    end else begin
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
    end
    s_axi_bready <= $urandom_range(99, 0) < bready_pct;
  endtask

  task automatic axi_read_channel();
    AxiRequest request;

    // response
    if (r_held && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != held_rbeat))
      miss("read response changed before it was taken");
    r_held = s_axi_rvalid && !s_axi_rready;
    held_rbeat = {s_axi_rresp, s_axi_rdata};
    if (s_axi_rvalid && read_wait.size() == 0) begin
      miss("read response with no read outstanding");
    end else if (s_axi_rvalid) begin
      if (read_wait[0].response_cycle < 0) read_wait[0].response_cycle = cycle;
      if (s_axi_rready) begin
        request = read_wait.pop_front();
        request.resp = s_axi_rresp;
        request.rdata = s_axi_rdata;
        request.complete_cycle = cycle;
        request.done = 1'b1;
        progress_cycle = cycle;
      end
    end

    // address
    if (read_issue != null && s_axi_arvalid && s_axi_arready) begin
      if (read_wait.size() > 0) miss("slave took a second read before answering the first");
      read_issue.accept_cycle = cycle;
      read_wait.push_back(read_issue);
      read_issue = null;
    end

    // issue
    if (read_issue == null && axi_read_q.size() > 0 && (read_wait.size() == 0 || axi_read_q[0].pipelined)) begin
      read_issue = axi_read_q.pop_front();
      read_issue.issue_cycle = cycle;
      read_age = 0;
      s_axi_araddr <= read_issue.addr;
    end
    if (read_issue != null) begin
      s_axi_arvalid <= read_age >= read_issue.aw_delay;
      read_age++;
    end else begin
      s_axi_arvalid <= 1'b0;
    end
    s_axi_rready <= $urandom_range(99, 0) < rready_pct;
  endtask

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      if (axi_low_samples == 0) drop_axi();
      axi_low_samples++;
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_arvalid <= 1'b0;
      s_axi_bready <= 1'b0;
      s_axi_rready <= 1'b0;
      if (axi_low_samples >= 4 && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
        miss("AXI slave output high in register reset");
    end else begin
      axi_low_samples = 0;
      if (core_low_samples >= 8 && (s_axi_awready || s_axi_wready || s_axi_arready))
        miss("AXI slave ready high in core reset");
      axi_write_channel();
      axi_read_channel();
    end
  end

  // SEQUENCER TASKS

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic axi_wait(AxiRequest request, int limit = 3000);
    int start = cycle;
    while (!request.done && !request.dropped) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        miss($sformatf("AXI access to %h not answered in %0d cycles", request.addr, limit));
        return;
      end
    end
  endtask

  function automatic AxiRequest post_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe);
    AxiRequest request = new(1'b1, addr, data, strobe);
    axi_write_q.push_back(request);
    return request;
  endfunction

  function automatic AxiRequest post_read(logic [11:0] addr);
    AxiRequest request = new(1'b0, addr, '0, '0);
    axi_read_q.push_back(request);
    return request;
  endfunction

  function automatic void check_response(AxiRequest request);
    logic [1:0] expected = in_map(request.addr) ? 2'b00 : 2'b10;
    if (request.dropped) begin
      miss($sformatf("AXI access to %h dropped", request.addr));
    end else if (request.resp != expected) begin
      miss($sformatf("AXI %s of %h answered %0d, expected %0d", request.write ? "write" : "read", request.addr,
                     request.resp, expected));
    end else if (!request.write && expected != 0 && request.rdata != 0) begin
      miss($sformatf("AXI read of %h outside the map returned %h, expected 0", request.addr, request.rdata));
    end
  endfunction

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe = 4'hf);
    AxiRequest request = post_write(addr, data, strobe);
    axi_wait(request);
    check_response(request);
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data);
    AxiRequest request = post_read(addr);
    axi_wait(request);
    check_response(request);
    data = request.rdata;
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] expected, string name);
    logic [31:0] data;
    axi_read(addr, data);
    if (data !== expected) miss($sformatf("%s at %h reads %h, expected %h", name, addr, data, expected));
  endtask

  function automatic AxiRequest write_request(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe);
    AxiRequest request = new(1'b1, addr, data, strobe);
    return request;
  endfunction

  // Accesses posted together run back to back on their channel.
  task automatic write_all(AxiRequest requests[$]);
    foreach (requests[k]) axi_write_q.push_back(requests[k]);
    foreach (requests[k]) begin
      axi_wait(requests[k]);
      check_response(requests[k]);
    end
  endtask

  task automatic expect_all(logic [11:0] addrs[$], logic [31:0] values[$], string names[$]);
    AxiRequest requests[$];
    foreach (addrs[k]) requests.push_back(post_read(addrs[k]));
    foreach (requests[k]) begin
      axi_wait(requests[k]);
      check_response(requests[k]);
      if (requests[k].done && requests[k].rdata !== values[k])
        miss($sformatf("%s at %h reads %h, expected %h", names[k], addrs[k], requests[k].rdata, values[k]));
    end
  endtask

  task automatic program_template(int t, int count, bit all_words = 1'b0);
    AxiRequest requests[$];
    requests.push_back(write_request(count_addr(t), 32'(count), 4'hf));
    for (int w = 0; w < ENTRY_WORDS; w++) begin
      if (!all_words && 4 * w >= count) break;
      requests.push_back(write_request(entry_addr(t, w), $urandom, 4'hf));
    end
    write_all(requests);
  endtask

  task automatic check_templates();
    logic [11:0] addrs[$];
    logic [31:0] values[$];
    string names[$];
    for (int t = 0; t < TEMPLATES; t++) begin
      for (int w = -1; w < ENTRY_WORDS; w++) begin
        addrs.push_back(w < 0 ? count_addr(t) : entry_addr(t, w));
        values.push_back(template_register(t, w));
        names.push_back($sformatf("template %0d word %0d", t, w));
      end
    end
    expect_all(addrs, values, names);
  endtask

  task automatic check_counters();
    logic [11:0] addrs[$];
    logic [31:0] values[$];
    string names[$];
    for (int g = 0; g < GROUPS; g++) begin
      for (int c = 0; c < COUNTERS; c++) begin
        addrs.push_back(counter_addr(g, c));
        values.push_back(events[g][c] - counter_base[g][c]);
        names.push_back($sformatf("counter %0d of group %0d", c, g));
      end
    end
    addrs.push_back(ADDR_ERROR_STATUS);
    values.push_back(32'(flags_expected));
    names.push_back("ERROR_STATUS");
    expect_all(addrs, values, names);
  endtask

  task automatic clear_counters();
    axi_write(ADDR_CONTROL, 32'h1);
    counter_base = events;
  endtask

  function automatic bit drained();
    for (int g = 0; g < GROUPS; g++) begin
      if (quota[g] > 0 || stream_q[g].size() > 0 || vector_q[g].size() > 0 || await_enq[g].size() > 0
          || tm_enq_q[g].size() > 0 || tm_pool[g].size() > 0 || tm_out[g].size() > 0 || egress_in_packet[g])
        return 0;
      for (int o = 0; o < GROUPS; o++)
        if (exp_q[g][o].size() > 0) return 0;
    end
    return 1;
  endfunction

  task automatic drain(int limit = 8000);
    int start = cycle;
    string text;
    while (!drained()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        text = "traffic did not drain:";
        for (int g = 0; g < GROUPS; g++) begin
          text = {text, $sformatf("\n  group %0d: quota %0d stream %0d vectors %0d awaiting enqueue %0d tm %0d/%0d/%0d credits %0d expected",
                                  g, quota[g], stream_q[g].size(), vector_q[g].size(), await_enq[g].size(),
                                  tm_enq_q[g].size(), tm_pool[g].size(), tm_out[g].size(), deq_credits[g])};
          for (int o = 0; o < GROUPS; o++) text = {text, $sformatf(" %0d", exp_q[g][o].size())};
        end
        miss(text);
        return;
      end
    end
    wait_cycles(40);
  endtask

  task automatic wait_quiet(int group, int limit = 3000);
    int start = cycle;
    while (beat_index[group] != 0 || await_enq[group].size() > 0 || tm_enq_q[group].size() > 0
           || enq_credit_pending[group] > 0 || cycle - enq_last_cycle[group] < 24) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        miss($sformatf("group %0d did not go quiet", group));
        return;
      end
    end
  endtask

  task automatic start_sources(int packets);
    for (int g = 0; g < GROUPS; g++) begin
      quota[g] = packets;
      source_on[g] = 1'b1;
    end
  endtask

  task automatic stop_sources();
    for (int g = 0; g < GROUPS; g++) begin
      quota[g] = 0;
      source_on[g] = 1'b1;
    end
  endtask

  task automatic final_checks(bit templates = 1'b1);
    for (int g = 0; g < GROUPS; g++) begin
      if (deq_credits[g] != BLOCK_DEQ_DEPTH)
        miss($sformatf("tm%0d holds %0d dequeue credits once idle, expected %0d", g, deq_credits[g], BLOCK_DEQ_DEPTH));
      if (enq_credits_seen[g] != enq_received[g])
        miss($sformatf("tm%0d returned %0d enqueue credits for %0d descriptors", g, enq_credits_seen[g], enq_received[g]));
    end
    check_counters();
    if (templates) check_templates();
  endtask

  task automatic inject_extra_credit(int group);
    wait_quiet(group);
    extra_enq_credit[group] = 1'b1;
    wait_cycles(4);
  endtask

  // The descriptor names a slot that holds nothing, which only holds while
  // the owner sends no packet until the rejection has been counted.
  task automatic inject_reject(int link, Packet packet);
    DequeueEntry entry = new(packet, DEQ_REJECT, cycle);
    int start = cycle;
    logic [31:0] count;
    tm_out[link].push_back(entry);
    do begin
      wait_cycles(8);
      axi_read(counter_addr(link, CNT_REJECTED), count);
      if (cycle - start > 2000) begin
        miss($sformatf("tm%0d rejection of %s not counted", link, packet.describe()));
        break;
      end
    end while (count != events[link][CNT_REJECTED] - counter_base[link][CNT_REJECTED]);
  endtask

  function automatic Packet free_slot_packet(int owner);
    Packet packet = new(next_id++, owner);
    int slot;
    do slot = $urandom_range(SLOTS - 1, 0); while (slot_live[owner][slot]);
    packet.slot = slot;
    packet.pair = $urandom_range(PAIRS - 1, 0);
    packet.stored_length = $urandom_range(500, 1);
    packet.template_index = 0;
    return packet;
  endfunction

  // Egress is held until the block has used every dequeue credit and
  // returned none for a while, so a further descriptor has no credit.
  task automatic inject_without_credit(int link);
    DequeueEntry entry;
    Packet packet;
    int owner = (link + 1) % GROUPS;
    int start = cycle;
    ready_hold[link] = 1'b1;
    for (int k = 0; k < 14; k++) begin
      packet = new_packet(owner, 300, 20);
      choose_dequeue(packet, 0, link);
      packet.discard = 1'b0;
      scripted[owner].push_back(packet);
      quota[owner]++;
    end
    while (!(deq_credits[link] == 0 && tm_out[link].size() > 0 && cycle - deq_credit_cycle[link] > 30)) begin
      @(posedge clk);
      if (cycle - start > 4000) begin
        miss($sformatf("tm%0d never ran out of dequeue credits", link));
        ready_hold[link] = 1'b0;
        return;
      end
    end
    entry = new(tm_out[link][0].packet, DEQ_NO_CREDIT, cycle);
    tm_out[link].push_front(entry);
    while (tm_out[link].size() > 0 && tm_out[link][0] == entry) @(posedge clk);
    wait_cycles(20);
    ready_hold[link] = 1'b0;
  endtask

  // DIRECTED RUN HELPERS

  function automatic Packet scripted_packet(int group, int payload, int strip, int template_index, int egress);
    Packet packet = new_packet(group, strip + payload, strip);
    choose_dequeue(packet, template_index, egress);
    packet.discard = 1'b0;
    scripted[group].push_back(packet);
    quota[group]++;
    return packet;
  endfunction

  // A descriptor for a slot that the bench holds no packet in, with any
  // pair, length and template.
  function automatic Packet stale_packet(int owner, int slot);
    Packet packet = new(next_id++, owner);
    packet.slot = slot;
    packet.pair = $urandom_range(PAIRS - 1, 0);
    packet.bank = $urandom_range(1, 0);
    packet.stored_length = $urandom_range(MAX_PAYLOAD, 1);
    packet.template_index = $urandom_range(TEMPLATES - 1, 0);
    packet.discard = $urandom_range(3, 0) == 0;
    return packet;
  endfunction

  function automatic int egress_except(int held);
    int egress;
    do egress = $urandom_range(GROUPS - 1, 0); while (egress == held);
    return egress;
  endfunction

  function automatic DequeueEntry send_descriptor(int link, Packet packet, deq_kind_e kind, int at);
    DequeueEntry entry = new(packet, kind, at);
    tm_out[link].push_back(entry);
    return entry;
  endfunction

  function automatic bit take_parked(Packet packet);
    foreach (tm_pool[packet.group][k]) begin
      if (tm_pool[packet.group][k] == packet) begin
        tm_pool[packet.group].delete(k);
        return 1'b1;
      end
    end
    miss($sformatf("%s is not held at the TM", packet.describe()));
    return 1'b0;
  endfunction

  function automatic DequeueEntry dequeue_parked(Packet packet, int link, int at);
    if (!take_parked(packet)) return null;
    return send_descriptor(link, packet, DEQ_NORMAL, at);
  endfunction

  function automatic void unpark(int group);
    Packet packet;
    while (tm_pool[group].size() > 0) begin
      packet = tm_pool[group].pop_front();
      void'(send_descriptor(packet.egress, packet, DEQ_NORMAL, cycle));
    end
  endfunction

  task automatic wait_parked(int group, int count, string what, int limit = 4000);
    int start = cycle;
    while (tm_pool[group].size() < count) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        miss($sformatf("%s: %0d of %0d packets of owner %0d enqueued", what, tm_pool[group].size(), count, group));
        return;
      end
    end
  endtask

  task automatic wait_sent(DequeueEntry entry, string what, int limit = 400);
    int start = cycle;
    if (entry == null) return;
    while (entry.sent_cycle < 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        miss($sformatf("%s: descriptor for %s not sent in %0d cycles", what, entry.packet.describe(), limit));
        return;
      end
    end
  endtask

  task automatic wait_egressed(Packet packet, string what, int limit = 3000);
    int start = cycle;
    while (packet.last_beat_cycle == 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        miss($sformatf("%s: %s did not leave egress in %0d cycles", what, packet.describe(), limit));
        return;
      end
    end
  endtask

  // Every descriptor sent, every expected packet out and every dequeue
  // credit back at the TM.
  function automatic bit settled();
    for (int g = 0; g < GROUPS; g++) begin
      if (tm_out[g].size() > 0 || egress_in_packet[g] || deq_credits[g] != BLOCK_DEQ_DEPTH) return 0;
      for (int o = 0; o < GROUPS; o++)
        if (exp_q[g][o].size() > 0) return 0;
    end
    return 1;
  endfunction

  task automatic settle(string what, int limit = 3000);
    int start = cycle;
    while (!settled()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        miss($sformatf("%s: descriptors, packets or dequeue credits still out after %0d cycles", what, limit));
        return;
      end
    end
    wait_cycles(20);
  endtask

  // A packet alone in the block leaves at the idle latency and without a
  // pause, because a pause is allowed only for another owner's beats.
  function automatic void check_alone(Packet packet, string what);
    int latency = packet.first_beat_cycle - packet.deq_cycle;
    string pause = "";
    if (packet.paused) pause = ", paused inside";
    $display("%s: %s, first beat after %0d cycles%s", what, packet.describe(), latency, pause);
    if (packet.last_beat_cycle == 0) return;
    if (latency > 14)
      miss($sformatf("%s: first beat of %s after %0d cycles, above 14", what, packet.describe(), latency));
    if (packet.paused) miss($sformatf("%s: egr%0d paused inside %s with no other traffic", what, packet.egress,
                                      packet.describe()));
  endfunction

  // PAIR AND SLOT CENSUS

  function automatic int pairs_parked(int group);
    int pairs = 0;
    int length;
    foreach (tm_pool[group][k]) begin
      length = tm_pool[group][k].stored_length;
      pairs += length > 64 ? (length + 63) / 64 : 1;
    end
    return pairs;
  endfunction

  task automatic census_step(Packet extra[GROUPS], int count, string what);
    int start = cycle;
    bit parked;
    do begin
      @(posedge clk);
      parked = 1'b1;
      for (int g = 0; g < GROUPS; g++) parked &= tm_pool[g].size() >= count;
    end while (!parked && cycle - start < 4000);
    for (int g = 0; g < GROUPS; g++)
      if (tm_pool[g].size() < count)
        miss($sformatf("%s: owner %0d enqueued %0d of %0d packets, which hold %0d pairs and %0d slots", what, g,
                       tm_pool[g].size(), count, pairs_parked(g), tm_pool[g].size()));
    wait_cycles(300);
    for (int g = 0; g < GROUPS; g++) begin
      if (extra[g].slot >= 0)
        miss($sformatf("%s: owner %0d enqueued %s beyond the %0d that fit", what, g, extra[g].describe(), count));
      unpark(g);
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (extra[g].slot < 0) wait_parked(g, 1, {what, ", the packet that waited"});
      unpark(g);
    end
    drain();
  endtask

  // Each owner's 64 slots, and then its 256 pairs, are held at once in
  // packets parked at the TM. A lost release shows as a packet that does
  // not fit, and a doubled one as a packet too many.
  task automatic census(string what);
    Packet extra[GROUPS];
    tm_manual = 1'b1;

    // slots
    for (int g = 0; g < GROUPS; g++) begin
      for (int k = 0; k < SLOTS; k++)
        void'(scripted_packet(g, $urandom_range(40, 1), 14, $urandom_range(3, 0), $urandom_range(GROUPS - 1, 0)));
      extra[g] = scripted_packet(g, $urandom_range(40, 1), 14, 0, g);
    end
    census_step(extra, SLOTS, {what, ", every slot held"});

    // pairs
    for (int g = 0; g < GROUPS; g++) begin
      for (int k = 0; k < 4; k++) begin
        void'(scripted_packet(g, 63 * 64, $urandom_range(64, 14), $urandom_range(3, 0), g));
        void'(scripted_packet(g, $urandom_range(64, 1), $urandom_range(64, 14), $urandom_range(3, 0), g));
      end
      extra[g] = scripted_packet(g, $urandom_range(64, 1), $urandom_range(64, 14), 0, g);
    end
    census_step(extra, 8, {what, ", every pair held"});
    tm_manual = 1'b0;
  endtask

  // RUNS

  function automatic int common_divisor(int a, int b);
    int rest;
    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  function automatic real bits_per_cycle(longint bytes, int cycles);
    return 8.0 * real'(bytes) / real'(cycles);
  endfunction

  // The window is rounded up to whole periods of the paced sources, so it
  // holds exactly 188 bits per cycle of offered load on every ingress.
  task automatic line_rate(int size, int warmup, int window);
    longint bytes_in[GROUPS];
    longint bytes_out[GROUPS];
    longint bytes_sent[GROUPS];
    real ingress[GROUPS];
    real egress[GROUPS];
    real ingress_mean = 0.0;
    real egress_mean = 0.0;
    real ingress_lowest = 1.0e9;
    real egress_lowest = 1.0e9;
    int period = 8 * size / common_divisor(8 * size, LINE_BITS);
    int start;

    // traffic
    for (int t = 0; t < TEMPLATES; t++) program_template(t, 7);
    window = period * ((window + period - 1) / period);
    cycle_limit = cycle + warmup + window + 16000;
    rewrite_pct = 60;
    min_beats = 6000;
    line_bytes = size;
    for (int g = 0; g < GROUPS; g++) begin
      pace_origin[g] = cycle + $urandom_range(8 * size / LINE_BITS, 0);
      paced_bytes[g] = 0;
    end
    start_sources(1000000);
    wait_cycles(warmup);

    // measurement
    start = cycle;
    bytes_in = ingress_bytes;
    bytes_out = egress_bytes;
    bytes_sent = sent_bytes;
    $display("uniform traffic of %0d-byte packets, %0d cycles measured after %0d of warm-up", size, window, warmup);
    $display("FIGURE window_start_ns %0.1f", $realtime);
    $display("FIGURE power_start_ns %0.1f", $realtime);
    wait_cycles(2000);
    $display("FIGURE power_end_ns %0.1f", $realtime);
    wait_cycles(window - 2000);
    $display("FIGURE window_end_ns %0.1f", $realtime);

    // rates
    for (int g = 0; g < GROUPS; g++) begin
      ingress[g] = bits_per_cycle(ingress_bytes[g] - bytes_in[g], cycle - start);
      egress[g] = bits_per_cycle(egress_bytes[g] - bytes_out[g], cycle - start);
      $display("group %0d took %0.2f bits per cycle on ingress, was sent %0.2f and carried %0.2f on egress", g,
               ingress[g], bits_per_cycle(sent_bytes[g] - bytes_sent[g], cycle - start), egress[g]);
      ingress_mean += ingress[g] / GROUPS;
      egress_mean += egress[g] / GROUPS;
      if (ingress[g] < ingress_lowest) ingress_lowest = ingress[g];
      if (egress[g] < egress_lowest) egress_lowest = egress[g];
    end
    $display("FIGURE ingress_mean_bits_per_cycle %0.2f", ingress_mean);
    $display("FIGURE ingress_lowest_bits_per_cycle %0.2f", ingress_lowest);
    $display("FIGURE egress_mean_bits_per_cycle %0.2f", egress_mean);
    $display("FIGURE egress_lowest_bits_per_cycle %0.2f", egress_lowest);
    // Each egress carries only its random share, so the line rate is taken
    // per direction as the mean over the port groups.
    $display("FIGURE line_bits_per_cycle %0.2f", ingress_mean < egress_mean ? ingress_mean : egress_mean);

    // drain and checks
    stop_sources();
    drain();
    final_checks(1'b0);
  endtask

  // The rate itself is judged by the goal on its figure, so a rate below
  // 188 bits per cycle does not fail the run.
  task automatic test_workload();
    line_rate(97, 4000, 60000);
  endtask

  task automatic test_uniform();
    int size = 0;
    int warmup = 4000;
    int window = 60000;
    void'($value$plusargs("size=%d", size));
    void'($value$plusargs("warmup=%d", warmup));
    void'($value$plusargs("window=%d", window));
    if (size <= 14 || size > MAX_PAYLOAD + 14 || 8 * size < LINE_BITS * ((size + BEAT_BYTES - 1) / BEAT_BYTES)
        || window < 2000) begin
      miss($sformatf("uniform run of %0d bytes over %0d cycles: the stream cannot offer that size at 188 bits per cycle, or the window is under 2000 cycles",
                     size, window));
      return;
    end
    line_rate(size, warmup, window);
  endtask

  task automatic test_idle();
    int counts[6] = '{0, 1, 7, 16, 32, 9};
    int payloads[8] = '{1, 31, 32, 33, 64, 65, 200, 1500};
    int strips[4] = '{14, 15, 33, 64};
    Packet packet;
    DequeueEntry entry;
    int owner;
    int egress;
    int latency;
    int start;
    for (int t = 0; t < 6; t++) program_template(t, counts[t]);
    tm_manual = 1'b1;
    measure_latency = 1'b1;
    min_beats = 50;
    for (int k = 0; k < 16; k++) begin
      owner = k % GROUPS;
      egress = (k / GROUPS + k) % GROUPS;
      packet = new_packet(owner, 0, strips[k%4]);
      packet.length = packet.strip + payloads[k%8];
      packet.form_beats();
      choose_dequeue(packet, k % 6, egress);
      packet.discard = 1'b0;
      scripted[owner].push_back(packet);
      quota[owner] = 1;
      start = cycle;
      while (tm_pool[owner].size() == 0 && cycle - start < 2000) @(posedge clk);
      if (tm_pool[owner].size() == 0) begin
        miss($sformatf("%s never enqueued", packet.describe()));
        break;
      end
      wait_cycles(16);
      entry = new(tm_pool[owner].pop_front(), DEQ_NORMAL, cycle);
      tm_out[egress].push_back(entry);
      start = cycle;
      while (!drained() && cycle - start < 2000) @(posedge clk);
      if (!drained()) miss($sformatf("%s did not leave egress", packet.describe()));
      latency = packet.first_beat_cycle - packet.deq_cycle;
      $display("owner %0d to egress %0d, %0d header and %0d payload bytes: first beat after %0d cycles", owner, egress,
               2 * counts[k%6], payloads[k%8], latency);
    end
    $display("FIGURE idle_deq_latency_cycles %0d", max_latency);
    if (max_latency > 14) miss($sformatf("idle dequeue latency %0d cycles, above 14", max_latency));

    // first beat offered while egress is not ready
    measure_latency = 1'b0;
    for (int e = 0; e < GROUPS; e++) begin
      owner = (e + 1) % GROUPS;
      packet = scripted_packet(owner, payloads[e+4], strips[e], e + 2, e);
      wait_parked(owner, 1, "packet for an egress that is not ready");
      ready_hold[e] = 1'b1;
      wait_cycles(16);
      valid_seen_cycle[e] = -1;
      entry = dequeue_parked(packet, e, cycle);
      wait_sent(entry, "packet for an egress that is not ready");
      start = cycle;
      while (valid_seen_cycle[e] < 0 && cycle - start < 60) @(posedge clk);
      latency = valid_seen_cycle[e] - packet.deq_cycle;
      if (valid_seen_cycle[e] < 0)
        miss($sformatf("egr%0d: no beat of %s offered while ready was low", e, packet.describe()));
      else if (latency > 14)
        miss($sformatf("egr%0d: first beat of %s offered after %0d cycles with ready low, above 14", e,
                       packet.describe(), latency));
      else
        $display("egr%0d not ready: first beat offered after %0d cycles", e, latency);
      valid_seen_cycle[e] = 0;
      wait_cycles(6);
      ready_hold[e] = 1'b0;
      wait_egressed(packet, "packet for an egress that is not ready");
    end
    tm_manual = 1'b0;
    final_checks();
  endtask

  task automatic test_long();
    int sizes[6] = '{1500, 9000, 1500, 97, 1500, 640};
    Packet packet;
    program_template(0, 7);
    program_template(1, 16);
    program_template(2, 32);
    program_template(3, 0);
    templates_used = 4;
    ready_pct = '{97, 60, 97, 97};
    stall_pct = 2;
    stall_min = 5;
    stall_max = 40;
    min_beats = 1500;

    // Two 9000-byte packets from slice 0 to a slow egress: the second one
    // waits for pairs that the first one releases.
    for (int k = 0; k < 2; k++) begin
      packet = new_packet(0, 9000, 14);
      choose_dequeue(packet, 0, 1);
      scripted[0].push_back(packet);
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int k = 0; k < 6; k++) begin
        packet = new_packet(g, sizes[k], $urandom_range(64, 14));
        choose_dequeue(packet, $urandom_range(3, 0), $urandom_range(GROUPS - 1, 0));
        scripted[g].push_back(packet);
      end
      if (g == 0 || g == 2) begin
        packet = new_packet(g, 0, $urandom_range(64, 14));
        packet.length = g == 0 ? packet.strip + MAX_PAYLOAD : 9100;
        packet.form_beats();
        choose_dequeue(packet, $urandom_range(3, 0), (g + 1) % GROUPS);
        scripted[g].push_back(packet);
      end
      quota[g] = scripted[g].size();
    end
    drain(16000);
    final_checks();
  endtask

  task automatic test_onecell();
    int counts[6] = '{0, 1, 7, 16, 32, 3};
    for (int t = 0; t < 6; t++) program_template(t, counts[t]);
    templates_used = 6;
    size_by_payload = 1'b1;
    size_min = 1;
    size_max = 32;
    long_pct = 30;
    long_min = 33;
    long_max = 64;
    take_delay_max = 40;
    vector_gap_pct = 20;
    vector_lag_pct = 30;
    min_beats = 1000;
    start_sources(220);
    drain();
    final_checks();
  endtask

  task automatic random_template_write();
    int t = $urandom_range(TEMPLATES - 1, 0);
    int word = $urandom_range(ENTRY_WORDS, 0) - 1;
    logic [3:0] strobe = $urandom_range(9, 0) == 0 ? 4'($urandom) : 4'hf;
    logic [31:0] data = word < 0 ? 32'($urandom_range(40, 0)) | ($urandom & 32'hffff_ffc0) : $urandom;
    AxiRequest request = post_write(word < 0 ? count_addr(t) : entry_addr(t, word), data, strobe);
    request.aw_delay = $urandom_range(2, 0);
    request.w_delay = $urandom_range(2, 0);
    axi_wait(request);
    check_response(request);
  endtask

  task automatic test_templates();
    int start;

    // every entry of every template on egress
    for (int t = 0; t < TEMPLATES; t++) program_template(t, CONTAINERS, 1'b1);
    for (int g = 0; g < GROUPS; g++)
      for (int t = 0; t < TEMPLATES; t++)
        void'(scripted_packet(g, $urandom_range(120, 20), $urandom_range(64, 14), t, $urandom_range(GROUPS - 1, 0)));
    drain();

    // counts and entries written under traffic
    for (int t = 0; t < TEMPLATES; t++) program_template(t, $urandom_range(32, 0), 1'b1);
    templates_used = TEMPLATES;
    size_min = 20;
    size_max = 400;
    rewrite_pct = 70;
    ready_pct = '{default: 90};
    min_beats = 2000;
    start_sources(1000000);
    start = cycle;
    while (cycle - start < 2000) begin
      random_template_write();
      wait_cycles($urandom_range(8, 0));
    end
    stop_sources();
    drain();
    final_checks();
  endtask

  task automatic test_discard();
    program_template(0, 7);
    program_template(1, 12);
    program_template(2, 0);
    program_template(3, 32);
    templates_used = 4;
    size_min = 40;
    size_max = 500;
    long_pct = 5;
    long_min = 1500;
    long_max = 3000;
    discard_pct = 50;
    tm_delay_max = 20;
    take_delay_max = 3;
    stream_gap_pct = 10;
    ready_pct = '{default: 85};
    stall_pct = 1;
    stall_min = 5;
    stall_max = 30;
    min_beats = 1500;
    start_sources(130);
    drain(12000);
    final_checks();
  endtask

  // Oversize packets whose last beat holds no stored byte, because it starts
  // a whole beat after the 9,216th payload byte. Another packet of the same
  // owner is read out meanwhile to an egress that is ready half the time, so
  // the payload banks are busy at irregular cycles while the oversize
  // packet's last cells are written. Each oversize packet is then sent
  // despite its error bit, and its stored bytes are checked on egress.
  task automatic oversize_under_reads(int trials);
    int gap = stream_gap_pct;
    int ready[GROUPS] = ready_pct;
    Packet filler;
    Packet oversize;
    DequeueEntry entry;
    int lead;
    int start;
    stream_gap_pct = 0;
    tm_park[0] = 1'b1;
    for (int k = 0; k < trials; k++) begin
      filler = scripted_packet(0, $urandom_range(3000, 2000), $urandom_range(64, 14), $urandom_range(2, 0),
                               $urandom_range(GROUPS - 1, 0));
      oversize = malformed_packet(0, OVERSIZE);
      oversize.length = BEAT_BYTES * (oversize.strip / BEAT_BYTES + MAX_PAYLOAD / BEAT_BYTES + 1)
                      + $urandom_range(BEAT_BYTES, 1);
      oversize.form_beats();
      oversize.expect_length = MAX_PAYLOAD;
      oversize.expect_error = 1'b1;
      oversize.send_despite_error = 1'b1;
      scripted[0].push_back(oversize);
      quota[0]++;

      // filler read out over the oversize packet's last cells
      lead = $urandom_range(80, 20);
      wait_parked(0, 1, "packet read beside an oversize packet");
      start = cycle;
      while (!(stream_q[0].size() > 0 && stream_q[0][0] == oversize
               && beat_index[0] >= oversize.beats() - lead)) begin
        @(posedge clk);
        if (cycle - start > 2000) begin
          miss($sformatf("%s did not reach its last %0d beats", oversize.describe(), lead));
          break;
        end
      end
      ready_pct[filler.egress] = 50;
      entry = dequeue_parked(filler, filler.egress, cycle);
      wait_sent(entry, "packet read beside an oversize packet");

      wait_parked(0, 1, "oversize packet");
      ready_pct = ready;
      entry = dequeue_parked(oversize, oversize.egress, cycle);
      wait_egressed(oversize, "oversize packet sent despite its error");
      settle("oversize packet sent despite its error");
    end
    tm_park[0] = 1'b0;
    stream_gap_pct = gap;
  endtask

  task automatic test_malformed();
    shape_e shapes[18] = '{WELL_FORMED, BAD_STRIP, WELL_FORMED, NO_PAYLOAD, WELL_FORMED, BAD_BYTES, SHORT_BEAT,
                           WELL_FORMED, INNER_SOP, STRAY, WELL_FORMED, BAD_STRIP, NO_PAYLOAD, BAD_BYTES, STRAY,
                           SHORT_BEAT, INNER_SOP, WELL_FORMED};
    Packet packet;
    program_template(0, 7);
    program_template(1, 0);
    program_template(2, 20);
    templates_used = 3;
    size_min = 60;
    size_max = 300;
    vector_gap_pct = 30;
    stream_gap_pct = 10;
    min_beats = 150;
    for (int g = 0; g < GROUPS; g++) begin
      for (int k = 0; k < 18; k++) scripted[g].push_back(malformed_packet(g, shapes[(k+5*g)%18]));
      packet = malformed_packet(g, NO_PAYLOAD);
      packet.send_despite_error = 1'b1;
      packet.template_index = 2;
      random_rewrites(packet);
      scripted[g].push_back(packet);
      packet = malformed_packet(g, NO_PAYLOAD);
      packet.send_despite_error = 1'b1;
      packet.template_index = 1;
      scripted[g].push_back(packet);
      scripted[g].push_back(malformed_packet(g, WELL_FORMED));
      if (g == 1) scripted[g].push_back(malformed_packet(g, OVERSIZE));
      scripted[g].push_back(malformed_packet(g, WELL_FORMED));
      quota[g] = scripted[g].size();
    end
    drain(12000);
    check_counters();
    oversize_under_reads(8);
    check_counters();

    // link faults
    for (int g = 0; g < GROUPS; g++) inject_extra_credit(g);
    for (int g = 0; g < GROUPS; g++) inject_reject(g, free_slot_packet((g + 2) % GROUPS));
    inject_without_credit(2);
    drain();
    final_checks();
  endtask

  task automatic check_all_registers();
    expect_read(ADDR_ID, ID_VALUE, "ID");
    expect_read(ADDR_CONTROL, 32'h0, "CONTROL");
    check_counters();
    check_templates();
  endtask

  // The core cycle that serves a read is not seen at the pins, so the count
  // is bounded by the events 16 cycles around the access. After a clear the
  // events up to the clear are taken off in the same way.
  task automatic check_counter_bounds(int group, int counter, int clear_first, int clear_last);
    AxiRequest request = post_read(counter_addr(group, counter));
    longint low;
    longint high;
    axi_wait(request);
    check_response(request);
    while (cycle < request.response_cycle + 17) @(posedge clk);
    low = event_ring[(request.accept_cycle-16)%256][group][counter];
    high = event_ring[(request.response_cycle+16)%256][group][counter];
    if (clear_first >= 0) begin
      low = low - event_ring[clear_last%256][group][counter];
      high = high - event_ring[clear_first%256][group][counter];
    end else begin
      low = low - counter_base[group][counter];
      high = high - counter_base[group][counter];
    end
    if (low < 0) low = 0;
    if (request.rdata < low || request.rdata > high)
      miss($sformatf("counter %0d of group %0d read %0d while counting, expected %0d to %0d", counter, group,
                     request.rdata, low, high));
  endtask

  task automatic test_registers();
    logic [11:0] holes[18] = '{12'h00C, 12'h010, 12'h0FC, 12'h118, 12'h11C, 12'h178, 12'h1F0, 12'h224, 12'h23C,
                               12'h3E4, 12'h400, 12'hFFC, 12'h006, 12'h10E, 12'h206, 12'h242, 12'h3E2, 12'h247};
    AxiRequest first;
    AxiRequest second;
    AxiRequest clear;
    AxiRequest requests[$];
    logic [11:0] addrs[$];
    logic [31:0] values[$];
    string names[$];
    logic [31:0] mask;
    Packet packet;
    int start;
    min_beats = 300;

    // reset values
    check_all_registers();

    // templates with byte strobes
    for (int t = 0; t < TEMPLATES; t++) begin
      requests.push_back(write_request(count_addr(t), $urandom, 4'($urandom)));
      requests.push_back(write_request(count_addr(t), $urandom_range(63, 0) | ($urandom & 32'hffff_ff00), 4'($urandom)));
      for (int w = 0; w < ENTRY_WORDS; w++) requests.push_back(write_request(entry_addr(t, w), $urandom, 4'($urandom)));
    end
    write_all(requests);
    check_templates();

    // outside the map, unaligned and read-only
    requests.delete();
    foreach (holes[k]) begin
      requests.push_back(write_request(holes[k], $urandom, 4'hf));
      addrs.push_back(holes[k]);
      values.push_back(32'h0);
      names.push_back("address outside the map");
    end
    write_all(requests);
    expect_all(addrs, values, names);
    check_templates();
    first = post_write(ADDR_ID, $urandom, 4'hf);
    axi_wait(first);
    expect_read(ADDR_ID, ID_VALUE, "ID after a write");

    // handshake orders and back-pressure
    first = post_write(entry_addr(5, 1), $urandom, 4'hf);
    first.aw_delay = 3;
    second = post_write(entry_addr(5, 2), $urandom, 4'hf);
    second.w_delay = 4;
    second.pipelined = 1'b1;
    axi_wait(first);
    axi_wait(second);
    check_response(first);
    check_response(second);
    bready_pct = 40;
    rready_pct = 40;
    for (int k = 0; k < 6; k++) begin
      first = post_write(entry_addr(6, k), $urandom, 4'hf);
      second = post_read(entry_addr(6, k));
      second.pipelined = 1'b1;
      axi_wait(first);
      axi_wait(second);
      check_response(first);
      check_response(second);
    end
    first = post_read(ADDR_ID);
    second = post_read(ADDR_CONTROL);
    second.pipelined = 1'b1;
    axi_wait(first);
    axi_wait(second);
    if (first.rdata != ID_VALUE || second.rdata != 0) miss("back-to-back reads returned wrong data");
    bready_pct = 100;
    rready_pct = 100;

    // counters while counting
    size_min = 60;
    size_max = 300;
    discard_pct = 20;
    templates_used = TEMPLATES;
    start_sources(1000000);
    wait_cycles(200);
    for (int k = 0; k < 12; k++) check_counter_bounds(k % GROUPS, k % 2 == 0 ? CNT_ENQUEUED : CNT_EGRESSED, -1, -1);
    clear = post_write(ADDR_CONTROL, 32'h1, 4'hf);
    axi_wait(clear);
    check_response(clear);
    for (int k = 0; k < 4; k++)
      check_counter_bounds(k, k % 2 == 0 ? CNT_ENQUEUED : CNT_EGRESSED, clear.accept_cycle - 16, clear.complete_cycle + 16);
    expect_read(ADDR_CONTROL, 32'h0, "CONTROL after clear");
    stop_sources();
    drain();
    clear_counters();
    check_counters();

    // a packet held inside egress is not yet counted
    packet = new_packet(0, 1500, 20);
    choose_dequeue(packet, 0, 1);
    packet.discard = 1'b0;
    scripted[0].push_back(packet);
    quota[0] = 1;
    start = cycle;
    while (!egress_in_packet[1] && cycle - start < 1000) @(posedge clk);
    ready_hold[1] = 1'b1;
    wait_cycles(30);
    check_counters();
    ready_hold[1] = 1'b0;
    drain();

    // sticky flags
    for (int g = 0; g < GROUPS; g++) begin
      scripted[g].push_back(malformed_packet(g, STRAY));
      scripted[g].push_back(malformed_packet(g, BAD_STRIP));
      scripted[g].push_back(malformed_packet(g, WELL_FORMED));
      quota[g] = 3;
    end
    drain();
    for (int g = 0; g < GROUPS; g++) inject_extra_credit(g);
    for (int g = 0; g < GROUPS; g++) inject_reject(g, free_slot_packet(g));
    for (int g = 0; g < GROUPS; g++) inject_without_credit(g);
    drain();
    check_counters();
    if (flags_expected != '1) miss($sformatf("only flags %05h set before the partial clear", flags_expected));
    mask = $urandom;
    axi_write(ADDR_ERROR_STATUS, mask);
    flags_expected &= ~mask[19:0];
    expect_read(ADDR_ERROR_STATUS, 32'(flags_expected), "ERROR_STATUS after a partial clear");
    axi_write(ADDR_ERROR_STATUS, 32'hffff_ffff);
    flags_expected = '0;
    expect_read(ADDR_ERROR_STATUS, 32'h0, "ERROR_STATUS after clearing");
    start_sources(40);
    drain();
    final_checks();
  endtask

  task automatic wait_request(AxiRequest request, int limit);
    int start = cycle;
    while (!request.done && !request.dropped && cycle - start < limit) @(posedge clk);
  endtask

  // One reset at a chosen cycle of a register write and a read to the core,
  // with a register access posted for the first cycle after the reset.
  task automatic reset_step(int kind, int offset, bit stale);
    int word = offset % ENTRY_WORDS;
    logic [31:0] value = $urandom & 32'h1f1f_1f1f;
    logic [31:0] old_value = latest(7).entry_word(word);
    logic [31:0] readback;
    logic [31:0] value6 = $urandom & 32'h1f1f_1f1f;
    AxiRequest write_request;
    AxiRequest read_request;
    AxiRequest first_request;
    Packet stale_packet = null;
    int stale_owner = 0;
    int stale_link = 0;
    int reset_cycle;
    int release_cycle;
    string name = $sformatf("%s reset at cycle %0d of the access", kind == RESET_CORE ? "core" :
                            kind == RESET_AXI ? "register" : "core and register", offset);

    if (stale) begin
      stale_owner = $urandom_range(GROUPS - 1, 0);
      stale_link = $urandom_range(GROUPS - 1, 0);
      stale_packet = last_enqueued[stale_owner];
      source_on[stale_owner] = 1'b0;
    end

    write_request = post_write(entry_addr(7, word), value, 4'hf);
    read_request = post_read(ADDR_ID);
    while (write_request.issue_cycle < 0 && !write_request.dropped) @(posedge clk);
    while (cycle < write_request.issue_cycle + offset) @(posedge clk);
    @(negedge clk);
    if (kind != RESET_AXI) rst_n = 1'b0;
    if (kind != RESET_CORE) axi_rst_n = 1'b0;
    reset_cycle = cycle;
    repeat (8) @(posedge clk);
    @(negedge clk);
    if (offset % 2 == 0) first_request = post_read(ADDR_ID);
    else first_request = post_write(entry_addr(6, 0), value6, 4'hf);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    release_cycle = cycle;

    wait_request(write_request, 400);
    wait_request(read_request, 400);
    wait_request(first_request, 400);
    if (kind == RESET_CORE && (!write_request.done || !read_request.done))
      miss({name, ": register access in flight not completed after the core reset"});
    if (read_request.done && read_request.rdata != ID_VALUE)
      miss($sformatf("%s: ID read in flight returned %h", name, read_request.rdata));
    if (!first_request.done) miss({name, ": access in the first cycle after the reset not answered"});
    else check_response(first_request);
    if (!first_request.write && first_request.done && first_request.rdata != ID_VALUE)
      miss($sformatf("%s: ID read after the reset returned %h", name, first_request.rdata));

    // template outcome
    axi_read(entry_addr(7, word), readback);
    case (kind)
      RESET_CORE: begin
        if (write_request.response_cycle >= 0 && write_request.response_cycle < reset_cycle) begin
          if (readback != 0) miss($sformatf("%s: write answered before the reset not cleared (%h)", name, readback));
        end else if (write_request.response_cycle > release_cycle) begin
          if (readback != value) miss($sformatf("%s: write completed after the reset reads %h, expected %h", name,
                                                readback, value));
        end else if (readback != 0 && readback != value) begin
          miss($sformatf("%s: template entry reads %h, expected 0 or %h", name, readback, value));
        end
      end
      RESET_AXI: begin
        if (write_request.done && readback != value)
          miss($sformatf("%s: answered write reads %h, expected %h", name, readback, value));
        if (!write_request.done && readback != value && readback != old_value)
          miss($sformatf("%s: dropped write left %h, expected %h or %h", name, readback, old_value, value));
      end
      default: begin
        if (readback != 0) miss($sformatf("%s: template entry reads %h after both resets, expected 0", name, readback));
      end
    endcase
    push_version(7, word, readback, 4'hf, cycle);
    if (first_request.write && first_request.done)
      expect_read(entry_addr(6, 0), value6, {name, ": write in the first cycle after the reset"});

    // traffic after a core reset
    if (kind != RESET_AXI) program_template(0, 4);
    if (stale) begin
      wait_cycles(12);
      if (stale_packet == null) miss({name, ": no packet enqueued before the reset to replay"});
      else inject_reject(stale_link, stale_packet);
      source_on[stale_owner] = 1'b1;
    end
  endtask

  task automatic test_resets();
    AxiRequest request;
    int duration;
    program_template(0, 7);
    program_template(1, 20);
    templates_used = 2;
    size_min = 60;
    size_max = 400;
    tm_delay_max = 4;
    ready_pct = '{default: 90};
    min_beats = 800;
    start_sources(1000000);
    wait_cycles(150);

    request = post_write(entry_addr(7, 0), 32'h0, 4'hf);
    axi_wait(request);
    duration = request.response_cycle - request.issue_cycle;
    request = post_read(ADDR_ID);
    axi_wait(request);
    if (request.response_cycle - request.issue_cycle > duration) duration = request.response_cycle - request.issue_cycle;
    $display("a register access takes %0d core cycles from its address to its response", duration);
    if (duration > 40) begin
      miss($sformatf("register access takes %0d cycles", duration));
      duration = 40;
    end

    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) begin
      for (int offset = 0; offset <= duration + 1; offset++) begin
        reset_step(kind, offset, kind == RESET_CORE && offset == 3);
        wait_cycles($urandom_range(20, 8));
      end
    end
    stop_sources();
    drain();
    final_checks();
  endtask

  // Vector records in 32-bit words: 1 template, 2 packet, 3 register check,
  // 4 drain, 0 end. The layout is written by model/dpx_model.py.
  task automatic test_vectors();
    string path = "tests/cases/egress_vectors.memh";
    int file;
    int position = 0;
    int op;
    int t;
    int words;
    Packet packet;
    logic [31:0] word;
    int records = 0;
    if ($value$plusargs("cases=%s", path)) $display("vector file %s", path);
    file = $fopen(path, "r");
    if (file == 0) begin
      miss($sformatf("cannot open vector file %s", path));
      return;
    end
    $fclose(file);
    foreach (vector_words[k]) vector_words[k] = 32'hdead_beef;
    $readmemh(path, vector_words);
    min_beats = 200;

    forever begin
      if (position >= VECTOR_WORDS - 64) begin
        miss("vector file has no end record");
        return;
      end
      op = int'(vector_words[position++]);
      case (op)
        0: break;
        1: begin
          t = int'(vector_words[position++]);
          axi_write(count_addr(t), vector_words[position++]);
          for (int w = 0; w < ENTRY_WORDS; w++) axi_write(entry_addr(t, w), vector_words[position++]);
        end
        2: begin
          packet = new(next_id++, int'(vector_words[position]));
          packet.egress = int'(vector_words[position+1]);
          packet.strip = int'(vector_words[position+2]);
          packet.length = int'(vector_words[position+3]);
          packet.template_index = int'(vector_words[position+4]);
          packet.discard = vector_words[position+5][0];
          packet.shape = shape_e'(vector_words[position+6]);
          packet.send_despite_error = 1'b1;
          position += 7;
          for (int r = 0; r < 4; r++) begin
            word = vector_words[position++];
            packet.rewrite_valid[r] = word[31];
            packet.rewrite_container[r] = word[20:16];
            packet.rewrite_value[r] = word[15:0];
          end
          for (int w = 0; w < 16; w++) packet.vector[32*w+:32] = vector_words[position++];
          words = (packet.length + 3) / 4;
          for (int k = 0; k < packet.length; k++) packet.data.push_back(vector_words[position+k/4][8*(k%4)+:8]);
          position += words;
          packet.form_beats();
          packet.expect_length = int'(vector_words[position]);
          packet.expect_error = vector_words[position+1][0];
          packet.has_expected = 1'b1;
          words = int'(vector_words[position+2]);
          packet.expected_beats = int'(vector_words[position+3]);
          position += 4;
          for (int k = 0; k < words; k++) packet.expected.push_back(vector_words[position+k/4][8*(k%4)+:8]);
          position += (words + 3) / 4;
          if (packet.expected_beats != (words + BEAT_BYTES - 1) / BEAT_BYTES)
            miss($sformatf("vector file: %s has %0d bytes in %0d beats", packet.describe(), words, packet.expected_beats));
          if (packet.group >= GROUPS || packet.egress >= GROUPS || packet.template_index >= TEMPLATES) begin
            miss("vector file: packet record out of range");
            return;
          end
          scripted[packet.group].push_back(packet);
          quota[packet.group]++;
          records++;
        end
        3: begin
          expect_read(12'(vector_words[position]), vector_words[position+1], "register from the vector file");
          position += 2;
        end
        4: drain(12000);
        default: begin
          miss($sformatf("vector file: unknown record %h at word %0d", op, position - 1));
          return;
        end
      endcase
    end
    $display("%0d packets from %s", records, path);
    if (records == 0) miss("vector file holds no packet");
    final_checks();
  endtask

  // STALE AND REPEATED DESCRIPTORS

  // Stored packets whose enqueue descriptors wait for a credit hold slots
  // with the allocated bit still clear, so every descriptor naming a slot
  // that the TM has not been told of is rejected.
  task automatic stale_before_enqueue(int owner);
    int count = TM_ENQ_DEPTH + 4;
    int named = 0;
    int start = cycle;
    tm_manual = 1'b1;
    enq_hold[owner] = 1'b1;
    for (int k = 0; k < count; k++)
      void'(scripted_packet(owner, $urandom_range(300, 20), $urandom_range(64, 14), $urandom_range(3, 0),
                            $urandom_range(GROUPS - 1, 0)));
    while (enq_received[owner] < TM_ENQ_DEPTH || await_enq[owner].size() == 0) begin
      @(posedge clk);
      if (cycle - start > 3000) begin
        miss($sformatf("owner %0d: no stored packet waits for an enqueue credit", owner));
        break;
      end
    end
    wait_cycles(60);
    $display("owner %0d: %0d packets stored and waiting for an enqueue credit", owner, await_enq[owner].size());

    for (int s = 0; s < SLOTS; s++) begin
      if (slot_live[owner][s]) continue;
      void'(send_descriptor(named % GROUPS, stale_packet(owner, s), DEQ_REJECT, cycle));
      named++;
    end
    settle("stale descriptors before the enqueue", 600);
    if (enq_received[owner] != TM_ENQ_DEPTH)
      miss($sformatf("owner %0d sent %0d enqueue descriptors on 8 credits", owner, enq_received[owner]));
    check_counters();

    enq_hold[owner] = 1'b0;
    wait_parked(owner, count, "packets that waited for an enqueue credit");
    unpark(owner);
    drain();
    tm_manual = 1'b0;
  endtask

  // The first descriptor taken claims the slot and every repeat is
  // rejected. On links sampled in one cycle the lowest link is first.
  task automatic duplicates();
    int pairs[4][2] = '{'{0, 1}, '{2, 3}, '{0, 3}, '{1, 2}};
    Packet packet;
    DequeueEntry first;
    DequeueEntry copies[$];
    int low;
    int high;
    int at;
    string name;
    tm_manual = 1'b1;
    for (int g = 0; g < GROUPS; g++)
      for (int k = 0; k < 4; k++)
        void'(scripted_packet(g, $urandom_range(300, 20), $urandom_range(64, 14), $urandom_range(3, 0), 0));
    for (int g = 0; g < GROUPS; g++) wait_parked(g, 4, "packets for repeated descriptors");

    for (int step = 0; step < 12; step++) begin
      packet = tm_pool[step%GROUPS].pop_front();
      low = $urandom_range(GROUPS - 2, 0);
      high = $urandom_range(GROUPS - 1, low + 1);
      if (step >= 3 && step <= 6) begin
        low = pairs[step-3][0];
        high = pairs[step-3][1];
      end
      at = cycle + 2;
      copies.delete();
      case (step)
        0: begin
          name = "repeat on the same link";
          first = send_descriptor(low, packet, DEQ_NORMAL, at);
          copies.push_back(send_descriptor(low, packet, DEQ_REJECT, at));
        end
        1: begin
          name = "repeat on another link one cycle later";
          first = send_descriptor(low, packet, DEQ_NORMAL, at);
          copies.push_back(send_descriptor(high, packet, DEQ_REJECT, at + 1));
        end
        2: begin
          name = "repeat on another link after the grant";
          first = send_descriptor(high, packet, DEQ_NORMAL, at);
          copies.push_back(send_descriptor(low, packet, DEQ_REJECT, at + 8));
        end
        3, 4, 5, 6: begin
          name = $sformatf("links %0d and %0d in one cycle", low, high);
          first = send_descriptor(low, packet, DEQ_NORMAL, at);
          copies.push_back(send_descriptor(high, packet, DEQ_REJECT, at));
        end
        7: begin
          name = "all four links in one cycle";
          first = send_descriptor(0, packet, DEQ_NORMAL, at);
          for (int g = 1; g < GROUPS; g++) copies.push_back(send_descriptor(g, packet, DEQ_REJECT, at));
        end
        8: begin
          name = "higher link one cycle ahead of the lower";
          first = send_descriptor(high, packet, DEQ_NORMAL, at);
          copies.push_back(send_descriptor(low, packet, DEQ_REJECT, at + 1));
        end
        9: begin
          name = "discard and dequeue in one cycle";
          copies.push_back(send_descriptor(high, packet, DEQ_REJECT, at));
          packet.discard = 1'b1;
          first = send_descriptor(low, packet, DEQ_NORMAL, at);
        end
        10: begin
          name = "dequeue and discard in one cycle";
          first = send_descriptor(low, packet, DEQ_NORMAL, at);
          packet.discard = 1'b1;
          copies.push_back(send_descriptor(high, packet, DEQ_REJECT, at));
          packet.discard = 1'b0;
        end
        default: begin
          name = "repeat after the packet has left";
          first = send_descriptor(high, packet, DEQ_NORMAL, at);
          wait_egressed(packet, name);
          copies.push_back(send_descriptor(low, packet, DEQ_REJECT, cycle));
        end
      endcase

      wait_sent(first, name);
      foreach (copies[k]) begin
        wait_sent(copies[k], name);
        if (step <= 1 || step == 8) begin
          if (copies[k].sent_cycle != first.sent_cycle + 1) miss($sformatf("%s: copy not sent one cycle later", name));
        end else if (step >= 3 && step <= 10 && copies[k].sent_cycle != first.sent_cycle) begin
          miss($sformatf("%s: descriptors not sent in one cycle", name));
        end
      end
      settle(name);
    end
    check_counters();
    for (int g = 0; g < GROUPS; g++) unpark(g);
    drain();
    tm_manual = 1'b0;
  endtask

  // A stale descriptor taken while a long packet of its owner is held on
  // the same egress is rejected at once. Its slot is then enqueued again,
  // and the stale descriptor must not come back to life. Meanwhile another
  // egress keeps carrying the other owners' packets.
  task automatic stale_behind_long(int owner, int held, int other);
    Packet long_packet;
    Packet later[$];
    int credits;
    int named = 0;
    int start;
    int carried_before = 0;
    int carried_after = 0;
    tm_manual = 1'b0;
    long_packet = scripted_packet(owner, 9000 - 14, 14, 0, held);
    start = cycle;
    while (!egress_in_packet[held] && cycle - start < 2000) @(posedge clk);
    if (!egress_in_packet[held]) miss($sformatf("%s did not start on egr%0d", long_packet.describe(), held));
    ready_hold[held] = 1'b1;
    start = cycle;
    wait_cycles(40);

    // stale descriptors behind the held packet
    credits = deq_credits[held];
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_live[owner][s]) continue;
      void'(send_descriptor(held, stale_packet(owner, s), DEQ_REJECT, cycle));
      named++;
    end
    while (tm_out[held].size() > 0 || deq_credits[held] != credits) begin
      @(posedge clk);
      if (cycle - start > 40 + 4 * named) begin
        miss($sformatf("tm%0d: %0d stale descriptors not rejected when taken (%0d unsent, %0d of %0d credits)", held,
                       named, tm_out[held].size(), deq_credits[held], credits));
        break;
      end
    end
    check_counters();

    // the owner enqueues again and the other owners keep egress busy
    for (int k = 0; k < 2; k++)
      later.push_back(scripted_packet(owner, $urandom_range(200, 20), $urandom_range(64, 14), 1, other));
    for (int g = 0; g < GROUPS; g++) begin
      if (g == owner) continue;
      carried_before += completed[other][g];
      for (int k = 0; k < 30; k++)
        void'(scripted_packet(g, $urandom_range(200, 40), $urandom_range(64, 14), $urandom_range(3, 0),
                              k % 2 == 0 ? other : egress_except(held)));
    end
    while (cycle - start < 2000) @(posedge clk);
    foreach (later[k])
      if (later[k].slot < 0) miss($sformatf("%s not enqueued while egr%0d was held", later[k].describe(), held));
    for (int g = 0; g < GROUPS; g++)
      if (g != owner) carried_after += completed[other][g];
    $display("egr%0d held for %0d cycles: egr%0d carried %0d packets of other owners", held, cycle - start, other,
             carried_after - carried_before);
    if (carried_after - carried_before < 10)
      miss($sformatf("egr%0d carried only %0d packets of other owners while egr%0d was held", other,
                     carried_after - carried_before, held));
    ready_hold[held] = 1'b0;
    drain();
    check_counters();
  endtask

  // A descriptor claims its slot as it is taken into the dequeue queue, so
  // its outcome must not depend on what the queue held before. Egress is
  // held inside a long packet, so no live descriptor leaves. A live pass
  // sends eight live descriptors. A stale pass sends stale discards as the
  // first to fourth entries, behind live descriptors of another owner, and
  // then fills the queue with a stale descriptor last.
  task automatic queue_pass(int link, bit stale, string what);
    int owner = $urandom_range(GROUPS - 1, 0);
    int other = (owner + $urandom_range(GROUPS - 1, 1)) % GROUPS;
    int count[GROUPS] = '{default: 0};
    Packet long_packet;
    Packet live[$];
    Packet packet;
    DequeueEntry entry;
    int group;
    int at;
    int start;
    tm_manual = 1'b1;

    // parked packets
    long_packet = scripted_packet(owner, 1500 - 14, 14, 0, link);
    count[owner]++;
    for (int k = 0; k < (stale ? 7 : 8); k++) begin
      group = stale && k < 3 ? owner : $urandom_range(GROUPS - 1, 0);
      live.push_back(scripted_packet(group, $urandom_range(200, 20), $urandom_range(64, 14), $urandom_range(3, 0), link));
      count[group]++;
    end
    for (int g = 0; g < GROUPS; g++) wait_parked(g, count[g], what);

    // egress held inside the long packet
    void'(dequeue_parked(long_packet, link, cycle));
    start = cycle;
    while (!egress_in_packet[link] && cycle - start < 400) @(posedge clk);
    if (!egress_in_packet[link]) miss($sformatf("%s: %s did not start on egr%0d", what, long_packet.describe(), link));
    ready_hold[link] = 1'b1;
    wait_cycles(30);

    // descriptors into the held queue
    if (stale) begin
      at = cycle;
      for (int k = 0; k < 4; k++) begin
        if (k > 0) void'(dequeue_parked(live[k-1], link, at));
        packet = free_slot_packet(other);
        packet.discard = 1'b1;
        entry = send_descriptor(link, packet, DEQ_REJECT, at + 1);
        at += 12;
      end
      wait_sent(entry, what);
      wait_cycles(12);
      for (int k = 3; k < 7; k++) void'(dequeue_parked(live[k], link, cycle));
      entry = send_descriptor(link, free_slot_packet($urandom_range(GROUPS - 1, 0)), DEQ_REJECT, cycle);
    end else begin
      foreach (live[k]) entry = dequeue_parked(live[k], link, cycle);
    end
    wait_sent(entry, what);
    wait_cycles(20);
    ready_hold[link] = 1'b0;
    settle(what);
    tm_manual = 1'b0;
  endtask

  // Live, stale and live passes, so that both kinds of pass follow one of
  // the other kind on every link.
  task automatic queue_history();
    for (int link = 0; link < GROUPS; link++) begin
      queue_pass(link, 1'b0, $sformatf("tm%0d live descriptors in a held queue", link));
      queue_pass(link, 1'b1, $sformatf("tm%0d stale discards in a held queue", link));
      queue_pass(link, 1'b0, $sformatf("tm%0d live descriptors after stale ones", link));
      check_counters();
    end
  endtask

  task automatic zero_byte();
    Packet packet;
    for (int g = 0; g < GROUPS; g++) begin
      for (int k = 0; k < 2; k++) begin
        packet = malformed_packet(g, NO_PAYLOAD);
        packet.send_despite_error = 1'b1;
        packet.template_index = 2;
        scripted[g].push_back(packet);
        quota[g]++;
      end
    end
    drain();
    check_counters();
  endtask

  // A core reset in mid-traffic, with the TM side reset with it. The block
  // returns its dequeue credits one a cycle, holds its enqueue credits, and
  // rejects every descriptor from before the reset.
  task automatic reset_replay();
    Packet replay[$];
    int start;
    tm_manual = 1'b0;
    size_min = 60;
    size_max = 400;
    tm_delay_max = 20;
    ready_pct = '{default: 80};
    start_sources(1000000);
    wait_cycles(400);
    for (int k = enqueued_log.size() - 1; k >= 0 && replay.size() < 48; k--) replay.push_back(enqueued_log[k]);

    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    for (int g = 0; g < GROUPS; g++) begin
      quota[g] = 0;
      ready_pct[g] = 100;
    end
    tm_delay_max = 0;
    rst_n = 1'b1;

    // dequeue credits
    start = cycle;
    while (cycle - start < 60) @(posedge clk);
    for (int g = 0; g < GROUPS; g++) begin
      if (deq_credit_total[g] != BLOCK_DEQ_DEPTH)
        miss($sformatf("tm%0d: %0d dequeue credits after the core reset, expected %0d", g, deq_credit_total[g],
                       BLOCK_DEQ_DEPTH));
      else if (deq_credit_cycle[g] - deq_credit_first[g] != BLOCK_DEQ_DEPTH - 1)
        miss($sformatf("tm%0d: dequeue credits after the core reset from cycle %0d to %0d, not one a cycle", g,
                       deq_credit_first[g], deq_credit_cycle[g]));
    end

    // descriptors from before the reset
    program_template(0, 7);
    program_template(1, 16);
    program_template(2, 0);
    program_template(3, 25);
    foreach (replay[k]) void'(send_descriptor($urandom_range(GROUPS - 1, 0), replay[k], DEQ_REJECT, cycle));
    settle("descriptors from before the core reset");
    check_counters();

    // enqueue credits
    tm_manual = 1'b1;
    for (int g = 0; g < GROUPS; g++) begin
      enq_hold[g] = 1'b1;
      for (int k = 0; k < TM_ENQ_DEPTH + 2; k++)
        void'(scripted_packet(g, $urandom_range(200, 20), $urandom_range(64, 14), $urandom_range(3, 0),
                              $urandom_range(GROUPS - 1, 0)));
    end
    start = cycle;
    while (cycle - start < 2000) begin
      @(posedge clk);
      if (enq_received[0] + enq_received[1] + enq_received[2] + enq_received[3] == GROUPS * TM_ENQ_DEPTH) break;
    end
    wait_cycles(100);
    for (int g = 0; g < GROUPS; g++) begin
      if (enq_received[g] != TM_ENQ_DEPTH)
        miss($sformatf("tm%0d: %0d enqueue descriptors after the core reset with no credit returned, expected %0d", g,
                       enq_received[g], TM_ENQ_DEPTH));
      enq_hold[g] = 1'b0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      wait_parked(g, TM_ENQ_DEPTH + 2, "packets after the core reset");
      unpark(g);
    end
    drain();
    tm_manual = 1'b0;
  endtask

  task automatic test_stale();
    int owner = $urandom_range(GROUPS - 1, 0);
    int held = $urandom_range(GROUPS - 1, 0);
    program_template(0, 7);
    program_template(1, 16);
    program_template(2, 0);
    program_template(3, 25);
    templates_used = 4;
    min_beats = 3000;
    stale_before_enqueue(owner);
    duplicates();
    stale_behind_long((owner + 1) % GROUPS, held, egress_except(held));
    queue_history();
    zero_byte();
    reset_replay();
    census("after stale descriptors");
    final_checks();
  endtask

  // CHUNKS, TAGS AND RELEASES

  // Long packets alone in the block, with a discard walk ahead and with
  // link writes from the same slice's ingress.
  task automatic long_alone();
    int owner = $urandom_range(GROUPS - 1, 0);
    int egress = $urandom_range(GROUPS - 1, 0);
    Packet alone[4];
    Packet discarded;
    Packet behind;
    DequeueEntry entry;
    tm_manual = 1'b1;

    // idle
    for (int k = 0; k < 2; k++) alone[k] = scripted_packet(owner, 1500 - 14, 14, k == 0 ? 0 : 5, egress);
    wait_parked(owner, 2, "long packets");
    for (int k = 0; k < 2; k++) begin
      void'(dequeue_parked(alone[k], egress, cycle));
      wait_egressed(alone[k], "long packet alone");
      check_alone(alone[k], "long packet alone");
      wait_cycles(20);
    end

    // 97-byte packets stored on the same slice meanwhile
    for (int k = 2; k < 4; k++) alone[k] = scripted_packet(owner, 1500 - 14, 14, k == 2 ? 0 : 5, egress);
    wait_parked(owner, 2, "long packets");
    for (int k = 0; k < 60; k++)
      void'(scripted_packet(owner, 97 - 14, 14, $urandom_range(5, 0), $urandom_range(GROUPS - 1, 0)));
    wait_cycles(30);
    for (int k = 2; k < 4; k++) begin
      void'(dequeue_parked(alone[k], egress, cycle));
      wait_egressed(alone[k], "long packet beside ingress");
      check_alone(alone[k], "long packet beside ingress");
    end
    if (quota[owner] == 0 && stream_q[owner].size() == 0)
      miss("the ingress stream ended before the second long packet left");
    wait_parked(owner, 60, "97-byte packets");
    unpark(owner);
    drain();

    // a discard walk just ahead
    discarded = scripted_packet(owner, 9000 - 14, 14, 0, egress);
    behind = scripted_packet(owner, 1500 - 14, 14, 5, egress);
    wait_parked(owner, 2, "long packets behind a discard");
    if (take_parked(discarded)) begin
      discarded.discard = 1'b1;
      void'(send_descriptor(egress, discarded, DEQ_NORMAL, cycle));
    end
    entry = dequeue_parked(behind, egress, cycle);
    wait_sent(entry, "long packet behind a discard");
    wait_egressed(behind, "long packet behind a discard");
    check_alone(behind, "long packet behind a discard");
    drain();
    tm_manual = 1'b0;
  endtask

  // Egress ready falls for 20 cycles at beats 2, 15 and 16, so the tracker
  // fills and the packet goes on in chunks.
  task automatic long_stalls();
    int owner[2];
    int egress[2];
    Packet packet[2];
    owner[0] = $urandom_range(GROUPS - 1, 0);
    owner[1] = (owner[0] + $urandom_range(GROUPS - 1, 1)) % GROUPS;
    egress[0] = $urandom_range(GROUPS - 1, 0);
    egress[1] = (egress[0] + $urandom_range(GROUPS - 1, 1)) % GROUPS;
    tm_manual = 1'b1;
    for (int k = 0; k < 2; k++) begin
      packet[k] = scripted_packet(owner[k], (k == 0 ? 1500 : 9000) - 20, 20, $urandom_range(5, 0), egress[k]);
      wait_parked(owner[k], 1, "long packet for stalls");
    end
    for (int k = 0; k < 2; k++) begin
      stall_target[egress[k]] = packet[k];
      stall_beats[egress[k]] = '{2, 15, 16};
      void'(dequeue_parked(packet[k], egress[k], cycle));
    end
    for (int k = 0; k < 2; k++) begin
      wait_egressed(packet[k], "long packet with stalls");
      if (stall_beats[egress[k]].size() > 0)
        miss($sformatf("%s: egr%0d stalls not placed", packet[k].describe(), egress[k]));
      stall_beats[egress[k]].delete();
    end
    drain();
    tm_manual = 1'b0;
  endtask

  // A long packet and, right behind it in one dequeue queue, short packets
  // of the other owners. Ready falls during the long one. The short ones
  // get no tag before its last chunk, so they follow its last beat.
  task automatic long_then_short();
    int first = $urandom_range(GROUPS - 1, 0);
    int egress = $urandom_range(GROUPS - 1, 0);
    Packet long_packet;
    Packet short_packet[$];
    int at;
    tm_manual = 1'b1;
    long_packet = scripted_packet(first, 1500 - 14, 14, $urandom_range(5, 0), egress);
    for (int g = 0; g < GROUPS; g++)
      if (g != first) short_packet.push_back(scripted_packet(g, 96 - 14, 14, 2, egress));
    for (int g = 0; g < GROUPS; g++) wait_parked(g, 1, "long and short packets");
    stall_target[egress] = long_packet;
    stall_beats[egress] = '{2, 20, 33};
    at = cycle + 2;
    void'(dequeue_parked(long_packet, egress, at));
    foreach (short_packet[k]) void'(dequeue_parked(short_packet[k], egress, at + 1));
    foreach (short_packet[k]) wait_egressed(short_packet[k], "short packet behind a long one");
    wait_egressed(long_packet, "long packet ahead of short ones");
    foreach (short_packet[k])
      if (short_packet[k].last_beat_cycle > 0 && short_packet[k].first_beat_cycle <= long_packet.last_beat_cycle)
        miss($sformatf("%s started at cycle %0d, before %s ended at cycle %0d", short_packet[k].describe(),
                       short_packet[k].first_beat_cycle, long_packet.describe(), long_packet.last_beat_cycle));
    if (stall_beats[egress].size() > 0) miss($sformatf("%s: egr%0d stalls not placed", long_packet.describe(), egress));
    stall_beats[egress].delete();
    drain();
    tm_manual = 1'b0;
  endtask

  // A filler packet parks in the tracker with ready low, so the probe's
  // first chunk gets the few tags left. Pulses of ready then free one or
  // two entries at a time.
  task automatic chunk_trial(int egress, Packet filler, Packet probe);
    ready_hold[egress] = 1'b1;
    void'(dequeue_parked(filler, egress, cycle));
    wait_cycles(30);
    void'(dequeue_parked(probe, egress, cycle));
    wait_cycles(12);
    for (int k = 0; k < 18; k++) begin
      ready_plan[egress].push_back(1'b1);
      if (k % 2 == 1) ready_plan[egress].push_back(1'b1);
      repeat ($urandom_range(9, 5)) ready_plan[egress].push_back(1'b0);
    end
    ready_hold[egress] = 1'b0;
    wait_egressed(probe, "probe in chunks", 1000);
    ready_plan[egress].delete();
  endtask

  // Probes of two and three pairs are read in chunks of one and two beats
  // around the end of a pair while their owner is out of pairs, so that a
  // released pair is written again at once by the waiting ingress.
  task automatic chunk_boundaries();
    int owner = $urandom_range(GROUPS - 1, 0);
    int filler_owner = (owner + $urandom_range(GROUPS - 1, 1)) % GROUPS;
    int egress = $urandom_range(GROUPS - 1, 0);
    Packet probe[$];
    Packet filler[$];
    int beats;
    int start;
    int stored;
    tm_manual = 1'b1;

    // one header beat and two pairs, then a short header and three or five cells
    for (int k = 0; k < 12; k++)
      probe.push_back(scripted_packet(owner, $urandom_range(128, 65), $urandom_range(64, 14), 1 + k % 3, egress));
    for (int k = 0; k < 18; k++)
      probe.push_back(scripted_packet(owner, k % 2 == 0 ? $urandom_range(96, 65) : $urandom_range(160, 129),
                                      $urandom_range(64, 14), 4 + k % 2, egress));
    for (int k = 0; k < 20; k++) begin
      beats = 12 + k % 5;
      filler.push_back(scripted_packet(filler_owner, 32 * beats - $urandom_range(31, 0), 14, 0, egress));
    end
    wait_parked(owner, probe.size(), "probe packets");
    wait_parked(filler_owner, filler.size(), "filler packets");

    // use up the owner's pairs
    for (int k = 0; k < 2; k++) void'(scripted_packet(owner, 63 * 64, 14, 0, $urandom_range(GROUPS - 1, 0)));
    for (int k = 0; k < 30; k++)
      void'(scripted_packet(owner, 320, 14, $urandom_range(5, 0), $urandom_range(GROUPS - 1, 0)));
    start = cycle;
    wait_cycles(10);
    while (cycle - ingress_last_cycle[owner] < 150 && cycle - start < 3000) @(posedge clk);
    if (quota[owner] == 0 && stream_q[owner].size() == 0) miss($sformatf("owner %0d never ran out of pairs", owner));
    $display("owner %0d: ingress stopped at cycle %0d with %0d pairs in %0d packets held at the TM", owner, cycle,
             pairs_parked(owner), tm_pool[owner].size());
    stored = enq_received[owner];

    // trials
    for (int k = 0; k < 20; k++) chunk_trial(egress, filler[k], probe[k]);

    // back to back with ready high
    for (int k = 20; k < probe.size(); k++) void'(dequeue_parked(probe[k], egress, cycle + 2));
    foreach (probe[k]) wait_egressed(probe[k], "probe back to back");
    $display("owner %0d stored %0d packets into released pairs during the probes", owner, enq_received[owner] - stored);
    if (enq_received[owner] == stored) miss($sformatf("owner %0d stored nothing into released pairs", owner));

    quota[owner] = 0;
    tm_manual = 1'b0;
    for (int g = 0; g < GROUPS; g++) unpark(g);
    drain();
  endtask

  // Template 6 switches between 7 and 9 containers under traffic. Payloads
  // of 79 to 82 bytes make the two counts differ by a beat.
  task automatic template_toggle();
    Packet packet[$];
    int seen[2] = '{0, 0};
    int start;
    tm_manual = 1'b0;
    ready_pct = '{default: 85};
    stall_pct = 2;
    stall_min = 3;
    stall_max = 20;
    for (int g = 0; g < GROUPS; g++) begin
      for (int k = 0; k < 24; k++)
        packet.push_back(scripted_packet(g, k % 4 == 3 ? $urandom_range(1500, 200) : $urandom_range(82, 79),
                                         $urandom_range(64, 14), 6, $urandom_range(GROUPS - 1, 0)));
    end
    start = cycle;
    for (int k = 0; !drained() && cycle - start < 6000; k++) begin
      axi_write(count_addr(6), k % 2 == 0 ? 32'd7 : 32'd9);
      wait_cycles($urandom_range(6, 0));
    end
    drain();
    foreach (packet[k]) begin
      if (packet[k].used_count == 7) seen[0]++;
      if (packet[k].used_count == 9) seen[1]++;
    end
    $display("template 6 under writes: %0d packets with 7 containers, %0d with 9", seen[0], seen[1]);
    if (seen[0] == 0 || seen[1] == 0) miss("template writes did not reach packets of both counts");
    ready_pct = '{default: 100};
    stall_pct = 0;
  endtask

  task automatic test_chunks();
    int counts[TEMPLATES] = '{0, 16, 20, 31, 7, 15, 9, 3};
    for (int t = 0; t < TEMPLATES; t++) program_template(t, counts[t]);
    templates_used = TEMPLATES;
    min_beats = 4000;
    long_alone();
    long_stalls();
    long_then_short();
    chunk_boundaries();
    template_toggle();
    census("after chunked packets");
    final_checks();
  endtask

  // CLOCKS, RESET AND RUN SELECTION

  real period_ns = 0.941;

  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) * 1ps);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  initial begin
    int seed = 1;
    // Gate-level runs start every flop at a random value, so the design's
    // own checks stay off until the first reset has been applied.
    $assertoff;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("run %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);
    templates_cleared();

    case (test)
      "long", "resets", "registers", "vectors": cycle_limit = 24000;
      "stale", "chunks": cycle_limit = 30000;
      default: cycle_limit = 16000;
    endcase

    // minimum-length resets of both domains from power-up
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $asserton;
    bench_live = 1'b1;
    progress_cycle = cycle;

    case (test)
      "workload": test_workload();
      "uniform": test_uniform();
      "idle": test_idle();
      "long": test_long();
      "onecell": test_onecell();
      "templates": test_templates();
      "resets": test_resets();
      "discard": test_discard();
      "malformed": test_malformed();
      "registers": test_registers();
      "vectors": test_vectors();
      "stale": test_stale();
      "chunks": test_chunks();
      default: miss($sformatf("unknown run %s", test));
    endcase

    if (checked_beats < min_beats)
      miss($sformatf("only %0d egress beats checked, at least %0d needed", checked_beats, min_beats));
    $display("checked %0d egress beats, %0d packets and %0d enqueue descriptors in %0d cycles", checked_beats,
             checked_packets, checked_descriptors, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
