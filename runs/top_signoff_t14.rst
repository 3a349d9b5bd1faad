Sign-off runs on T14
====================

T14 (runs/top_route_t14.rst) is the top's layout of its current RTL
(ce8ba52) on R7's slice views, with R8's slice layout merged into its GDS.
Its one detailed-route iteration leaves 1,145,412 violations, so every
layout figure here is of a block that does not route, and slack resting on
the slice views and the typical-only SRAM views is an estimate. None of the
runs changed the layout.

Whole run
---------

``signoff run signoff/dpx_top.toml -j 2`` with every check, alone on the
machine at first and later beside the slice's ECO stage. The kernel's
out-of-memory killer ended it after 45 minutes, in drc, when its main
process held 47.4 GB (the ECO stage beside it held 3.9 GB and was ended
first). The drc windows of T14 carry markers of a million routing
violations, and the run gathers them in its main process.

Before that, these checks reported:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, equiv, placement, bench, coverage, gatesim, crossings, grid, rtl, power
     - pass
   * - frozen, rebuilt, antenna
     - nothing to judge
   * - structure
     - fail: six unread inputs not listed, ``s_axi_wdata[21]`` to ``[23]`` and ``[29]`` to ``[31]``

No register keeps bits 7:5 of write-data bytes 2 and 3: template entry bytes
hold bits 4:0, and the error flags end at bit 19. They are now listed under
[[allow]] with that reason, and ``--only structure`` passes (7 of 7).
equiv and rtl pass on T14's final netlist, so the 17 registers without an
RTL partner that T11 carried are gone with the RTL of ce8ba52.

Timing checks
-------------

``signoff run signoff/dpx_top.toml --only slack,clocks,electrical,sdc,constrained,exceptions,corners,parasitics -j 2``
on the same layout, with its own output folder.

.. list-table::
   :header-rows: 1

   * - Item
     - T14
     - T11
   * - setup at SS, func
     - -1,267 ps (11,328 of 35,265 endpoints; ``u_return_xbar/lane_held_n[249]`` to ``u_slice3/rin0_data[241]``)
     - -910.1 ps
   * - output setup at SS
     - -39.1 ps (``tm3_deq_credit``)
     - -436.0 ps
   * - hold at SS / TT / FF, func
     - -463.4 / -447.5 / -450.5 ps (4,760 / 7,356 / 9,165 endpoints)
     - -331.9 ps at SS, -354.4 ps at FF
   * - output hold at FF
     - -118.7 ps (1,061 of 1,291 outputs, ``egr2_data``)
     - -92.7 ps
   * - slew over 90 ps at SS / TT / FF
     - 28,982 / 17,004 / 15,136 pins (worst 574.4 ps at ``u_return_xbar/wire14147/A``)
     - 30,572 at SS
   * - parasitics, corners
     - pass
     -

The worst setup paths run from the return crossbar's lane registers in the
band into the slices' return inputs, the nets that crowd the band's top
rows at global route. The worst hold paths start in the configuration
block (template entries) and at the AXI slave's ``req_write``; their clock
paths were not traced.

clocks, sdc, constrained and exceptions read one timing audit of the whole
top in each mode and corner, which did not finish within its 60-minute
limit (patience 3). A run of those four checks with ``patience = 6`` was
stopped by hand after 2 h 28 min to land in time, while the audit of func
mode at SS was still running (1 h 58 min in); none of the four reported.
