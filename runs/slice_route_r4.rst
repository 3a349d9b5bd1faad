Slice placement P5, clock tree C12, global route G8 and detailed route R4
=========================================================================

These runs rebuilt the slice from placement with the flow of commit 62ef180
on the slice RTL of f537b31, at 8 threads. R4's layout was signed off with
the RTL of that commit (the splitter change of fb711e9 came after it).

Cause
-----

R3's worst setup paths were not long nets. Single stages of 20 to 40 um
read 230 to 350 ps on the extracted layout, because the detailed router had
left them as staircases of vias: the net from ``u_splitter/u_writer/wire7594``
to ``wire7593``, 33 um apart, has 197 resistors and 10 kohm in its SPEF. The
same happens to clock leaves (``clkbuf_split_8``, 242 ps to flops within
8 um). The router never got out of the congestion. R3's DRC markers sat
mostly on M2 to M4, with a hot spot of about 2,500 markers per 20 x 20 um
between x = 80 and 160 um and y = 60 and 80 um, where the deparser's
container crossbar and rotator were placed at 1,700 to 1,860 instances per
tile against about 1,400 elsewhere.

Fix
---

- Global placement now runs in its routability mode, with a layer
  adjustment of 0.25 for its own congestion estimate (the global router keeps
  0.15). It inflated the cells of the crowded tiles by 11.9% and removed
  fillers, but could not bring its congestion figure from 1.41 to the target
  of 1.01 (it ended at 1.21 with 9.5% of its tiles overflowed).
- A second hold pass with plain buffers follows the pass with the HB delay
  cells. It found 763 endpoints inside the margin and added only 3 buffers,
  so it does little.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - P4 / C10 / G7 / R3
     - P5 / C12 / G8 / R4
   * - placed instances, setup WNS ideal
     - 73,122, -16.5 ps
     - 74,101, -34.6 ps
   * - after the tree: instances, setup / hold WNS
     - 81,703, -43.0 / -15.2 ps
     - 83,886, -21.6 / -5.0 ps
   * - global route: overflow first / after repair
     - 139 / 0
     - 0 / 0
   * - global route: setup / hold WNS
     - -903.6 / -316.7 ps
     - -483.8 / -134.2 ps
   * - detailed route: violations after iterations 0, 1, 2
     - 76,046 / 31,791 / 30,746
     - 69,950 / 25,229 / 22,561
   * - violations in the final DRC report
     - 24,946
     - 20,999
   * - final, extracted: setup WNS / TNS at SS
     - -878.8 / -325,043 ps
     - -540.2 / -102,849 ps
   * - final, extracted: hold WNS at FF / SS
     - -267.1 / -241.4 ps
     - -131.3 / -84.2 ps
   * - utilization at the final stage
     - 58.7%
     - 59.3%

The timing is better by a third but still far from closed, and the
detailed route still ends with about 21,000 violations after three
iterations (87 minutes, 33.6 GB peak). The markers are spread more evenly
than in R3 (at most about 1,300 per tile), so the crossbar is no longer the
one cause. The global route reports no overflow only after its extra
iterations detour nets: on G8 the guides of the clock leaf
``clknet_split_18``, whose six flops lie within 36 um, run down to y = 42 um
and back, because its flops sit on both sides of payload macro bank1_low and
the gap below it is full. G8's worst setup stage is a detoured select net
from the ingress stage to the rotator (351 ps in one inverter).

The slice has too few routing tracks for its logic within M2 to M6 at this
outline: a 0.25 adjustment in the placer's estimate still leaves 9.5% of
the tiles overflowed. Probe S2 (below) tries a larger outline.

Sign-off run on R4
------------------

``signoff run signoff/dpx_slice.toml -j 3`` on R4 (the RTL of f537b31, 66
minutes) ends in SIGNOFF FAIL: 19 checks pass, ``ir`` fails and eight are
open. Compared with R3:

.. list-table::
   :header-rows: 1

   * - Check
     - R3
     - R4
   * - slack: setup at SS / hold at FF
     - -878.8 / -291 ps
     - -540.2 / -131.3 ps
   * - electrical: pins over 90 ps at SS
     - 8,949 (worst 1,142 ps)
     - 6,330 (worst 865 ps)
   * - clocks: port-register skew at SS / clock slew at TT
     - 269.5 / 802 ps
     - 79.5 / 323 ps
   * - lvs: shorts
     - 1,618
     - 1,615
   * - routing: rule items failing
     - 38 of 41
     - 38 of 41 (corner spacing 14,139 on M3)
   * - drc
     - not reached
     - 15 of 17 items fail (V1 enclosure by M2 18,652)
   * - ir: static drop VDD / VSS
     - passed
     - 1.18% / 1.09% against 1%
   * - rtl
     - 24 registers unmatched
     - the same 24 (fixed in the RTL by fb711e9, not yet routed)

The ``ir`` item now fails where R3 passed. Its hot spot is a rotator clock
buffer at (95.5, 113.7) um, fed over the 28 M6 pin shapes of each supply.
It has not been looked at further.

Probe S2: a larger outline
--------------------------

S2 runs the same flow on a slice of 259.2 x 164.16 um (17.8% more area than
242.352 x 149.04 um) with the splitter change of fb711e9, at 4 threads,
through global route. The placer keeps its density target of 0.60, so the
cells stay as tightly packed and the extra area is left empty around them.

.. list-table::
   :header-rows: 1

   * - Figure
     - G8 (242.352 x 149.04 um)
     - S2 (259.2 x 164.16 um)
   * - utilization after the tree
     - 59.2%
     - 50.2%
   * - placer's congestion figure (target 1.01)
     - 1.21
     - 1.19
   * - after the tree: setup / hold WNS, placement parasitics
     - -21.6 / -5.0 ps
     - -238.3 / 8.4 ps
   * - first global route: setup / hold WNS
     - -683.9 / -267.8 ps
     - -322.0 / -16.6 ps
   * - after repair: setup / hold WNS
     - -483.8 / -134.2 ps
     - -283.2 / -2.8 ps

The larger outline removes the detoured clock leaves (hold -2.8 ps at global
route) and halves the setup miss. Its worst paths are ordinary logic: the
ingress stage's beat_main register into two clock-gate enables (-283.2 ps)
and egr_ready into the egress stage behind two HB hold cells (-191.3 ps). The
outline is not changed in the flow: it moves every slice origin and the die
of the top, and the setup figure after the tree (-238.3 ps) is worse than
C12's. S2 has not been routed in detail.

P6, C13 and G9: the splitter change at the present outline
-----------------------------------------------------------

The same flow on the RTL of fb711e9 (mask bit 0 and skip bit 2 removed),
at the present outline and 8 threads, through global route:

.. list-table::
   :header-rows: 1

   * - Figure
     - P5 / C12 / G8
     - P6 / C13 / G9
   * - placed instances, setup WNS ideal
     - 74,101, -34.6 ps
     - 74,417, -44.0 ps
   * - after the tree: setup / hold WNS
     - -21.6 / -5.0 ps
     - -114.7 / 8.3 ps
   * - first global route: overflow, setup / hold WNS
     - 0, -683.9 / -267.8 ps
     - 28, -676.0 / -293.7 ps
   * - after repair: overflow, setup / hold WNS
     - 0, -483.8 / -134.2 ps
     - 0, -564.4 / -299.3 ps

G9 lands where G8 did, within the spread that a small netlist change gives
this congested placement, so the outline, not the RTL change, sets these
figures. G9 is the slice's global-route database in the build cache; it has
not been routed in detail, and the project's clock check was not run on it.
