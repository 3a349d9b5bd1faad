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

Checks on the routed database
-----------------------------

The scan shift check and the SLVT share ran on the routed database
(``CHECK_STAGE=5_route``). The route repair stage changes no cell, the ECO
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

``make checks-scan-test CHECK_STAGE=5_route`` breaks one link of chain 1 in a
copy of the routed database, and the check fails on it as it must
(``FAIL scan_shift broken: 4 chains, 3698 shift cycles, 2 failures``).
