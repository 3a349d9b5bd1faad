Slice route R7: room at the header pin edges
=============================================

R7 takes the frozen slice RTL (fb711e9) through a new floorplan, placement
P8, tree C16, global route G12 and detailed routing, at 8 threads inside the
stamps. The one change from R6 is in the floorplan (commit 53dcafd). Slack is
at SS with the end-of-life derates and rests on the typical-only SRAM views,
so it is an estimate.

Cause
-----

G11's first global route (R6) had 207 overflows, and setup fell from
-114.7 ps after the tree to -676.0 ps on the route. A list of every net's
route length against its half-perimeter on G11 (global-route guides, nets
over 5 um) found 963 of 39,330 nets routed over twice their span, nearly all
under the macro row between y = 80 and 120 um. Among the worst were the header
store's read data:

.. list-table::
   :header-rows: 1

   * - Net
     - Span (um)
     - Route (um)
   * - ``header_rd_data[419]``
     - 24.4
     - 236.6, mostly M5 and M3
   * - ``header_rd_data[368]``
     - 21.5
     - 200.8
   * - ``u_payload_store.bank_data[276]``
     - 19.8
     - 181.0

On the worst setup path one repeater into a payload SRAM's write data
drives a 70 fF net with 366.7 ps of wire delay and a 1,098 ps slew::

  1  69.8  240.9  56.3  1411.9 ^ u_payload_store.u_bank1_high/wire3565/Y (BUFx3_ASAP7_75t_L)
           1098.5 366.7 1778.6 ^ u_payload_store.u_bank1_high/wire3560/A (BUFx4f_ASAP7_75t_L)

Each ``fakeram7_64x256`` brings 523 pins out on its 46.8 um edge, and the
two face each other across the 57.1 um crossbar channel. On G11's tree
database the cells filled 70 to 81% of the strips within 6.5 um of the halo
there, against 40 to 50% on a stored global placement (possibly of an
earlier run), so the repair buffers had packed the strips and the pins had
no free gcells to turn into. A placement blockage over the strip does not serve,
because the tap cells put their row-end caps inside it and the detailed
placer then finds 364 cells off their rows (DPL-0004).

Fix
---

