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

![dpx_slice after placement, run P2](runs/dpx_slice_place.png)

The design is **not signed off**. Both levels are synthesized at full size and
placed; neither is routed. The slice's placed setup timing is within the
placement target, and the top's misses by far.

## Targets and results

Figures come from commit f537b31 and the runs named (T1 from commit 54ec43c). Slack is at SS with the
derates and ideal clocks, and rests on typical-only SRAM views scaled by the
measured SS/TT ratio, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Line rate per direction, bench workload | 188 bits/cycle | 194 bits/cycle | bench `+test=workload` |
| Line rate at 97 bytes, random destinations | 188 bits/cycle | 167 bits/cycle (miss) | `make rates` |
| Line rate at 9,000 bytes, random destinations | 188 bits/cycle | 165 bits/cycle (miss) | `make rates` |
| Dequeue to first egress byte | 14 cycles | 11 cycles | bench `+test=idle` |
| Slice setup WNS after placement | -47 ps or better at 941 ps | -45 ps | P2 |
| Top setup WNS after placement | -47 ps or better at 941 ps | -1,498 ps (T1), -3,135 ps (T2), misses | T1, T2 |
| Slice hold WNS at FF after placement, ideal clock | 0 ps | -9.6 ps | P2 |
| Slice utilization | 52% | 55.5% | P2 |
| SLVT share, slice | 35% at most | 28.5% | P2 |
| SLVT share, top | 35% at most | 25.4% | T1 |
| Slice instances | 26,000 planned | 73,410 placed | P2 |
| Top instances | 16,000 planned | 132,382 placed | T1 |
| RTL coverage, lines and branches | 90% | 100% at both levels | `signoff --only coverage` |
| Mutants caught, slice | 26 of 30 and 14 of 20 | passed, 6 survivors | `signoff --only mutants` |
| Routing, DRC, LVS, IR drop, clock trunks | see the plan | not run | |

The two rate misses come from the protocol rate model (see the protocol
notes). The bench's workload sends each owner's packets to the egress port
groups in rotation, where the router keeps up; under random destinations the
dequeue queue of 8 with a look-ahead of 4 holds the 97-byte rate at 167, and
jumbo packets exhaust an owner's 256 pairs. Open items stand in
`signoff/pending`.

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
| `make slice-place`, `make slice-abstract` | slice synthesis, floorplan, placement, views |
| `make top-place` | top synthesis, floorplan and placement on the slice views |
| `make bench` | `signoff` design and bench checks of the top |
| `make model`, `make rates` | Murphi models and the rate model |
| `make ci` | the landing checks in `.ci/run` |

A stage is rebuilt only when the content of its inputs changes. `build/` may be
a link to a cache folder; a fresh checkout rebuilds everything from committed
files. Routing, GDS and the hand-off views (GDS, LEF, Liberty, netlist, SPEF,
SDC) are not built yet, so `make signoff` does not exist yet.
