const
  VARIANT: 0;               -- 0 the specified rules, 1 to 9 an older rule each
  SCENE: 1;                 -- 1 pairs and walks of one owner, 2 two owners at one egress, 3 template writes

  OWNERS: SCENE = 2 ? 2 : 1;
  EGRESSES: SCENE = 1 ? 2 : 1;
  ELSEWHERE: SCENE = 2;     -- an owner may be held by a packet to an egress outside the model
  SLOTS: 1;                 -- header slots per owner
  PAIRS: SCENE = 1 ? 3 : 2; -- payload pairs per owner
  TAGS: 2;                  -- tracker entries per egress
  MAX_CELLS: SCENE = 1 ? 3 : 2;
  CELLS_SKIP: SCENE = 1 ? 2 : 1;  -- a payload size left out, as it adds no new case
  MAX_BEATS: MAX_CELLS + 1;
  HEADER_AT_RESET: SCENE = 3 ? 0 : 1;
  TEMPLATE_WRITES: SCENE = 3;
  RESETS: SCENE = 2;
  DISCARDS: SCENE != 2;
  STALE: true;
  ENQ_CREDIT_DELAY: SCENE = 1;  -- the traffic manager may hold an enqueue credit back

  DEQ_DEPTH: 2;             -- dequeue queue per egress
  WINDOW: 2;
  ENQ_CREDITS: 1;
  CMD_DEPTH: 1;
  PTR_DEPTH: 1;
  WALK_DEPTH: 2;            -- packet walks per owner, running and next
  DISCARD_DEPTH: 1;         -- discard walks per owner
  ENQ_DEPTH: SLOTS;         -- enqueue descriptors waiting for a credit
  PROGRESS: 2;              -- packet records per egress, the second only for R1_LOOKAHEAD

  -- older rules
  R1_WHOLE_PACKET: 1;       -- a packet is granted only whole
  R1_NO_TAG_CREDIT: 2;      -- tags are given without waiting for their credit
  R1_LOOKAHEAD: 3;          -- a later packet to an egress may take tags before the earlier one's last chunk
  R2_WALK_RELEASE: 4;       -- the walk releases each pair as it passes it
  R4_OWNER_TEMPLATE: 5;     -- the owner counts beats from its own template copy, written outside the command stream
  R5_TM_KEEPS: 6;           -- a core reset leaves the traffic manager's side of the links alone
  R7_PACKET_CREDIT: 7;      -- tag credits return when the packet's last beat is read
  CHECK_AT_GRANT: 8;        -- the allocated bit is checked at grant instead of when the descriptor is taken
  RELEASE_EARLY: 9;         -- a pair is released at its last read, before the pointer to the next pair has arrived

type
  owner_t: scalarset(OWNERS);
  egress_t: scalarset(EGRESSES);
  slot_t: 0..SLOTS-1;
  pair_t: 0..PAIRS-1;
  pair_count_t: 0..PAIRS;
  tag_t: 0..TAGS-1;
  tag_count_t: 0..TAGS;
  cells_t: 0..MAX_CELLS;
  beat_t: 0..MAX_BEATS-1;
  beat_count_t: 0..MAX_BEATS;
  header_t: 0..1;           -- header beats the template emits
  gen_t: 0..1;              -- packet generation of a slot, for checking only

  packet_t: record
    owner: owner_t;
    slot: slot_t;
    gen: gen_t;
  end;

  descriptor_t: record
    owner: owner_t;
    slot: slot_t;
    gen: gen_t;
    pair: pair_t;
    cells: cells_t;
    discard: boolean;
  end;

  tm_packet_t: record
    valid: boolean;
    gen: gen_t;
    pair: pair_t;
    cells: cells_t;
  end;

  enq_entry_t: record
    pair: pair_t;
    slot: slot_t;
    cells: cells_t;
  end;

  command_kind_t: enum { START, RESUME, DISCARD, TEMPLATE };

  command_t: record
    kind: command_kind_t;
    egress: egress_t;
    tag: tag_t;
    beats: beat_count_t;
    total: beat_count_t;
    slot: slot_t;
    pair: pair_t;
    cells: cells_t;
    header: header_t;
  end;

  walk_t: record
    pair: pair_t;
    left: pair_count_t;
    packet: packet_t;
  end;

  pointer_t: record
    pair: pair_t;
    packet: packet_t;
  end;

  progress_t: record
    active: boolean;
    packet: packet_t;
    left: beat_count_t;
  end;

  deparser_state_t: enum { IDLE, CHUNK, HELD };

  deparser_t: record
    state: deparser_state_t;
    packet: packet_t;
    egress: egress_t;
    tag: tag_t;
    left: beat_count_t;     -- beats left in the chunk
    beat: beat_count_t;     -- next beat of the packet
    total: beat_count_t;
    header: header_t;
    cells: cells_t;
    pair: pair_t;           -- pair of the next cell
    pending: boolean;       -- a release waits for the next pointer
    pending_pair: pair_t;
  end;

  entry_t: record
    full: boolean;
    packet: packet_t;
    index: beat_t;
    last: boolean;
  end;

  egress_state_t: record
    active: boolean;
    packet: packet_t;
    next: beat_count_t;
  end;

  slot_order_t: record
    slot: slot_t;
    gen: gen_t;
  end;

