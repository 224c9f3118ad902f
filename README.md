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
filled. Release 1.3 takes the grid's supply via arrays off the kit's own
TopVia2 cuts: on release 1.2's layout, 15 arrays from TopMetal1 to
TopMetal2 lay over the ten core supply bond pads and the rails of the five
VDD pads and broke the kit's rules TV2.a and TV2.b (and the recommended
Pad.gR and Pad.kR), which the sign-off command's drc does not see, since it
reads no cut inside a pad and takes the kit's macros as black boxes.
`make cut-drc` now runs the kit's main and extra rule decks on cuts of the
GDS round the I/O cells, bond pads and SRAMs, inside `make signoff`; the
pending row `lamoni:drc` (`tool:`) says what it stands in for.
`make signoff` ran whole on a clean checkout of commit 5e2e3c4 (run 31,
`runs/31-make-signoff.rst`): the 15 own checks beside the sign-off run
passed, and the sign-off command
ended SIGNOFF OPEN, with 27 checks passing and only the two pending rows
open: electrical (`tool:`, the 32 link_tx bond pads; no pin inside the
chip is over a limit) and mutants (25 of 30 caught, 26 needed).
`runs/signoff.csv` is run 31's, with run 30's figures. `make cut-drc`,
after the sign-off run, failed on that build without a verdict: KLayout
0.30.8 crashed (signal 11) as it closed the extra-rules deck of one of its
72 runs, after the deck had ended, and so in two more tries. Read off the
third try's reports, outside the check, the only counted markers were 52
of Seal.n, which every part of the cut makes on its open piece of the seal
ring; none lay over the pads or SRAMs. Commit 2c340c1 lists Seal.n, and
commit d56751c runs a crashed deck run up to three times; `make cut-drc`
with those scripts on run 31's build passed: no marker counted (8,702 within 2 um of a cut's edge, 21,206 as the kit's cells alone make them and 52 of Seal.n listed; 2 deck runs run again after a KLayout crash).

