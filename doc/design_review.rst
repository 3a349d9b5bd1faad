Polder-DPX design review
========================

The plan was reviewed before any design work, against the requirements and
the plan alone. Every finding below was shown with a concrete case worked
through the first plan, and each changed the plan that *Polder-DPX plan*
now holds. R1 to R11 are the review's findings. L1 to L6 were found in later
work on the protocol, the contract and the grade set-up, and were handled
the same way.

A cover entry names the testbench run by its ``+test`` name, a protocol run
of the Murphi models (``make model``), or the run record that will hold the
figure. It says pending where that test or run does not exist yet.

Review findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - R1
     - A 1,500-byte packet is 47 beats and the tracker has 16 entries. A
       grant of the whole packet never starts. Reusing tags under fixed
       owner timing overwrites an unread entry once egress ready drops. A
       9,000-byte packet sent at one beat a cycle overruns a drain of 0.73.
       A later packet that takes look-ahead tags starves the long one for
       good.
     - serious
     - Grants in chunks of at most the free tags, tags in grant order, and a
       later packet to the same egress only after the earlier one's last
       chunk has its tags. The deparser holds its state between chunks.
     - ``long`` and ``chunks``, message model with the whole-packet,
       tag-credit and look-ahead variants
   * - R2
     - A 96-byte packet with a 64-byte header has one cell. The walk freed
       it with no hop to make, the splitter wrote the next packet into it,
       and the deparser then read the newer bytes.
     - serious
     - A pair is released only after its owner reports the last payload
       read.
     - ``onecell``, message model with the walk-release variant
   * - R3
     - With a link word per cell and the free lists in the same two
       single-port macros, three-cell packets needed 2.45 accesses a cycle.
       During a long read of bank 0 every freed cell was in bank 0 and every
       allocation in bank 1, so one recycle queue overflowed into the
       macro the walk held (1.32 accesses a cycle there).
     - serious
     - Cells are allocated in pairs. Each slice gets a link RAM of one word
       per pair and a separate free-list macro, four pairs a word. The peaks
       are 0.87 accesses a cycle and 0.12 words each way.
     - ``long`` and ``workload`` at 1,500 and 9,000 bytes,
       message model
   * - R4
     - A template went from 7 to 9 containers while a 96-byte packet was in
       flight. The router booked 3 tags from its copy, the owner sent 4
       beats from its own, and the fourth beat landed in the next packet's
       entry. The opposite change left the egress waiting for a beat that
       never came.
     - serious
     - The start command carries the beat count and last-beat bytes, and
       template writes travel in the command stream, so every copy changes
       between the same two commands.
     - ``templates``, message model with the owner-template
       variant
   * - R5
     - A core reset while the TM held 40 descriptors and 4 credits of slice
       0 restarted the block's credit count at zero. The TM never granted
       again and ingress stopped. A stale dequeue descriptor then walked a
       chain from before the reset into cells that were being handed out
       again.
     - serious
     - The TM's side of the links is reset with ``rst_n``, as the
       integration notes require. Every slot has an allocated bit, and a
       descriptor that names a free slot is rejected and counted.
     - ``resets`` and ``stale``, message model with the TM-keeps-state variant
   * - R6
     - A 97-byte packet is four beats in 4.13 cycles, 0.97 beats a cycle on
       each lane, tracker input and egress stream, while the first rate
       table used 96 bytes (0.73). A cycle model of the first router
       saturated near 0.7 beats a cycle with 16 tags.
     - serious
     - Each egress slice takes two lanes at once, and packets of different
       owners may pass each other while one owner's packets to one egress
       keep the TM's order. The rate table covers 96, 97, 111, 128, 129,
       1,500 and 9,000 bytes.
     - the reference model's rate table in *Polder-DPX protocol*,
       ``workload`` (``FIGURE line_bits_per_cycle``, at least 188; 194 measured), and the rate model's 168 at 97 bytes under random destinations, still open
   * - R7
     - A tag is held about 13 cycles from grant to returned credit. At
       0.73 beats a cycle that ties up 9.5 of 16 tags without contention,
       and with 8 entries no packet size reaches full rate.
     - serious
     - Credits return as each entry is read, the router reaches every slice
       in one cycle, and the model gives the smallest full-rate packet for
       8, 12, 16 and 24 entries. The plan states where this contradicts the
       requirements.
     - the model's entry-count table in *Polder-DPX protocol*, ``workload``
       at 16 entries, message model with the packet-credit variant
   * - R8
     - At 200 x 118 um and 52% the slice had 3,542 um² for cells, 0.136 um²
       an instance, while 8,750 scan flops alone need 3,190 um². The strip
       of 20 + 4 x 200 + 3 x 10 + 50 = 900 um did not fit the 880 um die.
     - serious
     - The slice is about 210 x 122 um and the die 945 x 189 um, fixed from
       the first synthesis's flop count. The plan's own register count of
       about 11,600 flops still leaves the outline open.
     - first synthesis flop count and floorplan utilization, runs P1 and P2
       (the slice became 242.352 x 149.04 um for 12,680 flops)
   * - R9
     - A 42 um link macro in a 52 um band left 10 um of M2 and M4 beside
       it, about 1,300 tracks with M6, under the middle slices where about
       1,500 signals pass.
     - serious
     - The band is 64 um with the macros against its south edge, 2,069
       tracks beside a macro. The plan counts about 1,670 signals at the
       middle and 1,860 between slices 2 and 3.
     - top global route overflow and congestion map, run record (pending:
       no global route yet)
   * - R10
     - The slice's pin registers put two edges between the command's
       arrival and the SRAM address latch, and two more between the band
       register and the tracker input. The first latency table's 11
       cycles were really 13.
     - serious
     - The command reaches the owner's band section in one cycle (about
       740 um on M6), and a bypass feeds the egress register from the lane
       input when the tracker is empty. The table is 14 cycles with none
       spare, since the router's decision, the removed descriptor at the TM
       link and the band crossings are registered.
     - ``idle`` (``FIGURE idle_deq_latency_cycles``, at most 14; 14 measured),
       at placement and after routing
   * - R11
     - About 683,000 um of lane wire and 330,000 um of command and enqueue
       wire, repeated every 60 to 100 um for the 90 ps limit, add about
       11,000 repeaters, so the top is nearer 20,000 instances than
       16,000.
     - moderate
     - None in the plan, because the estimate is the block owner's. The
       plan's register count puts the top nearer 30,000, and the planned
       size is corrected from the first synthesis.
     - instance count at first synthesis and at placement, run T1 (132,382
       placed top instances, far over the estimate)

