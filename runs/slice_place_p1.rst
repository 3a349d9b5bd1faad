Slice placement, run P1
=======================

P1 is the first full-size synthesis and placement of ``dpx_slice`` (synthesis
with scan flops swapped in after the floorplan, six macros in the north row,
timing-driven global placement, repair and detailed placement, 8 threads).
It was built from the slice RTL of commit 5725b86.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1
   * - synthesized cells
     - 57,472
   * - placed instances (no taps)
     - 71,075
   * - scan flops
     - 12,680
   * - outline
     - 242.352 x 149.04 um
   * - utilization
     - 55.1%
   * - SLVT share
     - 30.3%
   * - setup WNS, slow
     - -114.0 ps
   * - hold WNS, fast
     - -9.8 ps

The count is more than twice the plan's 26,000 instances. The read tracker
(16 entries of 265 bits), the template table, the container crossbar and the
pin registers of the band ports hold most of the cells, and they are what the
function needs, so the outline was sized from this count instead.

The worst path runs from the deparser's payload read request flop through the
splitter's bank steering to ``ce_in`` of the west payload macro. About 560 ps
of it is a chain of 18 small repeaters that placement repair strung across
the slice, because the writer's logic sits in the middle and the macros at
both ends::

   u_deparser/payload_rd_valid$_SDFF_PN0_/CLK (SDFHx4_ASAP7_75t_SL)
   u_splitter/u_writer/_3716_/Y (BUFx4f_ASAP7_75t_SL)      398.50
   wire2701/Y (BUFx2_ASAP7_75t_SL)                          904.33
   u_payload_store.u_bank0_low/u_macro/ce_in               975.01
   slack (VIOLATED)                                       -114.01

The fix is in the RTL: a registered copy of the read request and of the write
decision for each bank, placed beside its macros. It is not made yet.
