Slice R9: gate copies on one register tree and a denser M5 grid
===============================================================

R9 is the frozen slice RTL (fb711e9) laid out again with the flow of commit
6f29f97, at 8 threads inside the stamps, from R8's synthesis. It changes the
tree stage, the power grid and the repair margins, where R8's sign-off run
was open on clocks, IR drop and electrical. It failed in detailed routing,
and commit ac7f701 takes the slice flow back to R8's, so R8 with its Vt-swap
ECO stays the slice's layout. Slack is at SS with the end-of-life derates and
rests on the typical-only SRAM views, so it is an estimate.

Causes on R8
------------

- Clocks. The tree builder took the 37 clock gates as macro sinks, built
  them a tree of their own and gave each a subtree of 160 to 592 flops
  across up to 136 um of the pin rows. The register tree was a separate
  H-tree, delayed by a chain of buffers to match. Gated and ungated flops
  side by side shared only the root, the register tree's far leaves hung
  124.3 and 149.7 um from their branch, and the port registers spread
  76.3 ps from their mean on the first global route (149.8 ps worst clock
  slew there).
- IR drop. Every pin over 4 mV lies within about 4 um of a row end next to
  a macro. There the nearest M5 strap of the 5.4 um pattern sits over the
  keep-out and gets no via, so cells at the row end are fed over several
  microns of M1 and M2 rail from one side.
- Electrical. 5,291 of the 5,917 slew misses read 90 to 110 ps on nets that
  the placement estimates, on which the repairs work, put under 81 ps. The
  extracted slew is 1.17 times the estimate at the median and 1.36 times at
  the 95th percentile.

Changes
-------

- Each clock gate is copied for every group of at most 8 flops within
  12 um, and every copy is a sink of one register tree, built without
  insertion delay. Each ungated flop is clocked through a register-leaf
  buffer, so that gated and ungated flops sit one cell behind a leaf. A
  buffer beside the clk pin drives its wire to the root, and leaf nets with
  a sink over 50 ps at SS are split.
- Each gate's copies get an enable tree split by location, with at most six
  loads a buffer (see below).
- The slice's M5 pairs stand 2.7 um apart, and every row end without a pair
  close by gets one of its own.
- The repairs aim 30% under the slew limit in place of 10%.
- Global placement stops at 20% overflow, and the global-route setup repair
  leaves buffers in (see below).

Placement
---------

The first placement on the new grid ran its global placement down to the
10% overflow target, and the wire length grew from 732,556 to 1,058,592 um
between iterations 1,130 and 1,190 (+45%), while the overflow fell from
17.4% to 11.7%. R8 had met the same blow-up at iterations 1,230 to 1,240,
but there its overflow rose again, and its divergence check took it back to
the snapshot at 19.6%. The placer was set to stop at 20% overflow, and the
run was started again.

.. list-table::
   :header-rows: 1

   * - Figure (placement)
     - R8 (P8)
     - R9
   * - global placement stopped at
     - iteration 1,201 (divergence check), overflow 19.6%
     - iteration 1,120, overflow 19.9%
   * - legalized wire length
     - 826,762 um
     - 836,732 um
   * - instances (no taps), utilization
     - 74,046, 55.8%
     - 74,090, 55.9%
   * - repair buffers, slew violations found
     - 11,851, 5,697
     - 11,986, 5,701
   * - setup WNS / TNS, ideal clocks
     - -37.5 / -595.8 ps
     - -40.5 / -1,021.6 ps
   * - hold WNS at FF, ideal clocks
     - -8.6 ps
     - -8.8 ps

Clock tree
----------

On the first try the gate enables were the worst paths. A gate's copies
share its enable net, and the electrical repair strung that net as a chain
of 16 ``BUFx2`` along the pin rows, 450 ps from ``ing_hv_valid`` to the
copies of ``u_vector_main_gate`` (setup -302.1 ps after the stage). The tree
stage now builds each enable a tree that splits the copies by location, as
the copies split the flops, with at most six loads a buffer (595 buffers).
The stage was run again.

.. list-table::
   :header-rows: 1

   * - Figure (tree stage, placement parasitics)
     - R8 (C16)
     - R9, enable chains
     - R9
   * - clock gates
     - 37
     - 1,960
     - 1,960
   * - setup WNS / TNS, tree only
     - -305.8 / -20,178.9 ps
     - -718.9 / -218,292.8 ps
     - -536.0 / -60,295.7 ps
   * - setup WNS / TNS after repair
     - -64.5 / -2,889.4 ps
     - -302.1 / -53,336.4 ps
     - -124.0 / -24,748.4 ps
   * - hold WNS at FF / SS after repair
     - 6.3 / 24.8 ps
     - 8.0 / 25.9 ps
     - 7.7 / 24.0 ps
   * - hold buffers
     - 2,887
     - 687
     - 2,057
   * - instances (no taps), utilization
     - 84,422, 59.4%
     - 86,986, 61.5%
     - 87,280, 61.6%

The worst paths after the stage now run from the ingress ports into the
ingress stage's vector registers and from the deparser's payload bank
select into a payload SRAM, at -124.0 to -104.0 ps.

Global route
------------

The stage's setup repair now skips buffer removal, because the incremental
route failed to merge a removed buffer's nets (GRT-0013) on the gate-copy
tree in both earlier runs of this tree.

