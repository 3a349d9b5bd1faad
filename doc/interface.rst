Polder-DPX interface
====================

Polder-DPX has one core clock ``clk`` and one register clock ``axi_clk``,
which is ``clk`` divided by two outside the block with its rising edges on
every other rising edge of ``clk``. Every port is sampled and driven on the
rising edge of its clock. The two levels are ``dpx_top`` and ``dpx_slice``;
``dpx_top`` holds four copies of ``dpx_slice`` (``u_slice0`` to
``u_slice3``), one for each port group. In the tables below ``i`` runs over 0
to 3 and names the port group, which is also the slice.

Conventions
-----------

- Byte ``j`` of a 256-bit beat is ``data[8j+7:8j]``. Byte ``k`` of a packet
  is byte ``k mod 32`` of beat ``k div 32``.
- Container ``c`` of a 512-bit header vector is ``hv_data[16c+15:16c]``. A
  container emitted into a packet takes two bytes, high byte first: value
  ``v`` becomes bytes ``v[15:8]``, ``v[7:0]``.
- ``_bytes`` on a stream is the number of valid bytes in the beat, 1 to 32.
  Every beat but the last of a packet carries 32.
- A valid/ready transfer happens on a rising edge where both are high. A
  sender holds its beat until it is taken. A credit port is a one-cycle pulse
  that returns one credit.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 941 ps
   * - ``axi_clk``
     - in
     - 1
     -
     - register clock, 1882 ps, ``clk`` divided by two
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - register reset, active low
   * - ``ing<i>_valid``, ``ing<i>_ready``
     - in, out
     - 1, 1
     - clk
     - ingress stream handshake
   * - ``ing<i>_data``
     - in
     - 256
     - clk
     - ingress beat
   * - ``ing<i>_sop``, ``ing<i>_eop``
     - in
     - 1, 1
     - clk
     - first and last beat of a packet
   * - ``ing<i>_bytes``
     - in
     - 6
     - clk
     - valid bytes in the beat
   * - ``ing<i>_hv_valid``, ``ing<i>_hv_ready``
     - in, out
     - 1, 1
     - clk
     - header vector handshake, one vector per packet
   * - ``ing<i>_hv_data``
     - in
     - 512
     - clk
     - the packet's 32 containers
   * - ``ing<i>_hv_strip``
     - in
     - 7
     - clk
     - header bytes to strip from the packet, 14 to 64
   * - ``egr<i>_valid``, ``egr<i>_ready``
     - out, in
     - 1, 1
     - clk
     - egress stream handshake
   * - ``egr<i>_data``
     - out
     - 256
     - clk
     - egress beat
   * - ``egr<i>_sop``, ``egr<i>_eop``
     - out
     - 1, 1
     - clk
     - first and last beat of a packet
   * - ``egr<i>_bytes``
     - out
     - 6
     - clk
     - valid bytes in the beat
   * - ``tm<i>_enq_valid``
     - out
     - 1
     - clk
     - enqueue descriptor valid
   * - ``tm<i>_enq_desc``
     - out
     - 64
     - clk
     - enqueue descriptor
   * - ``tm<i>_enq_credit``
     - in
     - 1
     - clk
     - the TM returns one enqueue credit
   * - ``tm<i>_deq_valid``
     - in
     - 1
     - clk
     - dequeue descriptor valid, for egress port group ``i``
   * - ``tm<i>_deq_desc``
     - in
     - 128
     - clk
     - dequeue descriptor
   * - ``tm<i>_deq_credit``
     - out
     - 1
     - clk
     - the block returns one dequeue credit
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - in, out, in
     -
     - axi_clk
     - write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - axi_clk
     - write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - axi_clk
     - write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - in, out, in
     -
     - axi_clk
     - read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - axi_clk
     - read data
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     -
     - scan chains: bits ``4i+k`` pass through chain ``k`` of slice ``i``,
       bits 16 to 18 are the top's other ``clk`` chains and bit 19 its
       ``axi_clk`` chain

The RTL wires bits 0 to 15 to the slices and ties bits 16 to 19 low. The
chains are stitched after placement, and every chain holds flops of the top.

Ingress
-------