var
  -- TRAFFIC MANAGER
  tm_packet: array[owner_t] of array[slot_t] of tm_packet_t;
  tm_enq_queue: array[owner_t] of 0..ENQ_CREDITS;
  tm_deq_credit: array[egress_t] of 0..DEQ_DEPTH;

  -- TM LINKS
  enq_credit: array[owner_t] of 0..ENQ_CREDITS;
  deq_credit_owed: array[egress_t] of 0..DEQ_DEPTH;

  -- SLICE STORES
  slot_used: array[owner_t] of array[slot_t] of boolean;
  slot_gen: array[owner_t] of array[slot_t] of gen_t;
  pair_used: array[owner_t] of array[pair_t] of boolean;
  pair_packet: array[owner_t] of array[pair_t] of packet_t;

  -- BUFFER MANAGER
  link: array[owner_t] of array[pair_t] of pair_t;
  enq_fifo: array[owner_t] of array[0..ENQ_DEPTH-1] of enq_entry_t;
  enq_count: array[owner_t] of 0..ENQ_DEPTH;
  walk: array[owner_t] of array[0..WALK_DEPTH-1] of walk_t;
  walk_count: array[owner_t] of 0..WALK_DEPTH;
  dwalk: array[owner_t] of array[0..DISCARD_DEPTH-1] of walk_t;
  dwalk_count: array[owner_t] of 0..DISCARD_DEPTH;

  -- ROUTER
  allocated: array[owner_t] of array[slot_t] of boolean;
  deq_queue: array[egress_t] of array[0..DEQ_DEPTH-1] of descriptor_t;
  deq_count: array[egress_t] of 0..DEQ_DEPTH;
  progress: array[egress_t] of array[0..PROGRESS-1] of progress_t;
  held: array[owner_t] of boolean;
  elsewhere: array[owner_t] of boolean;
  free_tags: array[egress_t] of tag_count_t;
  next_tag: array[egress_t] of tag_t;
  router_header: header_t;

  -- OWNER SLICE
  command: array[owner_t] of array[0..CMD_DEPTH-1] of command_t;
  command_count: array[owner_t] of 0..CMD_DEPTH;
  pointer: array[owner_t] of array[0..PTR_DEPTH-1] of pointer_t;
  pointer_count: array[owner_t] of 0..PTR_DEPTH;
  deparser: array[owner_t] of deparser_t;
  owner_header: array[owner_t] of header_t;

  -- EGRESS SLICE
  tracker: array[egress_t] of array[tag_t] of entry_t;
  held_credits: array[egress_t] of tag_count_t;
  egress: array[egress_t] of egress_state_t;

  -- DRAIN
  draining: boolean;        -- traffic has stopped, and everything in flight must leave

  -- ORDER SCOREBOARD
  tm_order: array[egress_t] of array[owner_t] of array[slot_t] of slot_order_t;
  tm_order_count: array[egress_t] of array[owner_t] of 0..SLOTS;
  grant_order: array[egress_t] of array[tag_t] of packet_t;
  grant_order_count: array[egress_t] of tag_count_t;

-- COMMON FUNCTIONS

function pairs_of(cells: cells_t): pair_count_t;
begin
  if cells = 0 then
    return 1;
  end;
  return (cells + 1) / 2;
end;

function min_count(a: beat_count_t; b: tag_count_t): beat_count_t;
begin
  if a < b then
    return a;
  end;
  return b;
end;

function tag_add(t: tag_t; n: beat_count_t): tag_t;
begin
  return (t + n) % TAGS;
end;

procedure clear_deparser(o: owner_t);
begin
  undefine deparser[o];
  deparser[o].state := IDLE;
  deparser[o].pending := false;
end;

procedure clear_entry(e: egress_t; t: tag_t);
begin
  undefine tracker[e][t];
  tracker[e][t].full := false;
end;

procedure clear_progress(e: egress_t; i: 0..PROGRESS-1);
begin
  undefine progress[e][i];
  progress[e][i].active := false;
end;

procedure clear_egress(e: egress_t);
begin
  undefine egress[e];
  egress[e].active := false;
end;

procedure reset_block();
begin
  for o: owner_t do
    enq_credit[o] := ENQ_CREDITS;
    undefine link[o];
    enq_count[o] := 0;
    undefine enq_fifo[o];
    walk_count[o] := 0;
    undefine walk[o];
    dwalk_count[o] := 0;
    undefine dwalk[o];
    held[o] := false;
    elsewhere[o] := false;
    command_count[o] := 0;
    undefine command[o];
    pointer_count[o] := 0;
    undefine pointer[o];
    clear_deparser(o);
    owner_header[o] := HEADER_AT_RESET;
    for s: slot_t do
      slot_used[o][s] := false;
      allocated[o][s] := false;
      slot_gen[o][s] := 0;
    end;
    for p: pair_t do
      pair_used[o][p] := false;
      undefine pair_packet[o][p];
    end;
  end;
  router_header := HEADER_AT_RESET;
  for e: egress_t do
    deq_credit_owed[e] := DEQ_DEPTH;
    deq_count[e] := 0;
    undefine deq_queue[e];
    for i: 0..PROGRESS-1 do
      clear_progress(e, i);
    end;
    free_tags[e] := TAGS;
    next_tag[e] := 0;
    held_credits[e] := 0;
    for t: tag_t do
      clear_entry(e, t);
    end;
    clear_egress(e);
    grant_order_count[e] := 0;
    undefine grant_order[e];
    for o: owner_t do
      tm_order_count[e][o] := 0;
      undefine tm_order[e][o];
    end;
  end;
