T18: the top on the routed slice's views, to its first global route
===================================================================

T18 is the top RTL of ce8ba52 with the flow of e3faf2d (the top's stages
are those of T17), on R10's routed views (``SLICE_VIEWS`` left at its
default), made inside the stamps with ``THREADS=8 GRT_ALLOW_OVERFLOW=1
DROUTE_END_ITER=9 TOP_GRT_ALLOW_OVERFLOW=1 TOP_GRT_ITERATIONS=10``
(``make top-grt``). Slack rests on the slice's abstract and the
typical-only SRAM views, so it is an estimate.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - placement
     - setup -690.8 ps with ideal clocks, 92,364 instances
   * - tree stage
     - 80 nets split for sink slew; hold repair added 6,987 buffers and left
       -131.3 ps at SS
   * - end of the tree stage
     - setup -680.7 ps, hold -112.5 ps at FF and -135.4 ps at SS,
       105,926 instances, 23,958 inserted buffers
   * - first global route
     - 15,024 overflows (router's table), setup -1,194.4 ps, hold -135.8 ps
       at FF

With the routed slice's views the tree stage's hold repair started from a
real slice clock latency, and added 6,987 buffers, where T17's placement
views asked for repair from -785.1 ps.

Not run
-------

The machine was shut down while the global route's repair was running, and
the build cache went with it. T18 has no repair figures, no detailed route,
no final database and no clock, scan or SLVT check on a final database. It
ran without the tree stage's long-clock-net repeaters (runs/top_clock_t17.rst).
