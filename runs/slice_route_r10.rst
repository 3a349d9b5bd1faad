Slice R10: R8's flow rebuilt on a new machine
=============================================

R10 is the frozen slice RTL (fb711e9) laid out from synthesis with the flow
of commit e3faf2d, which is R8's flow (commit ac7f701 took the slice stages
back to it), at 8 threads inside the stamps (``make slice-abstract slice-gds
THREADS=8 GRT_ALLOW_OVERFLOW=1 DROUTE_END_ITER=9``). The build cache of the
earlier runs was gone, so every stage ran again. Slack is at SS with the
end-of-life derates and rests on the typical-only SRAM views, so it is an
estimate.

Stages
------

Placement and the tree stage repeat P8 and C16 to the last figure. From the
global route on, R10 differs from G13 and R8, although the flow and the
inputs of each stage are the same:

.. list-table::
   :header-rows: 1

   * - Figure
     - G13 and R8
     - R10
   * - placement: instances, setup / hold WNS
     - 74,046, -37.5 / -8.6 ps (P8)
     - 74,046, -37.5 / -8.6 ps
   * - tree stage: setup WNS, hold WNS at FF
     - -64.5, 6.3 ps (C16)
     - -64.5, 6.3 ps
   * - first global route: overflow, setup WNS
     - 0, -69.4 ps
     - 0, -72.8 ps
   * - after repair: setup WNS / TNS, hold WNS at FF
     - -52.5 / -2,088.8 / -22.4 ps
     - -72.4 / -2,083.9 / -21.5 ps
   * - instances after repair
     - 84,797
     - 84,797
   * - detailed route, violations by iteration
     - 47,183 / 17,613 / 17,478 / 1,968 / 662 / 410 / 301 / 137 / 119 / 114
     - 54,307 / 19,067 / 17,834 / 1,973 / 665 / 196 / 165 / 106 / 103 / 103
   * - detailed route: time, peak memory
     - 1 h 40 min, 34.5 GB
     - 2 h 22 min, 34.5 GB

The detailed route ran beside other jobs on the machine, which explains its
time but not its counts. The global route's repair is where the runs first
part. That was not traced.

Route repair
------------

The route repair stage ran 17 iterations in 1 h 11 min with a peak of
35.7 GB and ended without a violation::

  293 / 293 / 293 / 129 / 108 / 101 / 101 / 101 / 101 / 101 / 70 / 54 / 34 / 11 / 1 / 1 / 0
  FLOW INFO route repair: 0 DRC violations, 0 unrouted nets

At iteration 10 the 70 listed markers lay, all but two, in the box x = 130
to 150 um, y = 130 to 150 um under the ``ing_hv_data`` pins (shorts, end-of-line
and spacing on M2 to M4 between the ingress stage's and the splitter's
nets), the box where R9's route failed. R8 had cleared its route repair at
the sixth iteration.

Vt-swap ECO
-----------

On the extracted layout the routed R10 reads setup -102.6 ps and hold
-28.3 ps at FF (R8: -88.5 / -20.5 ps). The ECO stage swapped 1,250 cells to
another flavour and kept all 87,401 routed nets (R8: 1,228), and reads setup
-34.6 ps (TNS -343.9 ps) and hold -25.1 ps at FF after it (R8 with its ECO:
-64.7 / -17.9 ps, from its sign-off run).

Checks on the routed and final databases
----------------------------------------

The scan shift check and the SLVT share ran on the routed database
(``CHECK_STAGE=5_route``), and the SLVT share again after the ECO. The route repair stage changes no cell, the ECO
stage fails on any change but a cell's flavour, and the final stage adds only
fill, so the chains of ``5_route.odb`` are those of the final database::

    chain  traced measured polarity through                  result
        0    3170     3170     true -                        ok
        1    3170     3170     true -                        ok
        2    3170     3170     true -                        ok
        3    3169     3169 inverted -                        ok
    own scan flops 12679, on a chain 12679, on none 0
    PASS scan_shift dpx_slice: 4 chains, 3698 shift cycles, 0 failures

    slvt_share: 84797 standard cells, SLVT 23357 (27.54%), LVT 30390, RVT 31050
    PASS slvt_share: at most 27.54% against 35%

After the ECO (``CHECK_STAGE=5_eco``, whose cells the final stage keeps,
adding only fill)::

    slvt_share: 84797 standard cells, SLVT 24547 (28.95%), LVT 29724, RVT 30526
    PASS slvt_share: at most 28.95% against 35%

