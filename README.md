# Polder-DPX

Polder-DPX is the header-split and deparser-merge block at the traffic-manager
boundary of a 12.8 Tb/s switch, built for ASAP7 at 1.0625 GHz under an
end-of-life timing grade. Each of its four slices takes one 200G port group's
packets, strips the parsed header into a 64-slot header store, keeps the payload
in a two-bank cell store and enqueues a descriptor to the traffic manager. On
dequeue the owner slice rebuilds the header from the stored vector, a template
and up to four rewrites, merges it with the payload and sends the beats across
the top to the egress slice. The top holds the cell lists, the request router,
the return crossbar and the AXI4-Lite registers. `dpx_slice` is hardened once
and placed four times in `dpx_top`.

![dpx_slice after detailed routing, run R3](runs/dpx_slice_route.png)

The design is **not signed off**. Both levels are synthesized at full size and
placed. The slice has a clock tree, a global route without overflow and a
first detailed route that was ended after three iterations (R3), so its layout
still holds routing violations; the top has no clock tree yet. RTL is not
frozen.

## Targets and results

Figures come from the runs named: P4, C10, G7, R2 and R3 on the slice RTL of
commit f537b31 (unchanged since) with the flow of commit 802bdec, T4 on the
top RTL of commit c43803a (the router change of cdb9d8e is synthesized but
not yet placed), the bench and mutant
figures on commit cdb9d8e and coverage on db06c0b. Slack is at SS with the
derates. It rests on typical-only SRAM views scaled by the measured SS/TT
ratio and, before routing, on placement or global-route parasitics, so it is
an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Line rate per direction, bench workload | 188 bits/cycle | 194 bits/cycle | bench `+test=workload` |
| Line rate at 97 bytes, random destinations | 188 bits/cycle | 168 bits/cycle (miss) | `make rates` |
| Line rate at 9,000 bytes, random destinations | 188 bits/cycle | 165 bits/cycle (miss) | `make rates` |
| Dequeue to first egress byte | 14 cycles | 14 cycles | bench `+test=idle` |
| Slice setup WNS after placement, ideal clock | -47 ps or better | -16.5 ps | P4 |
| Slice setup / hold WNS after the clock tree and repair | 0 ps | -43.0 / -15.2 ps (misses) | C10 |
| Slice setup / hold WNS at global route | 0 ps | -903.6 / -316.7 ps (misses) | G7 |
| Slice global-route overflow | 0 | 0 | G7 |
| Slice detailed-route violations | 0 | 30,746 (miss, router ended after three iterations) | R3 |
| Slice clock slew at SS | 60 ps | 652.3 ps (miss, not yet read on G7) | G5, `clock_check.tcl` |
| Slice clock trunk share | 90% | 100% (not yet read on G7) | G5, `clock_check.tcl` |
| Top setup WNS after placement | -47 ps or better | -1,034.7 ps (miss) | T4 |
| Slice utilization | 52% | 55.5% placed, 58.7% at global route | P4, G7 |
| SLVT share, slice / top | 35% at most | 28.6% / 22.3% | P4, T4 |
| Slice instances | 26,000 planned | 73,122 placed, 81,907 at global route | P4, G7 |
| Top cells at synthesis | 32,000 (locked) | 79,279 (miss) | synthesis of cdb9d8e |
| Scan shift, every chain of both levels | pass | pass (slice 4 x 3,170; top 20 chains, 4,983 shift cycles) | `make checks-scan` on P3, T3 |
| Four-state reset, control outputs known | none unknown | none (slice 16, top 35 outputs) | `make checks-fourstate` on P3, T3 |
| Gate-level bench, synthesized slice | pass | pass, three random starts and all ones | `signoff --only gatesim` |
| RTL coverage, lines and branches | 90% | slice 100% / 99.6%, top 99.9% / 99.3% | `signoff --only coverage` |
| Mutants, slice | 85% of the draw, 70% of control | 30 of 30, 15 of 20 | `signoff --only mutants` |
| Mutants, top | 85% of the draw, 70% of control | 30 of 30, 20 of 20 | `signoff --only mutants` |
| Sign-off run on the routed slice | SIGNOFF PASS | not signed off: setup -878.8 ps, hold -291 ps, 8,949 slew misses, 1,618 shorts (the items stand in `signoff/pending`) | `make signoff-slice` on R3 |
| Flat timing, IR drop with layout, top layout | see the plan | not reached | |

The two rate misses come from the protocol rate model (see the protocol
notes). The bench's workload sends each owner's packets to the egress port
groups in rotation, where the router keeps up. Under random destinations the
dequeue queue of 8 with a look-ahead of 4 holds the 97-byte rate at 168, and
jumbo packets exhaust an owner's 256 pairs. Registering the TM links'
outputs took the dequeue latency to its limit of 14 cycles and the tag hold
to 14, which lowered both rates by 4 to 6 bits per cycle. Of the five slice
mutants that survive, four (94, 104, 105, 107) are argued equivalent at the
top's ports and one (92, the cell writer's skid case) only moves the timing
of ``ing<i>_ready`` within what the interface allows.

The slice's scan chains are reordered by clock path once the tree exists,
which took its hold buffers from 15,203 (C8) to 57 (C10 and G7). Its timing
at global route is set by wire resistance that the placement estimate does
not see: gated-tree leaves routed on M2 and M3, and long splitter-to-payload
nets. The top's worst paths (T4) are the router's decision logic and the
band wire behind it. The run records give the paths.
Open items stand in `signoff/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `dpx_pkg.sv`, `common/` wrappers, `slice/`, `top/` |
| `models/` | simulation models of the three SRAM macros |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/` | Python reference and rate models, Murphi protocol models |
| `constraints/` | one SDC per level, modes `func` and `shift` |
| `scripts/grade.py` | the end-of-life grade set-up, run at every build |
| `flow/` | ORFS synthesis settings and the stage scripts of both levels |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | plan, interface, protocol notes, design review, integration notes |
| `runs/` | run table and records |

## Building

The flow needs the installed OpenROAD, Yosys, Verilator, OpenROAD-flow-scripts
with its ASAP7 platform, KLayout's Python module, rumur (only for `make model`)
and the sign-off command `signoff`, which is the project's sign-off.

| Command | Does |
|---|---|
| `make kit` | grade set-up into `build/kit/` |
| `make slice-place`, `make slice-abstract` | slice synthesis, floorplan, placement, views of the routed slice |
| `make slice-views-place` | early views of the placed slice, for the top's synthesis |
| `make top-place` | top synthesis, floorplan and placement on the slice views |
| `make bench` | `signoff` design and bench checks of the top |
| `make slice-cts`, `make slice-route`, `make slice-gds` | slice clock tree, routing, GDS |
| `make checks` | scan shift, four-state reset and SLVT share checks |
| `make signoff` | every level to GDS, `signoff run` in each mode, and the project's own scripts |
| `make model`, `make rates` | Murphi models and the rate model |
| `make ci` | the landing checks in `.ci/run` |

A stage is rebuilt only when the content of its inputs changes. `build/` may be
a link to a cache folder; a fresh checkout rebuilds everything from committed
files. `make slice-route DROUTE_END_ITER=2` ends the slice's detailed routing
after three iterations, as run R3 did, and every later make of the slice must
then name the same value. The slice's GDS and views (R3) hold its routing
violations, and the top has no routed layout yet, so `make signoff` has not
been run to its end.
