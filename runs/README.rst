Runs
====

Each row is one run of the flow on the RTL of the day, at the slow corner in
``func``. Up to run 05 the flow ended at global placement, so WNS and TNS
rest on wires estimated from placement and ideal clocks; from run 11 on they
are read on the routed layout's extraction. Overflow is the global placer's
final density overflow up to run 05 and global routing's after that. Area is the standard-cell area (synthesis, or placed
with the placer's own buffers) without the ten SRAMs (1,306,179 um2) and the
pads. A record of each run that decided something follows the table. Run 06
changed nothing in the flow and has no record: die 3,321 um, core 2,600 um,
52.99% at the first floorplan, 32 chains of 717 to 718 flops, equivalent.

.. list-table::
   :header-rows: 1

   * - run
     - cells, flops
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
   * - 01 first synthesis (``01-first-synthesis.rst``)
     - 221,823, 35,720
     - synthesis
     - -33.0 (estimate)
     - n/a
     - not timed
     - n/a
     - not run
     - 3,408,000
   * - 02 constraints fixed (``02-constraints.rst``)
     - 221,051, 35,720
     - synthesis
     - -1.55 (estimate)
     - n/a
     - not timed
     - n/a
     - not run
     - 3,402,000
   * - 03 first placement (``03-first-placement.rst``)
     - 221,051, 35,912
     - global placement
     - -2.66; -2.16 after design repair
     - -800; -457
     - not timed
     - 0.0996
     - not run
     - 3,426,298 at the floorplan
   * - 04 pad feeds (``04-pad-feeds.rst``)
     - 177,471, 26,063; the timing is of the run before, at 28,303 flops
     - global placement
     - -4.69; -1.92 after design repair; -0.20 after setup repair
     - -750; -109; -2.4
     - not timed
     - 0.0986
     - not run
     - 2,644,129 at the floorplan
   * - 05 latest (``05-latest-placement.rst``)
     - 167,517, 24,655
     - global placement
     - -3.44; -1.61 after design repair; -0.13 after setup repair
     - -996; -210; -0.25
     - not timed
     - 0.0995
     - not run
     - 2,490,687 at the floorplan; 3,110,720 placed
   * - 06 check run on ``6970a6f`` (recorded here only)
     - 150,947, 22,959
     - global placement
     - -2.13; -1.31 after design repair; +0.20 after setup repair
     - -96; -17; 0
     - not timed
     - 0.0990
     - not run
     - 2,276,981 at the floorplan; 2,823,822 placed
   * - 06 clock tree (``06-clock-tree.rst``)
     - 170,346, 25,263
     - clock tree
     - +0.400 (func slow, estimated wires)
     - 0
     - +0.005 (func fast)
     - n/a
     - not run
     - 3,255,224 placed after the tree
   * - 07 global route (``07-global-route.rst``)
     - 170,346, 25,263
     - global route failed; passed with the table SRAMs turned (trial floorplan)
     - n/a
     - n/a
     - n/a
     - 18,694 failed; 1 edge over its free tracks turned
     - not run
     - 3,199,263 placed
   * - 08 route and sign-off (``08-route-and-signoff.rst``)
     - 170,346, 25,263
     - detailed route stopped after 6 iterations, GDS with seal ring and metal fill
     - -0.281 (func slow, estimated wires)
     - -0.871
     - +0.001 (func fast)
     - 1 edge
     - 2,368 router violations, 701 antenna nets
     - 3,199,263 placed
   * - 11 floorplan for routing and first clean route (``11-floorplan-and-route.rst``)
     - 151,261 at synthesis, 22,959
     - routed, ECO, no GDS
     - -0.601 before the ECO (func slow, extracted); +0.156 after it on the second route
     - -22.5; 0
     - +0.095 (func fast, after the ECO)
     - 120 tracks over the 5% adjustment, none over the free tracks
     - 0 router violations, 0 antenna nets
     - not recorded
   * - 12 ``make signoff`` from a clean checkout (``12-make-signoff.rst``)
     - 151,812 at synthesis, 22,959; 143,890 in the final netlist, buffers and ties aside
     - GDS with seal ring and fill, whole sign-off run, own checks
     - -2.080 (sign-off, func slow); -0.507 after the func ECO round
     - -56.0 (sign-off)
     - met in every mode and corner
     - 669 tracks over the 5% adjustment, none over the free tracks
     - 0 router violations; sign-off DRC passes; LVS not ended
     - not recorded
   * - 13 ``make signoff`` from a clean checkout (``13-make-signoff.rst``)
     - as run 12
     - GDS with seal ring and fill, whole sign-off run, own checks, completed
     - +0.14 (ECO, func slow); slack passed in sign-off under shift budgets that sdc refused
     - 0.0
     - met in every mode and corner
     - as run 12
     - 0 router violations; sign-off DRC and LVS pass
     - not recorded
   * - 14 shift hold before routing, two trials (``14-shift-hold-before-routing.rst``)
     - as run 12
     - GDS (first trial); detailed route and ECO (second trial)
     - 0.00 after the func ECO round in both; slack passed in sign-off on the first
     - 0.0
     - met in every mode and corner (first trial, sign-off)
     - not recorded
     - 0 router violations
     - not recorded
   * - 15 ``make signoff`` from a clean checkout (``15-make-signoff.rst``)
     - 151,812 at synthesis, 22,959; 193,313 instances in the final layout without SRAMs, pads and fillers
     - GDS with seal ring and fill, whole sign-off run, own checks
     - +0.103 (sign-off, func slow); -1.36 before the func ECO round
     - 0.0 (sign-off)
     - +0.083 (shift and func fast)
     - 508 gcell edges over the 5% adjustment, none over the free tracks
     - 0 router violations; sign-off DRC not reached (run killed)
     - 2,995,438 final
   * - 16 sign-off of the layout of commit 851b4bc (``16-make-signoff.rst``)
     - as run 15
     - GDS; sign-off run not ended when recorded (LVS running); DRC passes
     - slack passed in sign-off in every mode and corner
     - 0.0 (sign-off)
     - met in every mode and corner (sign-off)
     - as run 15
     - 0 router violations; sign-off DRC passes
     - not recorded
   * - 17 design repair of the scan enable and test mode trees (``17-test-pin-repair.rst``)
     - as run 15
     - ECO on run 16's layout; whole back end from run 16's placement
     - 0.00 after the func ECO in both trials; slack passed in sign-off (57 of 57)
     - 0.0
     - +0.10 (ECO, slow); clocks passed in sign-off
     - as run 15
     - 0 router violations
     - not recorded
   * - 18 ``make signoff`` of commit b77ab5a (``18-make-signoff.rst``)
     - 151,711 at synthesis (RTL with the hdr_unit fix), 22,959
     - GDS, sign-off killed for want of memory after 21 checks, own checks all pass
     - slack passed in sign-off (57 of 57); clocks failed (shift port skew 1.69 ns)
     - 0.0 (sign-off)
     - met in every mode and corner (sign-off)
     - as run 15
     - 0 router violations
     - not recorded
   * - 19 ``make signoff`` of commit f835d55 (``19-make-signoff.rst``)
     - 151,711 at synthesis, 22,959
     - GDS, own checks all pass; sign-off killed for want of memory after 20 checks, started again with four cores: SIGNOFF OPEN (27 passed; open electrical, mutants)
     - +0.371 (sign-off, func slow)
     - 0.0 (sign-off)
     - +0.091 (fast, every mode)
     - as run 15
     - 0 router violations; sign-off DRC (3 of 3) and LVS (22 of 22) pass
     - not recorded
   * - 20 ``make signoff`` of commit 2b702ff, sign-off at four cores (``20-make-signoff.rst``)
     - 151,735 at synthesis (sign-off count), 22,959
     - GDS (final DEF equal to run 19's), own checks all pass; sign-off whole, no restart: SIGNOFF OPEN (27 passed; open electrical, mutants)
     - +0.371 (sign-off, func slow)
     - 0.0 (sign-off)
     - +0.091 (fast, every mode)
     - as run 15
     - 0 router violations; sign-off DRC (3 of 3) and LVS (22 of 22) pass
     - not recorded
   * - 21 first layout of release 1.1, commit 4cf0867, and trials on run 20's databases (``21-release-1.1-trials.rst``)
     - 151,571 at synthesis, 22,959 (and 144 spare flops)
     - GDS; own checks all pass; sign-off subset: electrical failed on 18 pins inside the chip left by the routed ECO's fifth round
     - +0.00 after the ECO's fifth round; slack passed in sign-off (57 of 57)
     - 0.0
     - met (sign-off)
     - 693 tracks over the adjusted capacity (run 20: 298)
     - 0 router violations
     - not recorded
   * - 22 ``make signoff`` of commit 2111e4b, up to eight ECO rounds (``22-eight-eco-rounds.rst``)
     - as run 21
     - GDS with setup at -0.19 ns after the eighth ECO round; sign-off stopped after five checks
     - -0.19 (ECO extraction)
     - not recorded
     - +0.10 (ECO)
     - as run 21
     - 0 router violations
     - not recorded
   * - 23 ``make signoff`` of commit 6798b09, release 1.1 (``23-make-signoff.rst``)
     - 151,470 at synthesis (sign-off count), 22,959 (and 144 spare flops)
     - GDS, own checks all pass (15 of 15); sign-off whole, no restart: SIGNOFF OPEN (27 passed; open electrical, mutants)
     - +0.220 (sign-off, func slow)
     - 0.0 (sign-off)
     - +0.092 (fast, every mode)
     - 693, as run 21
     - 0 router violations; sign-off DRC (3 of 3) and LVS (22 of 22) pass
     - not recorded
   * - 24 metal-only ECO rehearsal on run 23's database, commit f48c1b3 (``24-eco-rehearsal.rst``)
     - as run 23; no cell added or removed
     - ECO GDS, base layers and placement equal, equivalent to the patched RTL; its sign-off subset passes drc, lvs, antenna, equiv, slack and frozen, electrical open on the tool: row alone
     - +0.160 before and after (ECO extraction)
     - not recorded
     - +0.096 (fast) before and after
     - n/a
     - 0 router violations on the four nets
     - not recorded
   * - 25 trial layout of the release 1.2 RTL, commit f5ced4f, and routed ECO trials (``25-eco-wires.rst``)
     - not recorded
     - GDS of the trial; ECO trials on two databases
     - -0.09 after 12 ECO rounds as in release 1.1; met after four rounds with kept wires and few-cell steps (ECO extraction)
     - -0.14; 0.00
     - +0.10 (ECO)
     - 603
     - 0 router violations with few-cell steps; 529 to 682 with the steps that change thousands of cells
     - not recorded
   * - 26 ``make signoff`` of commit 95c7020, stopped (``26-make-signoff-stopped.rst``)
     - not recorded
     - routed ECO; the final report's extraction refused 600 shorts, no sign-off run
     - met by the ECO's extraction
     - 0.0 (ECO)
     - +0.10 (ECO)
     - 603
     - 611 router violations left
     - not recorded
   * - 27 ``make signoff`` of commit a3a5797, release 1.2 (``27-make-signoff.rst``)
     - 152,754, 22,863 at synthesis (sign-off count)
     - GDS, own checks all pass (15 of 15); sign-off FAIL (parasitics, one net); the sign-off run was stopped with the session before LVS, gatesim, mutants and rtl ended
     - +0.187 (sign-off, func slow)
     - 0.0 (sign-off)
     - +0.094 (fast, every mode)
     - 603
     - 0 router violations; sign-off DRC passes (3 of 3); parasitics fail on one net
     - not recorded
   * - 28 ``make signoff`` of commit f1156b5, release 1.2 (``28-make-signoff.rst``)
     - 152,653 at synthesis (sign-off count), 22,863
     - GDS, own checks all pass (15 of 15); sign-off whole, no restart: SIGNOFF FAIL (rtl; open electrical, mutants); parasitics and LVS pass
     - +0.187 (sign-off, func slow)
     - 0.0 (sign-off)
     - +0.094 (fast, every mode)
     - 603
     - 0 router violations; sign-off DRC passes (3 of 3); the layout breaks TV2.a and TV2.b at 15 supply via arrays over the pads, which the sign-off's drc does not read (``31-make-signoff.rst``)
     - 3,000,950 (sign-off cell area)
   * - 29 ``make signoff`` of commit 611c45c, release 1.2 (``29-make-signoff.rst``)
     - 152,653 at synthesis (sign-off count), 22,863
     - GDS (final DEF byte for byte run 28's), own checks all pass (15 of 15); sign-off whole, no restart: SIGNOFF FAIL (rtl; open electrical, mutants); parasitics and LVS pass
     - +0.187 (sign-off, func slow)
     - 0.0 (sign-off)
     - +0.094 (fast, every mode)
     - 603
     - 0 router violations; sign-off DRC passes (3 of 3); the layout breaks TV2.a and TV2.b at 15 supply via arrays over the pads, which the sign-off's drc does not read (``31-make-signoff.rst``)
     - 3,000,950 (sign-off cell area)
   * - 30 ``make signoff`` of commit 21a4f2a, release 1.2 (``30-make-signoff.rst``)
     - 152,653 at synthesis (sign-off count), 22,863
     - GDS (final DEF byte for byte run 28's), own checks all pass (15 of 15); sign-off whole at six cores, no restart: SIGNOFF OPEN (open electrical, mutants; rtl passes); parasitics and LVS pass
     - +0.187 (sign-off, func slow)
     - 0.0 (sign-off)
     - +0.094 (fast, every mode)
     - 603
     - 0 router violations; sign-off DRC passes (3 of 3); the layout breaks TV2.a and TV2.b at 15 supply via arrays over the pads, which the sign-off's drc does not read (``31-make-signoff.rst``)
     - 3,000,950 (sign-off cell area)
   * - 31 ``make signoff`` of commit 5e2e3c4, release 1.3 (``31-make-signoff.rst``)
     - 152,653 at synthesis (sign-off count), 22,863
     - GDS (final DEF as run 30's but for 15 vias over the pads), own checks beside the sign-off 15 of 15; sign-off whole at six cores, no restart: SIGNOFF OPEN (open electrical, mutants); cut-drc after it, and in two more tries, failed on KLayout crashes; the fourth try (commit d56751c's scripts) passed: no marker counted (8,702 within 2 um of a cut's edge, 21,206 as the kit's cells alone make them and 52 of Seal.n listed; 2 deck runs run again after a KLayout crash)
     - +0.187 (sign-off, func slow)
     - 0.0 (sign-off)
     - +0.094 (fast, every mode)
     - 603
     - 0 router violations; sign-off DRC passes (3 of 3); kit's decks on cuts round the pads and SRAMs: see the run's record
     - 3,000,952 (sign-off cell area)