``make checks-scan-test CHECK_STAGE=5_route`` breaks one link of chain 1 in a
copy of the routed database, and the check fails on it as it must
(``FAIL scan_shift broken: 4 chains, 3698 shift cycles, 2 failures``).

On the final database (``CHECK_STAGE=6_final``) the scan shift passes with
the same four chains and 3,698 shift cycles, and the SLVT share reads 28.95%
(107,037 fill and decap cells not counted). With a cap of 20% the SLVT check
fails on that database, as it must
(``FAIL slvt_share: SLVT share with the hardened blocks' cells 28.95% above 20%``).

Final stage and clock check
---------------------------

The final stage reads setup -34.6 ps (TNS -343.9 ps) and hold -25.1 ps at FF
on its extraction, and the GDS carries vias on V1 to V5. The project's clock
check on the final database and SPEF (the loop of ``make slice-clock-check``)
fails in both modes at SS and FF, as R8's did:

.. list-table::
   :header-rows: 1

   * - Figure
     - R8
     - R10
   * - worst clock slew at SS
     - 216.0 ps at ``clkbuf_leaf_5_clk_regs/A``
     - 182.6 ps at ``clkbuf_leaf_5_clk_regs/A``
   * - tree pins over 60 ps, SS / FF
     - 523 / 149 of 15,154
     - 468 / 156 of 15,154
   * - flop arrivals at SS
     - 220.8 to 434.0 ps
     - 224.0 to 446.3 ps
   * - trunk share
     - 94.6%
     - 94.8% of 14,117.8 um

Sign-off timing
---------------

``signoff run signoff/dpx_slice.toml --only slack,clocks,electrical -j 3``
on R10 (7 min for slack and electrical) reads:

.. list-table::
   :header-rows: 1

   * - Item
     - R8 with its ECO
     - R10 with its ECO
   * - setup at SS
     - -64.7 ps, 29 endpoints
     - -34.6 ps, 31 endpoints (bank 0's read data into ``u_deparser/window_new``)
   * - hold at FF / TT
     - -17.9 / -8.4 ps
     - -25.4 / -4.1 ps (34 and 10 endpoints; ``ing_data[27]`` into ``u_ingress_stage/beat_skid``, ``buf_ptr_pair``)
   * - slew pins over 90 ps, SS / TT / FF
     - 5,917 / 492 / 363
     - 5,882 / 512 / 368 (worst 523.0 ps at ``u_splitter/u_rotator/_4479_/A``)

Whole sign-off run
------------------

``signoff run signoff/dpx_slice.toml -j 2`` on R10 with its ECO, with the
slice's ``patience = 3`` (whole run about 6,230 s; clocks 5,920 s, drc
6,102 s), ended SIGNOFF FAIL. 23 checks passed, drc, lvs, routing, mutants,
coverage, gatesim, power, crossings, rtl and macros among them. The record
check failed, because runs/signoff.csv then held R8's figures and the
earlier workload (``bench_cycles`` 4271). Open:

.. list-table::
   :header-rows: 1

   * - Check
     - R10 with its ECO
   * - ir
     - VSS 1.015% against 1% (7.11 mV at ``clkbuf_4_13__f_clk_regs``), VDD 0.994%
   * - clocks
     - port-register skew 109.1 ps at SS, 28 of 3,068 over (TT 95.2 ps, 15; FF 88.5 ps, 12; worst at ``u_ingress_stage/beat_skid[25]``); clock slew 68.8 ps at TT at ``u_splitter/u_writer/skid_data[120]``
   * - slack
     - as above: setup -34.6 ps at SS, hold -25.4 ps at FF and -4.1 ps at TT
   * - electrical
     - 5,882 / 512 / 368 pins over at SS / TT / FF

The run ``signoff run signoff/dpx_slice.toml -j 2 --record`` that followed
wrote the figures now in runs/signoff.csv (setup -0.034596 ns, hold
-0.025429 ns, the random-destination workload of 65,751 cycles at
176.08 bits a cycle). The machine it ran on was shut down before its log
was read, so its verdict is not known here.

Not run
-------

- No IR, flat timing or top run on R10's views that reached detailed
  routing.

The picture runs/dpx_slice_route.png is drawn from R10's final DEF
(``make slice-route-image``).
