Pair and tag protocol: model checks and rate model
==================================================

Two protocols carry a packet through Polder-DPX. The pair protocol moves payload pairs
from the free list to the splitter, through the link RAM and the walk to the deparser, and
back to the free list after the last read. The tag protocol moves tracker entries of an
egress slice from the router's grant through the owner's return beats to the drain and the
credit back to the router. Both were checked in Murphi (rumur) before their RTL, and a
cycle model in Python measured the rates that the router and the payload store reach.

The models are run by ``make model`` and ``make rates``. Neither runs in CI. Outputs go to
``build/model/``.

Models
------

We wrote two Murphi models. The message model has no clock: every step is one message
sent or taken, in any order the queues allow, and a message that its receiver does not
expect in its present state is an error. The pipeline model has one rule firing per clock
edge and holds every register and table of one owner slice and its buffer manager.

Both check the same four properties:

- ownership: a pair is in exactly one place (free list, allocation path, a packet, or the
  release path), and a pair or slot is never read after it was freed;
- data: every payload read and header read returns the packet and cell it should, and
  every egress beat reaches its own tag;
- order: one owner's packets to one egress slice are granted in TM order, packets leave an
  egress slice in grant order with their beats together, and tags drain in order;
- deadlock: once traffic stops, every reachable state drains to empty.

Deadlock is checked by a rule that stops new traffic at any point. From then on the
environment must keep sending what it holds, and a state that can neither move nor has
drained is reported.

Message model
~~~~~~~~~~~~~

``model/murphi/dpx_messages.m`` holds the TM's enqueue and dequeue credits, dequeue
descriptors including discards and stale descriptors, the allocated bit at the router, the
dequeue queue with its window, chunk grants and tags, the owner's commands, the packet and
discard walks with their pointer queue, releases, template writes, the read tracker with its
credits, and the core reset. It runs in three scenes, chosen by the constant ``SCENE``,
because two owners and two egress slices together passed 70 million states without an end.

.. list-table::
   :header-rows: 1

   * - Scene
     - Size
     - Adds
   * - 1
     - one owner, two egress slices, one slot, three pairs, two tags; payloads of 0, 1 or 3
       cells behind one header beat (1, 2 or 4 beats)
     - packet and discard walks, chunks across both egress slices, owner hold, stale
       descriptors, enqueue credits held back by the TM
   * - 2
     - two owners, one egress slice, one slot and two pairs per owner, two tags; 1 or 3 beats
     - two owners sharing one tracker, an owner held by another egress (a flag per owner
       stands for the other slices), stale descriptors, core reset
   * - 3
     - one owner, one egress slice, two pairs, two tags
     - template writes that change the header between 0 and 1 beat, zero-byte packets

All scenes use a dequeue queue of two with a window of two, one command and one pointer in
flight per owner, a walk queue of two packets and a discard queue of one.

What the message model leaves out:

- the two lane inputs are not buffers: a beat is written into its tracker entry in the step
  that sends it, in any order across owners;
- a tag credit reaches the router in the step that drains its entry;
- the splitter takes the lowest free pairs and writes its links when it stores the packet,
  and the TM takes enqueue descriptors at once in scenes 2 and 3;
