Top placement, run T1
=====================

T1 is the first placement of ``dpx_top`` with the four slices as placed-slice
abstracts, the eight link and free-list macros in the band, and the top's own
logic. It was synthesized from the top RTL of commit 54ec43c. Its slice views
were written from the slice's repaired placement database, not by the
abstract stage.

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

T1's router predates the restructured router of commit 4e8b43f, whose unit
estimate is about -14 ps before wires. The fix is in the
RTL: register the window's state inside the router instead of reading the
TM links' queues, and register the removal decision before it reaches the
queues, at the cost of one cycle of the three spare in the latency table.
It is not made yet.

The top's instance count is far over the plan's 16,000 and the review's
20,000. Most of the extra cells are repeaters on the band's lanes and
commands added by placement repair at the 90 ps transition limit.

Run T2
------

T2 placed the top of commit f537b31 on the slice views of the abstract stage,
with the top's own placement script, which skips setup repair until a clock
tree exists. The die is 1,079.568 x 221.4 um (west end 21.6 um, channels
10.368 um, east end 57.456 um, band 65.664 um, a 6.696 um strip of rows
above the slices for the ingress port buffers).

.. list-table::
   :header-rows: 1

   * - Figure
     - T1
     - T2
   * - synthesized cells
     - not recorded
     - 77,902
   * - placed instances (no taps)
     - 132,382
     - 129,849
   * - utilization (macros included)
     - 69.5%
     - 69.4%
   * - SLVT share
     - 25.4%
     - 22.7%
   * - setup WNS, slow
     - -1,498.2 ps
     - -3,134.9 ps
   * - hold WNS, fast
     - -16.4 ps
     - -12.9 ps

T2's worst path runs from the AXI block's request flop through the register
block to the template bus at slice 3's buffer manager, about 750 um in one
cycle with no register, arriving at 4.02 ns. The template write needs a
register at its source and one in the band. The placement estimate also uses
the M2 and M3 resistance for these long nets, and repair strings a small
buffer every 8 um or so (46,202 added), so the figures are pessimistic for
nets that will route on M6 and M7.

The synthesized top (77,902 cells) is over 1.5 times the 32,000 cells of the
top's limits, so the sign-off size check will fail until the top shrinks.
