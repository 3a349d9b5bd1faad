Polder-DPX plan
===============

Polder-DPX is the header-split and deparser-merge block at the traffic
manager (TM) boundary of a 12.8 Tb/s switch. One block serves four 200G port
groups, and the chip holds sixteen blocks. On ingress, each port group's
packets are split in two. The parsed header vector goes into a header store,
the rest of the packet goes into a payload store as 32-byte cells, and an
enqueue descriptor tells the TM where the packet lies. On dequeue, the TM
sends a descriptor with a template number and up to four field rewrites. The
slice that owns the packet rebuilds the header from the stored vector, merges
it with the payload and sends the finished beats across the top to the egress
slice, which drives its egress stream.

The block is closed on ASAP7 at 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C with
an end-of-life timing grade, and hold is also checked at FF. What is seen at
the ports and registers is specified in *Polder-DPX interface*. This note
holds the design behind that contract and derives its sizes and margins.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
   * - ``dpx_slice``
     - four, ``u_slice0`` to ``u_slice3``
     - one port group: ingress stage, splitter, slot pool, header and
       payload stores, deparser, template table, read tracker, egress stage
   * - ``dpx_top``
     - one
     - the four slices, the band (buffer managers, return crossbar), TM
       links, request router, register block, reset synchronizers

The slice is hardened once and placed four times. No instance overrides a
parameter, so every shared size comes from the package ``dpx_pkg``
(``TRACKER_ENTRIES`` is 16). SRAMs, clock gates and synchronizers sit behind
wrappers:

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Cell
   * - ``dpx_sram_256x128``
     - ``fakeram_256x128``
   * - ``dpx_sram_64x256``
     - ``fakeram7_64x256``
   * - ``dpx_sram_256x32``
     - ``fakeram7_256x32``
   * - ``dpx_clock_gate``
     - ``ICGx2_ASAP7_75t_L``, test enable on ``scan_en``
   * - ``dpx_sync``
     - two flops on the receiving clock

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Reaches
   * - ``clk``
     - south edge, between ``egr1`` and ``egr2``
     - 941 ps
     - every slice and the top
   * - ``axi_clk``
     - west edge
     - 1882 ps
     - the register block only
   * - scan shift
     - both clock pins
     - 5 ns
     - every scan flop, in mode ``shift``

``axi_clk`` is ``clk`` divided by two outside the block, with each of its
rising edges on a rising edge of ``clk``. We time it as a clock related to
``clk``, so a path between the two domains is an ordinary synchronous path
and needs no synchronizer. The register access still crosses between the
domains with a four-phase handshake, because each domain has its own reset
(see Resets).

There are two modes. In ``func`` the clocks run at their periods and
``scan_en`` is 0. In ``shift`` both clock pins run at 5 ns and ``scan_en`` is
1, which also opens every clock gate through its test enable. Setup
uncertainty is 30 ps and hold uncertainty 10 ps in both modes.

The external delays at the top's ports are budgets on the chip's side of each
edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Delay, each way
   * - north
     - ``ing<i>_*``
     - ``clk``
     - 375 ps
   * - south
     - ``egr<i>_*``
     - ``clk``
     - 425 ps
   * - east
     - ``tm<i>_*``
     - ``clk``
     - 515 ps
   * - west
     - ``s_axi_*``
     - ``axi_clk``
     - 940 ps

Every slice port is registered inside the slice next to its pin, and every
top path into a slice starts at a top register. Each wire between the levels
therefore has most of a cycle, and one set of port budgets serves the slice
in all four places.

Units of a slice
----------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ingress stage
     - registers ``ing_*`` and ``ing_hv_*`` at the pins, with skid buffers
       and registered ready
   * - splitter
     - pairs the n-th vector with the n-th packet, takes a slot and a first
       pair at the packet's start, strips ``hv_strip`` bytes, realigns the
       payload to cell boundaries with a byte rotator, writes the cells,
       sends a link for each pair after the first and, after the last cell,
       the enqueue descriptor
   * - slot pool
     - 64 header slots, handed to the splitter and freed by the deparser
       once the slot has been read
   * - header store
     - two ``fakeram7_64x256`` side by side, so one slot of 512 bits is read
       or written per cycle
   * - payload store
     - bank 0 and bank 1, each two ``fakeram_256x128`` side by side, 256
       cells of 256 bits
   * - deparser
     - on a start command reads the slot, applies the rewrites, copies the
       template, emits 16 containers a beat through the container crossbar,
       reads the payload cells in chain order, rotates the header tail
       against the payload head and drives one return beat a cycle with its
       tag
   * - template table
     - eight templates, written only by template-write commands
   * - read tracker
     - ``TRACKER_ENTRIES`` beat entries for this slice's egress, written by
       tag from the two lane inputs and drained in tag order, with a credit
       to the router for each entry read
   * - egress stage
     - drives ``egr_*`` from the tracker head, with a bypass from a lane
       input when the tracker is empty and the beat carries the head tag

Clock gates are placed on the tracker entries, the template table and the
header vector that the deparser holds.

The deparser emits the header first. A header is ``2n`` bytes for a template
of ``n`` containers, so it takes at most two beats, and since ``2n`` is even
the merge rotator needs only 16 positions of two bytes. With ``h`` =
floor(2n/32) and ``r`` = 2n mod 32, byte ``j`` of beat ``k >= h`` is payload
byte 32(k - h) + j - r (a negative index is a header byte). Bytes after the
packet's end in the last beat are zero. Each beat needs at most one payload
cell. The cells are read in chain order: the first pair's first cell from the
descriptor's bank, its second cell from the other bank, then the next pair
from the pointer queue.

