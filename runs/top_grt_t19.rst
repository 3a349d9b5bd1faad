T19: the top with long-clock-net repeaters, on the slice's global-route views
=============================================================================

T19 is the top RTL of ce8ba52 with the flow of commit 7e241d5, whose tree
stage puts repeaters on clock nets with loads more than 45 um from their
driver. The slice was being rebuilt (R11, below), so the top read the views
of the slice's global route (``make slice-views-grt``), whose arcs carry the
slice's own clock tree on global-route parasitics. It was made in a folder
of its own with ``make top-grt TOP=build/dpx_top_t19
SLICE_VIEWS=build/dpx_slice/views_grt TOP_SLICE_PREREQ= THREADS=6
TOP_GRT_ALLOW_OVERFLOW=1 TOP_GRT_ITERATIONS=10``, beside the slice's
detailed route. Its slack rests on those views and on the typical-only
SRAM views, so every timing figure here is an estimate.

Slice views
-----------

The global-route views give the slice's ``clk`` pin 16.1 fF (the root
buffer's input) where the placement views gave 1,474.7 fF, and a
clock-to-output of 482.2 ps at SS at the smallest load and slew, against
200.1 ps on the placement views, which leave out the slice's tree.
R11's routed views, written after T19 had started, give 442.3 ps: the
global-route views are 40 ps late at SS (runs/slice_route_r11.rst).

Placement and tree
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - T18 (R10's routed views, flow without the repeaters)
     - T19
   * - placement: instances, setup WNS, hold WNS at FF (ideal clocks)
     - 92,364, -690.8 ps, not read
     - 92,332, -715.6 ps, -21.3 ps
   * - repeaters on long clock nets
     - none
     - 146
   * - nets split for sink slew
     - 80
     - 26
   * - hold buffers
     - 6,987
     - 11,651 (RSZ-0064: not all repaired within the margin)
   * - end of the tree stage: setup WNS, hold WNS at FF / SS
     - -680.7, -112.5 / -135.4 ps
     - -642.6, -123.6 / -159.3 ps
   * - instances, inserted buffers
     - 105,926, 23,958
     - 106,117, 24,278

The tree stage balanced the slices' clock pins, with the views' latency, to
the top's flops: the four slices sit 4.7, -4.4, -6.3 and 1.4 ps from the
mean of the top's flops (726.2 ps at SS, 584.2 to 943.5 ps) on placement
parasitics, behind 14 root buffers on the slices' pins.

First global route
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - T18
     - T19
   * - overflow (router's table)
     - 15,024
     - 16,913 (M2 5,341, M3 1,875, M4 4,823, M5 617, M6 3,627, M7 630; 38.0% usage)
   * - router's runtime
     - not read
     - 21 min 42 s
   * - setup WNS / TNS at SS
     - -1,194.4 ps / not read
     - -1,099.9 / -1,650,388.0 ps
   * - hold WNS at FF / SS
     - -135.8 ps / not read
     - -162.2 / -203.7 ps

Repair at global route
----------------------

The stage's repair (placement estimates at the M4 to M7 average, then one
incremental route of the changed nets) took about 1 h 35 min and ends the
stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - after the first route
     - after repair
   * - instances, inserted buffers
     - 106,117, 24,278
     - 126,294, 33,468 (repair_design 17,654 buffers, setup repair 393, hold repair 2,103, RSZ-0062 and RSZ-0064)
   * - utilization
     - 69.3%
     - 70.7%
   * - setup WNS / TNS at SS
     - -1,099.9 / -1,650,388.0 ps
     - -918.3 / -1,833,903.6 ps
   * - hold WNS at FF / SS
     - -162.2 / -203.7 ps
     - -129.9 / -166.3 ps

The incremental route reports only that overflow is left, not its count.

Clock check on the first global route
-------------------------------------

The project's clock check (``flow/scripts/clock_check.tcl`` with the top's
settings, the loop of ``make top-clock-check-grt``) read the database that
the global-route stage writes after its first route
(``5_1_grt_initial.odb``), while the stage's repair was still running. It
fails in both modes at SS and FF:

.. list-table::
   :header-rows: 1

   * - Figure
     - T17 (placement views, no repeaters)
     - T19, SS
     - T19, FF
   * - tree pins
     - 19,038
     - 19,084
     - 19,084
   * - pins over 60 ps
     - 268 at SS
     - 205
     - 126
   * - worst slew
     - 1,939.3 ps at ``u_slice0/clk``
     - 156.1 ps at a clock gate of ``u_config`` (``g_template[2].g_entry[19]``)
     - 144.5 ps, the same pin
   * - flop arrivals
     - not read
     - 530.9 to 1,052.4 ps
     - 338.8 to 684.3 ps
   * - trunk share, M6 and M7
     - 100.0% of 22,788.0 um
     - 100.0% of 20,502.3 um
     - 100.0%

Shift mode reads as func mode at each corner. With the global-route views
the slice pins no longer lead the list. The misses left are the top's own:
the inputs of the eight ``clkbuf_3_*_0_u_config/bus_clk`` buffers at 99.9 to
106.5 ps, a few upper nets
of the register tree (``clkbuf_4_14_0_clk`` 102.4 ps), split and repeater
nets, and leaf nets of clock gates.

After the repair, ``make top-clock-check-grt`` on the stage's own database
(``5_1_grt.odb``) fails too: 193 of the tree pins are over 60 ps at SS and
112 at FF, worst 200.3 ps at SS and 196.4 ps at FF at ``clkbuf_split_21/A``
(then ``clkbuf_4_14_0_clk/A`` at 191.5 ps), flop arrivals 527.9 to
1,057.6 ps at SS, trunk share 100.0% of 20,476.1 um. Fewer pins miss than
after the first route, but the worst two upper nets of the register tree
read about twice as much; the incremental route's paths for them were not
read.

Scan and SLVT on the tree stage's database
------------------------------------------

While the global route's repair was still running, the project's scan
shift and SLVT checks read T19's tree-stage database (after its hold
repair), with R11's final database for each slice (``make checks-scan-top checks-slvt-top
CHECK_STAGE=t19_cts CHECK_SLICE_DB=build/dpx_slice/6_final.odb
CHECK_TOP_DB=build/dpx_top_t19/4_cts.odb``)::

    own scan flops 13976, on a chain 13976, on none 0
    PASS scan_shift dpx_top: 20 chains, 3928 shift cycles, 0 failures
    slvt_share: 106117 standard cells, SLVT 19130 (18.03%), LVT 55048, RVT 31939
    slvt_share: with the hardened blocks' cells 445305 standard cells, SLVT 117294 (26.34%)
    PASS slvt_share: at most 26.34% against 35%

Chains 0 to 15 run through the slices' four chains each (3,398 to 3,400
flops), chains 16 to 18 hold 3,399 top flops each and chain 19 the 101
axi_clk flops. The global route's repair and the final stage still change
the top's netlist after this database, so these are not the figures of the
netlist handed over.
