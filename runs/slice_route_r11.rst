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

Not run
-------

No sign-off run, clock check or IR check on R11's final database: the
figures of the README are R10's.

Scan
----

The scan shift check on R11's final database (``make checks-scan-slice
CHECK_SLICE_DB=build/dpx_slice/6_final.odb``, in the folder of T19's checks)
passes as R10's did: four chains of 3,170, 3,170, 3,170 and 3,169 flops,
3,698 shift cycles, 0 failures.
