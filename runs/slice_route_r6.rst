Slice route R6 of the frozen RTL, through GDS, views and sign-off
=================================================================

R6 takes the slice of the frozen RTL (fb711e9) from P6's placement through
the flow's own stages at 8 threads: tree C15, global route G11, two
detailed-route iterations (``DROUTE_END_ITER=1``), extraction, GDS and the
three timing views, one session a corner. It is the first layout of the
frozen RTL made inside the stamps, and the first that ``signoff run`` has
judged. Slack is at SS with the end-of-life derates and rests on the
typical-only SRAM views, so it is an estimate.

What changed since R5
---------------------

- The tree stage was run again because scan_reorder.tcl had changed
  (36194c6, which keeps a slice's chains as they were). C15 reads exactly
  C13's figures.
- G9's repair left two nets without a route guide
  (``u_payload_store.u_bank1_high/net25750`` and ``net25754``). G11 left the
  same two. The stage now replaces each such net by a fresh net in a second
  incremental route (commit d62cb54), which gave each 12 guides, and R6
  has no unrouted net.
- G11's incremental route after repair ended with GRT-0115 (congestion
  left), which the stage then read as "overflow 0", because that route
  writes no congestion report (see run T11). The router's own table gives
  207 overflows after G11's first route, where the report file gave 28. The
  stage now counts from the router (commit 1f1bae9), and would have run a
  full route after repair and failed. A full route after G9's repair had
  left 65 overflows. R6 therefore went to detailed routing with overflow
  left, like the top's T11, and the slice stage has no clean global route.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R4 (RTL f537b31)
     - R5 (G9, outside the stamps)
     - R6 (G11)
   * - global route: setup / hold WNS
     - -483.8 / -134.2 ps
     - -564.4 / -299.3 ps
     - -564.4 / -299.3 ps
   * - detailed-route iterations
     - 3
     - 3
     - 2
   * - violations after the last iteration
     - 22,561
     - 27,629
     - 27,855 (68,146 after the first)
   * - nets without wires
     - 0
     - 2
     - 0
   * - extracted setup WNS / TNS at SS
     - -540.2 / -102,849 ps
     - -675.3 / -229,265 ps
     - -656.1 / -218,706 ps
   * - extracted hold WNS at FF
     - -131.3 ps
     - -274.7 ps
     - -278.6 ps
   * - detailed route: time, peak memory
     - 87 minutes, 33.6 GB
     - not recorded, 35.3 GB
     - 48 minutes, 35.2 GB

The route stage's DRC report holds 24,252 markers: it keeps at most 10,000
of one kind, and end-of-line keep-out fills that. Then come shorts (4,927),
metal spacing (3,942), end-of-line spacing (3,536) and cut spacing (1,081).

Sign-off
--------

``signoff run signoff/dpx_slice.toml -j 3`` on R6 (results below, also in
the pending rows) reads:

- The rtl check now passes. The 24 registers that R4 could not match to the
  RTL are gone with fb711e9, so the pending row dpx_slice:rtl goes.
- setup -656.1 ps at SS (1,573 of 26,475 endpoints,
  ``u_splitter/u_writer/skid_bank`` into a payload SRAM's write data);
  hold -272.6 ps at SS and -278.6 ps at FF (the rotator's outputs into
  ``u_splitter/previous``); output setup -156.3 ps at ``scan_out[3]``;
  pulse width -237.7 ps at 11 clock pins.
- 6,984 pins over the 90 ps slew limit at SS (R4: 6,330).
- Clock slew 667.7 ps at TT (64 of 12,679 pins over 60 ps), and
  port-register skew 150.2 ps at SS against 47.05 ps (1,180 of 3,066).
- Static drop 1.29% on VDD and 1.23% on VSS against 1%.
- 1,859 shorts in the layout (VDD to VSS among them) and 9 database wires
  missing from the GDS; 38 of 41 routing rule items fail.

R6 is no better than R4. The slice has too few tracks for its logic at the
fixed outline, and the router detours its way out of the congestion, as the
record of R4 describes.

The picture runs/dpx_slice_route.png is drawn from R6's final DEF.