end;

procedure reset_tm();
begin
  for o: owner_t do
    tm_enq_queue[o] := 0;
    for s: slot_t do
      undefine tm_packet[o][s];
      tm_packet[o][s].valid := false;
    end;
  end;
  for e: egress_t do
    tm_deq_credit[e] := 0;
  end;
end;

-- PAIR POOL

function free_pairs(o: owner_t): pair_count_t;
var n: pair_count_t;
begin
  n := 0;
  for p: pair_t do
    if !pair_used[o][p] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Lowest free pair other than skip (PAIRS for none).
function lowest_free(o: owner_t; skip: pair_count_t): pair_t;
var q: pair_t;
begin
  for i: pair_t do
    if !pair_used[o][PAIRS-1-i] & PAIRS-1-i != skip then
      q := PAIRS-1-i;
    end;
  end;
  return q;
end;

procedure release_pair(o: owner_t; p: pair_t);
begin
  assert pair_used[o][p] "release of a free pair";
  pair_used[o][p] := false;
  undefine pair_packet[o][p];
  undefine link[o][p];
end;

procedure check_pair(o: owner_t; p: pair_t; pk: packet_t);
begin
  assert pair_used[o][p] "read of a free pair";
  assert pair_packet[o][p] = pk "read of a pair owned by another packet";
end;

-- COMMAND AND POINTER QUEUES

procedure push_command(o: owner_t; c: command_t);
begin
  assert command_count[o] < CMD_DEPTH "command queue overflow";
  command[o][command_count[o]] := c;
  command_count[o] := command_count[o] + 1;
end;

procedure pop_command(o: owner_t);
begin
  for i: 0..CMD_DEPTH-1 do
    if i+1 < command_count[o] then
      command[o][i] := command[o][i+1];
    end;
  end;
  undefine command[o][command_count[o]-1];
  command_count[o] := command_count[o] - 1;
end;

procedure push_walk(o: owner_t; p: pair_t; n: pair_count_t; pk: packet_t);
begin
  assert walk_count[o] < WALK_DEPTH "walk queue overflow";
  walk[o][walk_count[o]].pair := p;
  walk[o][walk_count[o]].left := n;
  walk[o][walk_count[o]].packet := pk;
  walk_count[o] := walk_count[o] + 1;
end;

procedure pop_walk(o: owner_t);
begin
  for i: 0..WALK_DEPTH-1 do
    if i+1 < walk_count[o] then
      walk[o][i] := walk[o][i+1];
    end;
  end;
  undefine walk[o][walk_count[o]-1];
  walk_count[o] := walk_count[o] - 1;
end;

procedure push_pointer(o: owner_t; p: pair_t; pk: packet_t);
begin
  assert pointer_count[o] < PTR_DEPTH "pointer queue overflow";
  pointer[o][pointer_count[o]].pair := p;
  pointer[o][pointer_count[o]].packet := pk;
  pointer_count[o] := pointer_count[o] + 1;
end;

procedure pop_pointer(o: owner_t);
begin
  for i: 0..PTR_DEPTH-1 do
    if i+1 < pointer_count[o] then
      pointer[o][i] := pointer[o][i+1];
    end;
  end;
  undefine pointer[o][pointer_count[o]-1];
  pointer_count[o] := pointer_count[o] - 1;
end;

-- ROUTER QUEUES

procedure return_deq_credit(e: egress_t);
begin
  assert tm_deq_credit[e] < DEQ_DEPTH "dequeue credit beyond the queue depth";
  tm_deq_credit[e] := tm_deq_credit[e] + 1;
end;

procedure remove_descriptor(e: egress_t; i: 0..DEQ_DEPTH-1);
begin
  for j: 0..DEQ_DEPTH-1 do
    if j >= i & j+1 < deq_count[e] then
      deq_queue[e][j] := deq_queue[e][j+1];
    end;
  end;
  undefine deq_queue[e][deq_count[e]-1];
  deq_count[e] := deq_count[e] - 1;
  return_deq_credit(e);
end;

procedure take_descriptor(e: egress_t; d: descriptor_t);
begin
  assert deq_count[e] < DEQ_DEPTH "dequeue descriptor without a credit";
  if VARIANT != CHECK_AT_GRANT & !allocated[d.owner][d.slot] then
    -- rejected and counted at the pins
    return_deq_credit(e);
  else
    if VARIANT != CHECK_AT_GRANT then
      allocated[d.owner][d.slot] := false;
    end;
    deq_queue[e][deq_count[e]] := d;
    deq_count[e] := deq_count[e] + 1;
  end;
