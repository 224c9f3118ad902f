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

**Status: not signed off.** The chip is routed, sealed and filled. `make
signoff` from a clean checkout of commit ad1cedb completed in 164 minutes
(`runs/13-make-signoff.rst`): 19 sign-off checks passed, DRC and LVS among
them, and setup and hold met in every mode and corner, but only under a shift
tester timing on `link_rx` that the specified budgets refuse (sdc and
constrained failed); those constraints are taken back, and with the
specified ones setup last read -2.080 ns at the slow corner in func (commit
3f4c137). The routed clock misses its insertion and skew limits; slew, one
partly annotated net, the I/O cells' level check, size, mutants and the bond
pads' port pins stand in `signoff/pending` with their figures.

**RTL freeze:** declared at commit 2261b61 (the last RTL change, after the
`hdr_unit` liveness fix of c2d2b38). Later work changes the flow,
constraints, bench and documents only.

## Targets and results

Figures come from the runs and commits named; `runs/` holds the records.
Power figures are estimates (synthesized netlist, typical corner, no wires).

| target (specification) | limit | measured | source |
|---|---|---|---|
| core clock, func and bist | 120 MHz (8.333 ns) | setup -2.080 ns at the slow corner (38 ends); hold met; fast corner +2.92 ns ; met on commit ad1cedb only under shift budgets that sdc refused | sign-off runs, commits 3f4c137 and ad1cedb |
| scan shift | 50 ns shift clock | setup +0.857 ns, hold +0.285 ns (slow), +0.138 ns (fast) | `make timing-corners`, commit 3f4c137 |
| token period at full load | at most 32 core cycles | 31.78 | bench, commit 3f4c137 |
| header latency, uncontended | at most 24 core cycles | 22 | bench, commit 3f4c137 |
| idle standard-cell power | at most 15% of full load | 5.59% (8.2 of 147.2 mW, estimate) | `make power-estimate`, commit 3f4c137 |
| eight busy links | at most 40% of full load | 33.27% (49.0 mW) | same |
| flops behind clock gates | at least 85% | 93.28% | `make gate-share`, commit 3f4c137 |
| SRAM enables while idle | none | none | `make sram-idle`, commit 3f4c137 |
| core clock insertion, routed | at most 3.5 ns | 3.803 ns, skew 0.657 ns (capacitance 12% over nominal) | `make clock-check`, commit ad1cedb |
| core clock skew, routed | at most 0.6 ns | 0.654 ns | same |
| clock-path slew | SDC max transition 1.5 ns | 0.867 ns | same |
| utilization at the first floorplan | 53% | 52.98%; die 3,325 x 3,325 um, core 2,604.48 x 2,604.42 um | `make check-floorplan`, commit 3f4c137 |
| planned size | 33,000 cells (sign-off bar 99,000) | 143,890 cells (151,812 at synthesis), 22,959 flops | sign-off size, commit 3f4c137 |
| static IR drop | 1.6% | passes (sign-off ir 2 of 2) | sign-off run, commit 3f4c137 |
| BIST and all bench runs on the final netlist | pass | pass (gatesim 18 of 18) | sign-off run, commit 3f4c137 |
| RTL coverage | 90% lines and branches | 96.8% lines, 93.6% branches | sign-off run, commit 3f4c137 |
| mutants caught | 26 of 30, 14 of 20 in control | 23 of 30, 19 of 20 (bench of d49e638); cannot run on the current configuration | `runs/09-mutants.rst` |
| DRC, antennas, sealed and filled GDS | clean | DRC passes, antennas pass, seal ring and fill in the top cell | sign-off run, commit 3f4c137 |
| LVS | clean | passes (22 of 23 items; the 23rd asks to drop the pending row) | sign-off run, commit ad1cedb; `--only lvs` on 3f4c137 |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and coverage checks, the mutants (open in `signoff/pending`), synthesis, floorplan and placement with their checks, every mode's SDC on the placed design, equivalence of the placed netlist to the RTL, the early sign-off of the placed design |
| `make signoff` | the whole rebuild from synthesis to the filled GDS, the whole sign-off run in every mode and corner (about 25 minutes to the GDS on 8 threads, then over an hour of sign-off), then the project's own checks, each gathered in `build/lamoni-back/reports/own_checks.txt` |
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
share of flops behind clock gates, SRAM enables while idle, unknown outputs
after reset, the scan shift and the signal layers of the final DEF. Each is
seen to fail on a bad input (`make checks-fail`, `make clock-check-fails`,
`make check-floorplan-fails`, `make check-signal-layers-fails`). The chip is
one level, so timing is signed off flat and no separate flat-timing script is
needed. Where the sign-off command cannot serve the design, its pending row
begins with `tool:` and names the own check that stands in.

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