Later findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - L1
     - A dequeue descriptor for a free slot was rejected only after tags
       had been given to it. Those tracker entries were never written, the
       tracker could not drain past them, and the egress slice stopped.
     - serious
     - The allocated bits are kept at the router and checked before any
       tag is given, so a rejected descriptor holds nothing.
     - ``discard`` and ``resets`` and ``stale``, message model with the
       check-at-grant variant
   * - L2
     - After a core reset, an ingress source that had kept its state sent
       a vector without its packet, or the tail of an old packet. From then
       on every header vector was stored with the wrong packet.
     - serious
     - The ingress stream and vector sources are reset with ``rst_n`` and
       restart with a new packet on both interfaces. The interface and the
       integration notes require it.
     - ``resets``
   * - L3
     - A template written between two chunks of one packet changed the
       containers of the second chunk, and the packet left with a header
       that neither template describes.
     - serious
     - The deparser copies the template at the first chunk and uses the
       copy to the packet's end. The router computes the beat count once,
       at the first grant.
     - ``templates`` and ``chunks``, message model
   * - L4
     - The SRAM derate of 1.16 was applied to a typical-only Liberty, so
       at SS, 0.63 V, 100 C an SRAM access was timed almost as fast as at
       TT while the logic around it was slowed by the SS library.
     - serious
     - The grade set-up multiplies the late SRAM derate by the measured
       SS/TT delay ratio and the early one by the FF/TT ratio.
     - the grade set-up's own tests, and setup and hold sign-off at SS and
       FF, run record (pending)
   * - L5
     - A reset of one domain cleared the templates in the register block
       while the router and the slices kept theirs, so later packets were
       counted with one template and built from another.
     - serious
     - The template registers are held in the core domain. A core reset
       clears every copy and a register reset clears none.
     - ``resets`` and ``registers``
   * - L6
     - The router granted a second packet to an owner whose deparser still
       held the walk, rotator and container state of an unfinished long
       packet. The second packet overwrote that state.
     - serious
     - Under the owner rule an owner gets no other packet until the last
       chunk of its current one is granted.
     - message model, ``chunks`` and ``stale`` (an egress held while the
       owner's other packets wait)
