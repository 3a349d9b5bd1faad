Top clock tree, global route and first detailed route T11
=========================================================

T11 starts from T10's placement (top RTL 6ae9866, the scan chains and grid of
c8b9f49, the slice views of R4, 6 threads). Its tree stage keeps the
stitched scan order (commit d62cb54), and its global route runs with overflow
allowed and ten congestion iterations
(``TOP_GRT_ALLOW_OVERFLOW=1 TOP_GRT_ITERATIONS=10``), so that the top reaches
detailed routing and the sign-off checks get a first layout. Slack is at SS
with the end-of-life derates; it rests on the slices' abstract views and the
typical-only SRAM views, so every figure here is an estimate.

Clock tree
----------

T10's tree ordered chains 16 to 18 by clock path and hung their ports on far
flops (``scan_out[17]`` at -3,122.8 ps). With the stitched order kept, the
worst setup after the tree is -361.9 ps, at the slices' inputs
(``u_slice1/egr_ready`` and ``ing_hv_valid``), with placement parasitics and
before any setup repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - T10's tree
     - T11's tree
   * - setup WNS / TNS after the tree
     - -3,122.8 / -1,211,077 ps
     - -361.9 / -1,195,258 ps
   * - hold WNS at FF / SS after repair
     - -186.8 ps / not recorded
     - -186.9 / -286.6 ps
   * - endpoints with hold misses before repair
     - 10,265
     - 15,727
   * - hold buffers
     - 11,865
     - 17,152
   * - instances
     - 140,212
     - 145,997

T11 has 5,462 more endpoints with hold misses before repair than T10, and
5,287 more hold buffers. The two tree stages differ only in the order of
chains 16 to 18 (10,326 flops).

Hold at the slice outputs
~~~~~~~~~~~~~~~~~~~~~~~~~

The worst hold path at FF runs from ``u_slice2/enq_pair[4]`` into
``enq_band_pair[20]`` (a sta probe on T11's tree database, placement
parasitics):

- The slice's clock pin is reached at 162.8 ps and its view gives 289.0 ps
  from clock to ``enq_pair[4]`` (the view's table: 299.7 ps at FF, 364 ps at
  TT, 474 ps at SS), so the data arrives at 470.4 ps.
- The band register is clocked at 640.2 ps, through the delay chain in front
  of the register tree and 16 levels of that tree.
- The two clock paths part at the ``clk`` port, so no reconvergence credit
  applies, and the late derate (1.11) against the early one (0.95) acts on
  the whole of each path.