end;

function active_count(e: egress_t): 0..PROGRESS;
var n: 0..PROGRESS;
begin
  n := 0;
  for i: 0..PROGRESS-1 do
    if progress[e][i].active then
      n := n + 1;
    end;
  end;
  return n;
end;

function granted_tags(e: egress_t): tag_count_t;
begin
  return TAGS - free_tags[e] - held_credits[e];
end;

-- Index of the descriptor that egress e serves next, or DEQ_DEPTH for none.
function pick(e: egress_t): 0..DEQ_DEPTH;
var d: descriptor_t;
var older: boolean;
var beats: beat_count_t;
begin
  for i: 0..WINDOW-1 do
    if i < deq_count[e] then
      d := deq_queue[e][i];
      older := false;
      for j: 0..WINDOW-1 do
        if j < i & deq_queue[e][j].owner = d.owner then
          older := true;
        end;
      end;
      if !older then
        beats := router_header + d.cells;
        if VARIANT = CHECK_AT_GRANT & !allocated[d.owner][d.slot] then
          return i;
        elsif d.discard | beats = 0 then
          if dwalk_count[d.owner] < DISCARD_DEPTH & command_count[d.owner] < CMD_DEPTH then
            return i;
          end;
        elsif !held[d.owner] & !elsewhere[d.owner] & command_count[d.owner] < CMD_DEPTH
              & ((pairs_of(d.cells) < 2 & VARIANT != R2_WALK_RELEASE) | walk_count[d.owner] < WALK_DEPTH)
              & (active_count(e) = 0 | (VARIANT = R1_LOOKAHEAD & active_count(e) < PROGRESS)) then
          if VARIANT = R1_NO_TAG_CREDIT then
            return i;
          elsif VARIANT = R1_WHOLE_PACKET then
            if free_tags[e] >= beats then
              return i;
            end;
          elsif free_tags[e] >= 1 then
            return i;
          end;
        end;
      end;
    end;
  end;
  return DEQ_DEPTH;
end;

procedure grant_chunk(e: egress_t; o: owner_t; kind: command_kind_t; left: beat_count_t; var n: beat_count_t);
var c: command_t;
begin
  if VARIANT = R1_NO_TAG_CREDIT then
    n := left;
  else
    n := min_count(left, free_tags[e]);
    free_tags[e] := free_tags[e] - n;
  end;
  undefine c;
  c.kind := kind;
  c.egress := e;
  c.tag := next_tag[e];
  c.beats := n;
  next_tag[e] := tag_add(next_tag[e], n);
  push_command(o, c);
end;

-- Tags are renamed after every drain so that the tracker head is always tag 0. The
-- tracker is a ring, so this only removes rotated copies of each state.
procedure rename_tags(e: egress_t);
begin
  for t: tag_t do
    if t+1 < TAGS then
      if tracker[e][t+1].full then
        tracker[e][t] := tracker[e][t+1];
      else
        clear_entry(e, t);
      end;
    else
      clear_entry(e, t);
    end;
  end;
  next_tag[e] := tag_add(next_tag[e], TAGS-1);
  for o: owner_t do
    for i: 0..CMD_DEPTH-1 do
      if i < command_count[o] then
        if (command[o][i].kind = START | command[o][i].kind = RESUME) & command[o][i].egress = e then
          command[o][i].tag := tag_add(command[o][i].tag, TAGS-1);
        end;
      end;
    end;
  end;
end;

-- EGRESS TRACKER WRITE

-- Beats reach the tracker in any order across owners, as the two lane inputs allow.
procedure tracker_write(e: egress_t; t: tag_t; pk: packet_t; index: beat_t; last: boolean);
begin
  if VARIANT != R1_NO_TAG_CREDIT then
    assert t < granted_tags(e) "beat for a tag that was not granted";
  end;
  assert !tracker[e][t].full "beat overwrites a full tracker entry";
  tracker[e][t].full := true;
  tracker[e][t].packet := pk;
  tracker[e][t].index := index;
  tracker[e][t].last := last;
end;

-- STARTUP AND RESET

startstate "reset"
begin
  reset_block();
  reset_tm();
  draining := false;
end;

rule "core reset"
  RESETS & !draining
==>
begin
  reset_block();
  if VARIANT != R5_TM_KEEPS then
    reset_tm();
  end;
end;

ruleset e: egress_t do
  rule "dequeue credit after reset"
    deq_credit_owed[e] > 0
  ==>
  begin
    deq_credit_owed[e] := deq_credit_owed[e] - 1;
    return_deq_credit(e);
  end;
end;

-- INGRESS

