T20: one detailed-route iteration, the final stage and the top's checks
=======================================================================

T20 (runs/top_grt_t20.rst) went on from its repaired global route, in
build/dpx_top with the flow of b5982e8 and the route stage of 8dba8be:
``make top-final-db top-gds top-route-image THREADS=8 GRT_ALLOW_OVERFLOW=1
DROUTE_END_ITER=9 TOP_GRT_ALLOW_OVERFLOW=1 TOP_GRT_ITERATIONS=10
TOP_DROUTE_END_ITER=0``. The global route still held its overflow (15,854
after the first route). The top reads R11's routed slice views and the
typical-only SRAM views, so every timing figure here is an estimate. The
GDS merges R11's slice layout.

Detailed route and final stage
------------------------------

The iteration took 1 h 3 min at a peak of 29.1 GB, beside the top's
functional sign-off checks (``--only lock,design,bench,coverage,mutants,size``,
4 cores). The router reports::

    [INFO DRT-0199]   Number of violations = 129597.

.. list-table::
   :header-rows: 1

   * - Violation type
     - T20, M1 to M7 and vias
     - T19
   * - end-of-line keep-out
     - 47,570
     - 48,834
   * - short
     - 33,090
     - 33,505
   * - recheck
     - 16,228
     - 16,428
   * - metal spacing
     - 12,747
     - 12,994
   * - cut spacing table
     - 10,322
     - 10,376
   * - end-of-line spacing
     - 9,639
     - 9,998
   * - corner spacing
     - 1
     - 2
   * - total
     - 129,597
     - 132,137

M2 and M4 carry most of them (M2 35,255, M4 34,013). The stage reports
0 unrouted nets. The wire is 3,444,449 um with 2,565,939 vias.

.. list-table::
   :header-rows: 1

   * - Figure
     - after the global route's repair
     - final stage, extracted
   * - setup WNS / TNS at SS
     - -921.9 / -1,716,649.3 ps
     - -1,149.2 / -2,443,516.5 ps
   * - hold WNS at FF / SS
     - -115.1 / -135.6 ps
     - -123.2 / -150.1 ps
   * - worst setup paths
     - ``u_slice0`` into ``u_return_xbar/rin0_valid``
     - ``u_return_xbar/lane_held_n[991]`` into ``u_slice0`` (-1,149.2 ps), then ``u_slice0`` into ``u_return_xbar/rin0_valid[3]`` (-1,132.5 ps)
   * - worst hold paths at FF
     -
     - ``u_axi_slave.write_data`` into ``u_config`` template entries (-123.2 ps)

The final stage's slew report starts at 502.6 ps in ``u_return_xbar``.
T19 read -1,159.2 / -152.2 ps at the same stage.

Clock check
-----------

``make top-clock-check`` (flow/scripts/clock_check.tcl on
``6_final.odb`` and ``6_final.spef``, the step of ``make signoff``, same
variables) fails in both modes at SS and FF, on slew and on trunk share.
Shift mode reads as func mode at each corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - T20 after the global route's repair, SS
     - T20 final, SS
     - T20 final, FF
     - T19 final, SS
   * - tree pins over 60 ps
     - 174 of 19,066
     - 399 of 19,066
     - 206
     - 421 of 19,084
   * - worst slew
     - 110.6 ps at a flop behind ``u_buffer1``'s alloc clock gate
     - 168.9 ps at ``clkbuf_5_7_0_clk/A``
     - 162.4 ps, the same pin
     - 321.9 ps at ``clkbuf_split_21/A``
   * - flop arrivals
     -
     - 556.8 to 1,148.1 ps
     - 345.8 to 740.0 ps
     - 556.3 to 1,168.3 ps
   * - trunk share on M6 and M7
     - 100.0% of 21,754.6 um
     - 88.4% of 21,900.7 um
     - 88.4%
     - 88.8% of 20,592.0 um

The worst pins at SS are upper tree buffers: ``clkbuf_5_7_0_clk/A``
(168.9 ps), ``clkbuf_slice_u_slice0_6/A`` (152.3 ps),
``clkbuf_slice_u_slice0_7/A`` (138.5 ps), ``clkbuf_0_clk/A`` (112.6 ps)
and ``clkbuf_slices_feed/A`` (97.0 ps). The M2 to M5 wire above the leaves
is 2,550.1 um (M5 978.6, M4 765.6, M3 525.5, M2 280.4), where the global
route had none; on T19 a probe found such wire to be the tree buffers' pin
access, in segments under 8 um (runs/top_route_t19.rst), and T20's was not
probed for it.

A probe on the final database (OpenROAD, read-only) measured the routed
wire of the 483 clock nets whose loads are all tree buffers or slices:
17,899.5 um against 12,044.2 um of pin-box half-perimeter, and 96 nets over
20 um carry more than 1.5 times their half-perimeter. The nets into the
worst pins run at 2.0 to 2.9 times theirs: ``clknet_4_3_0_clk`` (into
``clkbuf_5_7_0_clk``) 165.5 um of wire for 66.5 um, and
``clknet_slice_u_slice0_5``, a single load, 162.6 um for 63.3 um, mostly on
M6 and M7. A second probe read the guides of the ten longest of these nets in
``5_1_grt.odb``: their boxes' long sides add up to 162.4 to 281.6 um a net
(a sum that also counts the boxes at each layer change) against 59.8 to
86.1 um of half-perimeter. The detours come from the global route, which
left 3,445 overflows on M6 and 824 on M7; its measure of the wire above the
leaves was 21,754.6 um, and the final's is 21,900.7 um. The detours lie on M6 and M7, so they
do not lower the trunk share, but the worst pins sit at their ends: ``clkbuf_5_7_0_clk/A`` read
97.3 ps at FF after the global route's repair and reads 162.4 ps on the
extracted final wire.

