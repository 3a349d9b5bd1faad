const
  VARIANT: 0;               -- 0 the specified pipeline, 1 to 3 a broken rule each

  PAIRS: 4;
  SLOTS: 1;
  MAX_CELLS: 5;             -- three pairs, the last one half used
  MAX_BEATS: MAX_CELLS + 1;
  PACK: 2;                  -- pairs per free-list word
  WORDS: 2;                 -- free-list words
  ALLOC_DEPTH: 1;
  PTR_DEPTH: 2;
  LINK_DEPTH: 2;
  WALK_DEPTH: 2;
  DISCARD_DEPTH: 1;
  ENQ_DEPTH: SLOTS;
  HEADER_BEATS: 0;          -- header-only beats before the payload; 0 leaves the walk least margin

  -- broken rules
  WALK_LATE: 1;             -- the walk issues its first read two cycles after the dequeue timeline
  PACK_RACE: 2;             -- an allocation may take from the packing register while its word is written
  NO_SKID: 3;               -- a pair's second cell is written even while its bank is read

type
  pair_t: 0..PAIRS-1;
  pair_count_t: 0..PAIRS;
  slot_t: 0..SLOTS-1;
  gen_t: 0..1;
  bank_t: 0..1;
  cells_t: 0..MAX_CELLS;
  beat_count_t: 0..MAX_BEATS;
  header_t: 0..HEADER_BEATS;

  packet_t: record
    slot: slot_t;
    gen: gen_t;
  end;

  content_t: record
    packet: packet_t;
    cell: cells_t;
  end;

  owner_state_t: enum { FREE, ALLOCATED, STORED, RELEASED };

  command_kind_t: enum { NONE, START, RESUME, DISCARD };

  command_t: record
    kind: command_kind_t;
    packet: packet_t;
    pair: pair_t;
    bank: bank_t;
    cells: cells_t;
    header: header_t;
    beats: beat_count_t;
  end;

  splitter_t: record
    active: boolean;
    packet: packet_t;
    cells: cells_t;
    written: cells_t;
    pair: pair_t;           -- pair being filled
    bank: bank_t;           -- bank of its first cell
    first: pair_t;
    first_bank: bank_t;
    header_done: boolean;
  end;

  skid_t: record
    valid: boolean;
    pair: pair_t;
    bank: bank_t;
    content: content_t;
  end;

  link_word_t: record
    next: pair_t;
    bank: bank_t;
  end;

  link_write_t: record
    pair: pair_t;
    next: pair_t;
    bank: bank_t;
  end;

  descriptor_t: record
    packet: packet_t;
    pair: pair_t;
    bank: bank_t;
    cells: cells_t;
    links_ahead: 0..LINK_DEPTH;
  end;

  walk_t: record
    packet: packet_t;
    pair: pair_t;           -- pair whose link is read next
    left: pair_count_t;     -- pointers still to send
  end;

  pointer_t: record
    valid: boolean;
    packet: packet_t;
    pair: pair_t;
    bank: bank_t;
  end;

  read_t: record
    valid: boolean;
    packet: packet_t;
    pair: pair_t;
    last: boolean;
  end;

  release_t: record
    valid: boolean;
    pair: pair_t;
    packet: packet_t;
  end;

  deparser_state_t: enum { IDLE, CHUNK, HELD };

  deparser_t: record
    state: deparser_state_t;
    packet: packet_t;
    cells: cells_t;
    header: header_t;
    total: beat_count_t;
    beat: beat_count_t;     -- next beat of the packet
    left: beat_count_t;     -- beats left in the chunk
    pair: pair_t;           -- pair of the next cell
    bank: bank_t;
    pending: boolean;       -- release waiting for the next pointer
    pending_pair: pair_t;
  end;

  progress_t: record
    active: boolean;
    packet: packet_t;
    left: beat_count_t;
  end;