-- The lowest free pairs are taken, so a released pair is reused as early as possible.
ruleset o: owner_t; c: cells_t do
  rule "splitter stores a packet"
    !draining & c != CELLS_SKIP
    & exists s: slot_t do !slot_used[o][s] end
    & free_pairs(o) >= pairs_of(c)
    & enq_count[o] < ENQ_DEPTH
  ==>
  var s: slot_t;
  var pk: packet_t;
  var first: pair_t;
  var second: pair_t;
  begin
    first := lowest_free(o, PAIRS);
    if pairs_of(c) = 2 then
      second := lowest_free(o, first);
    end;
    for i: slot_t do
      if !slot_used[o][SLOTS-1-i] then
        s := SLOTS-1-i;
      end;
    end;
    slot_used[o][s] := true;
    slot_gen[o][s] := 1 - slot_gen[o][s];
    pk.owner := o;
    pk.slot := s;
    pk.gen := slot_gen[o][s];

    pair_used[o][first] := true;
    pair_packet[o][first] := pk;
    if pairs_of(c) = 2 then
      pair_used[o][second] := true;
      pair_packet[o][second] := pk;
      link[o][first] := second;
    end;

    undefine enq_fifo[o][enq_count[o]];
    enq_fifo[o][enq_count[o]].pair := first;
    enq_fifo[o][enq_count[o]].slot := s;
    enq_fifo[o][enq_count[o]].cells := c;
    enq_count[o] := enq_count[o] + 1;
  end;
end;

ruleset o: owner_t do
  rule "enqueue descriptor leaves"
    enq_count[o] > 0 & enq_credit[o] > 0
  ==>
  var s: slot_t;
  begin
    s := enq_fifo[o][0].slot;
    assert !allocated[o][s] "enqueue of an allocated slot";
    allocated[o][s] := true;
    enq_credit[o] := enq_credit[o] - 1;
    assert tm_enq_queue[o] < ENQ_CREDITS "enqueue descriptor without a credit";
    tm_enq_queue[o] := tm_enq_queue[o] + 1;
    assert !tm_packet[o][s].valid "traffic manager holds the slot already";
    tm_packet[o][s].valid := true;
    tm_packet[o][s].gen := slot_gen[o][s];
    tm_packet[o][s].pair := enq_fifo[o][0].pair;
    tm_packet[o][s].cells := enq_fifo[o][0].cells;
    for i: 0..ENQ_DEPTH-1 do
      if i+1 < enq_count[o] then
        enq_fifo[o][i] := enq_fifo[o][i+1];
      end;
    end;
    undefine enq_fifo[o][enq_count[o]-1];
    enq_count[o] := enq_count[o] - 1;
    if !ENQ_CREDIT_DELAY then
      tm_enq_queue[o] := tm_enq_queue[o] - 1;
      enq_credit[o] := enq_credit[o] + 1;
    end;
  end;

  rule "traffic manager returns an enqueue credit"
    ENQ_CREDIT_DELAY & tm_enq_queue[o] > 0
  ==>
  begin
    tm_enq_queue[o] := tm_enq_queue[o] - 1;
    assert enq_credit[o] < ENQ_CREDITS "enqueue credit beyond the queue depth";
    enq_credit[o] := enq_credit[o] + 1;
  end;
end;

-- TRAFFIC MANAGER DEQUEUE

ruleset o: owner_t; s: slot_t; e: egress_t; discard: boolean do
  rule "traffic manager dequeues"
    (DISCARDS | !discard) & tm_packet[o][s].valid & tm_deq_credit[e] > 0
  ==>
  var d: descriptor_t;
  begin
    tm_deq_credit[e] := tm_deq_credit[e] - 1;
    d.owner := o;
    d.slot := s;
    d.gen := tm_packet[o][s].gen;
    d.pair := tm_packet[o][s].pair;
    d.cells := tm_packet[o][s].cells;
    d.discard := discard;
    undefine tm_packet[o][s];
    tm_packet[o][s].valid := false;
    if !discard then
      assert tm_order_count[e][o] < SLOTS "order scoreboard overflow";
      tm_order[e][o][tm_order_count[e][o]].slot := s;
      tm_order[e][o][tm_order_count[e][o]].gen := d.gen;
      tm_order_count[e][o] := tm_order_count[e][o] + 1;
    end;
    take_descriptor(e, d);
  end;
end;

-- A stale descriptor names a slot whose allocated bit is clear when it is sampled.
ruleset o: owner_t; s: slot_t; e: egress_t; p: pair_t do
  rule "traffic manager sends a stale descriptor"
    STALE & !draining & !allocated[o][s] & !tm_packet[o][s].valid & tm_deq_credit[e] > 0
  ==>
  var d: descriptor_t;
  begin
    tm_deq_credit[e] := tm_deq_credit[e] - 1;
    d.owner := o;
    d.slot := s;
    d.gen := slot_gen[o][s];
    d.pair := p;
    d.cells := MAX_CELLS;
    d.discard := false;
    take_descriptor(e, d);
  end;
end;

-- ROUTER

