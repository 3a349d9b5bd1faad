Slice clock tree C10, global route G7 and detailed route R2
===========================================================

These runs rebuilt the slice from placement on commit 7bb34f1 (slice RTL
unchanged since f537b31) at 8 threads. Placement P4 repeats P3 with the
stitch script that drops the scan-out port buffers, and its figures equal
P3's (73,122 instances, 55.5%, setup -16.5 ps, hold -9.7 ps ideal).

Cause of the hold buffers
-------------------------

On C8 the hold repair added 15,203 buffers. Counting what each one drives
showed that 8,220 end on a scan input (SI) and 1,944 on a data input, and
the rest on gates in front of data inputs. A probe of C8's tree before repair
(placement parasitics, FF) found 4,796 scan inputs with negative hold slack
and 8,233 within the 10 ps margin, although the clock arrivals of chain
neighbours differ by less than 20 ps. The chains were stitched by location
before the tree existed, so neighbours hang on different branches, and the
early and late derates over about 170 ps of unshared clock path open more
hold than the 35 ps clock-to-QN of an SDFH covers::

   u_read_tracker/g_entry[1].entry_q[134]/CLK   170.17   (gated tree)
   .../QN                                         205.48
   rin0_data_q[110]/SI                            205.75   arrival
   rin0_data_q[110]/CLK                           194.70   (register tree)
   clock uncertainty 10.00, reconvergence 0.00, library hold 6.37
   slack                                           -5.32

The fix has two parts (commit 7bb34f1):

- ``flow/scripts/scan_reorder.tcl`` orders each clock's scan flops by their
  clock path after the tree is built and cuts the order into the same
  chains, so neighbours share every buffer down to their leaf or a common
  parent. On C8's tree it left 2 scan inputs with negative hold slack and
  138 within the margin, for 65.9 mm of shift wiring against 42.8 mm.
- The HB delay cells are freed for hold repair only.

.. list-table::
   :header-rows: 1

   * - Figure
     - C8
     - C10
     - G7 first route
     - G7 after repair
   * - instances (no taps, fill)
     - 93,815
     - 81,703
     - 81,703
     - 81,907
   * - utilization
     - 60.7%
     - 58.6%
     - 58.6%
     - 58.7%
   * - hold buffers added
     - 15,203
     - 45
     - 
     - 12
   * - setup WNS / TNS, slow
     - -51.3 / -161 ps
     - -43.0 / -522 ps
     - -772.7 / -206,580 ps
     - -903.6 / -303,479 ps
   * - hold WNS / TNS, fast
     - -39.9 / -17,181 ps
     - -15.2 / -52 ps
     - -267.7 / -58,807 ps
     - -316.7 / -44,436 ps
   * - overflow
     - 
     - 
     - 139
     - 0

C10 met the placement target of -47 ps after the tree, on placement
parasitics. Its hold repair stopped with 4,216 endpoints inside the 10 ps
margin (RSZ-0064): the repair uses one buffer cell, the HB cell with the
most delay for its area, which a path with little setup slack cannot take.

Timing at global route
----------------------

G7 routed with an adjustment of 0.15 (139 overflows at the first route,
none after the incremental route of the repair). Its slack on the routes is
far from the placement figures for the same two reasons as G5, both wire
resistance that the placement estimate does not see:

- Leaf nets of the gated trees are routed on M2 and M3 (the guides of
  ``clknet_split_13`` hold 103 M2 and 55 M3 gcells), where the resistance is
  46 and 36 ohm/um, while the tree was built on the M5/M6 clock estimate
  (19 and 12 ohm/um). The clone of a leaf that the slew step split off
  reaches its flops 284 ps after its input, at 854 ps of slew::

     clkbuf_1_1_0_u_splitter/u_writer/g_entry[2].entry_clk/Y   185.80
     clkbuf_split_13/Y  (7 loads, 61.9 fF)                     340.64
     u_splitter/u_writer/g_entry[2].entry_data[100]/CLK        624.61
     slack (hold)                                              -370.61

- Long data nets from the splitter to the payload macros of bank 1 were
  buffered on the placement estimate, and single segments of about 45 fF
  read 200 to 260 ps on their routes.

A trial tree (C11) built with the clock estimate on M2/M3, leaf clusters of
16 flops within 20 um and buffers every 50 um was stopped in its repair to
keep memory for R2, so it has no route figure.

Detailed routing R2 and R3
--------------------------

R2 routed G7 at 8 threads with the setting's 64 iterations. It halved the
violations of R1's first iteration, but its rate of repair slowed after the
second, and at about 30 minutes an iteration it could not end in the time
left, so it was stopped in its fourth iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - R1 violations
     - R2 violations
     - R2 elapsed
   * - 0
     - 160,566
     - 76,046
     - 30.9 min
   * - 1
     - 119,288
     - 31,791
     - 36.7 min
   * - 2
     - 
     - 30,746
     - 28.3 min

Peak memory was 34.2 GB. After iteration 2 the violations still sit on M2
to M4, mostly end-of-line keep-out and shorts::

   Viol/Layer       M2     V2     M3     V3     M4     V4     M5     M6
   Short          2783    159   1252     20   1099     12    130     42
   eolKeepOut     8868      0   2602      0   3601      0    621    108
   Metal Spc       787      0   2202      0    550      0    102     33
   EOL            2218      0    800      0    723      0    127     26
   CutSpcTbl         0      0      0    711      0    420      0      0

R3 routes G7 again with the router ended after its second iteration
(``make slice-route DROUTE_END_ITER=2``), so that fill, GDS, the views and
a sign-off run get a layout in this pass. Its violations stay in the
layout and are counted by the route stage and by sign-off.

R3 repeated R2's first three iterations exactly (76,046, 31,791 and 30,746
violations, 8 threads) and ended after the third, in 1 h 34 min with a peak
of 34.0 GB. The route stage counts 24,946 entries in the router's DRC report
and no unrouted net. Total wire length is 1,065 mm (M2 204 mm).


Final stage and first sign-off run on R3
----------------------------------------

The final stage first stopped in filler placement (DPL-0050, no filler for
the RVT implant), because the fill list held LVT cells only. It now fills
with every threshold flavour of each listed cell. On the extracted layout
it reads setup -878.8 ps at SS and hold -267.1 ps at FF (81,907 instances,
109,885 fill cells). GDS and the three corner views were written.

``make signoff-slice`` then ran the whole sign-off on R3. The items read
before this record was written:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - lock, design, size, coverage
     - pass
   * - structure, placement, equiv, crossings, grid, macros, parasitics,
       corners, power, ir, antenna
     - nothing fails (their open rows are removed)
   * - slack
     - setup -878.8 ps at SS (1,116 endpoints), hold -291 ps at FF,
       pulse width -370 ps at a cloned clock leaf
   * - electrical
     - 8,949 pins over the 90 ps slew limit at SS, worst 1,142 ps
   * - lvs
     - 1,618 shorts, 8 M2 wires missing from the GDS
   * - rtl
     - 24 registers unmatched behind ``u_splitter.p1_mask[0]``
   * - exceptions, constrained, sdc, gatesim (final netlist)
     - nothing fails (their open rows are removed)
   * - routing
     - 38 of 41 rule items fail (corner spacing 14,962 on M3, 7,147 on M4)
   * - clocks
     - port-register skew 269.5 ps at SS against 47.05 ps, clock slew
       802 ps at TT at a cloned leaf

The slack equals the flow's own final figure. The shorts and the slew come
from the router ending early and from the same long wires as at global
route. The run was stopped at the end of the session in its drc item, which keeps
its open row and has no figure.
