Slice placement P3, clock tree C8 and global routes G3 to G5
============================================================

These runs rebuilt the slice from a clean build folder on commit a9a84a3,
whose slice RTL is unchanged since f537b31, at 8 threads. The one change from
P2 and C7 is the pin plan: the 790 north pins now stand over the three
channels of the macro row (bank 0 channel 19.96 to 40.48 um, crossbar
channel 94.77 to 147.58 um, bank 1 channel 201.87 to 222.39 um, each clear of
the macro halo) instead of above the macros.

.. list-table::
   :header-rows: 1

   * - Figure
     - P3 placed
     - C8 after the tree and repair
     - G4 first global route
     - G5 after repair
   * - instances (no taps, fill)
     - 73,122
     - 93,815
     - 93,815
     - 100,562
   * - utilization
     - 55.5%
     - 60.7%
     - 60.7%
     - 62.1%
   * - setup WNS / TNS, slow
     - -16.5 / -117.4 ps
     - -51.3 / -161.4 ps
     - -243.9 / -39,541 ps
     - -702.8 / -301,211 ps
   * - hold WNS / TNS, fast
     - -9.7 ps
     - -39.9 / -17,181 ps
     - -136.0 / -30,699 ps
     - -237.2 / -97,037 ps
   * - overflow
     - 
     - 
     - 22
     - 0

P3 is 29 ps better than P2 at placement (ideal clocks), and C8 after the tree
is within 35 ps of C7. The pins over the channels took the M6 overflow away:
the first global route G4 ended with 22 overflows, where G2 had 329.

G3 routed C8 at the former layer adjustment of 0.15 with 50 rip-up
iterations. It ended with 66 overflows after 41 minutes, but the rip-up
detoured clock leaves and short paths so far that hold read -848 ps and
setup -599 ps; a probe of the same database after three iterations read
-73 ps and -171 ps with 470 overflows. G3 was stopped in its repair. G4 used
an adjustment of 0.10 and 10 iterations (22 overflows in 4 minutes).

Two faults of the repair step showed on G4. With global-route parasitics
the resizer reroutes the grid for every buffer it adds, so repair_design had
not finished after 15 minutes, and the incremental router stopped with
GRT-0232 because the first route left overflow and the incremental mode was
not started with ``-allow_congestion``. G5 repairs on placement estimates,
starts the incremental mode with ``-allow_congestion`` and routes the changed
nets once at the end. It added 6,659 hold buffers and ended without
overflow, but its slack on the routes is far worse than G4's.

The worst G5 paths show two causes, both in the clock tree script:

- ``clkbuf_split_8``, a leaf buffer that the slew repair cloned, drives
  eight flops within 8 um and reads 284 ps, because the incremental route
  detoured its net through the crowded bank 1 channel::

     36.03  295.25 ^ clkbuf_1_1_0_u_splitter/u_writer/skid_clk/Y (BUFx16f_ASAP7_75t_L)
    284.22  579.48 ^ clkbuf_split_8/Y (BUFx8_ASAP7_75t_L)

- The SRAM clock buffers hang on feeder nets whose drivers stand 73 to
  144 um away, and legalization left ``clkbuf_sram_4`` at the north edge,
  83 um from the pin of bank 1's high macro. The clock check had already
  found the worst clock slew there in C7.

The data paths into the payload macros cross the bank 1 channel through
chains of wire buffers of 100 to 240 ps each, which is the same crowding.
Detailed routing R1 continues from G5 although its timing is far from met,
so that every sign-off check gets a layout to judge. Its slack is not a
closure figure. The fixes are for the next tree: SRAM clock buffers driven
from a nearby net and fixed in place before legalization, cloned leaves
given a non-default rule or routed before the repair buffers, and the hold
buffers of the SRAM inputs counted before the channels fill.

Detailed routing R1
-------------------

R1 routed G5 at 8 threads and was stopped after its second iteration,
because its rate of repair would have needed many more hours:

.. list-table::
   :header-rows: 1

   * - Iteration
     - violations
     - elapsed
     - memory
   * - 0
     - 160,566
     - 36.9 min
     - 33.1 GB peak
   * - 1
     - 119,288
     - 44.7 min
     - 36.3 GB peak

The violations sit on the lower layers, after the second iteration::

   Viol/Layer     M2     V2     M3     V3     M4     V4     M5     M6
   Short       10309   1066  13044    291   6758    367   3777    615
   eolKeepOut  16152      0  12100      0  16087      0   6359   1206
   Metal Spc    2462      0   6034      0   1929      0   1088    255
   EOL          3939      0   3616      0   2532      0   1083    218
   CutSpcTbl       0      0      0   3442      0   2943      0      0

The global route had no overflow at an adjustment of 0.10, so it left the
router fewer tracks than the cells' pin access needs at 62.1% utilization,
where 24,462 of the 100,562 instances are tree, repair and hold buffers. The
next tree must cut the hold buffers (the arrival spread between gated and
free branches, and the SRAM clock buffers), and the global route must keep
the stock margin on M2 and M3, before detailed routing is tried again. A
larger outline is the fallback, since the outline is not yet fixed.

Clock check on G5
-----------------

The project's clock check (``flow/scripts/clock_check.tcl``) read G5 with
global-route parasitics in each mode and corner (run outside make, on the
same database):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - worst clock slew
     - 652.3 ps at ``clkbuf_split_141/A``
     - 636.0 ps at ``clkbuf_split_141/A``
   * - pins over 60 ps
     - 320
     - 198
   * - flop clock arrival, min to max
     - 258.4 to 687.6 ps
     - 157.2 to 518.1 ps
   * - SRAM clock arrival, min to max
     - 293.8 to 383.0 ps
     - 186.2 to 247.4 ps
   * - trunk share (M5 and M6)
     - 100% of 16,199 um
     - 100%

The trunk share meets its 90%. The worst slews, 470 to 650 ps, are at the
inputs of the cloned leaf buffers of the ingress skid gate's tree and at
that tree's own leaves: the clones hang on the net above the leaves, which
then stretches across the channels. The clones are the first thing to take
out of the next tree.

Trial C9 and G6
---------------

C9 rebuilt the tree on P3 without the cloned leaves and with the SRAM clock
buffers held in place (FIRM) once legal, and G6 routed it globally with the
same settings as G5. Both ran outside make, from a working-tree change that
was not kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - C8 / G5
     - C9 / G6
   * - hold buffers at the tree
     - 9,023
     - 9,329
   * - setup / hold WNS after the tree
     - -51.3 / -39.9 ps
     - -70.5 / -40.8 ps
   * - overflow, first global route / after repair
     - 22 / 0
     - 14 / 0
   * - setup / hold WNS at global route, after repair
     - -702.8 / -237.2 ps
     - -620.1 / -414.5 ps
   * - worst clock slew, SS
     - 652.3 ps
     - 1,372.4 ps
   * - flop clock arrival spread, SS
     - 429.2 ps
     - 544.0 ps

Without the clones the worst slew moves to a flop of the ingress skid
register (``u_ingress_stage/beat_skid[166]``), 1,372 ps, and 450 pins exceed
60 ps at SS. The clones were treating a real fault: the ingress skid gate's
flops are spread over the three north channels, and the tree builder's
leaves under that gate stretch across them. The fix belongs to the gated
trees themselves, one gate or one subtree for each channel, not to the
leaves. The change was not kept.
