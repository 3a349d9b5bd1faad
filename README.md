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

![dpx_slice after detailed routing, route repair and the Vt-swap ECO, run R11](runs/dpx_slice_route.png)

![dpx_top's layout of its current RTL and flow after one detailed-route iteration, run T20 on R11's routed slice views](runs/dpx_top_route.png)

The design is **not signed off**. Both levels are synthesized at full size and
laid out. The slice's latest layout (R11, on the frozen RTL) routes without a
violation of the router's rules after ten detailed-route iterations and the
route repair stage, and a Vt-swap ECO on the routed block takes its setup to
-30.8 ps at SS. Its whole sign-off run ends SIGNOFF OPEN: 23 checks pass,
routing, DRC and LVS among them, and it stays open on slack (hold -25.2 ps at
FF), clocks, electrical and IR drop (1.012% on VSS), each listed in
signoff/pending with its cause. The top's latest layout (T20, its current RTL and flow on
R11's routed slice views) has been taken through one detailed-route
iteration, the final stage and its GDS. It leaves 129,597 routing violations
by the router's count over a global route with 15,854 overflows, and its
extracted setup is -1,149.2 ps, because the return lanes cross the band in
one cycle. Its scan chains and SLVT share pass on that final database, and
its clock check fails on slew (168.9 ps) and trunk share (88.4%). Sign-off
runs of its checks in groups (`signoff run --only`) pass lock, size, design,
bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings,
placement, macros, grid, power, ir (1.088% against 2%), corners and
parasitics, and fail routing, slack and electrical; drc was ended by the OOM
killer, so drc and lvs have no result, and the timing audit of clocks, sdc,
constrained and exceptions had not ended when these figures were taken. The
top has no whole sign-off run.

## RTL freeze and outline

The RTL is frozen at commit fb711e9. From there on an RTL change needs a
reason from a report, a review or a failing test. The top's RTL has changed
since, in commits 41bee49, 876d97c and ce8ba52, because the size check read
80,085 cells against its bar of 48,000 and the band's congestion at T11
followed from that. Those commits store the same state more cheaply (queues
that shift only their window fields, clock-gated loads instead of hold
muxes, one register per return lane, inverted port registers, a shared
counter adder) and keep every port's behaviour cycle by cycle. The size
check now reads 46,799 cells. The slice RTL is unchanged. The top's return crossbar
still crosses the band in one cycle (T8), and a register stage there would
take the dequeue latency past its limit of 14 cycles, so that path is left to
the layout. The outline is fixed at a die of 1,079.568 x 221.4 um and a slice
of 242.352 x 149.04 um (plan, section Fixed outline). A larger slice (probe
S2) routed better but starts at 43.7% utilization against the required 52%.

## Targets and results

