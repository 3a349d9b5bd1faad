Top placement, run T1
=====================

T1 is the first placement of ``dpx_top`` with the four slices as placed-slice
abstracts, the eight link and free-list macros in the band, and the top's own
logic. It was synthesized from the top RTL of commit 4e8b43f, after the
router had been restructured.

.. list-table::
   :header-rows: 1

   * - Figure
     - T1
   * - top instances (no taps, slices excluded)
     - 132,382
   * - scan flops
     - 12,793
   * - utilization (macros included)
     - 69.5%
   * - setup WNS, slow
     - -1,498.2 ps
   * - hold WNS, fast
     - -16.4 ps

The worst endpoint is a router command register, and the path is 2.39 ns
long. It starts at a TM link's arrival register, passes the router's
allocated-bit check, goes back into the TM link's queue-removal logic, then
through the router's window choice and the command field multiplexer. About
half of it is repeaters: the four TM links and the router are spread along
the east end, and the path crosses between them four times::

   u_tm_link0/arrival_slot[2]$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_L)      0.00
   u_router/_31772_/Y (OR4x2_ASAP7_75t_SL)                            558.18
   u_tm_link0/_11081_/Y (BUFx2_ASAP7_75t_SL)                          953.28
   u_router/_22850_/Y (AO221x2_ASAP7_75t_R)                          1887.75
   u_router/cmd_rewrite[210]$_DFF_P_/D (SDFHx3_ASAP7_75t_L)          2385.66
   slack (VIOLATED)                                                 -1498.20

The unit estimate of about -14 ps left out these wires. The fix is in the
RTL: register the window's state inside the router instead of reading the
TM links' queues, and register the removal decision before it reaches the
queues, at the cost of one cycle of the three spare in the latency table.
It is not made yet.

The top's instance count is far over the plan's 16,000 and the review's
20,000. Most of the extra cells are repeaters on the band's lanes and
commands added by placement repair at the 90 ps transition limit.
