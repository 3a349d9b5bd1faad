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

![dpx_slice after placement, run P3](runs/dpx_slice_place.png)

The design is **not signed off**. Both levels are synthesized at full size and
placed. The slice has a clock tree and a global route without overflow, and
its first detailed routing (R1) did not finish; the top has no clock tree
yet. No GDS exists yet, and RTL is not frozen.

## Targets and results

Figures come from the runs named: P3, C8 and G5 on the slice RTL of commit
f537b31 (unchanged since), T3 on the top RTL of commit db06c0b (unchanged
since), the bench and mutant figures on commit 6239ad1 and coverage on
db06c0b. Slack is at SS with the derates. It rests on typical-only SRAM
views scaled by the measured SS/TT ratio and, before routing, on placement
or global-route parasitics, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Line rate per direction, bench workload | 188 bits/cycle | 194 bits/cycle | bench `+test=workload` |
| Line rate at 97 bytes, random destinations | 188 bits/cycle | 172 bits/cycle (miss) | `make rates` |
| Line rate at 9,000 bytes, random destinations | 188 bits/cycle | 171 bits/cycle (miss) | `make rates` |
| Dequeue to first egress byte | 14 cycles | 13 cycles | bench `+test=idle` |
| Slice setup WNS after placement, ideal clock | -47 ps or better | -16.5 ps | P3 |
| Slice setup / hold WNS after the clock tree and repair | 0 ps | -51.3 / -39.9 ps (misses) | C8 |
| Slice setup / hold WNS at global route | 0 ps | -702.8 / -237.2 ps (misses) | G5 |
| Slice global-route overflow | 0 | 0 | G5 |
| Slice clock slew at SS | 60 ps | 652.3 ps (miss) | G5, `clock_check.tcl` |
| Slice clock trunk share | 90% | 100% | G5, `clock_check.tcl` |
| Top setup WNS after placement | -47 ps or better | -2,877.5 ps (miss) | T3 |
| Slice utilization | 52% | 55.5% placed, 62.1% at global route | P3, G5 |
| SLVT share, slice / top | 35% at most | 28.6% / 19.9% (26.0% with the slices) | P3, T3, `make checks-slvt` |
| Slice instances | 26,000 planned | 73,122 placed, 100,562 at global route | P3, G5 |
| Top cells at synthesis | 32,000 (locked) | 78,402 (miss) | T3 |
| Scan shift, every chain of both levels | pass | pass (slice 4 x 3,170; top 20 chains, 4,983 shift cycles) | `make checks-scan` on P3, T3 |
| Four-state reset, control outputs known | none unknown | none (slice 16, top 35 outputs) | `make checks-fourstate` on P3, T3 |
| Gate-level bench, synthesized slice | pass | pass, three random starts and all ones | `signoff --only gatesim` |
| RTL coverage, lines and branches | 90% | slice 100% / 99.6%, top 99.9% / 99.3% | `signoff --only coverage` |
| Mutants, slice | 85% of the draw, 70% of control | 30 of 30, 15 of 20 | `signoff --only mutants` |
| Mutants, top | 85% of the draw, 70% of control | 30 of 30, 20 of 20 | `signoff --only mutants` |
| Detailed routing, DRC, LVS, IR drop, flat timing | see the plan | not reached | R1 stopped in routing |

The two rate misses come from the protocol rate model (see the protocol
notes). The bench's workload sends each owner's packets to the egress port
groups in rotation, where the router keeps up. Under random destinations the
dequeue queue of 8 with a look-ahead of 4 holds the 97-byte rate at 172, and
jumbo packets exhaust an owner's 256 pairs. Of the five slice mutants that
survive, four (94, 104, 105, 107) are argued equivalent at the top's ports
and one (92, the cell writer's skid case) only moves the timing of
``ing<i>_ready`` within what the interface allows.

The top's placed timing (T3) is set by one loop: the TM links' window is a
combinational function of the router's ``taken`` register, and the removed
descriptor reaches the command registers unregistered, across the band.
The slice's timing at global route (G5) is set by its clock tree script,
whose SRAM clock buffers and cloned leaves stand far from their loads.
The run records give the paths.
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
files. No run has yet finished detailed routing, so the hand-off views (GDS, LEF,
Liberty, netlist, SPEF, SDC) do not exist, and `make signoff` has not been
run to its end.