Each port group offers a stream of packets on ``ing<i>_*`` and, for every
packet, one header vector on ``ing<i>_hv_*``. The two interfaces have their
own handshakes, and vectors can be taken ahead of their packets. The block
pairs them in order: the n-th vector belongs to the n-th packet. Between
packets ``ing<i>_ready`` stays low until the next packet's vector has been
taken, so a packet's first beat, or a beat outside a packet, is taken at a
later edge than that vector.

The parser has already read the packet's header into the vector. The block
strips the first ``hv_strip`` bytes of the packet and stores the rest as the
payload, so the payload length is the packet's length minus ``hv_strip``. A
packet is malformed when any of these holds:

- ``hv_strip`` is below 14 or above 64;
- the packet has no byte after the stripped header;
- a beat has ``_bytes`` of 0 or above 32, or a beat without ``_eop`` has
  fewer than 32;
- a beat inside a packet has ``_sop`` set;
- the payload is longer than 9,216 bytes.

A malformed packet is still stored and enqueued, with the descriptor's error
bit set and its payload length set to the bytes stored. A beat without
``_eop`` stores 32 bytes, and a last beat its ``_bytes`` up to 32. Beats past
9,216 payload bytes are taken and dropped. A beat with ``_sop`` inside a
packet is taken as a continuation beat. Such a descriptor should be answered with a
discard. A beat that arrives outside a packet without ``_sop`` is taken and
dropped. It is counted and flagged within 10 cycles of being taken, or of the
enqueue descriptor of the packet ahead of it if that leaves later.

The block holds ``ing<i>_ready`` or ``ing<i>_hv_ready`` low while it has no
free header slot, no free payload pair, or no room in its enqueue queue,
which holds 4 ended packets beyond the TM's 8 credits, for a packet that
has ended. Under uniform traffic at 188 bits per cycle, with the TM answering
at once and every egress ready, the block takes the whole load on average
for packets of 96 bytes, 105 to 128 bytes and 134 to 5,000 bytes, and less
at the other sizes (section Order and rate). Ready can still fall for a
cycle while a cell waits for its bank.

Enqueue link
------------

The block sends one enqueue descriptor on ``tm<i>_enq_*`` for each packet
taken on ``ing<i>``, in the order the packets ended. It sends only while it
holds a credit. After a core reset it holds 8 credits, the depth of the TM's
enqueue queue, and the TM returns one on ``tm<i>_enq_credit`` for each
descriptor that it has taken out of that queue. A credit beyond 8 is flagged
in ``ERROR_STATUS`` (flag 2) and ignored. A descriptor leaves only once
the packet's header vector, its last cell and every link of its chain are
written, so the packet can be dequeued in the next cycle.

.. list-table:: Enqueue descriptor
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``owner``
     - slice that stores the packet (equal to ``i``)
   * - 7:2
     - ``slot``
     - header slot
   * - 15:8
     - ``pair``
     - first payload pair
   * - 16
     - ``bank``
     - bank of the first pair's first cell
   * - 30:17
     - ``length``
     - payload length in bytes, 0 to 9,216
   * - 37:31
     - ``strip``
     - stripped header length in bytes, as ``hv_strip``
   * - 38
     - ``error``
     - the packet is malformed
   * - 63:39
     -
     - zero

Dequeue link
------------

The TM sends on ``tm<i>_deq_*`` the packets that leave on egress port group
``i``, from any owner. It sends only while it holds a credit. The TM resets its
credit count to 0 with ``rst_n``. Once its own reset has ended, the block
returns 8 credits on ``tm<i>_deq_credit``, one a cycle, the depth of its
dequeue queue, and then one for each descriptor that leaves the queue
(granted, discarded or rejected). A descriptor that arrives without a credit
is dropped and flagged in ``ERROR_STATUS``.