var
  -- SLICE STORES
  slot_used: array[slot_t] of boolean;
  slot_gen: array[slot_t] of gen_t;
  header_store: array[slot_t] of packet_t;
  payload: array[bank_t] of array[pair_t] of content_t;

  -- SPLITTER
  splitter: splitter_t;
  skid: skid_t;
  header_wait: boolean;
  header_slot: slot_t;
  enq: array[0..ENQ_DEPTH-1] of descriptor_t;
  enq_count: 0..ENQ_DEPTH;

  -- BUFFER MANAGER
  owner: array[pair_t] of owner_state_t;
  owner_packet: array[pair_t] of packet_t;
  link: array[pair_t] of link_word_t;
  link_fifo: array[0..LINK_DEPTH-1] of link_write_t;
  link_count: 0..LINK_DEPTH;
  fresh: pair_count_t;
  words: array[0..WORDS-1] of array[0..PACK-1] of pair_t;
  word_count: 0..WORDS;
  packing: array[0..PACK-1] of pair_t;
  packing_count: 0..PACK;
  unpacked: array[0..PACK-1] of pair_t;
  unpacked_count: 0..PACK;
  word_read: boolean;       -- free-list read in flight
  alloc_out: release_t;     -- buf_alloc at the buffer manager's output register
  alloc_queue: array[0..ALLOC_DEPTH-1] of pair_t;
  alloc_count: 0..ALLOC_DEPTH;
  walk: array[0..WALK_DEPTH-1] of walk_t;
  walk_count: 0..WALK_DEPTH;
  walk_read: read_t;        -- link read issued at the last edge
  pointer_out: pointer_t;   -- buf_ptr at the buffer manager's output register
  pointers: array[0..PTR_DEPTH-1] of pointer_t;
  pointer_count: 0..PTR_DEPTH;
  discard: array[0..DISCARD_DEPTH-1] of walk_t;
  discard_count: 0..DISCARD_DEPTH;
  discard_read: read_t;
  discard_release: release_t;
  release_out: release_t;   -- buf_rel at the slice's output register
  release_band: release_t;  -- buf_rel registered at the buffer manager
  pointer_credits: 0..PTR_DEPTH;
  credit_out: boolean;      -- buf_ptr_credit at the slice's output register
  credit_band: boolean;

  -- ROUTER AND COMMAND PIPE
  tm: array[0..SLOTS-1] of descriptor_t;
  tm_count: 0..SLOTS;
  progress: progress_t;
  lane_busy: beat_count_t;
  walk_credits: 0..WALK_DEPTH;
  discard_credits: 0..DISCARD_DEPTH;
  command_out: command_t;   -- router output register, edge g
  command_band: command_t;  -- buffer manager, edge g+1
  command_pin: command_t;   -- slice pin register, edge g+2
  command_read: command_t;  -- deparser command register, edge g+3

  -- DEPARSER
  deparser: deparser_t;

  draining: boolean;

-- COMMON FUNCTIONS

function pairs_of(cells: cells_t): pair_count_t;
begin
  if cells = 0 then
    return 1;
  end;
  return (cells + 1) / 2;
end;

procedure clear_command(var c: command_t);
begin
  undefine c;
  c.kind := NONE;
end;

procedure clear_deparser();
begin
  undefine deparser;
  deparser.state := IDLE;
  deparser.pending := false;
end;