The deparser never stalls inside a chunk, so its beat timing is fixed once a
chunk is granted. Between the chunks of a long packet it holds its walk
position, rotator residue, container position, header vector and template
copy. It releases each pair after the pair's last payload read, and a pair
that has no read (payload length 0) when the header is read. A discard
command frees the slot, and a template-write command writes the template
table.

Units of the top
----------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Place
     - Function
   * - TM links
     - east end
     - per port group, an enqueue queue (4 deep) that spends the TM's 8
       credits, and a dequeue queue of ``TM_DEQ_DEPTH`` (8) entries whose
       depth the TM holds as credits
   * - request router
     - east end
     - allocated bits, rejects, discards, beat counts, order, chunks and
       tags, by the rules below
   * - buffer manager
     - band, under each slice
     - link RAM, free list, fresh-pair counter, link-write queue, walk
       engine, and the stage of the template bus for its slice
   * - return crossbar
     - band
     - one register for each owner's lane along the band, and per egress
       slice the select of up to two registered lanes onto its two lane
       inputs
   * - register block
     - west end
     - AXI4-Lite slave on ``axi_clk``, and the template, control, counter
       and error registers in the core domain
   * - reset synchronizers
     - west end
     - one ``dpx_sync`` per reset, and one register per slice that drives
       the slice's ``rst_n``

When a dequeue entry leaves, a TM link shifts only the 20 bits of each entry
that the router reads from the window (owner, length, template and discard
flag). The slot, pair, bank and rewrites of an entry are written once into
one of eight stores, where they stay until the entry leaves. A list of store
numbers shifts with the window fields, and the removed entry is read through
it. The stores, the window fields of each entry, the four enqueue entries and
the enqueue port register have clock gates, so they need no hold logic.

The buffer manager keeps, for its slice, one ``fakeram7_256x32`` as the link
RAM and one as the free list. A link word holds the next pair and the bank of
that pair's first cell. The free list is a FIFO of free pairs, four to a
word. After a reset, allocation takes pairs from a fresh-pair counter (0 to
255, once), then from free-list words, then straight from the packing
register, so no pair is stranded and no initialisation pass is needed. Pairs
go to the splitter through a 4-deep allocation queue with credits. A pair
returns to the free list only when its owner reports that the pair's last
payload read is done.

The walk engine follows a chain ahead of the deparser. On a start command it
reads the link of the first pair, then of the next, and sends the owner
``pairs - 1`` pointers (pair and bank) at most once every two cycles, while
the slice's 4-deep pointer queue has credit. Walks are done one packet at a
time, in command order. On a discard the walk follows the whole chain and
releases every pair itself, ``max(1, ceil(length/64))`` pairs in all.

The register block holds the eight templates, the 24 counters, the error
flags and the template bus register. Each template entry byte, each template
count, each counter and the bus register has a clock gate of its own, which
opens for its write, its event, a clear or the reset, so these flops need no
hold mux.

Each counter is kept as a 32-bit settled part and a 6-bit count of pending
events, and one shared adder adds the pending count into the settled part,
one counter a cycle in rotation. A counter read takes the turn of the cycle
in which it is served and returns the sum, which is the count in that cycle,
while the rotation waits. Reads are served at most every fourth core cycle,
so every counter is settled within 33 cycles and its pending count cannot
wrap. The read values are those of 24 separate incrementers.

The kit's flip-flops have only an inverted output. A register that drives
another unit's port therefore holds its value inverted wherever its input
comes from logic or arrives inverted, so that the flop output drives the
port directly. The command buses, the TM links' window and arrival fields,
the enqueue band fields, the removed descriptors, the event band, the
register data between the AXI slave and the register block, and the
template bus carry their bits inverted on the way. The template bus is
passed on from each band section's flop output, so its polarity alternates,
and sections 0 and 2 drive their slice pins without inverters.

Dequeue pipeline
----------------

With no contention a dequeue descriptor sampled at edge 0 gives the
packet's first egress beat sampled at edge 14:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
   * - 0
     - dequeue queue input register at the east pins
   * - 1
     - claim stored, so the descriptor takes part in the router's choice
   * - 2
     - router decision registered (grant, tags, removal)
   * - 3
     - removed descriptor registered at the TM link (``taken_desc``)
   * - 4
     - command at the router output (grant cycle ``g`` = 4)
   * - 5
     - command in the band at the owner's buffer manager, walk starts
   * - 6
     - command at the owner slice's pin register
   * - 7
     - header SRAM address latched for the slot
   * - 8
     - header read data, rewrites applied; payload SRAM address latched for
       the first cell if beat 0 needs one
   * - 9
     - container crossbar output; the payload cell enters the rotator window
   * - 10
     - rotator output, which is the slice's ``ret_*`` output register
       (``g + 6``)
   * - 11
     - owner's lane in the band (return crossbar register), selected onto
       the egress slice's lane input
   * - 12
     - lane input at the egress slice's ``rin`` pin register
   * - 13
     - egress output register through the tracker bypass, ``egr<i>_valid``
       high