.. list-table:: Dequeue descriptor
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``owner``
     - slice that stores the packet
   * - 7:2
     - ``slot``
     - header slot, as enqueued
   * - 15:8
     - ``pair``
     - first payload pair, as enqueued
   * - 16
     - ``bank``
     - bank of the first cell, as enqueued
   * - 30:17
     - ``length``
     - payload length, as enqueued
   * - 33:31
     - ``template``
     - template number, 0 to 7
   * - 34
     - ``discard``
     - release the packet without sending it
   * - 39:35
     -
     - zero
   * - ``40+22r``
     - ``rewrite[r].valid``
     - rewrite ``r`` (0 to 3) is applied
   * - ``45+22r:41+22r``
     - ``rewrite[r].container``
     - container that it replaces
   * - ``61+22r:46+22r``
     - ``rewrite[r].value``
     - new 16-bit value

The egress packet is the header that the template builds, followed by the
payload. The header is the template's containers in the template's order, two
bytes each, taken from the stored vector after the rewrites. A rewrite
replaces the container that it names wherever the template uses it. Where two
valid rewrites name one container, the higher-numbered rewrite wins. The
egress packet has ``2n + length`` bytes for a template of ``n`` containers.
A packet of zero bytes is handled as a discard.

The block keeps an allocated bit for every header slot of every owner. It is
set when the slot's enqueue descriptor leaves and cleared when a dequeue
descriptor naming the slot is taken into a dequeue queue, so the descriptor
claims the slot there. Where descriptors on two links name one slot in the
same cycle, the lowest-numbered link takes it and the others are rejected.
Only this bit is checked, and a descriptor whose pair, bank or length differ
from the enqueued ones is outside this contract. A dequeue descriptor whose
slot is free is rejected. It takes no tag and has no other effect. A
descriptor repeated after its slot has been enqueued again cannot be told
from a new one.

A rejected descriptor is counted in ``REJECTED`` and flagged, and a discard is
counted in ``DISCARDED``, when it leaves its dequeue queue, within 10 cycles of
its credit. For a discard this is before its chain is released.

Order and rate
--------------

- One owner's packets to one egress port group leave in the TM's order.
- Packets of different owners to one egress port group may pass each other:
  their order on the egress stream is the order in which their first beats
  were granted, and is otherwise free.
- The beats of one packet leave together, in order, with no other packet's
  beat between them.
- Egress may pause inside a packet (``egr<i>_valid`` low) while another
  owner's beats are on their way.
- With every ``egr<i>_ready`` high and uniform traffic at 188 bits per cycle
  of packets of 96 bytes, 105 to 128 bytes or 134 to 5,000 bytes, each port
  group takes the whole load on ingress, and each egress carries what is
  sent to it. At 97 to 104, 129 to 133 and 5,001 to 8,206 bytes both
  directions can fall short, to as low as 174.7, 182.6 and 186.3 bits per
  cycle. From 8,207 bytes, where the payload passes 8,192 bytes, up to the
  largest packet of 9,230 bytes they carry 164.4 to 171.0 bits per cycle.
- With no other traffic, the first beat of a dequeued packet is valid at
  ``egr<i>`` 14 cycles after the edge that samples its descriptor, the most
  that the requirements allow: if ``tm<i>_deq_valid`` is sampled at edge 0,
  ``egr<i>_valid`` with the packet's first beat is sampled high at edge 14.

Egress
------

``egr<i>`` carries the packets in the order above. ``egr<i>_sop`` marks a
packet's first beat, ``egr<i>_eop`` and ``egr<i>_bytes`` its last. Bytes past
``egr<i>_bytes`` in the last beat are zero. ``egr<i>_ready`` may fall at any
cycle, inside a packet too. The block then stops granting tags to that port
group once its 16 tracker entries are filled, and loses no beat. The owner
of the packet in progress to that port group is held meanwhile, and another
port group whose look-ahead window (the first four descriptors of its dequeue
queue) then holds only that owner's packets stops too, so back-pressure on one
egress can stop all four until it clears.

Templates
---------

A template is an ordered list of up to 32 container numbers. There are eight,
written through the registers. A template's count and entries are held in the
core domain, so a core reset clears them and a register reset leaves them.
Every copy of a template that the block uses changes between the same two
commands. A packet uses the template as it was when its first beat was
granted, to its end, even if the template is written while the packet is in
flight.

Registers
---------

