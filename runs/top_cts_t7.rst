Top placement T7, clock tree of T7, and placement T8
====================================================

T7 places the top of commit cdb9d8e (the command stage only selects) on the
views of the routed slice R3, at 6 threads, and builds its clock tree. T8
places the router change of commit 6ae9866 with setup repair in the
placement stage (commit 85e57f7). Both read the slice as a hard macro whose
views were written one corner a session.

Placement T7
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - T4
     - T7
   * - synthesized cells
     - 79,052
     - 79,279
   * - placed instances (no taps)
     - 125,832
     - 125,699
   * - utilization
     - 69.5%
     - 69.5%
   * - setup WNS / TNS, slow, ideal clocks
     - -1,034.7 / -770,624 ps
     - -785.0 / -1,041,619 ps
   * - hold WNS, fast
     - -16.5 ps
     - -15.2 ps

With the command stage reduced to a select, the worst endpoint groups of
T7 are (worst slack of each)::

   scan_out                      -785.0   slice 3's chain end, 36 BUFx3 repeaters to the west edge
   u_config/ack_rdata            -746.0   AXI request register to the read mux, weak x1 gates on long wires
   u_slice3/scan_in              -642.7
   u_return_xbar/rin1_data       -586.9
   u_config/tpl_list             -543.8
   u_router/tags_free            -528.2   router decision logic
   u_router/issue_beats, remaining, progress_owner, next_tag   -447 to -478
   tm1_enq_desc                  -443.3

The placement stage repaired only slew and capacitance, so most of these
groups had not been sized at all. The scan ports carry data only in shift
mode, where the period is 5 ns, yet the functional mode times them at the
core clock.

Clock tree of T7
----------------

The tree clocks the top's flops at 1,016.8 ps on average (979 to 1,243 ps):
the tree builder put 18 BUFx24 delay buffers ahead of the register tree to
balance the flops with the slices, whose slow view gives 687.5 ps of
insertion delay on the clock pin. The axi_clk tree, which clocks the 107
flops of the AXI4-Lite block, is two buffers deep and reaches them at about
90 ps. Since axi_clk is timed with clk, every path from the AXI block into
the core domain then had to be delayed by about 930 ps to meet hold. The
hold repair found 11,567 endpoints and inserted 10,659 buffers, and still
ended at -275.7 ps at FF.

.. list-table::
   :header-rows: 1

   * - Figure, placement parasitics
     - tree built
     - after hold repair
   * - instances (no taps)
     - 126,699
     - 138,276
   * - setup WNS, slow
     - -3,083.5 ps
     - -3,082.4 ps
   * - hold WNS, fast / slow
     - -436.6 / -646.8 ps
     - -275.7 / -365.8 ps

The setup figure after the tree comes from the scan reorder, which joins a
chain's last flop to its scan-out port over about 1,000 um of unbuffered
wire (3,353 ps in one BUFx2), and from the shift paths, which are timed at
the core period in this stage because scan_en is left free for hold repair.
The global route of T7 was stopped in its twelfth extra iteration (about
four minutes each), since it would have routed this tree.

Fix: ``flow/dpx_top/clock_balance.tcl`` now adds a chain of BUFx24 root
buffers at the axi_clk pin until the AXI flops' mean arrival is within half
a buffer of the core flops' (commit 3b818c5). On T7's tree a probe of the
script added 35 buffers of 27.1 ps and brought the AXI flops to 1,027.3 ps
against 1,016.6 ps. The tree with this chain has not yet been through
hold repair.

Placement T8
------------

T8 places the top of commit 6ae9866, in which the router registers each
window position's beat figures, carry, tail, walk and drop flags a cycle
ahead and keeps its owner and template flags in registers beside their
state, so the decision only compares and selects. The placement stage now
also repairs setup (four passes, ideal clocks, band nets estimated on M4 to
M7). The repair took the worst slack from -528.4 to -311.4 ps on placement
parasitics, with 419 endpoints left; the figure below is read on the
global route that follows legalization.

