# Lamoni-PRS

Lamoni-PRS is a 32-port wormhole packet routing switch for payload processor
networks, in IHP SG13G2. Each port is a serial link with one data pad in and
one out, system-synchronous to a 40 MHz board clock, with credit flow
control. The core runs at 120 MHz: a header unit and an SRAM input queue per
port, two shared lookup engines with table SRAMs, 32 round-robin output
arbiters and a 9-bit 32x32 crossbar. An SPI port gives access to the tables,
link enables and status, and a March C- BIST covers all ten SRAMs. The chip is
one flat level, `lamoni`, with top `lamoni_chip` (91 pads around `u_core`).

<img src="runs/layout.png" alt="routed chip" width="400">

**Status: not signed off.** The chip is routed, sealed and filled. On the
layout of commit 851b4bc (`runs/16-make-signoff.rst`) the sign-off command
has passed 24 checks so far, among them setup and hold in every mode and
corner under the specified shift budgets (slack 57 of 57), clocks, parasitics,
gate simulation (18 of 18), equivalence, crossings, routing, power, IR drop
and DRC (3 of 3), and the own clock check passes (insertion 3.232 ns, skew 0.590 ns). Electrical stays open
with 57 slew pins at the slow corner, 32 of them on the link_tx board nets,
which the sign-off command will not take as board-facing pad pins. Mutants
stand at 23 of 30 (26 needed). LVS had not ended on this layout when it was
recorded. It last passed (22 of 22) with the same sign-off configuration on
the layout of commit ce4fdcf, and the
previous whole run (`runs/15-make-signoff.rst`, commit 098aae1) was killed
for want of memory after 18 checks. `signoff/pending` holds every open item
with its figure.

**RTL freeze:** declared at commit 2261b61 (the last RTL change, after the
`hdr_unit` liveness fix of c2d2b38). Later work changes the flow,
constraints, bench and documents only.

## Targets and results

Figures come from the runs and commits named; `runs/` holds the records.
Power figures are estimates: final routed netlist with its extracted wires,
typical corner only, SRAMs from their abstract Liberty (runs/power_estimate.rst).

| target (specification) | limit | measured | source |
|---|---|---|---|
| core clock, func and bist | 120 MHz (8.333 ns) | setup +0.103 ns at the slow corner (out_ctrl ready to crossbar), hold +0.083 ns at the fast corner (run 15); met in every mode and corner under the specified shift budgets in runs 15 and 16 | sign-off slack, runs 15 and 16 |
| scan shift | 50 ns shift clock, link_rx 2 to 12 ns, SPI 0 to 40 ns | setup +3.175 ns, hold +0.256 ns (slow), +0.083 ns (fast) | same |
| token period at full load | at most 32 core cycles | 31.78 | bench, run 15 |
| header latency, uncontended | at most 24 core cycles | 22 | bench, run 15 |
| idle standard-cell power | at most 15% of full load | 8.41% (10.0 of 118.7 mW, estimate) | `make power-estimate` on the layout of run 16 |
| eight busy links | at most 40% of full load | 35.61% (42.3 mW) | same |
| flops behind clock gates | at least 85% | 93.28% (final netlist) | `make gate-share` on the layout of run 16 |
| SRAM enables while idle | none | none (final netlist) | `make sram-idle` on the layout of run 16 |
| core clock insertion, routed | at most 3.5 ns | 3.232 ns (2.871 at the tree stage); 3.315 ns in run 15 | `make clock-check`, run 16 |
| core clock skew, routed | at most 0.6 ns | 0.590 ns (0.301 at the tree stage); 0.679 ns in run 15 | same |
| clock-path slew | SDC max transition 1.5 ns | 0.867 ns | same |
| die area, fixed at RTL freeze | at most 11,055,625 um2 | 3,325 x 3,325 um; 52.98% utilization at the first floorplan | sign-off goals, `make check-floorplan`, run 15 |
| size | 300,000 cells (twice the corrected 150,000) | passes (2 of 2); 151,812 cells at synthesis | sign-off size, runs 15 and 16 |
| signal layers | Metal1 to Metal5 | no signal wire above Metal5 | `make check-signal-layers`, run 15 |
| static IR drop | 1.6% | passes (2 of 2): VDD 0.74%, VSS 0.59% | sign-off ir, run 16; `make ir-drop` |
| BIST and all bench runs on the final netlist | pass | pass (18 of 18) | sign-off gatesim, run 15 |
| RTL coverage | 90% lines and branches | passes (3 of 3); 96.8% lines, 93.6% branches on commit 3f4c137 | sign-off coverage, run 15 |
| mutants caught | 85% of all, 70% in control | **23 of 30 (76.7%), missed**; 19 of 20 in control | sign-off mutants, run 16 |
| slew, capacitance, fanout | Liberty and SDC limits | **57 pins over 1.5 ns at the slow corner, missed** (32 on the link_tx board nets) | sign-off electrical, run 16 |
| DRC, antennas, sealed and filled GDS | clean | DRC passes (3 of 3), antennas pass, seal ring and fill in the top cell | sign-off drc and antenna, run 16 |
| LVS | clean | not ended in run 16; passed (22 of 22) with the same configuration on the layout of commit ce4fdcf | sign-off lvs |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and coverage checks, the mutants (open in `signoff/pending`), synthesis, floorplan and placement with their checks, every mode's SDC on the placed design, equivalence of the placed netlist to the RTL, the early sign-off of the placed design |
| `make signoff` | the whole rebuild from synthesis to the filled GDS, the whole sign-off run in every mode and corner (about 30 minutes to the GDS on 8 threads, then over two hours of sign-off, mostly LVS), then the project's own checks, each gathered in `build/lamoni-back/reports/own_checks.txt` |
| `make model` | the two protocol models (not in CI) |