.. list-table::
   :header-rows: 1

   * - Figure (global-route parasitics)
     - R8 (G13)
     - R9
   * - overflow, first route and after repair
     - 0, 0
     - 0, 0
   * - setup WNS on the first route / after repair
     - -69.4 / -52.5 ps
     - -174.4 / -107.8 ps
   * - setup TNS after repair
     - -2,088.8 ps
     - -13,064.9 ps
   * - hold WNS at FF on the first route / after repair
     - -7.0 / -22.4 ps
     - 6.9 / 4.8 ps
   * - instances after repair, utilization
     - 84,797, 59.6%
     - 87,809, 61.8%

The project's clock check on R9's first route (``flow/scripts/clock_check.tcl``
in func mode at SS) fails. The worst pins, 117.6 to 132.3 ps, are the inputs
of the leaf buffers and SRAM buffers on one net above the leaves,
``clknet_6_53__leaf_clk``, whose ``BUFx16f`` driver at y = 76.8 um feeds 12
loads at y = 123 to 148 um. The tree stage's slew repair splits only leaf
nets and resizes a driver above them, and this one already had the
strongest buffer, while the leaf splits had added three loads to it.

After R9 a net above the leaves that is over the slew target and already
has the strongest buffer is split like a leaf net (commit d128ecb). The
tree stage on R9's placement with that change, outside the stamps at four
threads, leaves no clock buffer input over 90 ps against R9's 12, and its
first global route passes the project's clock check in both modes at SS
and FF, worst 54.1 ps at SS and 48.1 ps at FF, 97.7% of the trunk wire on
M5 and M6 (setup -133.0 ps on the first route). R9's layout does not have
it.

The same flow (commit d128ecb) was then run from R9's placement through the
global-route stage in a separate checkout, at 8 threads inside that
checkout's stamps. Its tree stage repeats the probe's figures exactly
(-119.6 / -20,844.6 ps, hold 8.5 ps at FF). After the global-route repair it
reads -96.7 / -10,498.7 ps with hold 3.2 ps at FF and no overflow (R9:
-107.8 ps, 4.8 ps), and ``make slice-clock-check-grt`` passes in func and
shift at SS and FF, worst 55.5 ps at SS and 48.5 ps at FF, flop arrivals
224.7 to 351.3 ps at SS, 98.2% of the trunk wire on M5 and M6. The ingress
box still holds 433 hold buffers, 61.5% filled. This run was not routed.

Detailed route
--------------

The route stage ran its ten iterations in 2 h 5 min with a peak of
35.2 GB, and R9 ends far behind R8.

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - violations, R8
     - 47,183
     - 17,613
     - 17,478
     - 1,968
     - 662
     - 410
     - 301
     - 137
     - 119
     - 114
   * - violations, R9
     - 90,162
     - 40,261
     - 37,968
     - 9,960
     - 6,131
     - 5,182
     - 4,683
     - 4,556
     - 4,277
     - 4,106

Of the 4,106 violations left, 3,572 (87%) lie in the 20 x 20 um box at
x = 130 to 150 um and y = 130 to 150 um, under the ``ing_hv_data`` pins at
the north edge, where R8's last 114 had clustered too. An odb count of the
box on both routed databases gives the cause: the cells there fill 62.8% of
it against 58.9%, and the hold buffers went from 185 (18.9 um2) to 477
(43.3 um2), beside 39 gate copies and 12 enable buffers. Over the whole
slice the hold buffers are about as many as in R8 (3,681 against 3,436),
so with the new tree the hold repair gathers at the ingress vector's port
registers. Followed to their loads, the hold buffers in the box sit between
the ``ing_hv_data`` ports and their input buffers, one before most of them
in R8 and two in R9. Their flops are clocked late. At FF on the tree
stage's database, ``u_ingress_stage/vector_main[497]`` is clocked at
232.6 ps against 181.6 ps in R8, because its leaf buffer
``clkbuf_leaf_88_clk`` hangs on the slow net ``clknet_6_53__leaf_clk``
(below) and takes 76.4 ps, so a port path into it needs more hold delay
than before. The split of that net (commit d128ecb), which R9 did not
have, helps only in part: on the tree stage's database the box holds 185
hold buffers in R8, 497 in R9 and 397 with the split (60.2% of the box
filled against 62.4%).

The route repair stage then stopped in its first iteration::

  [ERROR DRT-1231] Pin u_splitter/u_writer/g_entry\[1\].entry_data\[93\]$_DFF_P_/SE does not have access point

This is the pin-access failure that the added-cell ECO met on R8, which
``flow/scripts/eco_droute.tcl`` works round by removing the wires that end
on a gcell line inside a pin before its route. The route repair stage has no
such step. A probe outside the stamps ran the route repair's router on R9's
routed database after that removal (345 nets): its first iteration ended at
6,466 violations without DRT-1231 and the probe was then stopped. No final
stage, extraction, IR or sign-off figure exists for R9.

IR estimate
-----------

The project's IR estimate (``make signoff-ir-estimate-slice``, default
activity, so an estimate) on R9's tree-stage database reads 1.18 mV, 0.169%
of VDD, and 0.171% of VSS, against 0.596% and 0.609% on R8's, with the
worst points away from the row ends.

What is kept
------------

The slice flow is R8's again (commit ac7f701), and its stamps match R8's
databases. The changes stay in commits 6f29f97 and d128ecb. Before they go
back in, the hold repair at the ingress vector's port registers has to be
understood and the route repair stage needs the wire removal of the ECO
route. The denser grid (M5 pairs 2.7 um apart) and the 30% slew margin were
not separated from the tree's effect, so which of them the router pays for
is open.
