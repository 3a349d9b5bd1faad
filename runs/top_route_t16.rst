T16: band macros at the band's ends, spread placement
=====================================================

T16 is the top on commit 291bd40, built in its own folder
(``TOP=build/dpx_top_t16``, four threads, ten congestion iterations with
overflow allowed) and on the slice views of R8 with its Vt-swap ECO, where
T15 used R7's. Two changes follow T15's congestion map. The band's macro
pairs stand at the band's two ends, where few nets pass, and the placement
stage ends with a global placement from the repaired positions, which
spreads the repair's repeaters and upsized gates back to the target
density. Slack is at SS with the end-of-life derates and rests on abstract
slice views and typical-only SRAM views, so every figure is an estimate.

Probes on T15's databases
-------------------------

Each change was first tried on T15's floorplan and placement, outside the
stamps, with a global route of ten congestion iterations at the grid
stage's layer adjustment (0.20) and the clock left out.

.. list-table::
   :header-rows: 1

   * - Probe
     - overflow listed
     - where
   * - global placement only, pairs under slices 0 to 3 (T15)
     - 21,181
     - horizontal, x = 200 to 350 and 700 to 800 um, at the pairs
   * - global placement only, pairs at the band's ends
     - 5
     - none to speak of
   * - T15's placement after repair, as placed
     - over 51,975 (20,000 gcells listed)
     - vertical at y = 45 to 60 um under the slices' pins
   * - the same, spread by a global placement from its positions
     - 22,385
     - horizontal at the pairs; the rows under the slices at 36% instead of 69%

Routability-driven global placement was also tried. Its cell inflation
stopped at once, because the strips that hold the slice pin registers
(``slice_pins0`` to ``3``) were already at 67% and could not grow, and with
taller strips its routes overflowed more (24,400 and 29,712 against
21,181). Incremental placement of the repaired design moved nothing, since
every cell was already placed.

Floorplan and placement
-----------------------

The link RAM and free list of slices 0 and 1 stand at x = 22.7 and 60.5 um,
those of slices 2 and 3 at x = 989.3 and 1,032.5 um, all on the band's
south edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - T15
     - T16
   * - placement route after global placement
     - congested (GRT-0115)
     - no congestion
   * - placement route after repair, listed overflow
     - 1,804
     - 1,990 (6 in the band, the rest over slices 2 and 3)
   * - cells in rows at y = 55 to 60 um
     - 3,725 um2, 69%
     - 1,934 um2, 36%
   * - setup WNS / TNS, ideal clocks
     - -562.9 / -485,903.5 ps
     - -567.0 / -661,658.5 ps
   * - hold WNS at FF, ideal clocks
     - -24.6 ps
     - -21.2 ps
   * - instances (no taps), utilization
     - 92,112, 68.7%
     - 92,367, 68.7%
   * - nets spanning over 100 um
     - 804
     - 7,263

The spread comes after the setup repair, so it stretches the nets that the
repair had buffered. The worst placed paths show it: a NOR2 of
``u_buffer1`` at 957.9 ps, and repeaters of a return lane at 320.8 and
254.3 ps. A second electrical repair after the spread, tried on T16's
placement, added 13,832 buffers and brought setup to -377.3 / -395,646.3
ps, but its route overflowed 6,939 times, horizontally at x = 800 to 900 um.

Clock tree
----------

The tree stage is the one with the clock gates on the register tree. It
clocks the top's flops at 556.8 to 893.5 ps (mean 691.1 ps) at SS and adds
7,664 hold buffers (RSZ-0064 again).

