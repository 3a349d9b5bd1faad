Top placement T4
================

T4 places the top of commit c43803a on the views of the placed slice P3,
at 6 threads, with the placement script of T3. The RTL change registers
every output of the TM links that the router reads, and the removed
descriptor, so no path runs from a router flop through a link and back
(idle dequeue latency 14 cycles, bench 12 of 12, top mutants 30 of 30 and
20 of 20).

.. list-table::
   :header-rows: 1

   * - Figure
     - T3
     - T4
   * - synthesized cells
     - 78,402
     - 79,052
   * - placed instances (no taps)
     - 126,752
     - 125,832
   * - scan flops
     - 13,471
     - 14,080
   * - utilization (macros included)
     - 69.5%
     - 69.5%
   * - SLVT share
     - 19.9%
     - 22.3%
   * - setup WNS, slow, ideal clocks
     - -2,877.5 ps
     - -1,034.7 ps
   * - setup TNS
     - -1,353,316 ps
     - -770,624 ps
   * - hold WNS, fast
     - -17.9 ps
     - -16.5 ps
   * - global-route overflow before / after repair
     - 870 / 2,770
     - 115 / 4,578

The loop through the links is gone. The worst path now starts at a link's
registered descriptor, runs through about 600 ps of the router's command
logic at the east end, and then crosses the band to the command register of
owner 0's buffer manager, which the placer pulled 550 um west of the
decision logic::

   u_tm_link2/taken_entry[33]/QN                       102.7
   u_router/_16900_/Y  (x 826.5 um)                    794.3
   ... 20 BUFx3 repeaters of 30 to 77 ps ...
   u_router/wire5528/Y (x 290.8 um)                   1732.1
   u_router/cmd_total[7]/D                            1917.4
   slack (VIOLATED)                                  -1034.7

The placement stage repairs only slew and capacitance, so the repeaters
are the smallest that meet the 90 ps transition, about one every 27 um.
The next placement fences the router into the east end of the band and the
east end, so that its command registers stay beside its decision logic and
the long wire runs between them and the buffer managers' registers, in a
cycle of its own.

Trials T5 and T6: a fence for the router
----------------------------------------

Both trials kept the router's cells in an inclusive region near the links.
Neither produced a placement, and the fence is not in the committed flow
(its patch stays outside the repository for the next attempt).

- T5 (RTL c43803a) fenced the router into the band's last 220 um below the
  slice pin strips and the whole east end. Detailed placement after
  stitching stopped with DPL-0036: 343 port buffers of the TM pins at the
  east edge found no free row within 60 um.
- T6 (RTL cdb9d8e, 79,279 synthesized cells) fenced the router into the
  band's last 300 um only. The repair added 43,420 buffers, and the
  legalization that follows had not ended after an hour (T4's took about
  five minutes), so the run was stopped. The repair's buffers on router nets
  join the fence, which then holds far more than the router's own area.

The router change of commit cdb9d8e therefore has no placement figure yet.
A next attempt should fence only the router's command registers, or give
the fence the area of the router's repaired nets, and it needs the router's
decision logic itself shortened: on T4 its own endpoints (``tags_free``,
``progress``, ``free_tags``, ``remaining``, ``next_tag``, ``taken``) miss by
450 to 570 ps at the east end, and ``scan_out`` and ``u_slice3/scan_in``
miss by 763 and 589 ps in the functional mode.