That is 14 cycles, the most allowed, with none in reserve. The header
address latched at edge 7 comes from the pin register through a short mux
only. The payload read request is driven straight from deparser flops and
latched one edge later, because the splitter steers its cell writes by
that request in the same cycle. With the request computed from the command
pin, that path ran from the pin register through the template count and
the bank choice to the write data at both ends of the slice, and missed by
over a nanosecond. Every command and every lane takes the same number of
cycles whatever the distance, so the router books owner lanes and egress
inputs in one timeline. The longest single-cycle wire is the command from
the router to slice 0's band section, about 740 um on M6. The router's
claim and decision stages took two of the three spare cycles, because the
window choice read the TM links' queues and wrote their removal back in
one cycle (placement run T1). The register for the removed descriptor took
the last one (placement run T3). The links sit at the east end while the
router's decision and command logic spread over about 1 mm of the band, so
no path may run from a router flop through a link back to a router flop in
one cycle. Any further stage on the dequeue path would break the 14-cycle
bound.

Router rules
------------

The router handles each egress port group ``e`` through its own dequeue
queue. It looks at the first four entries of each queue (the look-ahead
window).

- Allocated bits are kept at the router, one per slot of every owner. A bit
  is set when the slot's enqueue descriptor leaves on ``tm<owner>_enq``. It
  is checked and cleared in the cycle a dequeue descriptor naming the slot
  enters its dequeue queue, so the descriptor claims the slot there. Where
  two links name one slot in the same cycle, the lower link wins. Checking
  at grant instead let a stale descriptor wait behind a long packet until
  its slot was enqueued again, and then walk another packet's chain.
- A descriptor whose allocated bit is clear is rejected before any tag is
  given, and has no other effect. The router removes it in the first cycle
  in which no older entry of the window acts and its egress grants no
  resume. A rejected descriptor is counted and flagged, and a discard is
  counted in ``DISCARDED``, when it leaves its dequeue queue, within 10 cycles
  of its credit. For a discard this is before its chain is released.
- The buffer manager runs packet walks (a queue of two per owner) ahead of
  link writes, and discard walks (a queue of two) behind them. The router
  holds walk and discard credits per owner. A pair is released after its
  last read and once the pointer to the chain's next pair has arrived.
- A discard sends a discard command to the
  owner slice (slot release) and to the owner's buffer manager (chain
  release). It takes no tags. A packet of zero bytes (template count 0 and
  length 0) is handled as a discard.
- The beat count is ``ceil((2n + length)/32)`` and the last beat carries
  ``2n + length - 32(beats - 1)`` bytes, with ``n`` from the router's copy
  of the template counts. Both are computed once, at the first grant, and
  travel in the start command.
- From the window the router takes the oldest packet whose owner is free and
  which has no older entry of the same owner in the queue. One owner's
  packets to one egress keep the TM's order, and packets of different owners
  may pass each other.
- A descriptor takes part in the choice from the cycle after it arrives,
  once its claim is stored.
- Every window signal that the router reads leaves a flop in its TM link.
  The link registers its window before it learns of the router's removal,
  so the router masks the position that it removed in the cycle before,
  and position 4 stands in to keep four entries open. The router stores
  the removal in the positions that the queue has after that edge's shift,
  so a removal above the previous one moves down one place.
- The figures of each window position that do not depend on the router's
  counters are registered one cycle ahead: the beat count and the flags
  taken from it, the carry and last-beat bytes, the walk and discard flags,
  the owner in one-hot form, and which older positions have the same owner.
  They are formed from the entry that the position will hold after the
  link's next shift, with the entry above the window for position 4, and
  from the count copy as it will be after the edge. A position loaded from
  the pins at that edge is not valid in the next cycle, so no stale figure
  is read. The decision cycle keeps only the comparisons with the tag
  counter, the choice, the owner arbitration and the selection of next
  values.
- Beside the state that they follow, the router registers the owner-free
  flag (lane idle and no packet in progress), each egress's packet owner in
  one-hot form, the flag for a cycle without a template command, and a copy
  of the removal that selects the shift of the position figures. The first
  three let the choice start from flops, and the copy keeps the figures'
  muxes off ``taken``.
- The router registers each decision, the TM link registers the removed
  entry at the next edge, and the router forms the command from that
  register one cycle later. The beat total and the last beat's bytes are
  not summed from the removed entry. With the decision the router
  registers, for each egress, the chosen entry's whole payload beats
  (``length[13:5]``), the carry of 0 to 3 beats from the header and the
  payload's partial beat, and the bytes of the last beat, all from the
  template counts of the decision cycle. It sums them in the next cycle,
  so the command stage only selects by the granted egress and no adder
  lies behind the TM links' registers.
- A grant is a chunk of ``min(remaining beats, free tags of e)`` beats. Tags
  of one egress are given in grant order, modulo ``TRACKER_ENTRIES``.
- Each egress has at most one packet in progress, between its first and
  last chunk. A later packet to the same egress gets tags only after the
  earlier packet's last chunk has them.
- Under the owner rule, once a packet's first chunk is granted, its owner
  gets no other packet, to any egress, until that packet's last chunk is
  granted. A deparser holds the state of one packet between chunks. While
  an egress is stopped by back-pressure, the owner of its packet in progress
  stays held, and another egress whose window then holds only that owner's
  packets stops too, so back-pressure on one egress can stop all four until
  it clears.
- A chunk of ``N`` beats holds the owner's lane and one of the egress
  slice's two lane inputs for ``N`` consecutive cycles. The router tracks
  both with busy counters in its own timeline.
- The router makes at most one grant per egress per cycle (four in all).
  Owner conflicts are resolved round robin.
