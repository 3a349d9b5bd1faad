Top placement and tree T15
==========================

T15 repeats T14 (top RTL ce8ba52 on R7's slice views, the same floorplan)
with the placement density lowered from 0.60 to 0.45, at four threads in a
build folder of its own. The window under slice 0's pins that carried 41%
of T14's band overflow (runs/top_route_t14.rst, section Where the band
overflows) filled from 57% of its rows at placement to 84% after the tree's
and the global route's buffers, while the band as a whole holds about a
fifth of its rows in cells. Slack is at SS with the end-of-life derates on
placement parasitics, R7's slice views and the typical-only SRAM views, so
every figure is an estimate.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - T13 (T14's placement)
     - T15
   * - setup WNS / TNS, ideal clocks
     - -675.2 / -663,711.6 ps
     - -562.9 / -485,903.5 ps
   * - hold WNS at FF, ideal clocks
     - -21.4 ps
     - -24.6 ps
   * - overflow of the placement's global route, first / after repair
     - 2,765 / 2,512
     - 1,804 after repair
   * - cells in rows at x = 140 to 230 um, y = 30 to 60 um
     - 8,504, 57.1%
     - 6,604, 43.1%
   * - instances (no taps), utilization
     - 91,393, 68.6%
     - 92,112, 68.7%

The worst placed path now runs from slice 0's enqueue port to the band
register ``enq_band_length[5]`` (-562.9 ps), where T13's was the tracker
credit across the band.

Clock tree
----------

The tree stage is unchanged from T14.

.. list-table::
   :header-rows: 1

   * - Figure
     - T14
     - T15
   * - setup WNS before hold repair
     - -562.4 ps
     - -441.5 ps
   * - hold WNS at FF / SS before repair
     - -183.9 / -279.0 ps
     - -196.3 / -293.5 ps
   * - endpoints for hold repair
     - 18,606
     - 18,655
   * - hold buffers (RSZ-0064 in both)
     - 16,409
     - 16,386
   * - after repair: setup WNS / TNS
     - -673.5 / -1,152,318.8 ps
     - -440.5 / -968,595.7 ps
   * - after repair: hold WNS at FF / SS
     - -156.3 / -223.3 ps
     - -162.6 / -229.1 ps
   * - cells in rows at x = 140 to 230 um, y = 30 to 60 um
     - 11,856, 81.1%
     - 9,796, 63.8%
   * - instances (no taps), utilization
     - 111,076, 69.6%
     - 111,865, 69.6%

The lower density buys 233 ps of setup after the tree and leaves the hot
window at 64% of its rows. Hold repair needs as many buffers as before,
which the tree, not the placement, decides.

Clock gates on the register tree (probe)
----------------------------------------

The tree builder files the 410 clock gates as macros and builds them a tree
of their own, 11 levels over the strip, then delays the register tree by 82
buffers to match. A gated and an ungated flop side by side share only the
root, so the derates act on about 800 ps of unshared clock. On T14's tree
the path from a TM link's ``store_q`` to ``taken_entry_n`` passes ten of
those delay buffers with 0.00 ps of common-path credit.

A probe of the tree stage, run on a copy of T13's placement (the placement
that T14 used) outside the flow's stamps at four threads, builds one tree
with ``-no_insertion_delay``, so each gate is a sink of the register tree
among its flops. Gates of eight flops or fewer then drive their flops
without buffers (292 of 413, by ``cts::set_skip_clock_nets``, since
``set_cts_config -skip_nets`` matched only the four names without
brackets), and each gate whose flops land late moves to a leaf or feeder
net of its clock within 30 um, at most four gates to a net. The same TM
link path then gets 47.6 ps of common-path credit and -96.0 ps of slack in
place of -233.9 ps.

.. list-table::
   :header-rows: 1

   * - Figure (placement parasitics)
     - T14 tree
     - probe
   * - top flops' clock arrival, min / mean / max
     - 736.4 / 813.2 / 994.7 ps
     - 677.6 / 762.4 / 890.3 ps
   * - delay buffers / gate-tree buffers from the tree builder
     - 82 / 142
     - 0 / 0
   * - setup WNS before hold repair
     - -562.4 ps
     - -506.4 ps
   * - hold WNS / TNS at FF before repair
     - -183.9 / -555,332 ps
     - -160.1 / -570,538 ps
   * - endpoints for hold repair
     - 18,606
     - 16,385
   * - hold buffers
     - 16,409
     - 13,674
   * - after repair: hold WNS at FF / SS, hold TNS at FF
     - -156.3 / -223.3 / -198,176 ps
     - -133.3 / -161.4 / -252,597 ps
   * - after repair: setup WNS
     - -673.5 ps
     - -508.4 ps
   * - clock pins over 60 ps
     - 98 on 13 nets
     - 205 on 41 nets

The probe cuts the hold buffers by 17% and the setup miss by 165 ps, but it
is not adopted yet. Hold TNS at FF after repair is worse, because input
ports into gated flops grew from -192.8k to -446.9k ps of TNS (the gated
flops now run about 35 ps later than the mean arrival that the port budgets
count from), and the moved gates overload leaves that the tree builder
already gave up to 20 gates, so twice as many clock pins exceed the 60 ps
limit. A limit of one moved gate per net cut the slew misses to 116 pins
before repair and was not taken through repair. No global route was run on
the probe's tree.

Global route
------------

Ten congestion iterations with overflow allowed, as for T14
(``TOP_GRT_ALLOW_OVERFLOW=1 TOP_GRT_ITERATIONS=10``, four threads). The
figures are those of the first route; the stage's repair that follows it
was stopped unfinished, to land this record.

