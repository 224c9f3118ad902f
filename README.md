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
filled. Release 1.1 adds decap cells, spare-cell groups, a metal-programmable
chip ID and a routing rule on the clock trunk to the base layers, and a
metal-only ECO stage. `make signoff` ran whole on a clean checkout of commit
6798b09 with an empty build folder (run 23, `runs/23-make-signoff.rst`): the
flow reached the filled GDS in 47 minutes, every own check passed (15 of
15), and the sign-off command ended SIGNOFF OPEN: 27 checks passed (among
them slack 57 of 57 in every mode and corner, clocks, DRC 3 of 3, LVS 22 of
22, gate simulation 20 of 20, IR drop and goals), and two are open on
`signoff/pending`. Electrical fails only on the 32 link_tx bond pads, which
the sign-off command will not take as facing the board: that row begins with
`tool:`, and `make board-nets` stands in. Mutants stand at 24 of 30 (26
needed): five survivors argued unobservable at the pins after three bench
changes made against them, and one whose equivalence proof ended in time in
run 20 but not in run 23.

**Release 1.1** is commit 6798b09, the commit of run 23, and **release 1.0**
is commit 2b702ff (run 20); `doc/release.rst` gives what each contains and
its verdicts. The metal-only ECO was rehearsed on release 1.1 from metal
revision 0 to 3 (run 24, `runs/24-eco-rehearsal.rst`). The figures below are
release 1.1's unless a row says otherwise. `.ci/run` on a clean clone of commit
bdbc8dd, with an empty HOME and four threads, passed in 19 minutes (its
mutants 24 of 30, as run 23's).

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
| core clock, func and bist | 120 MHz (8.333 ns) | setup +0.220 ns at the slow corner (buf_ctrl to crossbar), hold +0.092 ns at the fast corner; met in every mode and corner | sign-off slack (57 of 57), run 23 |
| scan shift | 50 ns shift clock, link_rx 2 to 12 ns, SPI 0 to 40 ns | setup +2.765 ns (slow), hold +0.092 ns (fast) | same |
| token period at full load | at most 32 core cycles | 31.78 | sign-off bench, run 23 |
| header latency, uncontended | at most 24 core cycles | 22 | same |
| idle standard-cell power | at most 15% of full load | 8.08% (9.47 of 117.2 mW, estimate, decap leakage counted) | `make power-estimate`, run 23 |
| eight busy links | at most 40% of full load | 35.21% (41.3 mW) | same |
| flops behind clock gates | at least 85% | 92.70% (final netlist; the 144 spare flops count as ungated) | `make gate-share`, run 23 |
| SRAM enables while idle | none | none (final netlist) | `make sram-idle`, run 23 |
| core clock insertion, routed | at most 3.5 ns | 3.137 ns (2.905 at the tree stage) | `make clock-check`, run 23 |
| core clock skew, routed | at most 0.6 ns | 0.510 ns (0.331 at the tree stage) | same |
| clock-path slew | SDC max transition 1.5 ns | 0.867 ns | same |
| port registers' clock skew | 1.5 ns in shift | passes (clocks 21 of 21) | sign-off clocks, run 23 |
| die area, fixed at RTL freeze | at most 11,055,625 um2 | 3,325 x 3,325 um; 52.91% utilization at the first floorplan | `make check-floorplan`, run 23 |
| size | 300,000 cells (twice the corrected 150,000) | passes (2 of 2); 151,470 cells at synthesis (sign-off count; spare, decap and fill cells come later) | sign-off size, run 23 |
| signal layers | Metal1 to Metal5 | no signal wire above Metal5 | `make check-signal-layers`, run 23 |
| pinout | the plan's edge table | 91 pads, 23, 23, 22 and 23 by edge, as `doc/pinout.rst` | `make pinout`, run 23 |
| static IR drop | 1.6% | VDD 0.79% (9.46 mV), VSS 0.59% (7.11 mV) | sign-off ir (2 of 2), run 23; `make ir-drop` |
| BIST and all bench runs on the final netlist | pass | gatesim 20 of 20; bist with planted faults passes on the RTL and the final netlist | sign-off gatesim and `make bist-fault`, run 23 |
| scan shift through every chain | pass | 32 chains, 717 to 718 flops, on the placed and the final netlist | `make scan-shift scan-shift-final`, run 23 |
| RTL coverage | 90% lines and branches | passes (3 of 3) | sign-off coverage, run 23 |
| mutants caught | 85% of all, 70% in control | **missed**: 24 of 30 (80%), control passes; release 1.0 gave 24 or 25 on the same draw, as `buf_ctrl.sv:444`'s proof ended in time or not | sign-off mutants, run 23 |
| slew, capacitance, fanout | Liberty and SDC limits | **open (tool)**: 32 link_tx bond pads at 1.909 ns into 10 pF; no pin inside the chip over | sign-off electrical, run 23; `make board-nets` |
| DRC, antennas, sealed and filled GDS | clean | DRC passes (3 of 3) with the decap cells in, antennas pass, seal ring and fill in the top cell | sign-off drc and antenna, run 23 |
| LVS | clean | passes (22 of 22) | sign-off lvs, run 23 |
| decoupling capacitance | the budget in `doc/plan.rst`, 3.35 nF at the slow corner | 3.35 nF in 115,028 decap cells, 38.7% of the free sites left free | flow log, run 23 |
| spare cells | every point of the core near a group | 144 groups of 14 cells, every point within 253 um of one | `make spare-cells`, run 23 |
| clock trunk current | the kit's current density | worst net 6% (average, slow) and 72% (RMS, typical) of 0.80 mA at the rule's 0.40 um | `make clock-trunk`, run 23 |
| `CHIP_ID` | 0x4C320200 at release 1.1 | every field checked in the bist and resets runs, on the RTL and the final netlist | sign-off bench and gatesim, `make bist-fault`, run 23 |
| metal-only ECO | base layers and placement unchanged | revision 0 to 3 rehearsed: layers below Metal1 and all 512,115 components equal, netlist equivalent to the patched RTL | `make eco-metal`, run 24 |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and coverage checks, the mutants (open in `signoff/pending`), synthesis, floorplan and placement with their checks, every mode's SDC on the placed design, equivalence of the placed netlist to the RTL, the early sign-off of the placed design |
| `make signoff` | the whole rebuild from synthesis to the filled GDS (47 minutes on 8 threads in run 23), then the whole sign-off run in every mode and corner (two hours on `SIGNOFF_THREADS`, 4 by default) with the project's own checks beside it, each gathered in `build/lamoni-back/reports/own_checks.txt`. The sign-off run alone reaches 19 GB and the machine's free memory fell to 11 GB of 47 in run 23, with the ECO's proof steps beside it for fifteen minutes; at eight sign-off threads with another job beside it, runs 15, 18 and 19 ran out of memory: run nothing else beside it |
| `make views` | the hand-off views of the final layout in `build/lamoni-back/views` (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC; `doc/integration.rst`) |
| `make pinout-doc` | writes `doc/pinout.rst` from the final DEF; `make pinout` checks it |
| `make spare-doc SPARE_RUN="run NN"` | writes `doc/spare_cells.inc`, the spare-cell groups and their positions, from the final DEF; `make spare-cells` checks every group complete, fixed and tied |
| `make clock-trunk` | widths, gaps, currents and coupling of the clock trunk nets on the routed layout, against the kit's current density |
| `make eco-metal` | the metal-only ECO stage on the built release (not in CI or `make signoff`): applies `eco/metal_revision_3.changes` and the RTL patch `eco/metal_revision_3.patch` to copies, routes the changed nets, writes the sealed and filled GDS with the release's fill below Metal1, proves the base layers and placement equal and the netlist equivalent to the patched RTL, then runs the ECO's own sign-off configuration (`signoff/eco/lamoni.toml`) on drc, lvs, antenna, equiv, slack, electrical and frozen. `make eco-proofs-fails` shows each proof failing on a planted fault |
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
| `flow/` | constraints by mode, floorplan, pad ring, power grid, scan, spare cells, placement, clock tree, decap cells, routing, routed and metal-only ECO and GDS scripts |
| `eco/` | the metal-only ECO's change list, RTL patch and make include |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | the project's own checks (floorplan, gate share, power ratios, SRAM idle, X check, scan shift, clock check, clock trunk currents, spare cells), comparisons of two GDS files as layouts and of two DEFs' placement, and the decap capacitance deck |
| `runs/` | run table, run records and report excerpts |
| `tools/` | everything that names the team's tools |