The registers are 32 bits wide on ``axi_clk``. The slave takes one write and
one read at a time: ``s_axi_awready`` and ``s_axi_wready`` rise together once
both address and data are valid, and ``s_axi_arready`` when the read address
is valid. An address outside the map answers SLVERR with read data 0 and
writes nothing. An address whose bits 1:0 are not 0 is outside the map. A
write to a read-only register answers OKAY and changes nothing. Bits that no
field names read 0 and ignore writes. Bytes whose ``wstrb`` bit is 0 are not
written. A register access is carried into the core domain and answered
from there, so it takes a few cycles. When a write and a read are both
waiting, the order in which they are served is free, so a read of the
address being written returns either the old or the new value. While either
domain is in reset the slave holds ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` low.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x44505831
     - block identity
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``clear``: writing 1 clears every counter, and reads 0
   * - 0x008
     - ``ERROR_STATUS``
     - W1C
     - 0
     - sticky flags, bit ``k + 4f`` for port group ``k`` and flag ``f``:
       f = 0 malformed packet enqueued, 1 rejected dequeue descriptor,
       2 enqueue credit beyond 8, 3 dequeue descriptor without a credit,
       4 ingress beat dropped outside a packet
   * - ``0x100 + 0x20i``
     - ``ENQUEUED``
     - RO
     - 0
     - enqueue descriptors sent on ``tm<i>_enq``
   * - ``0x104 + 0x20i``
     - ``EGRESSED``
     - RO
     - 0
     - packets completed on ``egr<i>`` (last beat taken)
   * - ``0x108 + 0x20i``
     - ``MALFORMED``
     - RO
     - 0
     - malformed packets enqueued on ``tm<i>_enq``, counted as the
       descriptor with the error bit leaves
   * - ``0x10C + 0x20i``
     - ``REJECTED``
     - RO
     - 0
     - dequeue descriptors rejected on ``tm<i>_deq``
   * - ``0x110 + 0x20i``
     - ``DISCARDED``
     - RO
     - 0
     - discards carried out from ``tm<i>_deq``
   * - ``0x114 + 0x20i``
     - ``DROPPED``
     - RO
     - 0
     - ingress beats dropped outside a packet on ``ing<i>``
   * - ``0x200 + 0x40t``
     - ``TEMPLATE_COUNT``
     - RW
     - 0
     - bits 5:0, containers in template ``t``; a value above 32 is stored
       as 32
   * - ``0x204 + 0x40t + 4w``
     - ``TEMPLATE_ENTRY``
     - RW
     - 0
     - ``w`` = 0 to 7; byte ``b`` (bits 4:0 of it) is entry ``4w + b``;
       bits 7:5 of each byte read 0

Counters are 32 bits and wrap. A read returns the count of every event before
the core cycle in which the read is served. An event in that cycle is counted
after it. A write to ``CONTROL.clear`` in the same cycle as an event leaves
the counter at 0. A write to a template reaches the router and all four
slices as one command, and a packet granted later uses it.

Resets
------

``rst_n`` and ``axi_rst_n`` are asynchronous at the pins and leave reset
through two-stage synchronizers. ``rst_n`` must stay low for at least 8
cycles of ``clk`` and ``axi_rst_n`` for at least 4 cycles of ``axi_clk``.
They may be asserted in any order and at any time.

A core reset (``rst_n`` alone) empties every store, queue and tracker, clears
the allocated bits, the counters, ``ERROR_STATUS`` and the templates, and
drops every packet in flight. Outputs on ``clk`` go low, so a packet being
sent on ``egr<i>`` ends without its last beat. The TM's side of the four
links, the four ingress sources and the four egress sinks must be reset with
``rst_n``; the ingress sources restart with a new packet on both the stream
and the vector interface, and the TM's credit counters are out of reset by
the fourth rising edge of ``clk`` after ``rst_n`` rises.

A register access that is answered while ``rst_n`` is low was done before
the reset, which clears what it wrote. One that is still unanswered when the
reset ends is done after it.

A register reset (``axi_rst_n`` alone) resets the AXI4-Lite slave, and the
AXI master must be reset with it. An access in flight is dropped without a
response, and the core domain finishes its
part of it. The registers, which are held in the core domain, keep their
values and traffic goes on.

While a domain is in reset no port behind it takes a transfer: ingress ready
is low, no credit or descriptor is taken or sent, and the slave's ready
outputs are low.

Slice ports
-----------

Every slice port is registered inside the slice. Credits between the slice
and the top count from reset: the sender's count starts at the receiver's
depth.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock; synchronous reset from a top register
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan
   * - ``ing_*``, ``ing_hv_*``
     -
     -
     - as ``ing<i>_*`` and ``ing<i>_hv_*`` at the top
   * - ``egr_*``
     -
     -
     - as ``egr<i>_*`` at the top
   * - ``enq_valid``, ``enq_slot[5:0]``, ``enq_pair[7:0]``, ``enq_bank``,
       ``enq_length[13:0]``, ``enq_strip[6:0]``, ``enq_error``
     - out
     -
     - enqueue descriptor, sent after the packet's last link
   * - ``enq_credit``
     - in
     - 1
     - the top's enqueue queue (4 deep) has taken one out
   * - ``buf_alloc_valid``, ``buf_alloc_pair[7:0]``
     - in
     -
     - a free pair for the splitter
   * - ``buf_alloc_credit``
     - out
     - 1
     - the slice's allocation queue (4 deep) has used one
   * - ``buf_link_valid``, ``buf_link_pair[7:0]``, ``buf_link_next[7:0]``,
       ``buf_link_bank``
     - out
     -
     - pair ``pair`` is followed by ``next``, whose first cell is in bank
       ``bank``; at most one every two cycles
   * - ``buf_rel_valid``, ``buf_rel_pair[7:0]``
     - out
     -
     - the pair's last payload read is done
   * - ``buf_ptr_valid``, ``buf_ptr_pair[7:0]``, ``buf_ptr_bank``
     - in
     -
     - the walk's next pair and the bank of its first cell, for the packet
       being sent
   * - ``buf_ptr_credit``
     - out
     - 1
     - the slice's pointer queue (4 deep) has used one
   * - ``cmd_valid``, ``cmd_kind[1:0]``
     - in
     -
     - a command: 0 start, 1 resume, 2 discard, 3 template write
   * - ``cmd_dest[1:0]``, ``cmd_lane``, ``cmd_tag[4:0]``, ``cmd_beats[4:0]``
     - in
     -
     - start and resume: egress slice, its lane input (0 or 1), first tag
       and number of beats of this chunk
   * - ``cmd_slot[5:0]``, ``cmd_pair[7:0]``, ``cmd_bank``,
       ``cmd_length[13:0]``, ``cmd_template[2:0]``, ``cmd_rewrite[87:0]``,
       ``cmd_total[8:0]``, ``cmd_last_bytes[5:0]``
     - in
     -
     - start: the descriptor's fields (rewrites packed as in the
       descriptor's bits 127:40), the packet's beats and last beat's bytes;
       discard uses ``cmd_slot``; template write uses ``cmd_template``
   * - ``cmd_tpl_count[5:0]``, ``cmd_tpl_list[159:0]``
     - in
     -
     - template write: count and entries, entry ``e`` at bits ``5e+4:5e``
   * - ``ret_valid``, ``ret_dest[1:0]``, ``ret_lane``, ``ret_tag[4:0]``,
       ``ret_data[255:0]``, ``ret_sop``, ``ret_eop``, ``ret_bytes[5:0]``
     - out
     -
     - the slice's lane: one return beat for an egress slice
   * - ``rin0_*``, ``rin1_*``: ``_valid``, ``_tag[4:0]``, ``_data[255:0]``,
       ``_sop``, ``_eop``, ``_bytes[5:0]``
     - in
     -
     - the two lane inputs of this egress slice
   * - ``crd_valid``
     - out
     - 1
     - one tracker entry has been read
   * - ``evt_egress``, ``evt_drop``
     - out
     - 1, 1
     - a packet's last beat left on ``egr``; an ingress beat was dropped

A start or resume command for a chunk of ``N`` beats granted in cycle ``g``
(the command registered at the router's output in cycle ``g``) puts the
chunk's beats on the owner's ``ret`` outputs in cycles ``g + 6`` to
``g + 5 + N``, one a cycle, with tags ``cmd_tag`` upward modulo the tracker
size. The owner never stalls inside a chunk.