`.ci/run` runs `make ci` on a clean checkout. The project needs these
installed tools: the sign-off command `signoff`, the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Yosys,
OpenSTA, KLayout and the team's synthesis, place-and-route, simulation and
equivalence tools, whose use is described in `tools/README.rst`.
`make model` also needs Debian's `rumur`. The build folder `build/` starts
empty; a stage is redone when the content of its inputs changes.

The sign-off command is the project's sign-off, and only its SIGNOFF PASS
signs the chip off. The project's own checks cover what it does not measure:
clock insertion, skew and clock-path slew on the routed layout, utilization
at the first floorplan, idle and eight-busy power against full load, the
share of flops behind clock gates, SRAM enables while idle (these three on
the final routed netlist of the layout in `BACK`), unknown outputs after
reset, the scan shift and the signal layers of the final DEF. Each is
seen to fail on a bad input (`make checks-fail`, `make clock-check-fails`,
`make check-floorplan-fails`, `make check-signal-layers-fails`). The chip is
one level, so timing is signed off flat and no separate flat-timing script is
needed. Where the sign-off command cannot serve the design, its pending row
begins with `tool:` and names the own check that stands in. Signals must stay
on Metal1 to Metal5. The locked limits set no routing top layer, because the
sign-off routing check counts port pins and every signal port lies on its
bond pad on TopMetal2, so `make check-signal-layers`, which `make signoff`
runs on the final DEF, holds that requirement.

## Where things are

| folder | content |
|---|---|
| `doc/` | specification: plan, ports and registers (`interface.rst`), unit interfaces, protocol models, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file (`rtl/files.f`) |
| `tb/` | the chip testbench and its reference model |
| `tests/` | unit benches, test cases, planted faults of the project's own checks |
| `model/` | Murphi models of the link protocol and the input buffer |
| `flow/` | constraints by mode, floorplan, pad ring, power grid, scan, placement, clock tree, routing, ECO and GDS scripts |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | the project's own checks (floorplan, gate share, power ratios, SRAM idle, X check, scan shift, clock check) |
| `runs/` | run table, run records and report excerpts |
| `tools/` | everything that names the team's tools |
