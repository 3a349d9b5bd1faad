T20: the top on R11's routed views, long-clock-net repeaters after the splits
=============================================================================

T20 is the top RTL of ce8ba52 on R11's routed slice views, with the flow of
b5982e8, whose tree stage runs the long-clock-net repeaters after the
leaf-slew splits (runs/top_route_t19.rst). It is built in build/dpx_top
with ``make top-grt THREADS=8 GRT_ALLOW_OVERFLOW=1 DROUTE_END_ITER=9
TOP_GRT_ALLOW_OVERFLOW=1 TOP_GRT_ITERATIONS=10``, the variables that keep
R11's stamps. Its first placement was ended by the kernel's OOM killer
(its oom_score_adj was 1000) while T19's detailed route and R11's sign-off
run shared the machine, and it was started again. The SRAM views are
typical only, so every timing figure here is an estimate.

Placement and tree
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - T19 (R11's global-route views, flow 7e241d5)
     - T20 (R11's routed views, flow b5982e8)
   * - placement: instances, setup WNS, hold WNS at FF (ideal clocks)
     - 92,332, -715.6 ps, -21.3 ps
     - 92,378, -674.8 ps, -21.2 ps
   * - nets split for sink slew
     - 26
     - 73
   * - repeaters on long clock nets
     - 146 (before the splits)
     - 113 (after the splits)
   * - after the tree, before hold repair: setup WNS, hold WNS at FF / SS
     - not kept
     - -601.8, -208.8 / -318.1 ps
   * - hold buffers
     - 11,651 (RSZ-0064)
     - 6,251 (RSZ-0064)
   * - end of the tree stage: setup WNS, hold WNS at FF / SS
     - -642.6, -123.6 / -159.3 ps
     - -596.1, -123.3 / -153.2 ps
   * - instances, inserted buffers
     - 106,117, 24,278
     - 107,379, 25,243
   * - top flops' clock arrival at SS, min / mean / max
     - 584.2 / 726.2 / 943.5 ps
     - 564.1 / 750.5 / 965.9 ps

With the repeaters after them the splits see the long nets unrepeated, so
there are more of them, and fewer repeaters are needed afterwards. The
slices sit -12.3, 3.7, 2.1 and 9.6 ps from the top flops' mean. The routed
views give the slices' clock-to-output 40 ps earlier than the global-route
views at SS. T19 and T20 differ in both views and flow, so their setup and
hold-buffer figures do not separate the two.

First global route
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - T19
     - T20
   * - overflow (router's table)
     - 16,913 (M2 5,341, M3 1,875, M4 4,823, M5 617, M6 3,627, M7 630)
     - 15,854 (M2 4,479, M3 1,035, M4 4,638, M5 1,433, M6 3,445, M7 824; 38.0% usage)
   * - router's runtime
     - 21 min 42 s
     - 17 min 41 s
   * - setup WNS / TNS at SS
     - -1,099.9 / -1,650,388.0 ps
     - -1,118.2 / -1,703,674.5 ps
   * - hold WNS at FF / SS
     - -162.2 / -203.7 ps
     - -160.3 / -206.2 ps

Clock check on the first global route
-------------------------------------

The loop of ``make top-clock-check-grt`` read ``5_1_grt_initial.odb``
while the stage's repair was running. It fails in both modes at SS and FF,
on slew only. Shift mode reads as func mode at each corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - T19, SS / FF
     - T20, SS / FF
   * - tree pins over 60 ps
     - 205 / 126 of 19,084
     - 232 / 99 of 19,066
   * - worst slew
     - 156.1 / 144.5 ps at a clock gate of ``u_config``
     - 183.1 ps at SS at the clock pin of ``u_buffer1/alloc_pair_n[6]``, 107.9 ps at FF at ``clkload9/A``
   * - trunk share on M6 and M7
     - 100.0% of 20,502.3 um
     - 100.0% of 21,947.3 um

The split buffers' input nets no longer lead the list: after the tree's
upper buffers (``clkbuf_0_clk`` 85.8 ps, ``clkbuf_slices_feed`` 77.1 ps at
SS) come register-tree leaves at 67.9 to 77.4 ps. More pins are over at SS
than on T19 and fewer at FF. A probe of the database found the worst flop on ``u_buffer1/alloc_clk``,
which its clock gate (``ICGx2``) drives without a tree: 8 flops over a
43.2 um span, the tree stage's rule for gates with a few flops. The
worst FF pin, ``clkload9``, is a load on a split net of 7 loads within
27.5 um.

Repair at global route
----------------------

The stage's repair took about 1 h 10 min and ends the stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - T19 after repair
     - T20 after repair
   * - instances, inserted buffers
     - 126,294, 33,468
     - 128,222, 35,056 (repair_design 17,623 buffers, setup repair 426, hold repair 2,780, RSZ-0062 and RSZ-0064)
   * - utilization
     - 70.7%
     - 70.7%
   * - setup WNS / TNS at SS
     - -918.3 / -1,833,903.6 ps
     - -921.9 / -1,716,649.3 ps
   * - hold WNS at FF / SS
     - -129.9 / -166.3 ps
     - -115.1 / -135.6 ps

``make top-clock-check-grt`` on the stage's database fails on slew only:

.. list-table::
   :header-rows: 1

   * - Figure
     - T19, SS / FF
     - T20, SS / FF
   * - tree pins over 60 ps
     - 193 / 112
     - 174 / 63 of 19,066
   * - worst slew
     - 200.3 / 196.4 ps at ``clkbuf_split_21/A``
     - 110.6 ps at SS at the clock pin of ``u_buffer1/alloc_pair_n[1]``, 97.3 ps at FF at ``clkbuf_5_7_0_clk/A``
   * - trunk share on M6 and M7
     - 100.0% of 20,476.1 um
     - 100.0% of 21,754.6 um

With the repeaters after the splits, the worst pin after the repair reads
about half of T19's, and the worst at SS is again a flop behind the clock
gate of ``u_buffer1/alloc_clk``.

Not run
-------

No detailed route or final stage on T20 yet.