Scan and SLVT
-------------

``make checks-scan-top checks-slvt-top CHECK_STAGE=6_final`` (the steps of
``make signoff``) read build/dpx_top/6_final.odb with R11's final
slices::

    own scan flops 13976, on a chain 13976, on none 0
    PASS scan_shift dpx_top: 20 chains, 3928 shift cycles, 0 failures
    slvt_share: 128222 standard cells, SLVT 24749 (19.30%), LVT 64005, RVT 39468
    slvt_share: with the hardened blocks' cells 467410 standard cells, SLVT 122913 (26.30%)
    PASS slvt_share: at most 26.30% against 35%

GDS
---

``make top-gds`` merged R11's slice GDS into the top's in about two
minutes; ``gds_vias`` found vias on V1 to V5. The picture
runs/dpx_top_route.png is T20's ``6_final.def``.

Sign-off checks in groups
-------------------------

No whole run: drc ran out of memory on T14, and the timing audit ran past
two hours there. Four runs of ``signoff run signoff/dpx_top.toml --only``,
each with its own ``--out``, read T20 and R11's sign-off report:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``lock,design,bench,coverage,mutants,size -j 4``, during the detailed route
     - all 6 pass; mutants 2 of 2 items (the draw and control); the workload bench reads 176.08 bits per cycle (``bench_line_bits_per_cycle``, pending)
   * - ``layout,logic,gatesim,rebuilt,levels,goals,faults -j 4``
     - pass: gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, power; ir passes both drops and fails only because its pending row no longer has a miss under it (the row is removed); routing, levels and goals stay open; frozen, antenna, rebuilt and faults have nothing to judge
   * - ``corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 4``
     - pass: corners, parasitics; open: slack, electrical; clocks, sdc, constrained and exceptions wait on the timing audit, which had not ended after 2 h 40 min
   * - ``drc,lvs -j 2``, started with oom_score_adj 1000
     - ended by the kernel's OOM killer in drc, with 31.2 GB in its main process, after the GDS was cut into 497 windows and 6 of them were checked; the other runs then held about 16 GB, and went on

.. list-table::
   :header-rows: 1

   * - Figure
     - T20
   * - routing
     - 0 of 133,991 signal nets open; 107,450 rule violations (figure ``router_violations``) and 24,216 shorts
   * - power at TT on the workload
     - 517.5 mW, 393.7 mW of it in the four slices and the SRAMs (each slice at the 88.38 mW of its own run)
   * - static IR drop, fed over the 172 M9 pin shapes of each supply
     - VDD 1.088% (7.62 mV at ``u_return_xbar/wire58069``), VSS 1.011%, against 2%
   * - setup at SS / TT / FF, func
     - -1,149.2 / -741.2 / -505.5 ps; 7,614 of 35,265 endpoints at SS; ``u_return_xbar/lane_held_n[991]`` to ``u_slice0/rin0_data[176]``
   * - output setup at SS
     - -338.8 ps (89 of 1,291 outputs, ``tm2_enq_desc[12]``)
   * - hold at SS / TT / FF, func
     - -175.7 / -148.0 / -143.5 ps; 3,725 / 4,577 / 5,872 endpoints; ``tm1_deq_desc[3]`` and ``tm0_deq_desc[106]`` into the TM links' flops; shift mode as func at SS
   * - output hold at TT / FF
     - -10.5 / -28.8 ps (398 outputs at FF, ``egr1_data[190]``)
   * - slew over 90 ps at SS / TT / FF
     - 28,103 / 16,804 / 14,683 pins, worst 502.6 ps at ``u_return_xbar/_04533_/A``

Hold now leads from the TM ports into the links' flops, where T14 led from
the configuration block; those paths were not traced.

Project steps of make signoff on T20 with R11
---------------------------------------------

``make signoff-ir`` and ``make -k signoff-flat`` (views from the flow's
extraction of both levels; default activity 0.2, so the drops are
estimates):

.. list-table::
   :header-rows: 1

   * - Step
     - T20 with R11
     - T11 with R6
   * - IR drop, top, 44 assumed bumps a supply, limit 2%
     - VDD 2.786% (19.50 mV), VSS 2.857% (20.00 mV); 525.0 mW
     - 2.829% / 2.914%
   * - IR drop, each slice fed where the top's vias land, limit 1%
     - VDD 0.987%, VSS 1.000% (7.00 mV, counted as over)
     - 1.197% / 1.081%
   * - flat setup / hold, func, SS
     - -1,181.4 / -338.0 ps
     - -936.4 / -667.2 ps
   * - flat setup / hold, func, FF
     - -529.1 / -186.8 ps
     - -400.1 / -416.7 ps
   * - flat setup / hold, shift, SS / FF
     - 779.5 / -199.4 ps; 833.1 / -147.1 ps
     - hold -343.7 / -361.5 ps

Flat setup ends where the grouped sign-off run's does, in ``u_slice0``'s
return input register. Flat hold starts at the ingress ports and ends at
``u_slice0/u_ingress_stage/beat_skid``, the registers where the slice alone
reads -25.2 ps at FF; the added miss at the top was not traced.