The floorplan cuts the rows along the two header pin edges for another
2.16 um beyond the halo, from the macro's south halo up (212 um² of rows).
The placer, the repairs and the tree's legalization all keep the strip
empty, and the floorplan check passes (keep-outs, utilization 51.5% at the
floorplan and 55.8% placed). A trial of the same change at 4 threads,
outside the stamps, gave the figures below to the last digit, and a control
run there without the change gave G11's figures and the same list of
detoured nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - G11 (R6)
     - G12 (R7)
   * - overflow after the first route (router's table)
     - 207 (M6 178)
     - 0
   * - overflow after repair
     - left (GRT-0115)
     - 0
   * - wire length of the first route
     - 1,342,124 um
     - 1,275,095 um
   * - nets routed over twice their span
     - 963
     - 742
   * - setup WNS after the tree / on the first route / after repair
     - -114.7 / -676.0 / -564.4 ps
     - -64.5 / -412.9 / -322.4 ps
   * - hold WNS at FF on the first route / after repair
     - -293.7 / -299.3 ps
     - -144.5 / -79.4 ps
   * - instances after repair, utilization
     - 86,577, 60.0%
     - 84,797, 59.6%

Of the header read data, 83 nets were detoured on G11 and 23 on G12, and
``header_rd_data[419]`` now takes 19.6 um. The payload write data did not
gain (79 detoured nets on G11, 104 on G12). The worst path on the first
route is still the cell writer's ``skid_bank`` into a payload SRAM's write
data (-412.9 ps), on which hold repair had put two delay cells of 275.3 and
162.1 ps across the long wire. After repair the worst setup is
``u_ingress_stage/beat_main[263]`` into the ingress clock gate's enable
(-322.4 ps).

Detailed route
--------------

Two detailed-route iterations (``DROUTE_END_ITER=1``, as R6), then the
final stage with extraction, the GDS and the three timing views, each corner
in a session of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - R6 (G11)
     - R7 (G12)
   * - violations at the end of the first / second iteration
     - 68,146 / 27,855
     - 63,637 / 25,615
   * - markers in the stage's DRC report
     - 24,252
     - 23,169
   * - nets without wires
     - 0
     - 0
   * - detailed route: time, peak memory
     - 48 minutes, 35.2 GB
     - 50 minutes, 34.0 GB
   * - wire length after routing
     - not recorded
     - 1,112,919 um
   * - extracted setup WNS / TNS at SS
     - -656.1 / -218,706 ps
     - -383.8 / -156,495 ps
   * - extracted hold WNS at FF / SS
     - -278.6 / -272.6 ps
     - -78.7 / -62.9 ps
   * - instances, utilization
     - 86,577, 60.0%
     - 84,797, 59.6%

Extracted setup is 272 ps better and hold 200 ps better than R6. The
router's violations barely moved, though. After the second iteration they
are mostly on M2 (8,277 end-of-line keep-outs, 2,500 shorts, 2,151
end-of-line spacings), then M3 and M4, where the cells' pins are reached.
So the slice's detailed routing is limited by pin access in the rows, not
by the global congestion that G12 removed. The stage's DRC report keeps at
most 10,000 markers of one kind, and the end-of-line keep-outs reach that.

Sign-off
--------

``signoff run signoff/dpx_slice.toml --record -j 4`` on R7 ends in
SIGNOFF OPEN: 20 checks pass, and every miss stands on a pending row. Its
figures replace R6's in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Check
     - R6
     - R7
   * - slack: setup at SS
     - -656.1 ps (1,573 endpoints)
     - -383.8 ps (1,281 endpoints)
   * - slack: hold at SS / FF
     - -272.6 / -278.6 ps
     - -62.9 / -78.7 ps (452 endpoints at FF)
   * - slack: output setup, pulse width
     - -156.3 ps at ``scan_out[3]``, -237.7 ps at 11 clock pins
     - met
   * - clocks: slew at TT, port-register skew at SS
     - 667.7 ps, 150.2 ps
     - 285.4 ps, 160.4 ps (144 of 3,068 port registers over)
   * - electrical: pins over the slew limit at SS
     - 6,984
     - 6,625
   * - ir: drop on VDD / VSS
     - 1.29% / 1.23%
     - 1.024% / within 1%
   * - lvs: shorts, wires missing from the GDS
     - 1,859, 9
     - 1,918, 15
   * - drc: V1 enclosure by M2, M3 corner spacing
     - 21,290, 4,098
     - 19,461, 3,684
   * - routing rule items failing
     - 38 of 41
     - 38 of 41

The project's own clock check (``make slice-clock-check``) reads a worst
slew of 338.5 ps at SS (469 of 15,154 tree pins over 60 ps), flop arrivals
spread over 271.9 ps, and 86.0% of the wire above the leaves on M5 and M6
(R4: 334.4 ps, 87.2%).

The slice views in build/dpx_slice are now R7's. The top's T11 was built on
R4's, so a new top run must take these.

The picture runs/dpx_slice_route.png is drawn from R7's final DEF.

What was not run
----------------

- Other strip widths, a strip along the payload pin edges, and a partial
  placement blockage were not tried.
- A first try at the M2 violations, a global-route adjustment of 0.45 on M2
  and 0.25 on M3 (0.15 elsewhere) from C16's database, outside the stamps,
  left overflow after its 15 congestion iterations. The router then dropped
  a clock net's double-spacing rule and began its iterations again (as on
  T9), and the probe was stopped. The M2 violations need another remedy,
  such as cell padding at the pins or a lower density in the rows.
- A detailed route of up to 20 iterations (``DROUTE_END_ITER=19``) was begun
  first and stopped 80% into its first iteration (49,811 violations, as in
  R7's own first iteration at that point), because the iterations after it
  would not have ended in the session's time. R7 then ran with two, as R6
  did.
- G12 went to detailed routing without its setup nearly met (-322.4 ps),
  because it is the slice's first global route without overflow and the
  sign-off checks and the top's views needed a cleaner routed slice.