procedure clear_release(var r: release_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_read(var r: read_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_pointer(var p: pointer_t);
begin
  undefine p;
  p.valid := false;
end;

-- FREE LIST

procedure free_pair(p: pair_t);
begin
  assert owner[p] = RELEASED "free-list push of a pair that was not released";
  owner[p] := FREE;
  undefine owner_packet[p];
  undefine link[p];
  undefine payload[0][p];
  undefine payload[1][p];
  assert packing_count < PACK "packing register overflow";
  packing[packing_count] := p;
  packing_count := packing_count + 1;
end;

procedure release_pair(p: pair_t; pk: packet_t);
begin
  assert owner[p] = STORED & owner_packet[p] = pk "release of a pair the packet does not own";
  owner[p] := RELEASED;
end;

procedure check_read(p: pair_t; pk: packet_t);
begin
  assert owner[p] = STORED "read of a pair that is not stored";
  assert owner_packet[p] = pk "read of a pair owned by another packet";
end;

-- DEPARSER BEAT

-- One beat at this edge. It returns the bank read (2 for none) and the pair it releases.
procedure deparser_beat(var read_bank: 0..2; var release: release_t);
var j: cells_t;
var q: pair_count_t;
var last: boolean;
begin
  read_bank := 2;
  if deparser.beat >= deparser.header & deparser.beat - deparser.header < deparser.cells then
    j := deparser.beat - deparser.header;
    q := j / 2;
    if j % 2 = 0 & q >= 1 then
      -- the owner never stalls inside a chunk, so the pointer must be here
      assert pointer_count > 0 "pointer late: the deparser would stall inside a chunk";
      assert pointers[0].packet = deparser.packet "pointer of another packet";
      deparser.pair := pointers[0].pair;
      deparser.bank := pointers[0].bank;
      for i: 0..PTR_DEPTH-1 do
        if i+1 < pointer_count then
          pointers[i] := pointers[i+1];
        end;
      end;
      clear_pointer(pointers[pointer_count-1]);
      pointer_count := pointer_count - 1;
      credit_out := true;
      if deparser.pending then
        release.valid := true;
        release.pair := deparser.pending_pair;
        release.packet := deparser.packet;
        deparser.pending := false;
        undefine deparser.pending_pair;
      end;
    end;
    check_read(deparser.pair, deparser.packet);
    if j % 2 = 0 then
      read_bank := deparser.bank;
    else
      read_bank := 1 - deparser.bank;
    end;
    assert payload[read_bank][deparser.pair].packet = deparser.packet
           & payload[read_bank][deparser.pair].cell = j "payload read returns the wrong cell";
    last := (j % 2 = 1) | (j + 1 = deparser.cells);
    if last then
      if q + 1 = pairs_of(deparser.cells) | pointer_count > 0 then
        -- buf_rel carries one pair a cycle
        assert !release.valid "two releases in one cycle";
        release.valid := true;
        release.pair := deparser.pair;
        release.packet := deparser.packet;
      else
        deparser.pending := true;
        deparser.pending_pair := deparser.pair;
      end;
    end;
  end;

  deparser.beat := deparser.beat + 1;
  deparser.left := deparser.left - 1;
  if deparser.beat = deparser.total then
    assert deparser.left = 0 "chunk runs past the packet";
    assert !deparser.pending "packet ends with a release pending";
    clear_deparser();
  elsif deparser.left = 0 then
    deparser.state := HELD;
  end;
end;

-- STARTUP

procedure reset();
begin
  for s: slot_t do
    slot_used[s] := false;
    slot_gen[s] := 0;
    undefine header_store[s];
  end;
  undefine payload;
  undefine splitter;
  splitter.active := false;
  undefine skid;
  skid.valid := false;
  header_wait := false;
  undefine header_slot;
  undefine enq;
  enq_count := 0;
  for p: pair_t do
    owner[p] := FREE;
  end;
  undefine owner_packet;
  undefine link;
  undefine link_fifo;
  link_count := 0;
  fresh := 0;
  undefine words;
  word_count := 0;
  undefine packing;
  packing_count := 0;
  undefine unpacked;
  unpacked_count := 0;
  word_read := false;
  clear_release(alloc_out);
  undefine alloc_queue;
  alloc_count := 0;
  undefine walk;
  walk_count := 0;
  clear_read(walk_read);
  clear_pointer(pointer_out);
  for i: 0..PTR_DEPTH-1 do
    clear_pointer(pointers[i]);
  end;
  pointer_count := 0;
  undefine discard;
  discard_count := 0;
  clear_read(discard_read);
  clear_release(discard_release);
  pointer_credits := PTR_DEPTH;
  credit_out := false;
  credit_band := false;
  clear_release(release_out);
  clear_release(release_band);
  undefine tm;
  tm_count := 0;
  undefine progress;
  progress.active := false;
  lane_busy := 0;
  walk_credits := WALK_DEPTH;
  discard_credits := DISCARD_DEPTH;
  clear_command(command_out);
  clear_command(command_band);
  clear_command(command_pin);
  clear_command(command_read);
  clear_deparser();
  draining := false;
end;

startstate "reset"
begin
  reset();
end;

-- ROUTER CHOICES

-- kind: 0 none, 1 start, 2 resume, 3 discard. A chunk is 1 or 2 beats, or the rest (size 3).
function router_may(kind: 0..3; s: slot_t; size: 1..3; header: header_t): boolean;
var d: descriptor_t;
var total: beat_count_t;
begin
  switch kind
  case 0:
    return s = 0 & size = 1 & header = 0;
  case 1:
    if lane_busy != 0 | progress.active | s >= tm_count then
      return false;
    end;
    d := tm[s];
    total := header + d.cells;
    if total = 0 then
      return false;
    end;
    if pairs_of(d.cells) >= 2 & walk_credits = 0 then
      return false;
    end;
    return size = 3 | size < total;
  case 2:
    return lane_busy = 0 & progress.active & s = 0 & header = 0 & (size = 3 | size < progress.left);
  case 3:
    return s < tm_count & discard_credits > 0 & size = 1 & header = 0;
  end;
end;

function router_idle_allowed(): boolean;
begin
  -- while draining, the router never idles when it could send
  if !draining then
    return true;
  end;
  return !exists s: slot_t do exists size: 1..3 do exists h: header_t do
           router_may(1, s, size, h) | router_may(2, s, size, h) | router_may(3, s, size, h)
         end end end;
end;

-- ingress: 0 idle, 1 next cell, 2 a new packet of the given cell count
function ingress_may(kind: 0..2; cells: cells_t): boolean;
begin
  switch kind
  case 0:
    return cells = 0 & (!draining | !splitter.active | skid.valid | header_wait
                         | (splitter.written % 2 = 0 & splitter.written > 0 & alloc_count = 0)
                         | splitter.written = splitter.cells);
  case 1:
    return cells = 0 & splitter.active & splitter.written < splitter.cells & !skid.valid
           & (splitter.written % 2 = 1 | splitter.written = 0 | alloc_count > 0);
  case 2:
    return !draining & !splitter.active & !header_wait & (cells = 0 | cells = 2 | cells = MAX_CELLS)
           & alloc_count > 0 & enq_count < ENQ_DEPTH
           & exists s: slot_t do !slot_used[s] end;
  end;
end;

-- DRAIN

function drained(): boolean;
begin
  -- pairs waiting in the allocation queue count as free
  return forall p: pair_t do owner[p] = FREE | owner[p] = ALLOCATED end
         & forall x: slot_t do !slot_used[x] end
         & !splitter.active & !header_wait & !skid.valid & enq_count = 0 & tm_count = 0
         & link_count = 0 & walk_count = 0 & discard_count = 0 & !walk_read.valid
         & !discard_read.valid & !discard_release.valid & !pointer_out.valid & pointer_count = 0
         & !release_out.valid & !release_band.valid
         & deparser.state = IDLE & !progress.active
         & command_out.kind = NONE & command_band.kind = NONE & command_pin.kind = NONE
         & command_read.kind = NONE;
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
  draining := false;
end;

-- CLOCK

ruleset ingress: 0..2; cells: cells_t; router: 0..3; s: slot_t; size: 1..3; header: header_t do
  rule "clock edge"
    ingress_may(ingress, cells)
    & (router = 0 ? router_may(0, s, size, header) & router_idle_allowed() : router_may(router, s, size, header))
  ==>
  var read_bank: 0..2;
  var header_read: boolean;
  var release: release_t;
  var pin: command_t;
  var band: command_t;
  var stage: command_t;
  var c: command_t;
  var d: descriptor_t;
  var bank: bank_t;
  var p: pair_t;
  var port_busy: boolean;
  var write_word: boolean;
  var direct: boolean;
  var taken: boolean;
  var slot: slot_t;
  var total: beat_count_t;
  var n: beat_count_t;
  var walk_done: boolean;
  var walk_in_flight: boolean;
  begin
    pin := command_pin;
    band := command_band;
    stage := command_read;
    walk_in_flight := walk_read.valid;
    read_bank := 2;
    header_read := false;
    clear_release(release);

    -- HEADER READ AT g+3
    if pin.kind = START then
      assert slot_used[pin.packet.slot] "start of a free slot";
      header_read := true;
      assert header_store[pin.packet.slot] = pin.packet "header read returns another packet";
      slot_used[pin.packet.slot] := false;
    end;

    -- DEPARSER, PAYLOAD READS FROM g+4
    if stage.kind = START | stage.kind = RESUME then
      assert deparser.state != CHUNK "chunks overlap on the owner's lane";
      if stage.kind = START then
        assert deparser.state = IDLE "start while the owner holds a packet";
        deparser.state := CHUNK;
        deparser.packet := stage.packet;
        deparser.cells := stage.cells;
        deparser.header := stage.header;
        deparser.total := stage.header + stage.cells;
        deparser.beat := 0;
        deparser.pair := stage.pair;
        deparser.bank := stage.bank;
        deparser.pending := false;
        if stage.cells = 0 then
          check_read(stage.pair, stage.packet);
          release.valid := true;
          release.pair := stage.pair;
          release.packet := stage.packet;
        end;
      else
        assert deparser.state = HELD "resume without a held packet";
        deparser.state := CHUNK;
      end;
      deparser.left := stage.beats;
    end;
    if pin.kind = DISCARD then
      assert slot_used[pin.packet.slot] "discard of a free slot";
      slot_used[pin.packet.slot] := false;
    end;
    if deparser.state = CHUNK then
      deparser_beat(read_bank, release);
    end;

    -- POINTER PATH
    if pointer_out.valid then
      assert pointer_count < PTR_DEPTH "pointer queue overflow";
      pointers[pointer_count] := pointer_out;
      pointer_count := pointer_count + 1;
      clear_pointer(pointer_out);
    end;
    if credit_band then
      pointer_credits := pointer_credits + 1;
    end;
    credit_band := credit_out;
    credit_out := false;

    -- RELEASE PATH
    if release_band.valid then
      free_pair(release_band.pair);
    elsif discard_release.valid then
      -- the discard walk frees only in cycles that no owner release uses
      free_pair(discard_release.pair);
      clear_release(discard_release);
    end;
    release_band := release_out;
    if release.valid then
      release_pair(release.pair, release.packet);
    end;
    release_out := release;

    -- FREE LIST
    -- A full packing register is written at once, so the macro write wins over a read.
    write_word := packing_count = PACK;
    if word_read then
      for i: 0..PACK-1 do
        unpacked[i] := words[0][i];
      end;
      unpacked_count := PACK;
      for w: 0..WORDS-1 do
        if w+1 < word_count then
          words[w] := words[w+1];
        end;
      end;
      undefine words[word_count-1];
      word_count := word_count - 1;
      word_read := false;
    end;

    -- ALLOCATION
    -- Sources in order: the fresh-pair counter, the word read out, then the packing register
    -- while no word is in the macro. The packing register is not used in a cycle that writes it.
    if alloc_out.valid then
      assert alloc_count < ALLOC_DEPTH "allocation queue overflow";
      alloc_queue[alloc_count] := alloc_out.pair;
      alloc_count := alloc_count + 1;
    end;
    clear_release(alloc_out);
    if alloc_count < ALLOC_DEPTH then
      taken := false;
      direct := word_count = 0 & !word_read & packing_count > 0 & (!write_word | VARIANT = PACK_RACE);
      if fresh < PAIRS then
        p := fresh;
        fresh := fresh + 1;
        taken := true;
      elsif unpacked_count > 0 then
        p := unpacked[unpacked_count-1];
        undefine unpacked[unpacked_count-1];
        unpacked_count := unpacked_count - 1;
        taken := true;
      elsif direct then
        p := packing[packing_count-1];
        if !write_word then
          undefine packing[packing_count-1];
          packing_count := packing_count - 1;
        end;
        taken := true;
      end;
      if taken then
        assert owner[p] = FREE "allocation of a pair in use";
        owner[p] := ALLOCATED;
        alloc_out.valid := true;
        alloc_out.pair := p;
      end;
    end;
    if write_word then
      assert word_count < WORDS "free list full";
      for i: 0..PACK-1 do
        words[word_count][i] := packing[i];
      end;
      word_count := word_count + 1;
      undefine packing;
      packing_count := 0;
    end;
    if unpacked_count = 0 & word_count > 0 & !word_read & !write_word & fresh = PAIRS then
      word_read := true;
    end;

    -- SPLITTER
    if !header_read & header_wait then
      header_store[header_slot] := splitter.packet;
      header_wait := false;
      splitter.header_done := true;
    end;
    if skid.valid & read_bank != skid.bank then
      -- the skid is written in the first cycle its bank is not read
      payload[skid.bank][skid.pair] := skid.content;
      undefine skid;
      skid.valid := false;
    end;
    if ingress = 2 then
      for i: slot_t do
        if !slot_used[SLOTS-1-i] then
          slot := SLOTS-1-i;
        end;
      end;
      slot_used[slot] := true;
      slot_gen[slot] := 1 - slot_gen[slot];
      undefine splitter;
      splitter.active := true;
      splitter.packet.slot := slot;
      splitter.packet.gen := slot_gen[slot];
      splitter.cells := cells;
      splitter.written := 0;
      splitter.header_done := false;
      header_wait := true;
      header_slot := slot;
      p := alloc_queue[0];
      for i: 0..ALLOC_DEPTH-1 do
        if i+1 < alloc_count then
          alloc_queue[i] := alloc_queue[i+1];
        end;
      end;
      undefine alloc_queue[alloc_count-1];
      alloc_count := alloc_count - 1;
      assert owner[p] = ALLOCATED "splitter takes a pair that was not allocated";
      owner[p] := STORED;
      owner_packet[p] := splitter.packet;
      splitter.pair := p;
      splitter.first := p;
      -- a header-only packet keeps bank 0 for its unused first cell
      splitter.bank := 0;
      splitter.first_bank := 0;
    elsif ingress = 1 then
      if splitter.written % 2 = 0 then
        bank := read_bank = 0 ? 1 : 0;
        if splitter.written > 0 then
          p := alloc_queue[0];
          for i: 0..ALLOC_DEPTH-1 do
            if i+1 < alloc_count then
              alloc_queue[i] := alloc_queue[i+1];
            end;
          end;
          undefine alloc_queue[alloc_count-1];
          alloc_count := alloc_count - 1;
          assert owner[p] = ALLOCATED "splitter takes a pair that was not allocated";
          owner[p] := STORED;
          owner_packet[p] := splitter.packet;
          assert link_count < LINK_DEPTH "link FIFO overflow";
          link_fifo[link_count].pair := splitter.pair;
          link_fifo[link_count].next := p;
          link_fifo[link_count].bank := bank;
          link_count := link_count + 1;
          splitter.pair := p;
        else
          splitter.first_bank := bank;
        end;
        splitter.bank := bank;
        assert bank != read_bank "payload bank written and read in one cycle";
        payload[bank][splitter.pair].packet := splitter.packet;
        payload[bank][splitter.pair].cell := splitter.written;
      else
        bank := 1 - splitter.bank;
        if read_bank = bank & VARIANT != NO_SKID then
          skid.valid := true;
          skid.pair := splitter.pair;
          skid.bank := bank;
          skid.content.packet := splitter.packet;
          skid.content.cell := splitter.written;
        else
          assert bank != read_bank "payload bank written and read in one cycle";
          payload[bank][splitter.pair].packet := splitter.packet;
          payload[bank][splitter.pair].cell := splitter.written;
        end;
      end;
      splitter.written := splitter.written + 1;
    end;

    -- the descriptor waits behind the link writes sent before it
    if splitter.active & splitter.written = splitter.cells & !skid.valid & splitter.header_done
       & ingress != 2 then
      undefine d;
      d.packet := splitter.packet;
      d.pair := splitter.first;
      d.bank := splitter.first_bank;
      d.cells := splitter.cells;
      d.links_ahead := link_count;
      enq[enq_count] := d;
      enq_count := enq_count + 1;
      undefine splitter;
      splitter.active := false;
    end;

    -- WALK QUEUES
    if band.kind = START & pairs_of(band.cells) >= 2 then
      assert walk_count < WALK_DEPTH "walk queue overflow";
      walk[walk_count].packet := band.packet;
      walk[walk_count].pair := band.pair;
      walk[walk_count].left := pairs_of(band.cells) - 1;
      walk_count := walk_count + 1;
    end;
    if band.kind = DISCARD then
      assert discard_count < DISCARD_DEPTH "discard queue overflow";
      discard[discard_count].packet := band.packet;
      discard[discard_count].pair := band.pair;
      discard[discard_count].left := pairs_of(band.cells);
      discard_count := discard_count + 1;
    end;

    -- LINK RAM DATA
    walk_done := false;
    if walk_read.valid then
      pointer_out.valid := true;
      pointer_out.packet := walk_read.packet;
      pointer_out.pair := link[walk_read.pair].next;
      pointer_out.bank := link[walk_read.pair].bank;
      walk[0].pair := link[walk_read.pair].next;
      walk[0].left := walk[0].left - 1;
      if walk[0].left = 0 then
        for i: 0..WALK_DEPTH-1 do
          if i+1 < walk_count then
            walk[i] := walk[i+1];
          end;
        end;
        undefine walk[walk_count-1];
        walk_count := walk_count - 1;
        walk_done := true;
      end;
      clear_read(walk_read);
    end;
    if discard_read.valid then
      discard[0].pair := link[discard_read.pair].next;
      discard_release.valid := true;
      discard_release.pair := discard_read.pair;
      discard_release.packet := discard_read.packet;
      release_pair(discard_read.pair, discard_read.packet);
      clear_read(discard_read);
    end;

    -- LINK RAM PORT
    -- The packet walk has priority and reads at most every other cycle, then link writes, then
    -- the discard walk.
    port_busy := false;
    if walk_count > 0 & !walk_in_flight & pointer_credits > 0
       & !(VARIANT = WALK_LATE & (band.kind = START | pin.kind = START)) then
      check_read(walk[0].pair, walk[0].packet);
      walk_read.valid := true;
      walk_read.packet := walk[0].packet;
      walk_read.pair := walk[0].pair;
      walk_read.last := walk[0].left = 1;
      pointer_credits := pointer_credits - 1;
      port_busy := true;
    end;
    if !port_busy & link_count > 0 then
      assert owner[link_fifo[0].pair] = STORED "link write to a pair that is not stored";
      link[link_fifo[0].pair].next := link_fifo[0].next;
      link[link_fifo[0].pair].bank := link_fifo[0].bank;
      for i: 0..LINK_DEPTH-1 do
        if i+1 < link_count then
          link_fifo[i] := link_fifo[i+1];
        end;
      end;
      undefine link_fifo[link_count-1];
      link_count := link_count - 1;
      for i: 0..ENQ_DEPTH-1 do
        if i < enq_count then
          if enq[i].links_ahead > 0 then
            enq[i].links_ahead := enq[i].links_ahead - 1;
          end;
        end;
      end;
      port_busy := true;
    end;
    if discard_count > 0 & !discard_release.valid & !discard_read.valid then
      if discard[0].left = 1 then
        -- the chain's last pair needs no link word
        discard_release.valid := true;
        discard_release.pair := discard[0].pair;
        discard_release.packet := discard[0].packet;
        release_pair(discard[0].pair, discard[0].packet);
        undefine discard[0];
        discard_count := 0;
        discard_credits := discard_credits + 1;
      elsif !port_busy then
        check_read(discard[0].pair, discard[0].packet);
        discard_read.valid := true;
        discard_read.packet := discard[0].packet;
        discard_read.pair := discard[0].pair;
        discard_read.last := false;
        discard[0].left := discard[0].left - 1;
        port_busy := true;
      end;
    end;

    -- COMMAND PIPE
    if walk_done then
      walk_credits := walk_credits + 1;
    end;
    command_read := pin;
    if command_read.kind = DISCARD then
      clear_command(command_read);
    end;
    command_pin := band;
    command_band := command_out;

    -- ROUTER
    clear_command(c);
    if lane_busy > 0 then
      lane_busy := lane_busy - 1;
    end;
    switch router
    case 1:
      d := tm[s];
      total := header + d.cells;
      n := size = 3 ? total : size;
      c.kind := START;
      c.packet := d.packet;
      c.pair := d.pair;
      c.bank := d.bank;
      c.cells := d.cells;
      c.header := header;
      c.beats := n;
      if pairs_of(d.cells) >= 2 then
        walk_credits := walk_credits - 1;
      end;
      if n < total then
        progress.active := true;
        progress.packet := d.packet;
        progress.left := total - n;
      end;
      lane_busy := n - 1;
    case 2:
      n := size = 3 ? progress.left : size;
      c.kind := RESUME;
      c.beats := n;
      progress.left := progress.left - n;
      if progress.left = 0 then
        undefine progress;
        progress.active := false;
      end;
      lane_busy := n - 1;
    case 3:
      d := tm[s];
      c.kind := DISCARD;
      c.packet := d.packet;
      c.pair := d.pair;
      c.cells := d.cells;
      discard_credits := discard_credits - 1;
    end;
    if router = 1 | router = 3 then
      for i: 0..SLOTS-1 do
        if i >= s & i+1 < tm_count then
          tm[i] := tm[i+1];
        end;
      end;
      undefine tm[tm_count-1];
      tm_count := tm_count - 1;
    end;
    command_out := c;

    -- TM LINK
    -- The descriptor leaves once the links ahead of it are written, and the TM may send its
    -- dequeue descriptor from the next edge.
    if enq_count > 0 then
      if enq[0].links_ahead = 0 then
        tm[tm_count] := enq[0];
        tm_count := tm_count + 1;
        for i: 0..ENQ_DEPTH-1 do
          if i+1 < enq_count then
            enq[i] := enq[i+1];
          end;
        end;
        undefine enq[enq_count-1];
        enq_count := enq_count - 1;
      end;
    end;
  end;
end;

-- OWNERSHIP

function in_free_list(p: pair_t): 0..8;
var n: 0..8;
begin
  n := 0;
  if p >= fresh then
    n := n + 1;
  end;
  for w: 0..WORDS-1 do
    for i: 0..PACK-1 do
      if w < word_count & words[w][i] = p then
        n := n + 1;
      end;
    end;
  end;
  for i: 0..PACK-1 do
    if i < packing_count & packing[i] = p then
      n := n + 1;
    end;
    if i < unpacked_count & unpacked[i] = p then
      n := n + 1;
    end;
  end;
  return n;
end;

function in_alloc_path(p: pair_t): 0..4;
var n: 0..4;
begin
  n := 0;
  if alloc_out.valid & alloc_out.pair = p then
    n := n + 1;
  end;
  for i: 0..ALLOC_DEPTH-1 do
    if i < alloc_count & alloc_queue[i] = p then
      n := n + 1;
    end;
  end;
  return n;
end;

function in_release_path(p: pair_t): 0..4;
var n: 0..4;
begin
  n := 0;
  if release_out.valid & release_out.pair = p then
    n := n + 1;
  end;
  if release_band.valid & release_band.pair = p then
    n := n + 1;
  end;
  if discard_release.valid & discard_release.pair = p then
    n := n + 1;
  end;
  return n;
end;

invariant "every pair in exactly one place"
  forall p: pair_t do
    in_free_list(p) = (owner[p] = FREE ? 1 : 0)
    & in_alloc_path(p) = (owner[p] = ALLOCATED ? 1 : 0)
    & in_release_path(p) = (owner[p] = RELEASED ? 1 : 0)
  end;
