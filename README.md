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

**Status: SIGNOFF OPEN, not signed off.** The chip is routed, sealed and
filled. `make signoff` ran whole on a clean checkout of commit 2b702ff with an
empty build folder (run 20, `runs/20-make-signoff.rst`): the flow reached the
filled GDS in 22 minutes, every own check passed, and the sign-off command
ended SIGNOFF OPEN: 27 checks passed (among them slack 57 of 57 in every mode
and corner, clocks, DRC 3 of 3, LVS 22 of 22, gate simulation 20 of 20, IR
drop and goals), and two are open on `signoff/pending`. Electrical fails only
on the 32 link_tx bond pads, which the sign-off command will not take as
facing the board: that row begins with `tool:`, and `make board-nets` stands
in. Mutants stand at 25 of 30 (26 needed), with five survivors argued
unobservable at the pins after three bench changes made against them.

**Release 1.0** is commit 2b702ff, the commit of run 20; `doc/release.rst`
gives what it contains and its verdicts. Its layout is run 19's (commit
f835d55): the final DEF is the same byte for byte. `signoff run --release` on
it ends SIGNOFF FAIL with 28 checks passed, failing only on the two open
rows, as the release bars fail every open item.

**RTL freeze:** declared at commit 2261b61. One change came after it: commit
4cf669e mends a fault that the search backlog test found in `hdr_unit` (the
search of a deferred packet could start on the previous packet's header and
send the packet to the wrong output). A second is functional and came with
release 1.1: commit c5e6378 adds the read-only register `CHIP_ID` (part
number, base-layer revision and a four-bit metal revision set by tie cells),
because a review of the base layers before masks found that a metal-only fix
would leave no trace that software can read (`doc/design_review.rst`, row
B3). Other later work changes the flow, constraints, bench and documents
only.

## Targets and results

Figures come from the runs and commits named; `runs/` holds the records.
Power figures are estimates: final routed netlist with its extracted wires,
typical corner only, SRAMs from their abstract Liberty (runs/power_estimate.rst).

| target (specification) | limit | measured | source |
|---|---|---|---|
| core clock, func and bist | 120 MHz (8.333 ns) | setup +0.371 ns at the slow corner (lookup result to hdr_unit), hold +0.091 ns at the fast corner; met in every mode and corner | sign-off slack (57 of 57), run 20 |
| scan shift | 50 ns shift clock, link_rx 2 to 12 ns, SPI 0 to 40 ns | setup +2.350 ns (slow), hold +0.091 ns (fast) | same |
| token period at full load | at most 32 core cycles | 31.78 | sign-off bench, run 20 |
| header latency, uncontended | at most 24 core cycles | 22 | same |
| idle standard-cell power | at most 15% of full load | 8.39% (9.93 of 118.3 mW, estimate) | `make power-estimate`, run 20 |
| eight busy links | at most 40% of full load | 35.59% (42.1 mW) | same |
| flops behind clock gates | at least 85% | 93.28% (final netlist) | `make gate-share`, run 20 |
| SRAM enables while idle | none | none (final netlist) | `make sram-idle`, run 20 |
| core clock insertion, routed | at most 3.5 ns | 3.204 ns (3.062 at the tree stage) | `make clock-check`, run 20 |
| core clock skew, routed | at most 0.6 ns | 0.448 ns (0.365 at the tree stage) | same |
| clock-path slew | SDC max transition 1.5 ns | 0.867 ns | same |
| port registers' clock skew | 1.5 ns in shift | passes (clocks 21 of 21) | sign-off clocks, run 20 |
| die area, fixed at RTL freeze | at most 11,055,625 um2 | 3,325 x 3,325 um; 52.92% utilization at the first floorplan | `make check-floorplan`, run 20 |
| size | 300,000 cells (twice the corrected 150,000) | passes (2 of 2); 151,735 cells at synthesis (sign-off count) | sign-off size, run 20 |
| signal layers | Metal1 to Metal5 | no signal wire above Metal5 | `make check-signal-layers`, run 20 |
| pinout | the plan's edge table | 91 pads, 23, 23, 22 and 23 by edge, as `doc/pinout.rst` | `make pinout`, run 20 |
| static IR drop | 1.6% | VDD 0.78% (9.38 mV), VSS 0.61% (7.35 mV) at 0.162 W | sign-off ir (2 of 2), run 20; `make ir-drop` |
| BIST and all bench runs on the final netlist | pass | gatesim 20 of 20; bist with planted faults passes on the RTL and the final netlist | sign-off gatesim and `make bist-fault`, run 20 |
| scan shift through every chain | pass | 32 chains, 717 to 718 flops, on the placed and the final netlist | `make scan-shift scan-shift-final`, run 20 |
| RTL coverage | 90% lines and branches | passes (3 of 3) | sign-off coverage, run 20 |
| mutants caught | 85% of all, 70% in control | **missed**: 25 of 30 (83.3%), control passes; 25 of 30 in the CI run of dfc8f75 too | sign-off mutants, run 20 |
| slew, capacitance, fanout | Liberty and SDC limits | **open (tool)**: 32 link_tx bond pads at 1.909 ns into 10 pF; no pin inside the chip over | sign-off electrical, run 20; `make board-nets` |
| DRC, antennas, sealed and filled GDS | clean | DRC passes (3 of 3), antennas pass, seal ring and fill in the top cell | sign-off drc and antenna, run 20 |
| LVS | clean | passes (22 of 22) | sign-off lvs, run 20 |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and coverage checks, the mutants (open in `signoff/pending`), synthesis, floorplan and placement with their checks, every mode's SDC on the placed design, equivalence of the placed netlist to the RTL, the early sign-off of the placed design |
| `make signoff` | the whole rebuild from synthesis to the filled GDS (about 25 minutes on 8 threads), then the whole sign-off run in every mode and corner (about two hours on `SIGNOFF_THREADS`, 4 by default) with the project's own checks beside it, each gathered in `build/lamoni-back/reports/own_checks.txt`. The sign-off run alone reaches 18 GB and the machine's free memory fell to 14 GB of 47 in run 20; at eight sign-off threads with another job beside it, runs 15, 18 and 19 ran out of memory: run nothing else beside it |
| `make views` | the hand-off views of the final layout in `build/lamoni-back/views` (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC; `doc/integration.rst`) |
| `make pinout-doc` | writes `doc/pinout.rst` from the final DEF; `make pinout` checks it |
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
| `scripts/` | the project's own checks (floorplan, gate share, power ratios, SRAM idle, X check, scan shift, clock check) and a comparison of two GDS files as layouts |
| `runs/` | run table, run records and report excerpts |
| `tools/` | everything that names the team's tools |