ruleset e: egress_t do
  rule "router serves a descriptor"
    pick(e) < DEQ_DEPTH
  ==>
  var i: 0..DEQ_DEPTH-1;
  var d: descriptor_t;
  var beats: beat_count_t;
  var n: beat_count_t;
  var c: command_t;
  var pk: packet_t;
  var slot_index: 0..PROGRESS-1;
  begin
    i := pick(e);
    d := deq_queue[e][i];
    beats := router_header + d.cells;
    pk.owner := d.owner;
    pk.slot := d.slot;
    pk.gen := d.gen;

    if VARIANT = CHECK_AT_GRANT & !allocated[d.owner][d.slot] then
      remove_descriptor(e, i);
    elsif d.discard | beats = 0 then
      if VARIANT = CHECK_AT_GRANT then
        allocated[d.owner][d.slot] := false;
      end;
      if !d.discard then
        assert tm_order_count[e][d.owner] > 0 & tm_order[e][d.owner][0].slot = d.slot
          "zero-byte packet out of TM order";
        for j: 0..SLOTS-1 do
          if j+1 < tm_order_count[e][d.owner] then
            tm_order[e][d.owner][j] := tm_order[e][d.owner][j+1];
          end;
        end;
        undefine tm_order[e][d.owner][tm_order_count[e][d.owner]-1];
        tm_order_count[e][d.owner] := tm_order_count[e][d.owner] - 1;
      end;
      dwalk[d.owner][dwalk_count[d.owner]].pair := d.pair;
      dwalk[d.owner][dwalk_count[d.owner]].left := pairs_of(d.cells);
      dwalk[d.owner][dwalk_count[d.owner]].packet := pk;
      dwalk_count[d.owner] := dwalk_count[d.owner] + 1;
      undefine c;
      c.kind := DISCARD;
      c.slot := d.slot;
      push_command(d.owner, c);
      remove_descriptor(e, i);
    else
      if VARIANT = CHECK_AT_GRANT then
        allocated[d.owner][d.slot] := false;
      end;

      -- first grant keeps TM order per owner
      assert tm_order_count[e][d.owner] > 0 "grant of a packet the traffic manager did not send";
      assert tm_order[e][d.owner][0].slot = d.slot & tm_order[e][d.owner][0].gen = d.gen
        "owner's packets to one egress granted out of TM order";
      for j: 0..SLOTS-1 do
        if j+1 < tm_order_count[e][d.owner] then
          tm_order[e][d.owner][j] := tm_order[e][d.owner][j+1];
        end;
      end;
      undefine tm_order[e][d.owner][tm_order_count[e][d.owner]-1];
      tm_order_count[e][d.owner] := tm_order_count[e][d.owner] - 1;
      assert grant_order_count[e] < TAGS "grant scoreboard overflow";
      grant_order[e][grant_order_count[e]] := pk;
      grant_order_count[e] := grant_order_count[e] + 1;

      if VARIANT = R2_WALK_RELEASE then
        push_walk(d.owner, d.pair, pairs_of(d.cells), pk);
      elsif pairs_of(d.cells) >= 2 then
        push_walk(d.owner, d.pair, pairs_of(d.cells) - 1, pk);
      end;

      if VARIANT = R1_NO_TAG_CREDIT then
        n := beats;
      else
        n := min_count(beats, free_tags[e]);
        free_tags[e] := free_tags[e] - n;
      end;
      undefine c;
      c.kind := START;
      c.egress := e;
      c.tag := next_tag[e];
      c.beats := n;
      c.total := beats;
      c.slot := d.slot;
      c.pair := d.pair;
      c.cells := d.cells;
      next_tag[e] := tag_add(next_tag[e], n);
      push_command(d.owner, c);

      if n < beats then
        slot_index := 0;
        for j: 0..PROGRESS-1 do
          if progress[e][PROGRESS-1-j].active = false then
            slot_index := PROGRESS-1-j;
          end;
        end;
        progress[e][slot_index].active := true;
        progress[e][slot_index].packet := pk;
        progress[e][slot_index].left := beats - n;
        held[d.owner] := true;
      end;
      remove_descriptor(e, i);
    end;
  end;

  ruleset i: 0..PROGRESS-1 do
    rule "router grants the next chunk"
      progress[e][i].active & free_tags[e] >= 1
      & command_count[progress[e][i].packet.owner] < CMD_DEPTH
    ==>
    var n: beat_count_t;
    var o: owner_t;
    begin
      o := progress[e][i].packet.owner;
      grant_chunk(e, o, RESUME, progress[e][i].left, n);
      progress[e][i].left := progress[e][i].left - n;
      if progress[e][i].left = 0 then
        clear_progress(e, i);
        held[o] := false;
      end;
    end;
  end;
end;

-- The other egresses are folded into one flag per owner: while it is set, the owner sends a
-- packet elsewhere and takes no start from the modelled egress. It is raised only when the
-- owner has a descriptor waiting, where it can let another owner pass.
ruleset o: owner_t do
  rule "owner starts a packet to another egress"
    ELSEWHERE & !draining & !elsewhere[o] & !held[o] & deparser[o].state = IDLE & command_count[o] = 0
    & forall x: owner_t do !elsewhere[x] end
    & exists e: egress_t do exists i: 0..DEQ_DEPTH-1 do i < deq_count[e] & deq_queue[e][i].owner = o end end
  ==>
  begin
    elsewhere[o] := true;
  end;

  rule "owner ends its packet to another egress"
    elsewhere[o]
  ==>
  begin
    elsewhere[o] := false;
  end;
