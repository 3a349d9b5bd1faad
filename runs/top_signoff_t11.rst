Sign-off, flat timing and IR drop on T11
========================================

These runs judge T11, the top's only layout (runs/top_route_t11.rst), with
R6's slice (runs/slice_route_r6.rst) in each of the four places. T11 holds
1,383,646 routing violations and was built on R4's slice views, so every
figure here is of a layout that does not route, and slack resting on the
typical-only SRAM views is an estimate. None of the runs changed the layout.

Flat timing
-----------

``scripts/signoff/flat_timing.tcl`` reads both netlists, each slice's SPEF
by instance and the top's SDC, one session for each mode and corner. Its
first session on T11 had stopped right after linking::

  FLAT INFO slices expanded: u_slice0 u_slice1 u_slice2 u_slice3
  Error 2204: flat_timing.tcl line 1, get_property NULL is not an object.

The parasitic annotation report lists 1,173 drivers without parasitics.
Among them are the output pins of the trees' dummy loads (``clkload*``),
which are left open. sta gives the net of an open pin as ``NULL``, and the
script passed that to ``get_full_name`` inside a redirected report, so the
script's own failure message went into the redirect and only sta's error
reached the log. An open driver pin now counts as a driver without a load
(commit 742d8a5). All 1,173 drive no load (the open pins and the 20 unread
input ports among them), and no load lacks parasitics.

.. list-table:: Flat timing of T11 with R6 in each slice (worst slack, ps)
   :header-rows: 1

   * - Session
     - Setup
     - Hold
     - Worst setup path
     - Worst hold path
   * - func, SS
     - -936.4
     - -667.2
     - ``u_tm_link2/tm_enq_valid`` to ``tm2_enq_valid``
     - ``tm2_deq_desc[123]`` into ``u_tm_link2`` entry 3
   * - func, FF
     - -400.1
     - -416.7
     - ``u_tm_link2/tm_enq_valid`` to ``tm2_enq_valid``
     - ``tm2_deq_desc[123]`` into ``u_tm_link2`` entry 3
   * - shift, SS
     - 679.6
     - -343.7
     - ``rst_n`` to its synchronizer (max-delay bound)
     - ``u_slice1/ret_data[147]`` into the return crossbar
   * - shift, FF
     - 746.1
     - -361.5
     - ``rst_n`` to its synchronizer (max-delay bound)
     - ``u_slice1/ret_data[147]`` into the return crossbar

Paths through the slices' pins at SS in func mode: setup -893.9, -704.3,
-592.9 and -888.4 ps and hold -237.3, -343.7, -331.5 and -213.0 ps for
slices 0 to 3. The worst hold through slice 1 is the path that leads the
top's own sign-off with the slice views (``u_slice1/ret_data[147]`` into
the return crossbar, -343.7 ps flat against -331.9 ps).