.. list-table::
   :header-rows: 1

   * - Figure (placement parasitics)
     - T15, gate tree
     - T16
   * - setup WNS / TNS after hold repair
     - -379.0 / -625,142.2 ps
     - -547.2 / -1,011,036.7 ps
   * - hold WNS at FF / SS after repair
     - -95.3 / -108.5 ps
     - -119.0 / -145.6 ps
   * - hold buffers
     - 6,722
     - 7,664
   * - instances (no taps), utilization
     - 106,710, 69.3%
     - 105,811, 69.3%

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure, first route
     - T15, gate tree
     - T16
   * - overflow (router's table)
     - 142,592
     - 14,511
   * - M2 / M3 / M4 / M5 / M6 / M7 overflow
     - 31,213 / 43,777 / 21,289 / 21,034 / 13,137 / 12,142
     - 4,346 / 300 / 4,697 / 829 / 3,405 / 934
   * - usage
     - 44.2%
     - 38.1%
   * - router's runtime
     - 53 min 38 s
     - about 15 min
   * - setup WNS / TNS
     - -853.9 / -1,551,405.5 ps
     - -1,182.1 / -1,548,760.2 ps
   * - hold WNS at FF / SS
     - -232.7 / -242.7 ps
     - -182.0 / -218.6 ps

The overflow falls tenfold. What is left is horizontal and lies in the band
at x = 800 to 900 um (9,517 of the 13,246 listed) and at x = 950 um
(1,751), where the router's cells now spread. The router's median cell
moved from x = 935 to 861 um and its westmost tenth from 872 to 781 um,
because the pairs of slices 2 and 3 took the band's east end. The worse
setup is the stretched nets of the spread, which the stage's repair after
the first route buffers again.

After the first route the stage repaired on placement estimates at the
average of M4 to M7 and routed the changed nets incrementally. Overflow was
left, but the incremental route does not count it.

.. list-table::
   :header-rows: 1

   * - Figure, after repair (global-route parasitics)
     - T16
   * - buffers added by repair_design / repair_timing / hold repair
     - 17,394 / 366 / not counted in the stage's summary
   * - setup WNS / TNS
     - -882.2 / -1,979,773.1 ps
   * - hold WNS at FF / SS
     - -164.6 / -173.4 ps
   * - slew violations listed (electrical report)
     - 15,830, worst 509.0 ps at u_return_xbar/wire28393/A
   * - instances (no taps), utilization
     - 125,741, 70.6%
   * - long nets on M6 / M7
     - 30.0% / 31.6% of 1,055,794 um of guides

The worst path is a return lane from owner 0 into slice 3: the lane register
is clocked at 792.4 ps, and its net then passes 26 repeaters of about 50 ps
each, 1,315 ps from the register's output to slice 3's pin, over the 700
to 800 um between owner 0's lane registers and slice 3's strip. That is a
repeater about every 30 um, set by the repair on placement estimates, where
long nets on M6 and M7 could take fewer and stronger ones. The repeater
plan of the band's lanes and buses is therefore the next step, beside the
congestion left at x = 800 to 950 um.

East pairs above the band, a probe
----------------------------------

A probe outside the stamps placed T16's synthesized netlist with the pairs
of slices 2 and 3 stacked in the east end above the band (y = 48.6 and
96.1 um, x = 1,032.5 um), so that the band's east end is free for the
router. The placement stage was the committed one. Its routes were then
compared with the same route on T16's own placement, at the grid stage's
layer adjustment (0.20), ten congestion iterations and the clock left out.

.. list-table::
   :header-rows: 1

   * - Figure
     - T16
     - east pairs above the band
   * - placement route after repair, listed overflow
     - 1,990
     - 261
   * - route at the grid stage's adjustment, listed overflow
     - 5,706 (4,213 at x = 800 to 900 um)
     - 1,003 (1,001 at x = 800 to 900 um)
   * - setup WNS / TNS after placement
     - -567.0 / -661,658.5 ps
     - -714.8 / -916,755.1 ps
   * - instances (no taps)
     - 92,367
     - 92,991

The overflow falls by more than five times, but setup is worse: the pairs
now stand in front of the pins of TM links 1 and 2, and the worst paths are
TM link 0's outputs (``tm0_enq_desc[25]``, -714.8 ps) and its entry
registers. The probe was not taken through the tree and the global route,
and the change is not in the flow.

Strong drivers on the long nets, a probe
----------------------------------------

The repair's repeaters on T16's return lanes stand about 47 um apart. The
electrical repair spaces them by the slew of each segment as if the net's
own driver still drove it, so a weak gate or flop at the start of a band
net sets the spacing along the whole net. A probe outside the stamps, on
T16's floorplan, therefore put a ``BUFx12f`` at the driver of every net
whose pins span more than 100 um after global placement (3,346 nets), and
then ran the committed placement stage at three threads. In variant A the
spread moves the repeaters, as in T16. In variant B the spread was meant to
hold them and the new drivers in place, with the port buffers, but its name
pattern matched only cells at the top of the hierarchy, so it held 6,863 of
the 17,998 repeaters and 2,677 of the 3,344 drivers.

.. list-table::
   :header-rows: 1

   * - Figure (placement stage)
     - T16
     - A
     - B
   * - buffers inserted by the electrical repair
     - 34,952
     - 20,491
     - 20,491
   * - instances (no taps), cell area
     - 92,367, 15,012.4 um2
     - 81,311, 16,045.4 um2
     - 81,311, 16,045.4 um2
   * - placement route after repair, listed overflow
     - 1,990
     - 685
     - 522
   * - route at the grid stage's adjustment, listed overflow
     - 5,706
     - 5,100
     - 1,800 (1,239 at x = 800 to 900 um, 520 vertical over slice 3)
   * - setup WNS / TNS, global-route parasitics
     - -567.0 / -661,658.5 ps
     - -894.6 / -835,670.1 ps
     - -868.0 / -834,907.3 ps

Fewer repeaters leave the band less crowded, and with part of the
repeaters held the overflow of the route at the grid stage's adjustment
falls to a third of T16's. Setup is worse in both. The repair now spaces
the repeaters for a ``BUFx16f``, and most stages on B's worst path take 38
to 122 ps. One stage on each worst path reads far more on the placement's
global route, 667 ps in A (into a TM link 0 entry) and 746 ps in B (a
return lane into slice 3). The spread moves the repeaters inside modules
in both variants, so most likely it pulled those apart.

A third variant C kept B and capped the repair's wires at 100 um
(``repair_design -max_wire_length 100``). It inserted 21,969 buffers
(3,158 long wires) and reads -737.1 / -880,621.8 ps with 522 listed
overflows on the placement route and 1,584 on the route at the grid stage's
adjustment. Its worst path is again a return lane,
into slice 0, in which two ``BUFx16f`` stages read 451.0 and 390.3 ps on
the placement's global route. On the resistance-aware route below, the
``BUFx16f`` before the 451.0 ps stage drives 70.8 fF, about 400 um of wire,
although the repair capped its wires at 100 um, so the spread had pulled
those repeaters apart, as in B.

The placement stage times its own route, which runs without the router's
resistance-aware layer assignment. On C's placement that route puts 34.6%
of the long nets' guides on M2 and M3 and 0.6% on M7. T16's first route
at the grid stage, with the assignment, put 32.8% and 7.9%, and its route
after that stage's repair 10.2% and 31.6%. The same placement route with
the assignment, on the placement databases, still puts 33.7% on M2 and M3
(C) and gives the following.

.. list-table::
   :header-rows: 1

   * - Figure (resistance-aware placement route)
     - T16
     - C
   * - setup WNS / TNS
     - -512.9 / -625,012.7 ps
     - -672.2 / -841,071.7 ps

On the same route T16 stays ahead by 159 ps, so the strong drivers are not
the repeater plan that the band needs. A last probe ran T16's own stage and
held every repair buffer in the spread, at any level of the hierarchy
(about 35,000 cells), so that the repair's spacing would stand. Its global
placement diverged (GPL-0305, an infinite step length) at iteration 2,580,
with the overflow still at 23%, and the stage stopped. None of the variants was taken
through the tree, and none is in the flow.