end;

rule "template write"
  TEMPLATE_WRITES & !draining & forall o: owner_t do command_count[o] < CMD_DEPTH end
==>
var c: command_t;
begin
  router_header := 1 - router_header;
  if VARIANT != R4_OWNER_TEMPLATE then
    undefine c;
    c.kind := TEMPLATE;
    c.header := router_header;
    for o: owner_t do
      push_command(o, c);
    end;
  end;
end;

ruleset o: owner_t do
  rule "owner template register write"
    VARIANT = R4_OWNER_TEMPLATE & owner_header[o] != router_header
  ==>
  begin
    owner_header[o] := router_header;
  end;
end;

-- OWNER SLICE

-- Pointers that the chunk at the head of the command queue needs, beyond those queued.
function chunk_ready(o: owner_t): boolean;
var first: beat_count_t;
var header: header_t;
var cells: cells_t;
var needed: pair_count_t;
var j: 0..MAX_BEATS;
begin
  if command[o][0].kind = START then
    first := 0;
    header := owner_header[o];
    cells := command[o][0].cells;
  elsif command[o][0].kind = RESUME & deparser[o].state = HELD then
    first := deparser[o].beat;
    header := deparser[o].header;
    cells := deparser[o].cells;
  else
    return true;
  end;
  needed := 0;
  for b: beat_t do
    if b >= first & b < first + command[o][0].beats & b >= header then
      j := b - header;
      if j < cells & j % 2 = 0 & j >= 2 then
        needed := needed + 1;
      end;
    end;
  end;
  return needed <= pointer_count[o];
end;

-- One beat of the chunk in progress: its cell read, its release and its tracker write.
procedure send_beat(o: owner_t);
var j: cells_t;
var q: pair_count_t;
var last_of_pair: boolean;
begin
  if deparser[o].beat >= deparser[o].header & deparser[o].beat - deparser[o].header < deparser[o].cells then
    j := deparser[o].beat - deparser[o].header;
    q := j / 2;
    if j % 2 = 0 & q >= 1 then
      assert pointer[o][0].packet = deparser[o].packet "pointer for another packet";
      deparser[o].pair := pointer[o][0].pair;
      pop_pointer(o);
      if deparser[o].pending then
        release_pair(o, deparser[o].pending_pair);
        deparser[o].pending := false;
        undefine deparser[o].pending_pair;
      end;
    end;
    check_pair(o, deparser[o].pair, deparser[o].packet);
    last_of_pair := (j % 2 = 1) | (j + 1 = deparser[o].cells);
    if last_of_pair & VARIANT != R2_WALK_RELEASE then
      if q + 1 = pairs_of(deparser[o].cells) | pointer_count[o] > 0 | VARIANT = RELEASE_EARLY then
        release_pair(o, deparser[o].pair);
      else
        deparser[o].pending := true;
        deparser[o].pending_pair := deparser[o].pair;
      end;
    end;
  end;

  tracker_write(deparser[o].egress, deparser[o].tag, deparser[o].packet, deparser[o].beat,
                deparser[o].beat + 1 = deparser[o].total);

  deparser[o].tag := tag_add(deparser[o].tag, 1);
  deparser[o].beat := deparser[o].beat + 1;
  deparser[o].left := deparser[o].left - 1;
  if deparser[o].beat = deparser[o].total then
    assert deparser[o].left = 0 "chunk runs past the packet";
    assert !deparser[o].pending "packet ends with a release pending";
    clear_deparser(o);
  elsif deparser[o].left = 0 then
    deparser[o].state := HELD;
    undefine deparser[o].tag;
  end;
end;