- the owner sends a chunk in one step (whether it is on time is the pipeline model's job);
- two owners with two egress slices in one scene, and more than one slot per owner.

Pipeline model
~~~~~~~~~~~~~~

``model/murphi/dpx_owner_pipeline.m`` follows the dequeue timeline of the specification
edge by edge: the command in the router's output register at edge g, in the band at g+1, at
the slice pins at g+2, the header address latched at g+3 and the payload address of beat b
latched from deparser flops at g+4+b. It holds the fresh-pair counter, the free list (a
packing register of two pairs, a macro of two words and an unpacking register), the
allocation queue, the link RAM with its write FIFO, the
packet walk and the discard walk, the pointer path (link read, ``buf_ptr`` output register,
slice pin register, pointer queue) with credits two edges late, the release path
(``buf_rel`` output register and band register), both payload banks with bank steering and
the skid register, the header store, the slot bits and the enqueue descriptor's wait for its
links. The router is free to send any legal command in any cycle, with chunks of 1 or 2
beats or the rest of the packet, subject to the owner's lane timeline. Stalls and bypasses
are those the specification states and no others. The deparser never waits inside a chunk,
so a pointer that is not there when its cell is read is an error.

The size is four pairs, one slot, and payloads of 0, 2 or 5 cells (5 cells is three pairs,
so the walk sends two pointers). Templates have no header-only beat, which leaves the walk
its smallest margin, one cycle. A header-only beat only adds margin. It leaves out tags and egress (the message
model covers them), the ingress realignment (a cell or an idle cycle per edge) and more
than one slot.

Runs
----

``make model`` builds each checker with ``rumur --deadlock-detection stuck`` (message
model) or ``stuttering`` (pipeline model, where the clock always fires), ``--pack-state
off`` and four threads, compiles it with ``cc -std=c11 -O2 -mcx16`` and gives each run 300 s.
A run passes only on the checker's own verdict. The specified rules pass:

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time (4 threads)
   * - message model, scene 1
     - 10,701,268
     - 62 s
   * - message model, scene 2
     - 82,954
     - 0.6 s
   * - message model, scene 3
     - 67,448
     - 0.2 s
   * - pipeline model
     - 11,594,008
     - 217 s

Compiling the sixteen checkers adds a few minutes, so all of ``make model`` takes about
eight minutes.

Each model must also fail on a known bad rule. The constant ``VARIANT`` puts back one older
rule named in the design review, or breaks one rule of the pipeline, and ``make model`` fails
unless the checker stops with an error trace:

.. list-table::
   :header-rows: 1

   * - Variant
     - Rule put back
     - Reported
   * - messages 1 (R1)
     - a packet is granted only whole
     - deadlock, a 4-beat packet never starts with 2 tags
   * - messages 2 (R1)
     - tags are given without waiting for their credit
     - a beat overwrites a full tracker entry
   * - messages 3 (R1)
     - a later packet to an egress takes tags before the earlier packet's last chunk
     - a packet starts inside another packet at egress
   * - messages 4 (R2)
     - the walk releases each pair as it passes it
     - read of a free pair (one-cell packet)
   * - messages 5 (R4)
     - the owner counts beats from its own template copy
     - resume without a held packet
   * - messages 6 (R5)
     - the TM's side of the links is not reset with ``rst_n``
     - dequeue credit beyond the queue depth
   * - messages 7 (R7)
     - tag credits return when the packet's last beat is read
     - deadlock, a 4-beat packet holds both tags
   * - messages 8
     - the allocated bit is checked at grant
     - grant of a descriptor the TM sent for a free slot
   * - messages 9
     - a pair is released before the pointer to the next pair arrives
     - read of a free pair by the walk
   * - pipeline 1
     - the walk's first link read two cycles later
     - the deparser would stall inside a chunk
   * - pipeline 2
     - the packing register serves an allocation in the cycle it is written
     - a pair is allocated twice
   * - pipeline 3
     - no skid register
     - a bank written and read in one cycle

Four more broken rules were tried in the pipeline model and did not fail at its size:

- a release before the next pointer, because the walk reads the link within two cycles,
  long before the pair can come back through the free list;
- an enqueue descriptor that leaves before its links are written, because the link FIFO
  drains within four cycles;
- a walk one cycle late, because the payload read at g+4+b leaves the walk one cycle;
- an allocation path that never takes from the packing register, because four pairs are
  too few to strand one there.

The first two stay rules, because the message model fails without the first and the slack
of both depends on timing that can change. The last is a rule of the specification that
this size cannot test.

Decisions
---------

The models could not be written without these choices. Each is a rule of the
specification.

#. The router checks the allocated bit of a dequeue descriptor in the cycle it takes the
   descriptor into its dequeue queue, and clears it there. A descriptor whose bit is clear
   holds no claim and is rejected. A check at grant time accepts a descriptor that the TM
   sent for a free slot if the slot's enqueue descriptor leaves while it waits (messages 8).
   Where two ``tm<i>_deq`` ports name one slot in one cycle, the lowest ``i`` takes it and
   the others are rejected.
#. A dequeue descriptor leaves its queue, and its credit goes back, when its first chunk is
   granted, or when it is discarded or rejected. The router keeps the rest of the packet in
   a record per egress slice. A rejected descriptor is counted and flagged, and a discard
   is counted in ``DISCARDED``, when it leaves its dequeue queue, within 10 cycles of its
   credit. For a discard this is before its chain is released.
#. A pair is released after its last payload read and after the pointer to the next pair of
   its chain has arrived. The chain's last pair goes after its last read. With the payload
   read at g+4+b the next pointer is always there by then, so the release never waits in
   the pipeline model and ``buf_rel`` needs one register, one pair a cycle. With the read at
   g+3+b, as first planned, the release waited a cycle at every pair boundary and two
   releases could fall in one cycle.
#. The buffer manager has a packet walk (one packet at a time, in command order, queue of
   two) and a separate discard walk. The link RAM serves the packet walk first, then link
   writes, then the discard walk, so a long discard never delays a packet's pointers. The
   router counts walk credits and discard credits per owner and holds a start or a discard
   while its owner has none. The discard walk reads a pair's link before it releases the
   pair.
