Slice R11: R10 rebuilt on a new machine
=======================================

R11 is R10 made again from synthesis on a new machine, whose build cache
was empty: the frozen slice RTL (fb711e9), the slice's flow unchanged since
e3faf2d, ``make slice-views-place slice-abstract slice-gds THREADS=8
GRT_ALLOW_OVERFLOW=1 DROUTE_END_ITER=9``. The top's global route ran beside
its detailed route. Slack is at SS with the end-of-life derates on the
flow's own extraction and rests on the typical-only SRAM views, so it is an
estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - R10
     - R11
   * - placement, tree stage
     - as P8 and C16
     - the same to the last figure (74,046 instances, -37.5 ps; -64.5 / 6.3 ps)
   * - after the global route's repair: setup WNS / TNS, hold WNS at FF
     - -72.4 / -2,083.9 / -21.5 ps
     - the same
   * - detailed route, violations by iteration
     - 54,307 / 19,067 / 17,834 / 1,973 / 665 / 196 / 165 / 106 / 103 / 103
     - 54,228 / 18,905 / 18,141 / 1,965 / 885 / 538 / 397 / 357 / 253 / 155
   * - detailed route: time, peak memory
     - 2 h 22 min, 34.5 GB
     - 2 h 2 min, 34.2 GB
   * - route repair: violations by iteration
     - 17 iterations, 0 left
     - 330 / 330 / 330 / 150 / 53 / 35 / 30 / 30 / 9 / 0 (57 min, 36.1 GB)
   * - before the Vt-swap ECO: setup WNS, hold WNS at FF
     - -102.6 / -28.3 ps
     - -104.1 / -27.3 ps
   * - Vt-swap ECO
     - 1,250 swaps, all 87,401 routed nets kept
     - 1,250 swaps, all 87,401 routed nets kept
   * - final stage: setup WNS / TNS, hold WNS at FF
     - -34.6 / -343.9 / -25.1 ps
     - -30.8 / -335.6 / -24.1 ps

The two runs agree through the global route's repair and part in detailed
routing, at the same thread count; that was not traced. The final stage's
GDS carries vias on V1 to V5.

Views
-----

R11's routed views give ``clk`` 14.3 fF and a clock-to-output of 442.3 ps
at SS (260.8 ps at FF) at the smallest load and slew. The views of R11's
global route (``make slice-views-grt``), which T19 read, give 482.2 ps
(280.4 ps at FF), 40 ps later at SS.

Clock check
-----------

``make slice-clock-check THREADS=8 GRT_ALLOW_OVERFLOW=1 DROUTE_END_ITER=9``
on R11's final database and SPEF fails as R10's did, in both modes at SS
and FF. Shift mode reads as func mode at each corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - R10
     - R11, SS
     - R11, FF
   * - tree pins over 60 ps
     - 468 of 15,154 at SS, 156 at FF
     - 482 of 15,154
     - 145
   * - worst slew
     - 182.6 ps at SS, ``clkbuf_leaf_5_clk_regs/A``
     - 182.7 ps, the same pin
     - 176.7 ps, the same pin
   * - flop arrivals
     - 224.0 to 446.3 ps at SS
     - 223.8 to 446.1 ps
     - 145.2 to 297.7 ps
   * - trunk share
     - 94.8% of 14,117.8 um
     - 94.7% of 14,127.2 um
     - 94.7%

The worst pins are again the register tree's far leaves, the split
buffers (``clkbuf_split_3`` to ``clkbuf_split_7``, 90.1 to 125.8 ps at
SS) and the leaves of the deparser's header gate (65.0 to 78.5 ps).

Scan
----

The scan shift check on R11's final database (``make checks-scan-slice
CHECK_SLICE_DB=build/dpx_slice/6_final.odb``, in the folder of T19's checks)
passes as R10's did: four chains of 3,170, 3,170, 3,170 and 3,169 flops,
3,698 shift cycles, 0 failures.

Sign-off run
------------

``signoff run signoff/dpx_slice.toml -j 2 --record`` on R11's final
database, beside T19's detailed route, took 5,738 s to its last check
and ended::

    SIGNOFF OPEN dpx_slice (not signed off): 23 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every check that failed is on the pending list. The record check is not
applicable in a run with ``--record``, which wrote the 23 figures now in
runs/signoff.csv. drc, lvs, routing, mutants, coverage, gatesim, power,
crossings, equiv and rtl pass.

.. list-table::
   :header-rows: 1

   * - Check
     - R10 with its ECO
     - R11 with its ECO
   * - slack: setup at SS
     - -34.6 ps, 31 endpoints
     - -30.8 ps, 30 of 26,475 endpoints (``u_ingress_stage/beat_main[263]`` into ``u_splitter/u_rotator/rotated[240]``); output setup -2.5 ps at ``ret_data[42]``
   * - slack: hold at FF / TT
     - -25.4 / -4.1 ps
     - -25.2 / -4.1 ps (38 and 10 endpoints; ``ing_data[27]`` into ``u_ingress_stage/beat_skid``, ``buf_ptr_pair``)
   * - clocks: port-register skew at SS / TT / FF
     - 109.1 / 95.2 / 88.5 ps
     - 108.9 / 95.0 / 88.3 ps (26, 15 and 12 of 3,068 over 47.05 ps; ``u_ingress_stage/beat_skid[25]``)
   * - clocks: clock slew at TT
     - 68.8 ps, one pin
     - 66.3 ps at ``u_splitter/u_writer/skid_data[120]``, 1 of 12,679 pins
   * - electrical: pins over 90 ps at SS / TT / FF
     - 5,882 / 512 / 368
     - 5,880 / 492 / 362 (worst 512.6 ps at ``u_splitter/u_rotator/_4479_/A``)
   * - ir: static drop VSS / VDD
     - 1.015% / 0.994%
     - 1.012% / 0.992% (7.08 mV at ``clkbuf_4_13__f_clk_regs``)
