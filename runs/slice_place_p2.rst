Slice placement, run P2
=======================

P2 is the slice of commit f537b31 built from a clean checkout by the landing
checks (``.ci/run``, 8 threads): synthesis, floorplan with scan flops and the
scan-enable tree, placement by wire length, design and setup repair,
detailed placement and chain stitching. The whole landing run took 26
minutes.

Two changes since P1 moved the worst path. The deparser's payload read
request now leaves flops and is latched one edge later, so the splitter's
bank steering no longer waits on the command pin. Placement runs by wire
length, because the timing-driven mode spent 13 minutes on one rebuffering
pass of three.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1
     - P2
   * - synthesized cells
     - 57,472
     - 59,868
   * - placed instances (no taps)
     - 71,075
     - 73,410
   * - utilization
     - 55.1%
     - 55.5%
   * - SLVT share
     - 30.3%
     - 28.5%
   * - setup WNS, slow
     - -114.0 ps
     - -45.0 ps
   * - setup TNS, slow
     - -386.1 ps
     - -126.7 ps
   * - hold WNS, fast
     - -9.8 ps
     - -9.6 ps

The worst path now runs from the ingress stage's beat register through the
splitter's decision whether the beat opens a pair to the registered
``ing_ready``. It is inside the 47 ps allowed at placement, with the clock
still ideal. Hold is left to the clock tree stage, which is not run yet.
