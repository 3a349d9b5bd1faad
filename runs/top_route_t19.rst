T19: one detailed-route iteration and the final stage
=====================================================

T19 (runs/top_grt_t19.rst) went on from its repaired global route through
one detailed-route iteration and the final stage, so that the top's clock,
scan and SLVT checks could read a final database: ``make top-final-db
top-clock-check top-route-image TOP=build/dpx_top_t19
SLICE_VIEWS=build/dpx_slice/views_grt TOP_SLICE_PREREQ= THREADS=6
TOP_GRT_ALLOW_OVERFLOW=1 TOP_GRT_ITERATIONS=10 TOP_DROUTE_END_ITER=0``
with the flow of c8cc4d6. The global route still held its overflow
(16,913 after the first route). The top reads the views of the slice's
global route and the typical-only SRAM views, so every timing figure here
is an estimate. No GDS was written, because the global-route views have no
slice layout beside them.

Detailed route and final stage
------------------------------

The iteration took 1 h 23 min at a peak of 28.4 GB, beside R11's sign-off
run and the top's placement on R11's routed views. The router reports::

    [INFO DRT-0199]   Number of violations = 132137.

.. list-table::
   :header-rows: 1

   * - Violation type
     - Count, M1 to M7 and vias
   * - end-of-line keep-out
     - 48,834
   * - short
     - 33,505
   * - recheck
     - 16,428
   * - metal spacing
     - 12,994
   * - cut spacing table
     - 10,376
   * - end-of-line spacing
     - 9,998
   * - corner spacing
     - 2

M2 and M4 carry most of them (M2 36,387, M4 35,436). Every net has wires.
The stage counted 61,529 from its DRC report, which holds at most 10,000
markers of each type, so the route stage now takes the router's own count
(commit 8dba8be).

.. list-table::
   :header-rows: 1

   * - Figure
     - after the global route's repair
     - final stage, extracted
   * - setup WNS / TNS at SS
     - -918.3 / -1,833,903.6 ps
     - -1,159.2 / -2,541,861.3 ps
   * - hold WNS at FF / SS
     - -129.9 / -166.3 ps
     - -152.2 / -197.6 ps
   * - worst setup path
     - ``u_slice0`` into ``u_return_xbar/rin0_valid[3]``
     - the same

On the extracted layout the worst path leaves ``u_slice0`` at 1,043.3 ps
(the view's 503.0 ps of clock-to-output on a slice clock pin at 540.3 ps,
444.2 ps at global route) and crosses the band on about 30 repeaters to the
return crossbar's valid register. The slew report
of the final stage starts at 566.8 ps in ``u_return_xbar``.

Clock check
-----------

``make top-clock-check`` (flow/scripts/clock_check.tcl on
``6_final.odb`` and ``6_final.spef``, the step of ``make signoff``) fails
in both modes at SS and FF, on slew and on trunk share. Shift mode reads as
func mode at each corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - global route after repair, SS
     - final, SS
     - final, FF
   * - tree pins over 60 ps
     - 193 of 19,084
     - 421 of 19,084
     - 223
   * - worst slew
     - 200.3 ps at ``clkbuf_split_21/A``
     - 321.9 ps, the same pin
     - 313.8 ps, the same pin
   * - flop arrivals
     - 527.9 to 1,057.6 ps
     - 556.3 to 1,168.3 ps
     - 345.4 to 768.3 ps
   * - trunk share on M6 and M7
     - 100.0% of 20,476.1 um
     - 88.8% of 20,592.0 um
     - 88.8%

The detailed route put 2,303.7 um of the wire above the leaves on M2 to M5
(M5 963.3 um, M4 606.2 um, M3 452.8 um, M2 281.4 um), where the global
route had none. A probe on the final database read the M2 to M5 wire of
the 478 routed clock nets whose loads are all tree buffers: 1,708 um in
6,182 segments, none longer than 8 um. It is the pin access of the tree
buffers (M1 pins), not detours. The upper nets average about 35 um of
wire, so a few microns of access on each net cost about a tenth of the
share. More repeaters on long clock nets give shorter nets and so lower the
share further.

The worst pins are ``clkbuf_split_21/A`` (321.9 ps), ``clkbuf_4_14_0_clk/A``
(307.6 ps), ``clkbuf_4_15_0_clk/A`` (225.6 ps), ``clkbuf_slice_u_slice0_7/A``
(193.6 ps) and ``clkbuf_reach_61/A`` (162.1 ps). A probe of the tree
stage's database found ``clkbuf_split_21`` 104.6 um and
``clkbuf_4_14_0_clk`` 73.4 um from their driver ``clkbuf_3_7_2_clk``, and
``clkbuf_split_9`` 74.0 um from its driver, against a reach of 45 um. The
leaf-slew step that made the splits ran after the long-clock-net step and
moved each split driver and its new buffer to the middle of their loads.
The tree stage now runs the long-clock-net step after the splits
(commit b5982e8); no run has used it yet.

Scan and SLVT
-------------

``make checks-scan-top checks-slvt-top CHECK_STAGE=t19_final
CHECK_SLICE_DB=build/dpx_slice/6_final.odb
CHECK_TOP_DB=build/dpx_top_t19/6_final.odb`` reads the final database with
R11's final slices::

    own scan flops 13976, on a chain 13976, on none 0
    PASS scan_shift dpx_top: 20 chains, 3928 shift cycles, 0 failures
    slvt_share: 126294 standard cells, SLVT 24737 (19.59%), LVT 63959, RVT 37598
    slvt_share: with the hardened blocks' cells 465482 standard cells, SLVT 122901 (26.40%)
    PASS slvt_share: at most 26.40% against 35%

The SLVT share rose from 26.34% on the tree stage's database, through the
global route's repair.

Not run
-------

- No sign-off run on T19: its files point at build/dpx_top, and its timing
  audit ran past two hours on T14.
- No GDS, DRC, LVS or IR on T19.