Figures come from the runs named: P5, C12, G8 and R4 on the slice RTL of
commit f537b31 with the flow of commit 62ef180; R5 on the frozen slice RTL of
fb711e9, routed outside the stamps with no GDS; C15, G11 and R6 on fb711e9
with the flow of d62cb54; P8, C16, G12 and R7 on fb711e9 with the flow of
53dcafd; G13 and R8 on fb711e9 with the flow of cd73fdc (R8's second
sign-off run after the final stage of 29831cb), and R8's ECO with the flow of
d0dabaf; R9 on fb711e9 with the flow of 6f29f97 (its tree's slew fix of
d128ecb on R9's placement, outside the stamps); R10 on fb711e9 with the flow of e3faf2d (R8's), rebuilt from synthesis;
R11, the same again on another machine; T20 on the top RTL of ce8ba52 with the flow of b5982e8 (the current flow) and R11's routed views; T19 on ce8ba52 with the flow
of 7e241d5 and R11's global-route views; T18 on ce8ba52 with the flow of e3faf2d and R10's views;
T17 on the top RTL of ce8ba52
with the flow of e3faf2d and the rebuilt slice's placement views, its global
route a probe on the tree stage's database before hold repair; T16 on the top RTL of ce8ba52
with the flow of 291bd40 and R8's slice views, and the long-net driver
probes on T16's floorplan outside the stamps; T15 on ce8ba52 with R7's slice views, its gate tree with the
tree stage of b23a830; T14 on the top RTL of ce8ba52 with T13's placement, R7's slice views
and the tree stage of ffc4866; T12 on the top RTL of
876d97c and T13 on ce8ba52, both with R7's slice views; T11 on the top RTL of 6ae9866 with T10's placement
and the flow of 1f1bae9 (final stage of the commit after it), detailed-routed
outside the stamps; S2 on fb711e9 with a larger
outline; T7 on the top RTL of commit cdb9d8e; T8 and T9 on 6ae9866 with the
placement of 85e57f7; T10 on 6ae9866 with the scan chains and grid of
c8b9f49; the slice's bench, coverage and mutant figures on commit fb711e9
and the top's on ce8ba52; the line rates on the RTL of ce8ba52. Slack is
at SS with the derates. It rests on typical-only SRAM views scaled by the
measured SS/TT ratio and, before routing, on placement or global-route
parasitics, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Line rate, bench workload (97 bytes to random destinations, lower of the two direction means) | 188 bits/cycle | 176.1 bits/cycle (miss; ingress 176.2, lowest ingress port group 175.7) | bench `+test=workload`, seed 1, 60,140 cycles after 4,000 |
| Smallest packet carried at full rate, uniform traffic | 96 bytes | 134 bytes (miss). Over seeds 1 to 8 the direction means read 174.7 to 176.5 bits/cycle at 97 bytes, 176.3 to 177.7 at 98, 178.5 to 179.6 at 99, 180.6 to 181.8 at 100, 182.2 to 183.4 at 101, 183.4 to 185.5 at 102, 185.3 to 186.9 at 103, 187.2 to 188.0 at 104 (short on 5 seeds), 182.6 to 183.8 at 129, 183.8 to 185.1 at 130, 185.4 to 187.0 at 131, 186.5 to 188.0 at 132 (short on 7 seeds) and 187.1 to 188.0 at 133 (short on 1 seed). 96, 105 to 128 and 134 to 5,000 bytes reach 188 | `make rates-rtl RATES_RTL_WINDOW=240000` with the sizes of its run record, seeds 1 to 8, 240,000 cycles after 4,000 |
| Line rate, 1,501 to 8,206 bytes, uniform traffic | 188 bits/cycle | 188 at 1,501 to 5,000 bytes; 186.3 to 188.2 bits/cycle at 5,200 to 8,206 bytes (miss; every measured size there but 5,455 bytes is short on 2 to 8 of 8 seeds, 8,192 bytes down to 186.3) | `make rates-rtl RATES_RTL_WINDOW=240000` with the sizes of its run record, seeds 1 to 8, 240,000 cycles after 4,000 |
| Line rate, 8,207 bytes (payload 8,193) to the largest packet of 9,230 bytes, uniform traffic | 188 bits/cycle | 164.4 to 171.0 bits/cycle (miss; 164.7 to 171.0 at 8,207 bytes, 165.3 to 169.7 at 9,000, 167.4 to 170.2 at 9,230) | `make rates-rtl RATES_RTL_WINDOW=240000` with the sizes of its run record, seeds 1 to 8, 240,000 cycles after 4,000, up to 258,440 cycles at 9,230 bytes |
| Dequeue to first egress byte | 14 cycles | 14 cycles | bench `+test=idle` |
| Slice setup WNS after placement, ideal clock | -47 ps or better | -37.5 ps (P5: -34.6 ps) | P8, P5 |
| Slice setup / hold WNS after the clock tree and repair | 0 ps | -64.5 / 6.3 ps at FF (setup miss; C12 on f537b31: -21.6 / -5.0 ps) | C16, C12 |
| Slice setup / hold WNS at global route | 0 ps | -52.5 / -22.4 ps after repair (misses; G12 without resistance-aware layer assignment: -322.4 / -79.4 ps) | G13, G12 |
| Slice global-route overflow | 0 | 0 after the first route and after repair (G11: 207, left after repair) | G13, G12 |
| Slice detailed-route violations | 0 | 0 after ten iterations (114 left) and the route repair stage (R7: 25,615 after two; R9: 4,106 after ten, route repair stopped by DRT-1231) | R8, R7, R9 |
| Slice setup / hold WNS, extracted | 0 ps | -30.8 ps at SS / -25.2 ps at FF, output setup -2.5 ps at `ret_data[42]` (misses; before its ECO -104.1 / -27.3 ps on the flow's extraction; R10 with its ECO: -34.6 / -25.4 ps; R8 with its ECO: -64.7 / -17.9 ps) | R11 with its ECO, `signoff run --record`; R10, R8 |
| Slice clock slew at TT / port-register skew at SS | 60 ps / 47.05 ps | 66.3 / 108.9 ps (misses, 1 of 12,679 pins over 60 ps, 26 of 3,068 port registers over; R10: 68.8 / 109.1 ps; R8: 74.4 / 99.9 ps) | R11 with its ECO, `signoff` clocks; R10, R8 |
| Slice clock slew at SS, every clock pin | 60 ps | 182.7 ps (miss, 482 of 15,154 tree pins over at SS, 145 at FF; R10: 182.6 ps, 468 over; R8: 216.0 ps, 523 over; R7: 338.5 ps; gate copies on one register tree: 55.5 ps after the global-route repair, every mode and corner within 60 ps, not routed) | R11, R10, R8, `make slice-clock-check`; d128ecb on R9's placement, `make slice-clock-check-grt` |
| Slice clock trunk share | 90% | 94.7% of 14,127.2 um (R10: 94.8%; R8: 94.6%) | R11, R10, R8, `make slice-clock-check` |
| Top clock slew, every clock pin, SS and FF, both modes | 60 ps | 168.9 ps at SS and 162.4 ps at FF at `clkbuf_5_7_0_clk/A` on the final database after one detailed-route iteration, 399 of 19,066 tree pins over at SS and 206 at FF (miss, estimate on R11's routed views; after the global route's repair: 110.6 ps, 174 over; T19 final: 321.9 ps, 421 over) | T20, `make top-clock-check`, the step of `make signoff`; T19 |
| Top clock trunk share | 90% | 88.4% of 21,900.7 um on M6 and M7 on the final database (miss; 100.0% of 21,754.6 um at global route after repair; T19 final: 88.8%) | T20, as above |
| Top setup WNS after placement | -47 ps or better | -674.8 ps (miss, estimate on R11's routed views and typical-only SRAM views; T19 on R11's global-route views: -715.6 ps; T16 on R8's views: -567.0 ps, u_buffer1's link RAM into run_pair over a net stretched by the final spread) | T20, T19, T16 |
| Top scan chains, longest hop between neighbours | short | 132.2 um (T8: 1,060.8 um from a chain's last flop to its port) | T10, `check_floorplan.tcl` |
| Top hold WNS after the clock tree and repair, FF / SS | 0 ps | -123.3 / -153.2 ps after 6,251 hold buffers (miss, estimate on R11's routed views; T19 on the global-route views: -123.6 / -159.3 ps after 11,651; T16: -119.0 / -145.6 ps) | T20, T19, T16 |
| Top flops' mean clock arrival after the tree, SS | as low as the slices allow | 750.5 ps (564.1 to 965.9 ps), the slices' clock pins with their views' latency within 12.3 ps of it (estimate on R11's routed views; T19: 726.2 ps; T14: 813.2 ps) | tree of T20 |
| Top global-route overflow | 0 | 15,854 after ten congestion iterations by the router's table, first route (miss; T19: 16,913; T16: 14,511; T14: 244,621, left after repair) | T20, T19, T16, T14 |
| Top detailed-route violations | 0 | 129,597 by the router's count after one iteration of 1 h 3 min; the sign-off routing check reads 107,450 rule violations and 24,216 shorts, no open net (miss; T19: 132,137; T14: 1,145,412 after one) | T20, `signoff run --only` with the routing check; T19, T14 |
| Top static IR drop, estimate on placement | 2% | 2.243% / 2.314% on VDD / VSS (miss; 23.14% / 12.33% with the old grid on T8) | T10, `make signoff-ir-estimate-top` |
| Top axi_clk flops against core flops, mean clock arrival | balanced | 1,024.4 against 1,013.7 ps (T7 without the axi_clk chain: about 90 against 1,017 ps) | tree of T8 |
| Slice utilization | 52% | 51.5% at the floorplan, 55.8% placed, 59.6% at global route | P8, G13 |
| SLVT share, slice / top, of the netlist handed over | 35% at most | slice 28.94% on R11's final database (R10: 28.95%); top 26.30% with the slices' cells and 19.30% of its own on T20's final database with R11's final slices | R11 and T20, `make checks-slvt-slice checks-slvt-top CHECK_STAGE=6_final`, the steps of `make signoff` |
| Slice instances | 26,000 planned | 74,046 placed, 84,797 at global route | P8, G13 |
| Top cells at synthesis, buffers and ties aside | 48,000 at most (1.5 x the locked 32,000) | 46,799 (T8: 80,085) | `signoff --only size` on ce8ba52 |
| Scan shift, every chain of both levels, netlist handed over | pass | pass: slice on R10's and R11's final databases (4 chains of 3,170, 3,170, 3,170 and 3,169 flops, 3,698 shift cycles); top on T20's final database with R11's final slices (20 chains, 3,928 shift cycles) | R11 and T20, `make checks-scan-slice checks-scan-top CHECK_STAGE=6_final`, the steps of `make signoff` |
| Four-state reset, control outputs known | none unknown | none (slice 16, top 35 outputs) | `make checks-fourstate` (the top's again on 6ae9866, where an Icarus build error of cdb9d8e is gone) |
| Gate-level bench, synthesized slice | pass | pass, three random starts and all ones | `signoff --only gatesim` |
| RTL coverage, lines and branches | 90% | slice 100% / 99.6%, top 99.86% / 99.34% (ce8ba52) | `signoff --only coverage` |
| Mutants, slice | 85% of the draw, 70% of control | 30 of 30, 16 of 20 (mutant 104 now caught by the malformed run; 15 of 20 on fb711e9 with the earlier bench) | `signoff --only mutants` with the bench of e90b37b |
| Mutants, top | 85% of the draw, 70% of control | 30 of 30, 20 of 20 (ce8ba52) | `signoff --only mutants` |
| Sign-off run on the routed slice | SIGNOFF PASS | SIGNOFF OPEN (not signed off): 23 checks pass (drc, lvs, routing, mutants, coverage, gatesim, power, crossings and equiv among them) and every failure is on the pending list: slack (setup -30.8 ps at SS on 30 endpoints, hold -25.2 ps at FF), clocks (port skew 108.9 ps, clock slew 66.3 ps at TT on one pin), electrical (5,880 slew misses at SS) and ir (VSS 1.012%, VDD 0.992%). The run wrote the figures now in runs/signoff.csv | `signoff run --record` on R11 with its ECO |
| Sign-off run on the top's layout | SIGNOFF PASS | no whole run: on T20, runs of the checks in groups pass lock, size, design, bench, coverage, mutants (30 of 30, 20 of 20), gatesim, equiv, rtl, structure, crossings, placement, macros, grid, power (517.5 mW at TT), ir (VDD 1.088%, VSS 1.011% against 2%, fed over the 172 M9 pin shapes of each supply), corners and parasitics; routing, slack and electrical fail, each on the pending list; levels and goals stay open; drc was ended by the OOM killer at 31.2 GB in its main process, so drc and lvs have no result; the timing audit that clocks, sdc, constrained and exceptions read had not ended after 2 h 40 min | `signoff run --only` in four groups on T20 (runs/top_route_t20.rst) |
| Top setup / hold WNS, extracted, slice views | 0 ps | setup -1,149.2 ps at SS (7,614 endpoints), hold -175.7 ps at SS and -143.5 ps at FF, output setup -338.8 ps, output hold -28.8 ps at FF, on a routing of 129,597 violations (misses, estimate on R11's routed views and typical-only SRAM views; T19: -1,159.2 / -152.2 ps; T14: -1,267.0 / -450.5 ps) | T20, `signoff run --only` with the timing checks; T19, T14 |
| Flat timing across the hierarchy, setup / hold at SS in func mode | 0 ps | -1,181.4 / -338.0 ps (misses; FF -529.1 / -186.8 ps; shift mode meets setup, hold -199.4 ps at SS; T11 with R6: -936.4 / -667.2 ps) | sessions of `make signoff-flat` on T20 with R11 |
| Static IR drop with layout, top / slice, estimate at default activity | 2% / 1% | top 2.786% on VDD and 2.857% on VSS at the 44 assumed bumps of each supply (miss); slice 0.987% on VDD and 1.000% on VSS, which the step counts as over (T11 with R6: 2.829% / 1.197% on VDD). The sign-off ir check, fed over every M9 pin shape, passes the top at 1.088% | `make signoff-ir` on T20 with R11; `signoff run --only` with ir on T20 |

The rate misses are measured on the RTL by `make rates-rtl`, which runs the
bench's uniform mode (run record *Line rate of the RTL under uniform
traffic*, section Bands over 240,000 cycles). Each ingress is offered exactly
188 bits per cycle in packets of one size, each packet goes to a random
egress port group, and every egress is ready. We count a size as full rate
when every ingress port group takes 188.00 bits per cycle on every seed over
240,000 cycles. By that rule the block carries 96 bytes, 105 to 128 bytes
and 134 to 5,000 bytes at full rate, and misses at these sizes:

- 97 to 104 and 129 to 133 bytes, just above a multiple of 32 bytes, where
  each owner's lane and each egress must run at 0.88 to 0.97 beats per
  cycle. With a dequeue queue of 8 and a look-ahead of 4 the router then
  often has no packet for an owner whose lane comes free.
- 5,200 to 8,206 bytes, where every measured size but 5,455 bytes falls
  short on some seeds, by up to 1.7 bits per cycle in the direction means.
  We have not traced the cause.
- 8,207 bytes to the largest packet of 9,230 bytes. A payload above 8,192
  bytes takes more than 128 of its owner's 256 pairs, so a second packet no
  longer fits while the first waits for a busy egress, and the rate drops to
  164.4 to 171.0 bits per cycle.

The bench's workload now runs this traffic at 97 bytes.
Its figure is the lower of the two direction means over the port groups,
because each egress group carries only the random share of the traffic that
it is sent.
The rate model gives 165.8 to 167.8 bits per cycle at 97 bytes and 165.0 to
174.3 at 9,000 bytes over seeds 1 to 5. Registering the TM links' outputs
took the dequeue latency to its limit of 14 cycles and the tag hold to 14,
which lowered the model's rates by 4 to 6 bits per cycle. Of the five slice
mutants that survive, `make formal-mutants` proves 94 equivalent and proves
the facts from which 105 and 107 cannot reach the top's ports; 104 is not
equivalent and is now caught by the malformed run, which writes oversize
packets while the owner's other packet is read to a half-ready egress, and 92 (the cell writer's skid case) only
moves the timing of ``ing<i>_ready`` within what the interface allows.

The slice's timing after routing is set by congestion. The global router
clears its overflow only by detouring nets around full gcells, and the
detailed router leaves nets as staircases of vias, so stages of 20 to 40 um
read 200 to 350 ps on the extracted layout. Routability-driven placement
(P5) took the extracted setup miss from -878.8 to -540.2 ps. A probe with
17.8% more area (S2) reads -283.2 / -2.8 ps at global route, against
-483.8 / -134.2 ps, but the required starting utilization of 52% rules that
outline out. Most of the detours began at the header macros' pin edges,
where the repair buffers filled the rows next to 523 pins on 46.8 um. With
another 2.16 um of rows cut there (G12), the global route has no overflow,
and setup at global route moves from -564.4 to -322.4 ps. The rest was layer
assignment: the router had put long nets such as the payload write data on
M2 and M3. With its resistance-aware assignment (G13) setup at global route
is -52.5 ps, the detailed router clears every violation after its route
repair stage (R8), and the extracted layout reads -88.5 ps, still on the
cell writer's path across the slice into a payload SRAM's write data. At the top, the router's decision logic no longer limits (T8).
The scan chains now pass through top flops near every slice scan pin (T10),
which took the scan ports out of the worst paths, and the return crossbar,
which crosses the band in one cycle, leads at -528.1 ps. The top's first
global route (T9) met two faults of the router, a repeat of all its
iterations after each clock rule it drops and a crash in buffer removal, and
was stopped. T11 routed with both avoided; its band is short of tracks for
some 157,000 instances, and one detailed-route iteration left about 1.4
million violations. The band holds 20,600 um² of cells at global route,
40,245 repeaters and 24,749 hold buffers among them, where the plan counted
6,000 um² for the flops and 11,000 repeaters. Flat timing shows the top's
register tree slowed along the congested band, whose tree stages take 57 to
97 ps each on the extracted layout against about 26 ps at the tree stage. The top's first clock tree (T7) clocked
the AXI4-Lite block about 930 ps ahead of the core; chains of root buffers
on axi_clk and in front of the early slice clock pins now balance them
(T8). The tree builder then put the slices on a macro tree of their own and
delayed the top's flops to about 1.2 ns to match it. The slices now hang on
their own repeater chains from the clk port (T14), which brings the flops'
mean to 813 ps. The tree stage now also hangs the clock gates on the
register tree, which on T15's placement cuts hold repair from 16,386 to
6,722 buffers and halves the hold miss at the first global route
(runs/top_route_t15.rst). The
run records give the paths. The top's storage was then reworked (T12 on
876d97c, and ce8ba52 after it): its synthesis fell from 80,085 to 46,799
cells and its placed instances from 127,228 to 99,401. With one register per
return lane, the placer keeps each lane register at its owner, so the hop to
the farthest egress slice led T12 at -584.9 ps; on T13 (ce8ba52) the tracker
credit across the band into the router leads at -675.2 ps.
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
| `runs/` | run table and records; `signoff.csv` is written by `signoff run --record` |

## Building

The flow needs the installed OpenROAD, Yosys, Verilator, OpenROAD-flow-scripts
with its ASAP7 platform, KLayout's Python module, rumur (only for `make model`),
SymbiYosys with z3 (only for `make formal-mutants`) and the sign-off command
`signoff`, which is the project's sign-off.

| Command | Does |
|---|---|
| `make kit` | grade set-up into `build/kit/` |
| `make slice-place`, `make slice-abstract` | slice synthesis, floorplan, placement, views of the routed slice |
| `make slice-views-place` | early views of the placed slice, for the top's synthesis |
| `make slice-views-grt` | early views of the globally routed slice, whose arcs carry the slice's own clock tree, for the top's tree stage and hold repair (estimates) |
| `make top-place` | top synthesis, floorplan and placement on the slice views |
| `make bench` | `signoff` design and bench checks of the top |
| `make slice-cts`, `make slice-route`, `make slice-route-repair`, `make slice-eco`, `make slice-gds` | slice clock tree, detailed routing, the router's repair pass on the routed database, the Vt-swap timing ECO, GDS |
| `make slice-eco-grt`, `make slice-eco-route`, `make slice-eco-fix` | the ECO with added cells on the Vt-swap ECO's database, its global and detailed route, and the reroute of the nets that the route's last markers name (not feeding the GDS) |
| `make formal-mutants` | SBY proofs about the slice's surviving mutants, each with a control that must fail |
| `make checks` | scan shift, four-state reset and SLVT share checks |
| `make slice-clock-check`, `make top-clock-check` | clock slew at every tree pin, trunk share and arrivals on each level's final database and SPEF, in both modes at SS and FF; `-grt` on the global route, `-test` with limits that no tree meets |
| `make signoff` | every level to GDS, `signoff run` in each mode, and the project's own scripts, with the scan and SLVT checks on the final databases |
| `make model`, `make rates` | Murphi models and the rate model |
| `make rates-rtl` | line rate of the RTL bench under uniform traffic, sizes 96 to 160, 1,500 and 9,000 bytes over seeds 1 to 8 |
| `make ci` | the landing checks in `.ci/run` |

A stage is rebuilt only when the content of its inputs changes. `build/` may be
a link to a cache folder; a fresh checkout rebuilds everything from committed
files. `make slice-route DROUTE_END_ITER=2` ends the slice's detailed routing
after three iterations, as runs R3 and R4 did, and every later make of the
slice must then name the same value. For the top, `TOP_GRT_ALLOW_OVERFLOW=1`
hands a congested global route to the detailed router,
`TOP_GRT_ITERATIONS` bounds its congestion iterations and
`TOP_DROUTE_END_ITER` ends detailed routing early; all are part of the
stamps in the same way. Three iterations leave far too much overflow (T9), ten still 244,621 (T14).
`GRT_ALLOW_OVERFLOW=1` does the same for the slice. The slice's runs R10
and R11 and their ECOs were made with `GRT_ALLOW_OVERFLOW=1 DROUTE_END_ITER=9 THREADS=8`;
the route repair stage that follows detailed routing works off what ten
iterations leave. The top's run T20 was made in its own folder with the
same three variables and `TOP_GRT_ALLOW_OVERFLOW=1 TOP_GRT_ITERATIONS=10
TOP_DROUTE_END_ITER=0`, one detailed-route iteration.
`make signoff` has not been run to its end.
