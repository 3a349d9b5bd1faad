Top placement T3 and clock tree attempt
=======================================

T3 places the top of commit db06c0b (top RTL unchanged since) on the views
of the placed slice P3, at 6 threads, from a clean build folder. The
placement script now repairs on placement estimates with signal wires at
the average resistance of M4 to M7 and routes globally again after
legalization (commit b4244c2). The first attempt repaired on global-route
parasitics and had not finished the first pass of repair_design after
90 minutes, because the resizer reroutes the grid for every repeater. The
second crashed in detailed placement inside the incremental router
(``grt::GlobalRouter::addDirtyNet``), which did not know the repair's new
nets. T3's figures come from the committed script, resumed from the
database written after repair (``3_2_place_repaired.odb``), since every step
before that point is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - T2
     - T3
   * - synthesized cells
     - 77,902
     - 78,402
   * - placed instances (no taps)
     - 129,849
     - 126,752
   * - scan flops
     - 12,793
     - 13,471
   * - utilization (macros included)
     - 69.4%
     - 69.5%
   * - SLVT share
     - 22.7%
     - 19.9%
   * - setup WNS, slow, ideal clocks
     - -3,134.9 ps
     - -2,877.5 ps
   * - setup TNS
     - -2,362,966 ps
     - -1,353,316 ps
   * - hold WNS, fast
     - -12.9 ps
     - -17.9 ps
   * - global-route overflow after repair
     - 70,493 (probe)
     - 2,770

All 200 worst endpoints are in the router (``remaining``, ``input_busy``,
``cmd_total``, ``taken``, ``free_tags``, ``next_tag``). The worst path starts
at the router's ``taken`` register, runs into TM link 1, where the removal
is applied to the queue, and comes back to the router's command fields::

   u_router/taken[6]$_SDFF_PN0_/QN (SDFHx4_ASAP7_75t_R)         83.2
   u_tm_link1/_06414_/Y (OAI21x1_ASAP7_75t_SL)                 702.4
   u_router/wire6222/Y (BUFx2_ASAP7_75t_L)                     825.4
   ... 75 more BUFx2 repeaters of about 27 ps each ...
   u_router/cmd_total[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)       3760.2
   slack (VIOLATED)                                            -2877.5

The same loop sets the ``remaining`` paths (-769 ps): the TM link's window
is a combinational function of the router's ``taken`` register, so the
router's decision in one cycle reads the removal of the one before, across
the distance between the link at the east end and the router's decision
logic. Commit db06c0b registered the removal at the router but not the
window the link shows after it, and the descriptor of the removed entry
(``taken_desc``) reaches the command registers without a register too. The
repair strings small repeaters every few microns along these wires, which
doubles their delay. This is an RTL fault and stays open: the link needs to
register its window after the removal, with the router masking the
position it took in the cycle before, and ``taken_desc`` needs a register
at the link, which costs the last spare cycle of the dequeue latency.

The global-route overflow after repair (2,770) is the repair's repeaters in
the band. Before repair the placement's route had 870, all from two nets
crossing slice 3 where the slices leave no horizontal layer to the top.

Clock tree
----------

``make top-cts`` on T3 stopped in the tree builder's clock net repair::

   [ERROR RSZ-0090] Max transition time from SDC is 90.000ps. Best achievable
   transition time is 907.244ps with a load of 1471.84fF

The load is the four slices' clock pins. A view of the placed slice has no
clock tree, so its ``clk`` pin carries the input capacitance of all 13,000
flops (about 368 fF). The top's tree needs slice views with the slice's tree
in them, from the clock tree stage or the routed slice. The top has no
clock tree, global route or routing yet.

Trial TC1 ran the committed clock tree script on T3 outside the make flow,
with views of the globally routed slice G5 (written like the placed-slice
views, from ``5_1_grt.odb``, one corner a session), so that each slice pin
loads only its own tree. It is a trial because the top's earlier stages were
built on the placed-slice views.

.. list-table::
   :header-rows: 1

   * - Figure, TC1
     - tree only
     - after hold repair
   * - instances (no taps, fill)
     - 128,084
     - 141,923
   * - inserted buffers
     - 18,258
     - 30,072 (13,839 for hold)
   * - utilization
     - 69.4%
     - 69.9%
   * - setup WNS, slow
     - -2,832.0 ps
     - -2,829.3 ps
   * - hold WNS / TNS, fast
     - -162.9 / -224,441 ps
     - -83.8 / -9,894 ps

The top's flops are clocked from 541 to 727 ps at SS (mean 596), the band
SRAMs from 586 to 687 ps, and the slices' clock pins plus the 320 ps that the
slice view gives for its own tree from 566 to 640 ps, 30 to 44 ps off the
flops' mean. Global routing of the top was not run.