#. The walk latches its first link address at g+2 and then at most every other cycle. Link
   data to the payload address takes three edges (``buf_ptr`` output register, slice pin
   register, address). With no header-only beat this leaves one cycle of margin against the
   payload read at g+4+b. A walk two cycles late stalls the deparser (pipeline 1), so at most
   one stage may be added on this path.
#. Allocation takes the fresh-pair counter first, then the word read from the free-list
   macro, then the packing register while the macro holds no word. The packing register is
   not used in a cycle in which it is written to the macro, and that write wins over a read.
#. A pair's first cell goes to the bank that is not read in that cycle and its second cell
   to the other bank, through a one-entry skid while that bank is read. Ingress waits while
   the skid is full.
#. A packet of zero bytes is recognised by the router when it serves the descriptor, from
   its own copy of the template count, and is handled as a discard.
#. The owner takes a start only when it holds no packet and a resume only for the packet it
   holds and the same egress slice. Discards and template writes are taken in any state.
#. While an egress slice's ready is low and its tracker is full, the packet in progress to
   it keeps its owner held, so that owner's packets to the other egress slices wait. Another
   egress slice whose look-ahead window then holds only that owner's packets stops too, so
   back-pressure on one egress can stop all four until it clears. At most one owner is held
   this way per stopped egress slice, and nothing deadlocks.

Cases for the testbench
-----------------------

Each counterexample above is a directed case for the top-level testbench:

- a dequeue descriptor for a slot whose enqueue descriptor has not yet left, and one
  repeated after its packet was dequeued (also on two ports in one cycle): rejected and
  counted, and the real packet still comes out intact;
- payloads of 65 to 160 bytes with fewer than 16 template containers, back to back, with
  egress ready toggled so that chunks of one beat occur: every pair is free again after the
  run, so no release was lost;
- 1,500 and 9,000-byte packets with egress ready dropped at beats 2, 15 and 16;
- a 1,500-byte packet of one owner and a 96-byte packet of another behind it to the same
  egress slice with ready dropped: the short packet never gets a tag before the long one's
  last chunk;
- template counts rewritten between 7 and 9 containers under traffic;
- ``rst_n`` alone in mid-traffic with the TM reset with it;
- a discard of a 9,000-byte packet followed at once by a 1,500-byte packet of the same
  owner: the second packet's first beat at edge 14 with no pause inside it;
- a single 1,500-byte packet with template counts 0 and 15 while ingress writes links:
  first beat at edge 14 and no pause inside the packet.

Rate model
----------