The flat view shows what the abstract hides, the top's register tree on the
routed layout. The port budgets count from the mean clock arrival, which
flat timing takes over every register and SRAM clock pin, those of the four
slices included. In func mode at SS its reference pin is clocked at
757.2 ps, while the ``u_tm_link2`` entry flop of the worst hold path is
clocked at 1,533.7 ps (late), through the 18 delay buffers in front of the
register tree and 15 levels of that tree. At the tree stage the top's flops
averaged 1,013.6 ps on placement parasitics. On the extracted layout the
delay buffers still take about 27 ps each, but the tree's stages along the
band take 57 to 97 ps each, against about 26 ps at the tree stage (early
path, a sta probe on T11's tree database), and the leaf 151.6 ps. The
global-route stage takes the tree's double-spacing rule off every clock net
when overflow is allowed (see T11), so the clock nets crossed the congested
band like any other net.

Reset pins
~~~~~~~~~~

The first pass of the shift sessions had its worst setup at ``rst_n``
(-659.3 ps at SS, -146.1 ps at FF), and the sign-off run on T11 read
-717.8 ps there in shift mode. The SDC bounded the wire from each reset
pin to its synchronizer with ``set_max_delay 941 -ignore_clock_latency``,
but gave the pin the port budgets' reference pin, whose latency then
counted against the bound (the input arrived at 1,397.4 ps). The reset pins
now take their clocks at the ideal edge, and the hold check at the first
stage is a false path beside the bound, the pattern that
``signoff help timing`` gives for asynchronous inputs (commit 2b5e8c4). On
T11's tree the bound then has 812.2 ps of slack. The table above is of the
second pass, with that SDC.

Static IR drop
--------------

``make signoff-ir`` on T11 with R6 in each slice (views from the flow's
SPEFs, the assumed bump map of the integration notes, each slice fed where
the top's vias land on its M6 pins). Neither level has a workload activity
file yet, so both use the script's default of 0.2 per clock on every net,
and the figures are estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - Drop on VDD / VSS
     - Limit
   * - ``dpx_slice`` (each of the four)
     - 94.71 mW (cells 64.71, SRAMs 30.00)
     - 1.197% / 1.081%
     - 1%
   * - ``dpx_top``
     - 519.86 mW (cells 117.00, slices and SRAMs 402.85)
     - 2.829% / 2.914%
     - 2%

The top's drop is over its 2% share, against 2.243% / 2.314% estimated on
the placed T10 without the slices' layout. A flop in a slice sees both
drops, about 4.1% against the 3% of the requirements.

Sign-off run
------------

``signoff run`` on T11 with every check, at ``-j 6``, from a copy of the
configuration of commit c760bad that points at build/dpx_top_t11 and sets
``patience = 4``, with the SDC of commit 2b5e8c4. It did not reach its end. The first try was stopped by
the kernel's out-of-memory killer (its main process held 13.5 GB) while the
flat timing, the IR drop and the slice's recorded run shared the machine.
The second was stopped by hand after an hour, in drc, to leave the
memory to R7's detailed routing (runs/slice_route_r7.rst), which reached
22.5 GB in its first minutes and 35 GB on R6.

Of the checks that the second try finished, lock, structure, bench, design,
placement, equiv, coverage, gatesim, rtl, mutants, grid, crossings, macros
and power pass, and two are open:

- size: 71,596 cells in the final netlist, buffers and ties aside, against
  at most 48,000;
- lvs: 59 database wires missing from the GDS, and the connections were not
  traced, since T11's GDS holds R4's slice layout and the configuration
  names R6's (``dpx_slice is not drawn as in its library``).

drc, routing, ir, clocks, electrical, slack, parasitics, corners, sdc,
constrained, exceptions and levels did not report. The earlier run (see
T11) gives slack and electrical on the same layout, and the sections above
give flat timing and the IR drop.

Configuration findings of the earlier run
-----------------------------------------

The earlier run on T11 (with ``--only``, see T11) left four findings in the
configuration, which a run of structure, crossings, equiv and rtl on T11
now passes (``SIGNOFF PARTIAL``, 4 passed):

- structure: the 102 constant outputs are bits 63 to 39 of each enqueue
  descriptor and bit 0 of both AXI response codes, and the 20 unread inputs
  are bits 39 to 35 of each dequeue descriptor. The interface gives all of
  them as zero, so each group is listed under [[allow]] with that reason.
- crossings: each reset entry now names its synchronizer's first stage, and
  the shift-only entry for both resets, which could never match because
  signoff searches no crossing in shift mode, is gone.
- equiv and rtl: the slices' ``scan_in`` pins are driven by the stitched
  chains, where synthesis tied them. The comparison holds them at 0 with
  ``scan_en``. A slice reads ``scan_in`` only while ``scan_en`` is high,
  which the slice's own rtl check covers. Listing the pins under
  ``ports`` is refused (``[[inserted]] ports: u_slice*/scan_in matches no
  port of the final netlist``).
- The 17 registers of the final netlist that have no partner in the RTL
  (``u_axi_slave.req_wdata[21]`` to ``[23]``, ``[29]`` and ``[30]``, and
  ``taken_entry`` bits 0, 1 and 34 of each TM link) are kept by the
  hierarchical synthesis because their outputs cross into a module that never
  reads them. They serve no function (pending row top_unread_registers).

Instances in the band
---------------------

The band's cells by kind, counted by instance name on the stamped databases
of T10's placement (from which T11 started) and of T11's global route:

.. list-table::
   :header-rows: 1

   * - Kind
     - Placement
     - Global route
     - Area at global route (um²)
   * - flops
     - 14,785
     - 14,785
     - 5,447.5
   * - logic from synthesis
     - 46,633
     - 46,651
     - 5,314.7
   * - buffers and inverters from synthesis
     - 18,874
     - 18,905
     - 1,223.2
   * - repeaters of long wires (``wire*``)
     - 38,432
     - 40,245
     - 4,498.7
   * - other repair buffers
     - 8,012
     - 9,359
     - 957.7
   * - hold buffers
     - none
     - 24,749
     - 2,256.6
   * - clock tree and scan enable tree
     - 492
     - 2,091
     - 495.1
   * - tap cells
     - 13,957
     - 13,957
     - 407.0

The flops match the plan's count of about 14,000. The plan's estimate of
the band's area (about 6,000 um², section Top size) counted flops and
11,000 repeaters only; the band holds 20,600 um² of cells at global route.
Of the repeaters, 14,496 drive the return crossbar's lanes and 19,547 the
nets between the top's units and the slices.

What was not run
----------------

- No layout was changed, so no flow stage ran.
- The sign-off run did not finish (above), so there is still no whole run of
  the top.