**Release 1.3** is commit 5e2e3c4, the commit of run 31. Its RTL,
bench, constraints and sign-off limits are release 1.2's; its final DEF
differs from release 1.2's in the 15 vias alone. **Release 1.2** is commit
21a4f2a (run 30); its layout is that of runs 28 and 29 (commits f1156b5
and 611c45c), whose final DEF each of the three flows made byte for byte,
and it breaks TV2.a and TV2.b at the 15 vias. **Release 1.1** is commit 6798b09 (run 23) and **release 1.0** commit
2b702ff (run 20). Run 27 (commit a3a5797, the same RTL, bench and
constraints) failed the sign-off's parasitics check on one net whose
wiring the extraction of the DEF split in two; commit f1156b5 writes such
nets as chains from their driver (`runs/27-make-signoff.rst`).
`doc/release.rst` gives what each release contains and its verdicts. The
figures below are release 1.3's unless a row says otherwise; figures
marked run 29 or 30 were taken on release 1.2's final DEF, which differs
from release 1.3's only in the 15 vias over the pads. The metal-only ECO's
change list and RTL patch (`eco/metal_revision_3.*`) were made for release
1.1's layout and run at commit f48c1b3 on it (run 24); they stay in the
tree, outside the build and CI, and the patch does not apply to the RTL
of releases 1.2 and 1.3. `.ci/run` on a clean clone, with an empty HOME,
passed in 21 minutes on commit 5e2e3c4 beside the sign-off run (its
mutants 25 of 30, at the Makefile's eight threads), and in 26 minutes on
commit a2db683.

**RTL freeze:** declared at commit 2261b61. Changes after it: commit 4cf669e
mends a fault that the search backlog test found in `hdr_unit` (the search
of a deferred packet could start on the previous packet's header and send
the packet to the wrong output). Commit c5e6378, with release 1.1, adds the
read-only register `CHIP_ID` (part number, base-layer revision and a
four-bit metal revision set by tie cells), because a review of the base
layers before masks found that a metal-only fix would leave no trace that
software can read (`doc/design_review.rst`, row B3). Release 1.2 adds the
queue read hold of `hdr_unit` and `buf_ctrl` (commit f5eb740), the event
counters' count of every cycle an event line is high (commit 3bcdabd) and
base-layer revision 3 (commit 4639772). Other later work changes the flow,
constraints, bench and documents only.

## Targets and results

Figures come from the runs and commits named; `runs/` holds the records.
Power figures are estimates: final routed netlist with its extracted wires,
typical corner only, SRAMs from their abstract Liberty (runs/power_estimate.rst).

| target (specification) | limit | measured | source |
|---|---|---|---|
| core clock, func and bist | 120 MHz (8.333 ns) | setup +0.187 ns at the slow corner, hold +0.094 ns at the fast corner; met in every mode and corner | sign-off slack (57 of 57), run 31 |
| scan shift | 50 ns shift clock, link_rx 2 to 12 ns, SPI 0 to 40 ns | setup +2.469 ns (slow), hold +0.094 ns (fast) | same |
| SPI, func and bist | `spi_mosi` 40 ns after the falling edge of `spi_sck`, `spi_miso` 40 ns before the rising edge | `spi_mosi` setup +5.302 ns (slow), +7.706 ns (fast) | `make timing-corners` on run 29's layout; `make check-sdc` checks the launch edge |
| token period at full load | at most 32 core cycles | 31.78 (packets 2 to 3 of a four-packet stream; see the release notes) | sign-off bench, run 31 |
| header latency, uncontended | at most 24 core cycles | 22 | same |
| every packet of a random input delivered under lookup contention | in order, none held | `random_burst`: six bursts of ten packets on all 32 inputs, every packet delivered in order; on release 1.1's RTL an input stopped | sign-off bench, run 31 |
| counters exact for events that come together | every event counted | `drop_count`: `DROPS` 372 of 372, `ERRORS` 72 of 72 (8, then 32 link errors in one link cycle, then 32 apart); on release 1.1's RTL `DROPS` read 370 | same |
| idle standard-cell power | at most 15% of full load | 7.87% (9.31 of 118.3 mW, estimate, decap leakage counted) | `make power-estimate`, run 31 |
| eight busy links | at most 40% of full load | 35.38% (41.8 mW) | same |
| flops behind clock gates | at least 85% | 93.08% (final netlist; the 144 spare flops count as ungated) | `make gate-share`, run 31 |
| SRAM enables while idle | none | none (final netlist) | `make sram-idle`, run 31 |
| core clock insertion, routed | at most 3.5 ns | 3.149 ns (3.018 at the tree stage in run 30) | `make clock-check`, run 31 |
| core clock skew, routed | at most 0.6 ns | 0.481 ns (0.408 at the tree stage in run 30) | same |
| clock-path slew | SDC max transition 1.5 ns | 0.867 ns | same |
| port registers' clock skew | 1.5 ns in shift | passes (clocks 21 of 21) | sign-off clocks, run 31 |
| die area, fixed at RTL freeze | at most 11,055,625 um2 | 3,325 x 3,325 um; 53.01% utilization at the first floorplan | `make check-floorplan`, run 31 |
| size | 300,000 cells (twice the corrected 150,000) | passes (2 of 2); 152,653 cells at synthesis (sign-off count; 22,863 flops; spare, decap and fill cells come later) | sign-off size, run 31 |
| signal layers | Metal1 to Metal5 | no signal wire above Metal5 | `make check-signal-layers`, run 31 |
| pinout | the plan's edge table | 91 pads, 23, 23, 22 and 23 by edge, as `doc/pinout.rst` | `make pinout`, run 31 |
| static IR drop | 1.6% | VDD 0.763% (9.16 mV), VSS 0.578% (6.94 mV) | sign-off ir, run 31; `make ir-drop` |
| BIST and all bench runs on the final netlist | pass | gatesim passes (24 of 24); bist with planted faults passes on the RTL and the final netlist | sign-off gatesim and `make bist-fault`, run 31 |
| scan shift through every chain | pass | 32 chains, 717 to 718 flops, on the placed and the final netlist | `make scan-shift scan-shift-final`, run 31 |
| RTL coverage | 90% lines and branches | passes (3 of 3) | sign-off coverage, run 31 |
| mutants caught | 85% of all, 70% in control | **missed**: 25 of 30 (83%), control passes, on the draw of the RTL of releases 1.2 and 1.3 | sign-off mutants, runs 28 to 31 (and the CI runs of f1156b5, 21a4f2a and 5e2e3c4) |
| slew, capacitance, fanout | Liberty and SDC limits | **open (tool)**: 32 link_tx bond pads at 1.908 ns into 10 pF; no pin inside the chip over | sign-off electrical, run 31; `make board-nets` |
| DRC, antennas, sealed and filled GDS | clean | DRC passes (3 of 3) with the decap cells in, antennas pass, seal ring and fill in the top cell; inside and over the I/O cells, bond pads and SRAMs, which the sign-off's drc does not read: `make cut-drc` with commit d56751c's scripts on run 31's build passed: no marker counted (8,702 within 2 um of a cut's edge, 21,206 as the kit's cells alone make them and 52 of Seal.n listed; 2 deck runs run again after a KLayout crash) (release 1.2's layout broke TV2.a and TV2.b there) | sign-off drc and antenna, `make cut-drc`, run 31 |
| LVS | clean | passes (22 of 22) | sign-off lvs, run 31 |
| final netlist equal to the RTL | every register | passes (6 of 6, nothing left to random runs), at six cores; it had failed in runs 28 and 29 at four, when its first reading ran out of time (`runs/30-make-signoff.rst`) | sign-off rtl, run 31 |
| parasitics of every net | every loaded net extracted | passes (3 of 3); run 27 had failed on `net36849`, whose wiring the extraction of the DEF split in two (`runs/27-make-signoff.rst`) | sign-off parasitics, run 31 |
| decoupling capacitance | the budget in `doc/plan.rst`, 3.35 nF at the slow corner | 3.35 nF in 115,314 decap cells, 38.5% of the free sites left free | flow log, run 31 |
| spare cells | every point of the core near a group | 144 groups of 14 cells, every point within 253 um of one | `make spare-cells`, run 31 |
| clock trunk current | the kit's current density | worst net 7% (average, slow) and 83% (RMS, typical) of 0.80 mA at the rule's 0.40 um | `make clock-trunk`, run 31 |
| `CHIP_ID` | 0x4C320300 at releases 1.2 and 1.3 | every field checked in the bist and resets runs, on the RTL and the final netlist | sign-off bench and gatesim, `make bist-fault`, run 31 |
| metal-only ECO | base layers and placement unchanged | on release 1.1, revision 0 to 3 rehearsed: layers below Metal1 and all 512,115 components equal, netlist equivalent to the patched RTL | `make eco-metal` at commit f48c1b3, run 24 |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and coverage checks, the mutants (open in `signoff/pending`), synthesis, floorplan and placement with their checks, every mode's SDC on the placed design, equivalence of the placed netlist to the RTL, the early sign-off of the placed design |
| `make signoff` | the whole rebuild from synthesis to the filled GDS (33 minutes on 8 threads alone in run 27, 40 in runs 28 and 29 with another job beside it, 56 in run 30 beside the `rtl` trials, 30 in run 31 beside another flow), then the whole sign-off run in every mode and corner (`SIGNOFF_THREADS` cores, 6 by default: 7,485 s in run 31, 10,180 s in run 30; at four, 12,444 s in run 28 and 13,911 s in run 29, which failed `rtl` for want of cores) with the project's own checks beside it, and then `make cut-drc` alone (47 minutes in run 31, 14 runs side by side; `CUT_DRC_JOBS`, 14 by default), each gathered in `build/lamoni-back/reports/own_checks.txt`. The sign-off run alone reaches 19 GB and the machine's free memory fell to 11 GB of 47 in run 23, with the ECO's proof steps beside it for fifteen minutes; at six it peaked at 38.9 GB used (run 30, one-minute samples), and the machine reached 41.4 GB with a cut-drc trial of four parts beside it (run 31); at eight sign-off threads with another job beside it, runs 15, 18 and 19 ran out of memory: run nothing else beside it |
| `make views` | the hand-off views of the final layout in `build/lamoni-back/views` (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC; `doc/integration.rst`) |
| `make pinout-doc` | writes `doc/pinout.rst` from the final DEF; `make pinout` checks it |
| `make spare-doc SPARE_RUN="run NN"` | writes `doc/spare_cells.inc`, the spare-cell groups and their positions, from the final DEF; `make spare-cells` checks every group complete, fixed and tied |
| `make cut-drc` | the kit's main rule deck and extra rules, through its `run_drc.py`, on cuts of the final GDS round the I/O cells, bond pads and SRAMs, in 36 parts side by side; a marker that the kit's cells alone make, or one within 2 um of a cut's edge inside the die, is listed and not counted, as is Seal.n, which needs the whole seal ring; a deck run that ends without its report is run up to three times. `make cut-drc-fails` plants a TopVia2 array over a bond pad and sees it fail |
| `make clock-trunk` | widths, gaps, currents and coupling of the clock trunk nets on the routed layout, against the kit's current density |
| `make eco-metal` | the metal-only ECO stage on the built release (not in CI or `make signoff`; its change list and patch run at commit f48c1b3 on release 1.1's layout): applies `eco/metal_revision_3.changes` and the RTL patch `eco/metal_revision_3.patch` to copies, routes the changed nets, writes the sealed and filled GDS with the release's fill below Metal1, proves the base layers and placement equal and the netlist equivalent to the patched RTL, then runs the ECO's own sign-off configuration (`signoff/eco/lamoni.toml`) on drc, lvs, antenna, equiv, slack, electrical and frozen. `make eco-proofs-fails` shows each proof failing on a planted fault |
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
reset, the scan shift, the signal layers of the final DEF, and the kit's
rules inside and over the I/O cells, bond pads and SRAMs, which the sign-off
command's drc does not read (`make cut-drc`, with KLayout and the kit's
`run_drc.py`). Each is seen to fail on a bad input (`make checks-fail`,
`make clock-check-fails`, `make check-floorplan-fails`,
`make check-signal-layers-fails`, `make cut-drc-fails`). The chip is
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
| `scripts/` | the project's own checks (floorplan, gate share, power ratios, SRAM idle, X check, scan shift, clock check, clock trunk currents, spare cells, the kit's decks on cuts of the GDS), comparisons of two GDS files as layouts and of two DEFs' placement, and the decap capacitance deck |
| `runs/` | run table, run records and report excerpts |
| `tools/` | everything that names the team's tools |