- A template write from the registers goes out as one template-write command
  on all four command buses in one cycle, with no other command in that
  cycle, and the router's count copy changes in the same cycle. Each
  deparser copies the template at a packet's first chunk and uses the copy
  to the packet's end, so traffic is not held back for a template write.

Memories and access rules
-------------------------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Use
     - Written by
     - Read by
     - Priority
   * - ``fakeram_256x128``
     - 4 per slice
     - payload banks 0 and 1
     - splitter, one cell a cycle
     - deparser, at most one cell a beat
     - read
   * - ``fakeram7_64x256``
     - 2 per slice
     - header store
     - splitter, one vector per packet
     - deparser, one slot per packet
     - read
   * - ``fakeram7_256x32``
     - 1 per slice, in the band
     - link RAM
     - buffer manager, from ``buf_link``
     - walk engine
     - walk
   * - ``fakeram7_256x32``
     - 1 per slice, in the band
     - free list
     - buffer manager, four released pairs a word
     - buffer manager, for allocation
     - either

That is 24 macros in the slices and 8 in the band, 32 in all. Every macro is
single-ported, so requests meet only inside one unit:

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests in one cycle
     - Outcome
   * - header store
     - header write and slot read
     - the read is done and the vector waits in the splitter's register for
       a cycle with no read
   * - payload bank
     - cell write and read of the same bank
     - the read is done and the cell waits in the splitter's skid register
       until the bank is free. While the skid register is full the splitter
       takes no beat
   * - payload bank
     - first cell of a new pair
     - it is written into the bank that is not read in that cycle, and the
       pair's second cell goes to the other bank
   * - payload banks
     - first cell of a new pair while one bank is read and the skid register
       writes the other
     - the cell waits a cycle and the splitter takes no beat
   * - link RAM
     - link write and walk read
     - the walk reads, and the link waits in the link-write queue. The walk
       reads at most every other cycle, so the queue drains
   * - free list
     - word write and word read
     - one goes first and the other waits one cycle in its register. The
       order is free, because the FIFO never reads a word that is being
       written
   * - command bus
     - template write and a grant
     - the template write goes alone and the grant waits one cycle
   * - router
     - two egresses want one owner
     - round robin

No request pair can reach the same address, for these reasons:

- A slot is written only while its packet is not yet enqueued and read only
  after its enqueue descriptor has left, and the slot pool gives a slot out
  again only after the deparser has read it.
- A cell is written only while its pair belongs to a packet that is not yet
  enqueued. A pair is released after its last read, and allocated again only
  after release.
- The enqueue descriptor waits in the TM link's enqueue queue until every
  link sent before it is written, and the splitter sends it only after the
  packet's last cell and its vector are in the stores. A dequeue in the next
  cycle therefore never meets a write that is still pending.

Formats
-------

The enqueue and dequeue descriptors, the rewrite fields and the templates
are specified in *Polder-DPX interface*, sections Enqueue link, Dequeue link
and Templates, and the slice's command and lane fields in its section Slice
ports. Inside the block:

- A cell is 32 bytes, one word of a payload bank.
- Pair ``k`` is cell ``k`` of bank 0 and cell ``k`` of bank 1, 64 bytes in
  all. A packet's payload fills a chain of pairs in its owner slice, and the
  last pair may be half used or, for a 32-byte tail, hold one cell.
- A link word is the next pair (8 bits) and the bank of that pair's first
  cell (1 bit). A free-list word holds four pairs of 8 bits.
- A tracker entry is 256 data bits, start, end and the byte count, 264 bits.
- A lane carries valid, destination (2), lane input (1), tag (5), 256 data
  bits, start, end and the byte count (6), 273 signals.

Resets
------

``rst_n`` clears the core domain and ``axi_rst_n`` the register domain. Both
are asynchronous at the pins and enter their domains through ``dpx_sync``.
From there every flop uses a synchronous reset, because no ASAP7 scan flop
has an asynchronous one. Every core unit registers the synchronized reset
twice in its own place. A slice takes the first stage from its band section
and the second at its pin.

A core reset alone empties every store, queue and tracker, clears the
allocated bits, restarts the fresh-pair counters and drops every packet in
flight. The templates, control, counters and ``ERROR_STATUS`` are held in the
core domain, so they are cleared too, and every copy of a template (router,
slices, registers) restarts equal. After the reset the block again holds 8
enqueue credits per link and returns 8 dequeue credits per link, one a cycle.
Because every store is emptied, the TM's side of the four links and the four
ingress sources must be reset with ``rst_n`` and start again with a new
packet on both the stream and the vector interface.

A register access that is answered while ``rst_n`` is low was done before
the reset, which clears what it wrote. One that is still unanswered when the
reset ends is done after it, because the reset clears the core's acknowledge
while the slave still holds its request. If the core had served it just
before the reset, the reset clears that first write, so the access takes
effect once.

A register reset alone resets the AXI4-Lite slave. It drops its request, an
access in flight gets no response, and the core finishes its part and drops
the acknowledge. The registers keep their values and traffic goes on.