ruleset o: owner_t do
  rule "owner takes a command"
    command_count[o] > 0 & chunk_ready(o)
  ==>
  var c: command_t;
  var pk: packet_t;
  begin
    c := command[o][0];
    pop_command(o);
    switch c.kind
    case START:
      assert deparser[o].state = IDLE "start while the owner holds a packet";
      assert slot_used[o][c.slot] "start of a free slot";
      pk.owner := o;
      pk.slot := c.slot;
      pk.gen := slot_gen[o][c.slot];
      -- the header is copied out, so the slot is free from here
      slot_used[o][c.slot] := false;
      deparser[o].state := CHUNK;
      deparser[o].packet := pk;
      deparser[o].egress := c.egress;
      deparser[o].tag := c.tag;
      deparser[o].left := c.beats;
      deparser[o].beat := 0;
      deparser[o].header := owner_header[o];
      deparser[o].cells := c.cells;
      deparser[o].pair := c.pair;
      deparser[o].pending := false;
      if VARIANT = R4_OWNER_TEMPLATE then
        deparser[o].total := owner_header[o] + c.cells;
      else
        deparser[o].total := c.total;
        assert owner_header[o] + c.cells = c.total "header length differs from the router's";
      end;
      if c.cells = 0 & VARIANT != R2_WALK_RELEASE then
        check_pair(o, c.pair, pk);
        release_pair(o, c.pair);
      end;
    case RESUME:
      assert deparser[o].state = HELD "resume without a held packet";
      assert deparser[o].egress = c.egress "resume for another egress";
      deparser[o].state := CHUNK;
      deparser[o].tag := c.tag;
      deparser[o].left := c.beats;
    case DISCARD:
      assert slot_used[o][c.slot] "discard of a free slot";
      slot_used[o][c.slot] := false;
    case TEMPLATE:
      owner_header[o] := c.header;
    end;

    -- a chunk is sent whole, since the owner never stalls inside one
    while deparser[o].state = CHUNK do
      send_beat(o);
    end;
  end;

  rule "deparser releases after the next pointer"
    deparser[o].pending & pointer_count[o] > 0
  ==>
  begin
    release_pair(o, deparser[o].pending_pair);
    deparser[o].pending := false;
    undefine deparser[o].pending_pair;
  end;

  -- BUFFER MANAGER WALKS

  rule "walk sends a pointer"
    walk_count[o] > 0 & (pointer_count[o] < PTR_DEPTH | walk[o][0].left = 1 & VARIANT = R2_WALK_RELEASE)
  ==>
  var p: pair_t;
  var nxt: pair_t;
  begin
    p := walk[o][0].pair;
    check_pair(o, p, walk[o][0].packet);
    if VARIANT = R2_WALK_RELEASE then
      if walk[o][0].left > 1 then
        nxt := link[o][p];
        push_pointer(o, nxt, walk[o][0].packet);
        walk[o][0].pair := nxt;
      end;
      release_pair(o, p);
    else
      nxt := link[o][p];
      push_pointer(o, nxt, walk[o][0].packet);
      walk[o][0].pair := nxt;
    end;
    walk[o][0].left := walk[o][0].left - 1;
    if walk[o][0].left = 0 then
      pop_walk(o);
    end;
  end;

  rule "discard walk releases a pair"
    dwalk_count[o] > 0
  ==>
  var p: pair_t;
  begin
    p := dwalk[o][0].pair;
    check_pair(o, p, dwalk[o][0].packet);
    if dwalk[o][0].left > 1 then
      dwalk[o][0].pair := link[o][p];
    end;
    release_pair(o, p);
    dwalk[o][0].left := dwalk[o][0].left - 1;
    if dwalk[o][0].left = 0 then
      for i: 0..DISCARD_DEPTH-1 do
        if i+1 < dwalk_count[o] then
          dwalk[o][i] := dwalk[o][i+1];
        end;
      end;
      undefine dwalk[o][dwalk_count[o]-1];
      dwalk_count[o] := dwalk_count[o] - 1;
    end;
  end;
end;

-- EGRESS SLICE

ruleset e: egress_t do
  rule "egress takes the head entry"
    tracker[e][0].full
  ==>
  var x: entry_t;
  begin
    x := tracker[e][0];
    if x.index = 0 then
      assert !egress[e].active "packet starts inside another packet";
      assert grant_order_count[e] > 0 & grant_order[e][0] = x.packet "packet out of grant order";
      for j: 0..TAGS-1 do
        if j+1 < grant_order_count[e] then
          grant_order[e][j] := grant_order[e][j+1];
        end;
      end;
      undefine grant_order[e][grant_order_count[e]-1];
      grant_order_count[e] := grant_order_count[e] - 1;
      egress[e].active := true;
      egress[e].packet := x.packet;
      egress[e].next := 1;
    else
      assert egress[e].active & egress[e].packet = x.packet & egress[e].next = x.index
        "beat out of order";
      egress[e].next := egress[e].next + 1;
    end;
    if x.last then
      clear_egress(e);
    end;
    rename_tags(e);

    if VARIANT = R7_PACKET_CREDIT then
      held_credits[e] := held_credits[e] + 1;
      if x.last then
        free_tags[e] := free_tags[e] + held_credits[e];
        held_credits[e] := 0;
      end;
    elsif VARIANT != R1_NO_TAG_CREDIT then
      free_tags[e] := free_tags[e] + 1;
    end;
  end;
end;

-- PROPERTIES

invariant "a free slot holds no allocated bit"
  forall o: owner_t do
    forall s: slot_t do
      allocated[o][s] -> slot_used[o][s]
    end
  end;

-- DEADLOCK

-- Once traffic stops, every state must drain. A state that can neither move nor has
-- drained is reported as a deadlock.
function drained(): boolean;
begin
  return forall o: owner_t do
           enq_count[o] = 0 & tm_enq_queue[o] = 0
           & walk_count[o] = 0 & dwalk_count[o] = 0
           & command_count[o] = 0 & pointer_count[o] = 0
           & deparser[o].state = IDLE & !held[o] & !elsewhere[o]
           & forall s: slot_t do !slot_used[o][s] & !tm_packet[o][s].valid end
           & forall p: pair_t do !pair_used[o][p] end
         end
         & forall e: egress_t do
           deq_count[e] = 0 & deq_credit_owed[e] = 0 & free_tags[e] = TAGS
           & !egress[e].active
         end;
end;

rule "traffic stops"
  !draining
==>
begin
  draining := true;
end;

rule "block has drained"
  draining & drained()
==>
begin
end;
