T17: the top's clock check at global route
==========================================

T17 is the top's flow at commit e3faf2d (T16's flow with the clock check's
limits in the top's settings), built on the placement views of the rebuilt
slice (``make slice-views-place``) with ``THREADS=4``, because the routed
slice's views did not exist yet on this machine. It was made to see the
top's clock check run, and fail, on a top database.

Placement and tree
------------------

Placement ended at -697.7 ps setup and -21.5 ps hold at FF with ideal
clocks (92,106 instances, 68.7%), against T16's -567.0 ps on R8's views.
The tree stage built the gate tree as on T16 (325 gates, 74 nets split for
sink slew, 47 root buffers on the register tree), but its hold repair then
started from -785.1 ps at SS on 16,823 endpoints. The placement views carry
no clock latency inside the slice (their ``clk`` tree arcs are 0), so a path
out of a slice launches hundreds of picoseconds before the top's flops are
clocked. That repair would have
filled the band with buffers that a routed slice's views do not need, so the
stage was stopped, and the tree-stage database saved before hold repair
(``4_2_cts_sram.odb``) was routed globally instead, outside the stamps, with
the stage's settings (ten congestion iterations, overflow allowed).

Global route and clock check
----------------------------

The route left 15,439 overflows (T16: 14,511) and reads setup -1,441.4 ps and
hold -488.3 ps at FF. The clock check (``flow/scripts/clock_check.tcl`` with
the top's settings, through the same make function as
``make top-clock-check-grt``) fails in both modes at SS and FF:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - tree pins, clock pins
     - 19,038, 13,988
     - 19,038, 13,988
   * - pins over 60 ps
     - 268
     - 135
   * - worst slew
     - 1,939.3 ps at ``u_slice0/clk``
     - 1,581.0 ps at ``u_slice0/clk``
   * - worst slew in the top's own tree
     - 270.5 ps at ``clkbuf_split_65/A``
     - 267.2 ps at ``clkbuf_split_65/A``
   * - trunk share, M6 and M7
     - 100.0% of 22,788.0 um
     - 100.0% of 22,788.0 um

The slice clock pins read over 1.5 ns because the placement views give
``clk`` the capacitance of the placed slice's unbuffered clock net
(1,474.7 fF), where the routed slice's views give a buffer input. The
misses in the top's own tree are real: the split nets and gate buffers of
the gate tree (``clkbuf_split_*``, ``clkbuf_gate_*``) and the register tree
levels ``clkbuf_3_*`` read 80 to 270 ps at SS, and shift mode reads as func
mode. The worst lie on the register tree's third level, where one BUFx16f
drives two or three loads with no repeater between:

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Loads
     - Box, global route
     - Worst load pin at SS
   * - ``clknet_3_7_1_clk``
     - 3
     - 173.0 um, 377.3 um
     - 270.5 ps at ``clkbuf_split_65/A``
   * - ``clknet_3_1_1_clk``
     - 2
     - 170.0 um, 278.2 um
     - 200.7 ps at ``clkbuf_3_1_2_clk/A``
   * - ``clknet_3_5_0_clk``
     - 2
     - 108.9 um, 297.5 um
     - 173.3 ps at ``clkbuf_gate_32/A``

The global route gives these nets twice the length of their box or more, on
M6 and M7 over the band, where the tree stage had timed them on a placement
estimate. The tree stage splits a clock net whose sink reads over 55 ps on the
placement estimate, which these nets did not, so they keep one driver over
up to 377 um of routed wire. With overflow allowed the stage also takes the
tree's spacing rule off every clock net (248 here) before the route.

With limits that no tree meets (``tests/cases/clock/impossible_limits.tcl``,
the make function of ``make top-clock-check-test``) the check fails on both
counts on this database, as it must::

    FLOW FAIL clock_check 5_1_grt_func_slow: slew 22.7 ps at clk, limit 1 ps
    clock_check failed on impossible limits, as it must

Probes of the tree stage on T17's placement
-------------------------------------------

Three probes read T17's databases with the placement views, outside the
stamps (4 threads), to find why the upper tree nets miss at global route.

- The placement estimate of T17's tree-stage database (``4_2_cts_sram.odb``)
  already puts 14 clock nets over 55 ps, ``clknet_3_7_1_clk`` at 107.2 ps
  and ``clknet_3_1_1_clk`` at 104.0 ps among them. Their worst loads are
  split buffers: each split adds a buffer to the parent net, and the stage
  stops after three passes, so the last parents that the splits load are
  left over. On the global route the same nets read 2 to 4 times their
  estimate (``clknet_3_5_0_clk`` 53.3 against 173.3 ps,
  ``clknet_0_u_config/bus_clk`` 28.8 against 121.3 ps); of the 61 clock
  nets over 60 ps at global route, 48 read under 55 ps on the estimate.
- Splitting from 40 ps, with up to ten passes, split 266 nets but still found 12
  to 16 nets over 40 ps on the estimate at each pass from the fifth on
  (nets with one load cannot be split). Not routed.
- The tree builder's ``-distance_between_buffers 70`` built 408 buffers nine
  deep, against 434 buffers thirteen deep, and its global route (15,760
  overflows) reads worse: 296 pins over 60 ps at SS against 268, and up to
  417.6 ps in the top's own tree (``clkbuf_1_0_2_clk/A``) against 270.5 ps.
  Not adopted.

The misses follow the global route's detours of clock nets on M6 and M7
over the congested band more than the tree's own plan, so a stricter
threshold only adds buffers.

A fourth probe added repeaters on the long nets ahead of the split: each
load more than 45 um from its driver went, with the other far loads on the
same side, to a repeater of the driver's cell halfway to their centre, in up
to four passes (151 repeaters). Its first global route, against T17's:

.. list-table::
   :header-rows: 1

   * - Figure
     - T17
     - with the repeaters
   * - overflow (router's table)
     - 15,439
     - 15,870
   * - worst slew in the top's own tree at SS
     - 270.5 ps
     - 146.2 ps (``clknet_leaf_14_clk``)
   * - top tree nets over 100 ps / over 60 ps
     - 15 / 56
     - 3 / 43
   * - clock pins over 60 ps at SS
     - 268
     - 237

That step is now the tree stage's "long clock nets" step
(``clock_net_reach`` 45 um in the top's backend settings). T18, on the
routed slice's views, ran without it (runs/top_grt_t18.rst). A route with less overflow is the other step; it is not in the flow.

Not run
-------

- No hold repair, repair after the route or detailed route of T17, and no
  ``make top-clock-check`` on a routed top: the top has no detailed route.
- No run on the routed slice's views.