While a domain is in reset no port behind it takes a transfer. The ingress
readies are low, no descriptor or credit is taken or sent, the egress valids
are low, and the slave holds ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` low while either domain is in reset. The slave learns of a
core reset from a core-domain flop that it samples on ``axi_clk``.

Every core unit, the top's own included, takes its reset through the same
number of register stages as the slices. All core flops then leave reset on
one edge, and no unit sends to a neighbour that is still in reset. Without
this, a buffer manager could hand fresh pairs to a slice in the two cycles
before the slice leaves reset, and those pairs would be lost until the next
reset.

The minimum length of each reset covers the path from its pin to the last
flop that it clears, and the handshake to the other domain:

.. list-table:: ``rst_n``, at least 8 ``clk`` cycles
   :header-rows: 1

   * - Stage
     - ``clk`` edges
   * - first synchronizer flop, with one edge lost to a metastable sample
     - 2
   * - second synchronizer flop
     - 1
   * - first stage, in the unit or the band section
     - 1
   * - slice pin register
     - 1
   * - one edge in reset at every core flop and pin register
     - 1
   * - the register block samples the core reset on ``axi_clk``, one edge in
       two
     - 2
   * - total
     - 8

.. list-table:: ``axi_rst_n``, at least 4 ``axi_clk`` cycles
   :header-rows: 1

   * - Stage
     - ``axi_clk`` edges
   * - first synchronizer flop, with one edge lost to a metastable sample
     - 2
   * - second synchronizer flop
     - 1
   * - one edge in reset at every slave flop, which drops the request, so
       the core drops its acknowledge before the slave leaves reset
     - 1
   * - total
     - 4

Rates
-----

The line rate is 188 bits (23.5 bytes) per cycle in each direction. A packet
of ``L`` bytes therefore arrives every ``L/23.5`` cycles and leaves as
``ceil(L/32)`` beats. The worst sizes of 96 bytes and up sit just above a
boundary:

- For the egress path, 97 bytes is four beats in 4.13 cycles, 0.97 beats a
  cycle. At 96 bytes it is three beats in 4.09 cycles, 0.73.
- For the payload store, 111 bytes with a 14-byte header leaves 97 bytes of
  payload, four cells in 4.72 cycles, 0.85 cells a cycle each way.
- For the free list, 143 bytes with a 14-byte header is three pairs in 6.09
  cycles, 0.49 pairs a cycle, 0.12 words each way.

.. list-table::
   :header-rows: 1

   * - Resource
     - Worst case
     - Load per cycle
     - Capacity
   * - one owner's lane
     - 97 bytes
     - 0.97 beats
     - 1
   * - one tracker's lane inputs
     - 97 bytes
     - 0.97 beats
     - 2
   * - one egress stream
     - 97 bytes
     - 0.97 beats
     - 1
   * - payload store, writes and reads
     - 111 bytes
     - 0.85 + 0.85 cells
     - 2 banks
   * - header store, writes and reads
     - 96 bytes
     - 0.24 + 0.24 slots
     - 1
   * - link RAM, walk and link writes
     - long packets read at one beat a cycle
     - 0.5 + 0.37
     - 1
   * - free list, writes and reads
     - 143 bytes
     - 0.12 + 0.12 words
     - 1
   * - TM enqueue and dequeue links
     - 96 bytes
     - 0.24 descriptors each
     - 1

The walk load is one pair per two beats, and the link writes arrive at the
ingress rate of 23.5/64 = 0.37 pairs a cycle. The egress stream has 3% in
hand at 97 bytes. The return path reaches 0.97 beats a cycle per egress only
because each egress slice takes two lanes at once and because packets of
different owners may pass each other. The reference model's measured table
at 96, 97, 111, 128, 129, 1,500 and 9,000 bytes is in *Polder-DPX protocol*.

Tag budget
----------

A tag leaves the router's free count when the decision is registered (edge
2), and its beat reaches the egress slice's ``rin`` pin register at edge 12.
The tracker reads the beat through the bypass in that cycle, so
``crd_valid`` is set at edge 13, the band register at edge 14 and the free
count at edge 15. The next decision that can give the tag out again is
registered at edge 16, so without contention a tag serves one beat every 14
cycles. The rate model uses the same hold (``ARRIVE_DELAY`` + 1 +
``CREDIT_DELAY`` = 10 + 1 + 3).

By Little's law a tracker of ``N`` entries caps one egress at ``N/14`` beats
a cycle. Packets of 96 bytes and up need 0.73 to 0.97 beats a cycle, and
0.97 x 14 = 13.6, so 14 tags is the least. We keep 16, which leaves two
for lane contention and for cycles in which the router finds no packet.

The table gives the ceiling, the sizes that fit under it, and the smallest
packet that ``make rates`` carries at full rate on this revision, with the
planned router and with a dequeue queue and look-ahead of 16. Every
candidate size from that packet up to 1,500 bytes passes (*Polder-DPX
protocol*, section Rate model).

.. list-table::
   :header-rows: 1

   * - Entries
     - Ceiling, beats a cycle
     - Sizes of 96 bytes and up under the ceiling
     - Model, planned router
     - Model, queue and look-ahead 16
   * - 8
     - 0.57
     - none
     - none
     - none
   * - 10
     - 0.71
     - none
     - none
     - none
   * - 11
     - 0.79
     - 96, part of 120 to 418, and every size from 419
     - none
     - none
   * - 12
     - 0.86
     - all but 97 to 109, 129 to 137 and 161 to 164
     - none
     - 256
   * - 16
     - 1, the lane limit
     - all
     - 143
     - 79
   * - 24
     - 1, the lane limit
     - all
     - 111
     - 79

The model falls well short of the ceiling below 16 entries, because a
packet is cut into chunks of the free tags and its owner is held from the
other egress slices until the last chunk. With 16 entries the planned router
misses 97 and 129 bytes while the larger queue and look-ahead carry every
size from 79 bytes, so there the window of four is the limit, not the tags.

The requirements state that below 12 entries the smallest packet carried at
full rate rises to 128 bytes. The budget contradicts that. Sizes just above
a beat boundary fall out first (97 bytes needs 0.97 beats a cycle and 129
bytes 0.91), so even by the ceiling alone 12 entries miss 97 to 109, 129 to
137 and 161 to 164 bytes, and 11 entries carry only 96 bytes, part of 120
to 418 and every size from 419. With 8 or 10 entries no packet of 96 bytes
or more can reach full rate, because every such packet needs at least 0.73
beats a cycle, more than 10/14. In the model no size up to 1,500 bytes is
carried at full rate with 10, 11 or 12 entries and the planned router,
since 1,500 bytes reaches only 161.3, 177.9 and 185.8 bits per cycle.

Floorplan
---------

The die is a strip between the ingress pipe on the north side and the egress
pipe on the south side. The four slices stand side by side along the north
edge in slice order, west to east, with plain channels between them. A band
runs under the slices along the south side, and a strip of rows above the
slices holds the buffers of the ingress ports. The east end holds the TM
links and the router, and the west end the register block and the reset
synchronizers.

.. list-table::
   :header-rows: 1

   * - Edge
     - Carries
   * - north
     - ``ing0_*`` to ``ing3_*``, each above its slice
   * - south
     - ``egr0_*`` to ``egr3_*``, each below its slice, and ``clk`` between
       ``egr1`` and ``egr2``
   * - east
     - ``tm0_*`` to ``tm3_*``
   * - west
     - ``s_axi_*``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, ``scan_*``

Fixed outline
~~~~~~~~~~~~~

We fix the outline at RTL freeze (commit fb711e9) with these figures, so
that they can join the limits:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - die (``dpx_top``)
     - 1,079.568 x 221.4 um, 4.88:1
   * - slice outline (``dpx_slice``)
     - 242.352 x 149.04 um
   * - die width
     - west end 21.6 um, four slices, three channels of 10.368 um, east
       end 57.456 um
   * - die height
     - band 65.664 um, slices, ingress buffer rows 6.696 um
   * - slice origins in the die
     - x = 21.6 + 252.72 k um (k = 0 to 3), y = 65.664 um
   * - slice utilization at the floorplan
     - 51.5%

The slice's width is a multiple of 0.432 um (site and M5 pitch) and its
height a multiple of 2.16 um (row and M4 pitch), so the rows, tracks and
macro pins line up. The slice origins lie on the 0.144 um grid of the
slices' M3 and M5 pins. The channels stay within the 12 um that the
requirements allow.

Slice outline
~~~~~~~~~~~~~

The six macros of a slice stand in one row against its north edge with
their pins facing the logic: payload bank 0 as a facing pair, then the two
header macros facing each other across the container crossbar, then payload
bank 1 as a facing pair. Macro backs meet macro backs, and the two outer
backs lie on the west and east edges of the core. Macros are placed in R0
or MY only, which keeps their pins on vertical edges and on M4 tracks. The
splitter sits at the north ends of the three logic columns, the rotator
below the header macros, and the read tracker and egress stage along the
south edge next to the band.

The macro row is 4 x 16.72 + 2 x 33.25 = 133.4 um wide. Inside the core
margin of 1.08 um it leaves 106.8 um for the three logic columns: two bank
channels of 24.84 um and the crossbar channel of 57.1 um. Below the payload
macros (84 um tall) there are about 63 um of rows, and below the header
macros (46.8 um) about 100 um.

The plan sized the slice at 210 x 122 um for the planned 26,000 instances,
9,000 of them scan flops:

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Each, um²
     - Area, um²
   * - ``fakeram_256x128``
     - 4
     - 1,404.5
     - 5,617.9
   * - ``fakeram7_64x256``
     - 2
     - 1,556.1
     - 3,112.2
   * - scan flops (``SDFHx1``, 1.35 x 0.27 um)
     - 9,000
     - 0.3645
     - 3,280.5
   * - other cells, 5.5 sites on average
     - 17,000
     - 0.08
     - 1,360.0
   * - total
     -
     -
     - 13,370.6

At 52% that needs 13,370.6 / 0.52 = 25,713 um², and the planned
210 x 122 um gives 25,620 um², 52.2%. Taps and end caps add about 3,600
cells of 0.029 um², about 0.4%.

The 9,000 flops are the planned figure. Counting the registers that the
ports and units above imply gives more:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Flops
   * - ingress stage
     - stream and vector pin registers with their skid copies
     - 1,572
   * - splitter
     - rotator residue, cell register, bank skid, waiting vector
     - 1,289
   * - slot pool
     - allocated bits and pointers
     - 104
   * - deparser
     - command, held vector, template copy, crossbar, rotator and residue,
       pointer queue
     - 1,866
   * - template table
     - 8 x (6 + 32 x 5)
     - 1,328
   * - read tracker
     - 16 x 264 entries, two lane-input registers of 270, pointers
     - 4,794
   * - egress stage
     - output register and skid
     - 530
   * - band ports
     - enqueue, buffer, credit and event registers
     - 90
   * - total
     -
     - 11,573

With 11,573 flops among the same 26,000 instances the cells take
5,373 um², and the planned slice would be at 55.0%. At 52% it would need
about 27,100 um².

Outline as built
~~~~~~~~~~~~~~~~

The first synthesis gave far more cells than planned, so the outline was
set again from the placed slice (run P2, *Polder-DPX runs*):

.. list-table::
   :header-rows: 1

   * - Item
     - Planned
     - As built
   * - slice outline
     - 210 x 122 um
     - 242.352 x 149.04 um
   * - slice placed instances
     - 26,000
     - 73,410
   * - slice scan flops
     - 9,000
     - 12,680
   * - slice utilization after placement
     - 52%
     - 55.5%
   * - die
     - 945 x 189 um
     - 1,079.568 x 221.4 um
   * - slice pitch and channel
     - 220 and 10 um
     - 252.72 and 10.368 um
   * - band height
     - 64 um
     - 65.664 um

Most of the extra cells are the read tracker's 16 entries with their lane
registers, the template table, the container crossbar and the band pin
registers. ``TRACKER_ENTRIES`` stays at 16, since a tag is held 14 cycles
and 0.97 beats a cycle needs 14 tags (section Tag budget). The size target
of 26,000 instances cannot be met without cutting function.

Routing at this outline is short of tracks on M2 to M6. The global router
clears its overflow only by long detours, and the detailed router ends with
about 21,000 violations after three iterations (run R4). A probe with a
slice of 259.2 x 164.16 um (run S2, 17.8% more area) halved the setup miss
at global route and removed its hold miss. Its floorplan starts at 43.7%,
however, and the requirements start a slice at 52% (the floorplan check
allows 3 points either way), so the outline stays as built. The track
shortage is left to placement and routing.

Most of the detours started at the header macros, which bring 523 pins each
out on a 46.8 um edge. The repair buffers filled the rows next to the halo
there, and the read data left the pins on M3 and M5 for up to ten times
their span. The rows along those two pin edges are therefore cut for
another 2.16 um beyond the halo, from the macro's south halo up (212 um² of
rows). With that strip free, the slice's global route ends without overflow
(run G12, against 207 overflows at G11).

Slice pins
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Slice edge
     - Ports
     - Signals
     - Room
   * - north
     - ``ing_*``, ``ing_hv_*``
     - 787
     - the three channels of the macro row, 93.9 um in all: one signal per
       0.10 um over the crossbar channel and per 0.15 to 0.16 um over the
       bank channels
   * - south
     - ``egr_*``, ``ret_*``, ``rin0_*``, ``rin1_*``, ``cmd_*``, ``enq_*``,
       ``buf_*``, ``crd_valid``, ``evt_*``, clock, reset, scan
     - 1,497
     - 242.352 um, one signal per 0.16 um

The macro row reaches the north edge of the core, so the north pins stand
only over its three channels, clear of the halos. A pin above a macro would
cross the row on the upper layers, which the macros' pins and the power
straps already crowd. The stream's low half enters over the bank 0 channel,
the header vector over the crossbar channel and the high half over the bank
1 channel. The header vector's 521 pins make the densest row. On both edges
the pins alternate between M5 and M3.

Band
~~~~

The band holds the four pairs of link and free-list macros against its
south edge, each with its walk engine between the two macros, and under each
slice that slice's egress select of the return crossbar. The lanes, commands
and enqueue buses run along the band on M2, M4 and M6. Its height is set by
the signals that pass the link macros, not by its cells.

.. list-table:: Signals crossing the middle of the band
   :header-rows: 1

   * - Group
     - Each
     - Count
     - Signals
   * - lanes of all four owners
     - 273
     - 4
     - 1,092
   * - commands to slices 0 and 1, without template fields
     - 151
     - 2
     - 302
   * - template-write fields, common to every slice
     - 166
     - 1
     - 166
   * - enqueue buses and credits of slices 0 and 1
     - 39
     - 2
     - 78
   * - tracker credits, counter events and error flags
     -
     -
     - about 32
   * - total
     -
     -
     - about 1,670

A ``fakeram7_256x32`` is 42 um tall and blocks M1 to M4. In a band of height
``H`` the tracks beside it are (H - 42)/0.036 on M2, (H - 42)/0.048 on M4
and H/0.064 on M6 over the macro. At 65.664 um that is 657 + 493 + 1,026 =
2,176 tracks, of which the middle uses 77%. Between slices 2 and 3 the
commands to three slices raise the count to about 1,860, 85% of the tracks,
so the band macros of slices 2 and 3 must stand where fewer signals pass,
and the top's global route overflow and congestion map decide. The height
cannot grow without shrinking the slices, since the outline is fixed.

The placed top showed more than this count. Between x = 125 and 925 um,
1,500 to 2,200 nets cross the band. On T15's floorplan, with a pair under
each slice, a global route after global placement alone overflowed 21,181
times, all at the pairs. We therefore place the pairs of slices 0 and 1 at
the band's west end and those of slices 2 and 3 at its east end, where
fewer than 1,300 nets pass, and the same route then overflows 5 times. The walk engines of slices 1 and 2 then lie 200
to 450 um from their slices' pins, a registered hop like the router's
commands.

Top size
~~~~~~~~

The top's registers, counted the same way, come to about 14,000 flops. The
dequeue queues alone hold 4 x 8 x 123 = 3,936, and the lane registers in the
band 4 x 270 = 1,080. With about 11,000 repeaters on the long nets
(*Polder-DPX design review*, R11) the top is nearer 30,000 instances than
the 16,000 first estimated. In area this is harmless. At 0.36 um² a flop and
0.06 um² a repeater it needs about 6,000 um², under a tenth of the band's
65,700 um².

Power grid and IR budget
------------------------

M8 and M9 carry the top's power mesh, joined through M7 straps to the slices'
M6 power pins. The static drop is 3% or less per rail. Because the drops of
the two levels add, the budget is split between them. The top gets 2%, from
its feed points to the slice pins, and each slice 1%, from its M6 pins to its
cells. The top takes the larger share because its mesh spans the whole strip
and feeds four slices. The drop is analysed at the typical corner, where the
shares are 14 mV and 7 mV of 0.70 V. The macro power used for the analysis is
5 mW for each ``fakeram_256x128`` and ``fakeram7_64x256`` and 2 mW for each
``fakeram7_256x32``, 30 mW per slice and 16 mW in the band. The logic power
comes from the workload run. The assumed feed points are given in *Polder-DPX
integration notes*, section Static IR.

Clock tree
----------

The top's clock spine runs from the ``clk`` pin at the centre of the south
edge along the band, and drops to each slice's clock pin and to the top's
register groups. ``axi_clk`` enters at the west edge next to the register
block, which it alone clocks.

The top's flops are clocked late, because the tree balances them with the
slices, whose own tree adds about 690 ps at SS behind their clock pins (view
of the routed slice R3). ``axi_clk`` is timed with ``clk``, so its short tree
is delayed by a chain of root buffers at its pin until the register block's
flops arrive within half a buffer of the core flops' mean (35 BUFx24 on
T8's tree). Without the chain every path from the register block into the
core domain would need about 930 ps of hold delay.

.. list-table::
   :header-rows: 1

   * - Level
     - Routing layers
     - Clock trunk layers
   * - ``dpx_slice``
     - M1 to M6
     - M5, M6
   * - ``dpx_top``
     - M1 to M7
     - M6, M7

At each level at least 90% of the clock wire from the root to the last
level before the leaves lies on the trunk layers. Clock nets are limited to
60 ps of transition and data nets to 90 ps, and the tree is built to meet the
clock limit at the slow corner.

Scan
----

Every flop is scanned, and each chain stays within one clock domain, so no
lockup latch is needed. A slice has four chains (``scan_in[3:0]``). The top
brings out 20 on its west edge. Chain ``4i+k`` passes through chain ``k`` of
slice ``i``. Chains 16 to 18 hold the rest of the top's ``clk`` flops, and
chain 19 holds its ``axi_clk`` flops. The RTL wires bits 0 to 15 straight to the
slices and ties bits 16 to 19 low. The flow stitches the chains after global
placement.

Straight from the port, a slice chain would be a wire of up to 925 um to the
slice's scan pins, timed in the functional mode at the core period. Each of
chains 0 to 15 therefore takes top ``clk`` flops on both sides of its slice,
so that a top register drives and captures every slice scan pin, as at any
other slice port. Every chain starts and ends at the west edge. It runs east
through one slot of the top's flops and back west through another, where it
meets its slice. The die is cut into columns 10 um wide, and each column's
flops are shared out among the slots by height in proportion to each
chain's share. The top's ``clk`` flops are divided so that the 19 ``clk``
chains have equal lengths, counting the slice's own chain. After the clock
tree, chains 16 to 19 are ordered again by clock path, and chains 0 to 15
keep their stitched order.

The placed slice of the current RTL has 12,680 scan flops in four chains of
3,170 (run P3), 16 us of shift at 200 MHz. A stitch of the global placement
of run T8 gives every ``clk`` chain of the top 3,441 or 3,442 flops, with
272 of the top's own in each of chains 0 to 15, and the ``axi_clk`` chain
107. The shift takes about 17.2 us, and the longest hop between
neighbours in a chain is 133 um, from a port to the flop next to it.

End-of-life grade
-----------------

The grade is a Python set-up script that runs on the installed kit at every
build and writes the run-time kit and the timing settings of both levels.

.. list-table::
   :header-rows: 1

   * - Setting
     - Late
     - Early
   * - cell delay derate
     - 1.11 (5% OCV, 6% aging)
     - 0.95
   * - net delay derate
     - 1.05
     - 0.95
   * - SRAM delay derate
     - 1.16 x SS/TT ratio
     - 0.90 x FF/TT ratio
   * - max transition, data nets
     - 90 ps
     -
   * - max transition, clock nets
     - 60 ps
     -

Hold gets no aging credit, so the early cell derate is the OCV alone. The SRAM
Liberty is typical only (TT, 0.70 V, 25 C). Its derates are the cell derates
with 5% more each way, so the early side has the 10% that a typical-only view
needs and the late side 16%. On their own they would time the SRAMs at nearly
typical speed beside logic at SS, so the script multiplies the late derate by
the ratio of SS to TT delay and the early one by the ratio of FF to TT, both
measured on the installed kit's standard cells at every build. Every SRAM path
slack therefore rests on a scaled typical view and is an estimate.

SLVT cells are capped at 35% of the instances at each level, and LVT is
free. The script also sets the clock trunk layers of each level as in the
clock tree section.

Status
------

The outline as built and the scan chains come from placement runs, and the
model columns of the tag budget from ``make rates``. Every other figure here
is planned, or derived by the arithmetic shown. Measured figures (flop and
instance counts, utilization, overflow, slack, power, drop, latency and
rate) are kept in the run records and the run table.