.. list-table::
   :header-rows: 1

   * - Figure
     - T7
     - T8
   * - synthesized cells
     - 79,279
     - 80,085
   * - placed instances (no taps)
     - 125,699
     - 126,962
   * - scan flops
     - 14,156
     - 14,785
   * - SLVT share
     - 22.4%
     - 22.3%
   * - setup WNS / TNS, slow, ideal clocks
     - -785.0 / -1,041,619 ps
     - -555.0 / -480,711 ps
   * - hold WNS, fast
     - -15.2 ps
     - -14.1 ps

No router register is among T8's 200 worst endpoints. What is left are
paths that cross the band in one cycle, and the scan ports::

   u_slice3/scan_in              -555.0
   scan_out                      -506.3
   u_return_xbar/rin0_data       -506.1   slice 3 output, 9 repeaters, crossbar select, 7 repeaters
   u_tm_link0 above_entry        -482.3
   u_return_xbar/rin1_data       -465.3
   u_return_xbar/rin1_tag        -406.2

The return crossbar takes a slice's output across the band, selects, and
drives the result to another slice's registers in the same cycle, over up
to about 750 um of band wire with BUFx3 repeaters every 27 um. Either the
crossbar gets a register stage, which the dequeue latency of 14 cycles does
not allow today, or those nets must be routed on M6 and M7 with stronger
repeaters than the slew repair picks. The scan ports are timed at the core
period in the functional mode although they carry data only in shift mode;
a functional-mode exception for them needs its proof first.

Clock tree of T8
----------------

The tree of T8 was built twice. The first build added the axi_clk chain
(commit 3b818c5) and stopped after hold repair, in the supply check, because
``global_connect`` skips cells under ``dont_touch`` and left the chain's
supply pins open (fixed in 12c9601). The second build (commit 9e9d23c) also
puts root buffers in front of the slices' clock pins, and is the stage's
database.

.. list-table::
   :header-rows: 1

   * - Figure, placement parasitics
     - T7
     - T8, axi_clk chain
     - T8, axi_clk and slice chains
   * - axi_clk flops / core flops, mean arrival at SS
     - about 90 / 1,016.8 ps
     - 1,024.4 / 1,013.7 ps
     - 1,024.4 / 1,013.7 ps
   * - slice clock pins plus view, offset from the flops' mean
     - -91 to -19 ps
     - -88 to -16 ps
     - -16 to +3 ps
   * - hold WNS at FF before repair
     - -436.6 ps
     - -247.0 ps
     - -214.0 ps
   * - endpoints to repair / hold buffers added
     - 11,567 / 10,659
     - 9,434 / 17,420
     - 9,211 / 16,302
   * - hold WNS at FF / SS after repair
     - -275.7 / -365.8 ps
     - -128.4 / -166.2 ps
     - -128.6 / -166.4 ps
   * - instances after repair
     - 138,276
     - 145,373
     - 144,263

The hold misses left after repair are at the input ports. The TM link
inputs' budgets refer to a register whose clock path shares only the root
with the capturing flops, so the early and late derates over about 700 ps
of tree open more than 100 ps, with no reconvergence credit, and two repair
buffers (``load_slew46725``, ``wire46724``) sit on the capturing flop's
clock leaf::

   tm1_deq_desc[78] (reference u_tm_link0/enq_entry[13]/CLK at 530.5 ps)
   u_tm_link1/g_entry[6].above_entry[73]/D   arrival    595.3
   .../CLK                                            702.7
   slack (hold, FF)                                   -128.6

The hold repair adds more than 16,000 buffers because the top's flops sit
about 1 ns down their tree, behind 18 delay buffers that match the slices'
687.5 ps of internal insertion delay (slow view of R3). A slice with a
shorter tree, or slice views taken from a better-routed slice, would take
most of that away. The setup figure after the tree (-2,773 ps) is that of
the scan reorder's unbuffered chain ends and of the shift paths timed at the
core period, which the global-route stage repairs; the global route of T8
has not been run.
