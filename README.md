# Lamoni-PRS

Lamoni-PRS is a 32-port wormhole packet routing switch for payload processor
networks, in IHP SG13G2. Each port is a serial link with one data pad in and
one out, system-synchronous to a 40 MHz board clock, with credit flow
control. The core runs at 120 MHz: a header unit and an SRAM input queue per
port, two shared lookup engines with table SRAMs, 32 round-robin output
arbiters and a 9-bit 32x32 crossbar. An SPI port gives access to the tables,
link enables and status, and a March C- BIST covers all ten SRAMs. The chip is
one flat level, `lamoni`, with top `lamoni_chip` (91 pads around `u_core`).

<img src="runs/placed.png" alt="placed chip" width="400">

**Status: not signed off.** The RTL, testbench and protocol models are
complete at full size, the bench passes with the throughput and latency
targets met, and the flow is built and checked through global placement in
CI. The clock tree meets its insertion and skew limits on the placed design,
but global routing of the committed floorplan overflows at the table SRAMs
and no routed layout or whole sign-off run exists yet. Open items are in
`signoff/pending`; the largest is size, at about 4.5 times the planned
33,000 cells. RTL freeze has not been declared.

## Targets and results

Figures come from the runs and commits named; `runs/` holds the records.
Power figures are estimates (synthesized netlist, typical corner, no wires).

| target (specification) | limit | measured | source |
|---|---|---|---|
| core clock | 120 MHz (8.333 ns) | func and bist after the clock tree: setup +0.40 ns, hold +0.063 ns (slow), +0.005 ns (fast), on placement wires; shift misses by 21.3 ns; extracted timing not reached | `runs/08-route-and-signoff.rst` (trial floorplan, netlist of 23:27 UTC) |
| token period at full load | at most 32 core cycles | 31.78 | bench `+test=workload`, commit 5f79050 |
| header latency, uncontended | at most 24 core cycles | 22 at the pads less link-side minima; 20 in the core by trace | bench `+test=latency`, commit 5f79050 |
| idle standard-cell power | at most 15% of full load | 5.3% (8.2 of 155.6 mW) | `runs/power_estimate.rst`, run B |
| eight busy links | at most 40% of full load | 32.9% (51.1 mW) | `runs/power_estimate.rst`, run B |
| flops behind clock gates | at least 85% | 93.6% | `runs/power_estimate.rst`, run B |
| SRAM enables while idle | none | none of 126 pins | `runs/power_estimate.rst`, run B |
| core clock insertion | at most 3.5 ns | 3.39 ns on placement wires (3.56 ns with the 5% late derate) | `runs/06-clock-tree.rst` |
| core clock skew | at most 0.6 ns | 0.43 ns | `runs/06-clock-tree.rst` |
| utilization at the first floorplan | 53% | 52.99% | `runs/05-latest-placement.rst` |
| planned size | 33,000 cells (sign-off bar 99,000) | 150,947 cells, 22,959 flops | `make synth`, commit 6970a6f |
| static IR drop | 1.6% at full load | not measured (no routed layout) | |
| BIST on the final netlist | passes | passes on the synthesized netlist from three random starts and all ones (sign-off gatesim); the final netlist not reached | `runs/10-whole-signoff.rst` |
| RTL coverage | 90% lines and branches | 96.8% lines, 93.6% branches | `runs/10-whole-signoff.rst` |
| mutants caught | 85% of 30, 70% of 20 in control | 22 of 30 (73%), 17 of 20 (85%) | `runs/09-mutants.rst` |
| routing, DRC, LVS, sealed and filled GDS | clean | committed floorplan overflows at global route; a trial floorplan routed with 2,368 violations, seal ring and metal fill added, no Activ fill; sign-off's layout checks not reached | `runs/07-global-route.rst`, `runs/08-route-and-signoff.rst` |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench (and mutants) checks, synthesis, floorplan and placement with their checks, equivalence of the placed netlist to the RTL, the early sign-off of the placed design |
| `make model` | the two protocol models (not in CI) |
| `make signoff` | the whole rebuild and sign-off run (see `signoff/pending`) |

`.ci/run` runs `make ci` on a clean checkout. The project needs these
installed tools: the sign-off command `signoff`, the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Yosys,
KLayout and the team's synthesis, place-and-route, simulation and
equivalence tools, whose use is described in `tools/README.rst`.
`make model` also needs Debian's `rumur`.

## Where things are

| folder | content |
|---|---|
| `doc/` | specification: plan, ports and registers (`interface.rst`), unit interfaces, protocol models, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file (`rtl/files.f`) |
| `tb/` | the chip testbench and its reference model |
| `tests/` | unit benches, test cases, planted faults of the project's own checks |
| `model/` | Murphi models of the link protocol and the input buffer |
| `flow/` | constraints by mode, floorplan, pad ring, power grid, scan, placement and back-end scripts |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | the project's own checks (floorplan, gate share, power ratios, SRAM idle, X check, scan shift, clock check) |
| `runs/` | run table and run records |
| `tools/` | everything that names the team's tools |