The same path has 852.1 ps of setup slack at SS, so its hold can be repaired
with delay. Repair stopped with RSZ-0064 after one round at -291.8 ps worst
(over both corners), with 17,152 of the 20% of instances allowed.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - T9 (T8's tree, three iterations)
     - T11 (ten iterations)
   * - overflow after the first route (router's total)
     - 535,016
     - 326,369
   * - M2 / M3 / M4 overflow
     - 152,641 / not recorded / not recorded
     - 89,050 / 75,736 / 58,285
   * - usage
     - 42.4%
     - 43.3%
   * - first route's time
     - about 5 minutes
     - 39 minutes
   * - setup / hold WNS on the first route
     - -1,163.7 / -211.9 ps
     - -606.8 / -336.1 ps
   * - after repair: setup / hold WNS, global-route parasitics
     - stopped in repair
     - -629.6 / -233.1 ps (SS hold -188.3 ps)
   * - instances after repair
     - not reached
     - 156,785

The 20,000 gcells that the congestion report holds (68,401 of the
overflow) lie at y = 40 to 80 um, the band's top rows under the slices'
south pin rows, between x = 350 and 850 um. 8,689 of them have no capacity
at all.

The repair inserted 3,002 buffers for slew (3,334 misses), left setup at
-376.2 ps on its placement estimate, and added 7,597 hold buffers, ending at
-158.0 ps (``u_axi_sync.first``, the reset input of the AXI synchronizer).

The stage then stopped on its own overflow count::

  Error: grt.tcl, 107 couldn't open "build/dpx_top/reports/5_1_grt_congestion_repaired.rpt"

The incremental route after repair writes no congestion report. It only
warns that congestion is left (GRT-0115). The slice's stage read the missing
file as no overflow: the "overflow 0 after repair" of G8, G9 and G11 came
from that. The router's table shows 207 overflows after G11's first route,
where the report file gave 28. Both stages now read the router's own table
(commit 1f1bae9). An incremental route that warns counts as overflow left,
and a table that cannot be read fails the stage. The database had been
written before the stop, so the first detailed route below runs from a copy
outside the stamps, while the stage runs again under the fixed script.

Detailed route
--------------

The copy of T11's global route (build/dpx_top_t11) went to detailed routing
for one iteration, as ``TOP_DROUTE_END_ITER=0`` would, at 6 threads. The
stage under the stamps ran again at the same time and ended with the same
figures (326,369 overflows after the first route, setup -629.6 ps and hold
-233.1 ps after repair), so its stamp is valid for those variables; its own
detailed route has not run.

.. list-table::
   :header-rows: 1

   * - Figure
     - T11
   * - time of the one iteration, peak memory
     - 2 h 4 min (11 h 52 min of CPU), 34.6 GB
   * - violations at 10%, 50% and 100% of the iteration
     - 26,931 / 697,707 / 1,353,203
   * - violations at the end of the iteration
     - 1,383,646
   * - markers in the stage's DRC report
     - 70,067 (at most 10,000 of a kind: shorts, metal spacing, cut shorts,
       cut spacing, end-of-line rules and rechecks all reach it)
   * - nets without wires
     - 0

A layout with a million violations is no route:
it exists so that the sign-off checks have a top to judge.

Final stage
~~~~~~~~~~~

The first final stage stopped at once::

  [ERROR DPL-0050] No fillers found for RVTN.

The top's fill list named only the LVT fillers; the slice's stage already
takes each filler in every flavour. Both stages now share that list
(flow/scripts/fill.tcl).

The second try placed 286,840 fillers and extracted 162,642 nets, and then
ran the tree-balance script of the tree stage, which the final stage sourced
for its report: it legalized the filled placement (DPL-0037) and put
placement parasitics over the extracted ones before it compares arrivals,
and it may insert root buffers. That run was stopped before it wrote
anything, and the final stage no longer sources the script. The third try is
the one that the sign-off run below reads.

The third try wrote the final database, SPEF, DEF and netlist in 14
minutes, and the GDS (with R4's slice layout merged, the views the top was
built on) passed the via check. On the extracted layout, with the slices'
abstract views, the stage reads:

.. list-table::
   :header-rows: 1

   * - Figure
     - T11, final
   * - setup WNS / TNS at SS
     - -926.5 / -3,928,916 ps
   * - hold WNS at FF / SS
     - -313.2 / -318.2 ps
   * - instances (no taps, fill), utilization
     - 156,785, 70.9%
   * - fillers
     - 286,840

The picture runs/dpx_top_route.png is drawn from this DEF.

Sign-off
--------

``signoff run`` on T11's final database and GDS, with a copy of the
configuration that points at build/dpx_top_t11 and with ``--only``. It left
out drc, lvs, routing, bench, coverage, mutants and goals for time, and it
was stopped before clocks, ir, sdc, constrained, exceptions and levels had
reported. Of the checks that reported:

- pass: lock, gatesim, grid, placement, macros, power, parasitics and corners
  (each failed only on its pending row, which is now removed);
- size: 71,596 cells in the final netlist, buffers and ties aside, against
  at most 48,000;
- structure: 102 constant outputs and 20 unread inputs not yet listed under
  [[allow]];
- equiv and rtl: the 16 slice scan_in pins, which the chains drive, differ
  from the netlist and the RTL;
- crossings: the two reset inputs match no [[crossing]] entry that an earlier
  one has not taken;
- slack: setup -910.1 ps at SS (14,106 of 36,474 endpoints, in the router's
  rewrite path to the buffer managers), hold -331.9 ps at SS and -354.4 ps at
  FF (slice return data into the return crossbar), output setup -436.0 ps;
- electrical: 30,572 pins over the 90 ps slew limit at SS.