``model/dpx_rate.py`` simulates the four slices cycle by cycle. Each ingress is offered
exactly the line rate with packets of one size and a 14-byte header, and each packet goes to
a random egress slice (fixed seed). The splitter realigns cells, steers them between the
banks around the reads and stalls when no slot or pair is free. The TM sends each egress
slice's packets in order into a dequeue queue with credits. The router takes, within its
look-ahead, the oldest packet whose owner is free and has no older packet in that queue,
grants chunks of the remaining beats or the free tags if fewer, keeps one packet in progress
per egress slice, holds the owner between the first and last chunk, and books the owner's
lane and one of the egress slice's two inputs for the chunk. A dequeue descriptor takes part
in the choice from its second cycle in the queue, once its claim is stored. The grant is the
router's decision cycle, between edges 1 and 2 of the dequeue pipeline. Beats reach the
tracker 10 cycles after the grant and leave one a cycle, and a tag is free again 3 cycles
after its entry is read, so a tag is held 14 cycles without contention. It leaves out the
link RAM, the free-list macro and the walk (the pipeline model shows the pointers on time),
the header store and the TM's own scheduling.

A size is carried at full rate when both directions reach at least 187.5 bits per cycle over
the 60,000 cycles measured after 4,000 cycles of warm-up. A run of ``make rates`` takes about
80 s on two cores.

With the planned router (dequeue queue of 8, look-ahead 4) and 16 tracker entries,
``make rates`` on this revision gives, in bits per cycle per slice:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Ingress
     - Egress
   * - 96
     - 188.0
     - 188.0
   * - 97
     - 167.8
     - 167.8
   * - 111
     - 188.0
     - 188.0
   * - 128
     - 188.0
     - 188.0
   * - 129
     - 182.1
     - 181.4
   * - 1,500
     - 188.0
     - 187.9
   * - 9,000
     - 165.6
     - 165.0

The planned router does not carry 97 bytes at line rate. Every owner lane must then run at
0.97 beats per cycle, so the router has to find a packet for an owner in the cycle its lane
comes free, and a window of four often holds none. Over seeds 1 to 5 at 97 bytes, a
look-ahead over the whole queue of eight reaches 175 to 179 bits per cycle, a queue and
look-ahead of twelve 182 to 184, and a dequeue queue of 16 with a look-ahead of 16
(``--lookahead 16 --queue 16``) 188 with seeds 1 and 2 but only 186.8 to 187.4 with seeds
3 to 5. With seed 1 that last router carries every size from 79 up to 1,500 bytes, but it
doubles the TM's dequeue credits and adds about 4,000 flops at the top. At 129 bytes the
planned router sits below the limit (181.4 with seed 1, 182.7 to 185.5 with seeds 2 to 5).
These figures are for the 14-cycle tag hold. With the 13-cycle hold of the design before the
removed descriptor was registered at the TM link, the planned router gave 172.2 at 97 bytes
and the queue and look-ahead of 16 gave 188 at 97 bytes with every seed.

No router carries 9,000 bytes at line rate with 256 pairs per slice. A 9,000-byte packet
needs 141 pairs, and when it waits for an egress slice that is busy with another owner's
9,000-byte packet for some 280 cycles, its owner runs out of pairs while it writes the next
one. With 512 pairs per slice the ingress carries 188.4 and the egress 186.6 to 188.4 over
seeds 1 to 3, a shortfall smaller than one packet per slice at the ends of the window. This
is therefore a limit of the payload store that the requirements fix, not of the protocol.

The smallest packet carried at full rate, taken as the smallest candidate size from which
every candidate up to 1,500 bytes passes (candidates are the sizes one byte past a beat or
cell boundary and the sizes at it, 64 to 512 bytes, and 1,500):

.. list-table::
   :header-rows: 1

   * - Entries
     - Planned router
     - Queue and look-ahead 16
     - 9,000 bytes (planned)
   * - 8
     - none
     - none
     - 94.5
   * - 10
     - none
     - none
     - 118.5
   * - 11
     - none
     - none
     - 129.9
   * - 12
     - none
     - 256
     - 148.2
   * - 16
     - 143
     - 79
     - 165.0
   * - 24
     - 111
     - 79
     - 173.1

This contradicts the requirement that the smallest full-rate packet rises to 128 bytes
below 12 entries. With 10, 11 or 12 entries the planned router carries no size up to 1,500
bytes at full rate. With 8 entries no size is carried at full rate, since 8 tags held 14
cycles give at most 0.57 beats per cycle per egress slice and 1,500-byte packets need 0.74.