.. list-table::
   :header-rows: 1

   * - Figure, first route
     - T14
     - T15
   * - overflow (router's table)
     - 244,621
     - 149,286
   * - M2 / M3 / M4 / M5 / M6 / M7 overflow
     - 59,861 / 67,461 / 39,066 / 34,008 / 22,770 / 21,455
     - 32,333 / 46,553 / 21,492 / 22,208 / 13,537 / 13,163
   * - usage
     - 44.8%
     - 44.5%
   * - listed overflow in the band / in the window at x = 140 to 230 um / inside the slices (20,000 gcells listed)
     - 59,943 / 24,460 / 13,071
     - 51,800 / 2,889 / 5,547
   * - setup WNS / TNS
     - -971.3 / -2,191,265.4 ps
     - -952.2 / -1,788,559.5 ps
   * - hold WNS at FF / SS
     - -281.6 / -290.9 ps
     - -468.5 / -503.6 ps

The overflow falls by 39% and the window under slice 0 no longer leads it,
but the band still overflows. The worst hold paths now run from the
``tm0_deq_desc`` inputs into the gated ``store_q`` flops of
``u_tm_link0``'s entries (-468.5 ps at FF), the class of path that the
clock-gate probe above also found growing. They were not traced further
in this run.

Clock gates on the register tree, second probe
----------------------------------------------

A second probe of the tree stage ran on a copy of T15's placement, outside
the flow's stamps at four threads, and is now the top's tree stage
(flow/dpx_top/cts.tcl). It keeps the first probe's single tree and
unbuffered small gates. Each late gate then moves to the tree net, at any
level within 40 um, whose arrival puts its flops nearest the mean of the
ungated flops around them. Gates close together with similar targets share
a BUFx16f of their own, a leaf keeps at most two gates, a tree net takes
at most one moved gate or buffer, and any clock net with a sink over 55 ps
gets a second buffer for the half of its sinks along its longer side (78
nets).

.. list-table::
   :header-rows: 1

   * - Figure (placement parasitics)
     - T15, T14's tree stage
     - second probe
   * - setup WNS / TNS before hold repair
     - -441.5 / -956,048 ps
     - -384.1 / -608,691 ps
   * - hold WNS / TNS at FF before repair
     - -196.3 / -623,818 ps
     - -158.1 / -518,812 ps
   * - hold endpoints before repair
     - 18,655
     - 15,100
   * - flop and gate clock pins over 60 ps at SS
     - 87
     - 0
   * - flops' clock arrival, min / mean / max
     - 866.8 / 922.7 / 1,096.1 ps
     - 633.8 / 744.5 / 878.4 ps
   * - gated flops' mean against ungated flops' mean
     - +7 ps
     - +89 ps
   * - hold buffers
     - 16,386
     - 6,722
   * - after repair: setup WNS / TNS
     - -440.5 / -968,596 ps
     - -379.0 / -625,142 ps
   * - after repair: hold WNS at FF / SS, hold TNS at FF
     - -162.6 / -229.1 / -254,146 ps
     - -95.3 / -108.5 / -217,361 ps

The gain comes mostly from the tree being about 180 ps shorter. The gates
are still late: 210 of 413 stayed where they were, because a tree net takes
one load and few early nets lie near the gate arrays, and hold from the
ports into gated flops is worse than on T15 (-358k against -293k ps of TNS
at FF). Letting the gates of 20 to 32 flops drive their flops directly was
not tried. No global route or extraction has run on this tree, and the
share of clock wire on the trunk layers was not measured. The stamps of
build/dpx_top_t15 hold T15 with T14's tree stage, so the next make there
builds this tree again.

Global route of the gate tree
-----------------------------

The gate tree's database was copied into build/dpx_top_t15 and its stamp
written to match, since the probe had run the committed tree stage on the
same placement at the same thread count. The global route ran as before
(ten congestion iterations, overflow allowed, four threads) and was stopped
after its first route and timing summary.

.. list-table::
   :header-rows: 1

   * - Figure, first route
     - T15, T14's tree stage
     - T15, gate tree
   * - overflow (router's table)
     - 149,286
     - 142,592
   * - M2 / M3 / M4 / M5 / M6 / M7 overflow
     - 32,333 / 46,553 / 21,492 / 22,208 / 13,537 / 13,163
     - 31,213 / 43,777 / 21,289 / 21,034 / 13,137 / 12,142
   * - setup WNS / TNS
     - -952.2 / -1,788,559.5 ps
     - -853.9 / -1,551,405.5 ps
   * - hold WNS at FF / SS
     - -468.5 / -503.6 ps
     - -232.7 / -242.7 ps
   * - router's runtime
     - not recorded
     - 53 min 38 s

The tree halves the hold miss but hardly changes the overflow, so the
tree's and the hold repair's cells are not what blocks the band. Of the
listed overflow in the band, 35,610 is vertical and 15,989 horizontal, and
the vertical part lies almost entirely at y = 45 to 60 um, just under the
slices' south edge (23,546 at y = 50 to 55 um).

The rows explain it. With T15's placement read by rows of 5 um, the band's
cells fill 69% of the rows at y = 55 to 60 um and 38% at 60 to 65 um,
against 4 to 13% below y = 45 um. After global placement alone the same
rows hold 17% and 25%: the electrical and timing repair triples the return
crossbar's share there (437 to 2,164 um2), because its repeaters and upsized
lane gates land next to their drivers, the lane registers, which the placer
keeps under each owner's pins.
