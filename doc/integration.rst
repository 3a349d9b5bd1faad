Polder-DPX integration notes
============================

Polder-DPX is delivered as one hard block, ``dpx_top``, which contains four
placements of the hardened ``dpx_slice``. The chip places sixteen blocks,
each serving four 200G port groups. A block is a 1,079.568 x 221.4 um strip
with the ingress pipe on its north edge, the egress pipe on its south edge,
the TM links on its east edge and the AXI4-Lite port on its west edge. The four
ingress and egress interfaces run west to east in port-group order, each
above or below its slice. The ports, formats and registers are specified in
*Polder-DPX interface*, and the floorplan and clocking in *Polder-DPX plan*.
These notes give what the chip must provide around the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - Functional mode
     - Scan shift
   * - ``clk``
     - south, between ``egr1`` and ``egr2``
     - 1.0625 GHz (941 ps)
     - 200 MHz
   * - ``axi_clk``
     - west
     - 531.25 MHz, ``clk`` divided by two
     - 200 MHz

``axi_clk`` must be made from ``clk`` by a divide-by-two in the chip, so
that every rising edge of ``axi_clk`` falls on a rising edge of ``clk``.
Which of the two ``clk`` edges it follows does not matter. The block has no
synchronizer between the two domains and its constraints time both clocks
at phase zero on their own pins. Any skew that the chip leaves between the
two pins therefore comes straight out of the slack of the paths between the
domains, and must be held within the chip's own budget for a synchronous
pair of clock pins.

In scan shift both clock pins are driven at 200 MHz with ``scan_en`` high.
The top has 20 chains on ``scan_in`` and ``scan_out``. Bits 0 to 18 shift on
``clk`` and bit 19 on ``axi_clk``.

Resets
------

``rst_n`` resets the core and ``axi_rst_n`` the register slave. Both are
asynchronous at the pins, may be asserted in any order and at any time, and
are synchronized inside the block. ``rst_n`` must stay low for at least 8
``clk`` cycles and ``axi_rst_n`` for at least 4 ``axi_clk`` cycles.

A core reset empties every store of the block and drops every packet in
flight. Its neighbours must therefore be reset with it:

- The TM's side of all four enqueue and dequeue links must be reset with
  ``rst_n``. A TM that keeps its queues and credits through a core reset
  stops ingress for good, and its stale dequeue descriptors name slots that
  the block no longer holds.
- The four ingress sources must be reset with ``rst_n`` and restart with a
  new packet on both the packet stream and the header-vector interface, so
  that the block pairs each vector with its own packet again.
- A packet in progress on ``egr<i>`` at a core reset ends without its last
  beat. The egress pipe should be reset with ``rst_n`` as well, or drop a
  packet that a new start of packet interrupts.

A register reset alone drops an AXI4-Lite access in flight without a
response, so the AXI master or interconnect in front of the block must be
reset with ``axi_rst_n`` or time the access out. Traffic and register values
are not affected by a register reset.

While a domain is in reset no port behind it takes a transfer. During a
core reset the ingress readies are low and no descriptor or credit is taken
or sent, and during either reset the slave's ready outputs are low.

Credits after reset
-------------------

.. list-table::
   :header-rows: 1

   * - Link
     - At the end of a core reset
     - Then
   * - enqueue, ``tm<i>_enq_*``
     - the block holds 8 credits, the depth of the TM's enqueue queue, which
       must be empty
     - the TM returns one credit for each descriptor that it takes out of
       its queue
   * - dequeue, ``tm<i>_deq_*``
     - the TM holds 0 credits
     - the block returns 8 credits, one a cycle, then one for each
       descriptor that leaves its dequeue queue

The first dequeue credit can be sampled at the fourth rising edge of ``clk``
after ``rst_n`` rises at the earliest. The TM's credit counters must be out
of reset by then, which a TM reset from the same pin through its own two-flop
synchronizer meets. A credit that arrives while the TM is still in reset is
lost for good.

Port timing
-----------

The block's constraints take the external delays of *Polder-DPX plan*,
section Clocks and modes, on each edge (375 ps north, 425 ps south, 515 ps
east, 940 ps on ``axi_clk`` west), measured from the mean clock arrival at
the block's port registers. The chip must meet the other side of each
budget. Every input is sampled by a register next to its pin and every output
comes from one, so each budget is nearly the whole remaining cycle.

Static IR
---------

The static drop is 3% or less of the supply per rail. Because the drops of
the two levels add, the top gets 2%, from the feed points to the slice power
pins, and each slice 1%, from its M6 pins to its cells. The
drop is analysed at the typical corner, where that is 14 mV and 7 mV of
0.70 V. Macro power is taken as 5 mW for each ``fakeram_256x128`` and
``fakeram7_64x256`` and 2 mW for each ``fakeram7_256x32``, 136 mW per block,
and the logic power comes from the block's workload run.

The chip's bump map is not known yet, so the top's analysis assumes one:

- VDD and VSS bumps alternate on a 50 um grid over the block, in a
  checkerboard, with the first bump 25 um from the west and south die edges.
  On the block's die that gives 22 columns and 4 rows, 44 bumps per net.
- Each bump feeds the block's M9 mesh at the nearest M9 strap of its net.
  M8 and M9 carry only power, and M7 straps join them to the slices' M6
  power pins.

A chip that feeds the block more sparsely, or through a longer path above
M9, must rerun the top's drop with its own feed points. The drop of the
package and of the chip's grid above the bumps is not part of the 3%.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - ``dpx_top``
     - ``dpx_slice``
   * - GDS
     - full layout, slices included
     - full layout
   * - LEF
     - abstract with pins and blockages
     - abstract with pins and blockages
   * - Liberty
     - timing model at SS, TT and FF, one corner per file
     - timing model at SS, TT and FF, one corner per file
   * - netlist
     - Verilog, with the slices as instances
     - Verilog
   * - SPEF
     - one file, from the kit's single set of extraction rules
     - one file, from the kit's single set of extraction rules
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``

The views are made under the end-of-life grade. The grade set-up script
(``scripts/grade.py``, run by ``make kit``) goes with them. It writes the
run-time kit and the timing settings from the installed ASAP7 kit: the
derates, the transition limits of 90 ps on data and 60 ps on clock nets, and
the routing and clock layers of each level. The chip must time the block
with the same settings. The SRAM timing inside the block rests on a typical
Liberty scaled by the measured SS/TT and FF/TT delay ratios, so every SRAM
figure in the views is an estimate.

Not yet delivered
-----------------

No view has been delivered yet. The views come with the first full pass of
the flow through routing and sign-off at both levels. Until then these notes
quote no timing, power or drop figure for the block, and the run records and
the run table show each figure as it is measured. The
bump map above is an assumption to be replaced by the chip's own.
