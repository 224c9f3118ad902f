Releases
========

Each release is the commit that ``make signoff`` ran on whole from a clean
checkout with an empty build folder. Later commits add run records and
documents only, and each release stays buildable from its commit.

Release 1.3
-----------

Release 1.3 is commit 5e2e3c4, the commit of run 31
(``runs/31-make-signoff.rst``). Its RTL, bench, constraints and sign-off
limits are release 1.2's, and it reads ``CHIP_ID`` 0x4C320300 as release
1.2 does. Its layout is release 1.2's without 15 supply via arrays, and
the sign-off procedure gains a check of the kit's rules inside the I/O
cells, bond pads and SRAMs. Its sign-off ended SIGNOFF OPEN, with the
electrical (``tool:``) and mutants rows open, so the layout is not signed
off.

What changed from 1.2
~~~~~~~~~~~~~~~~~~~~~

* The pad feeds (``flow/pad_straps.tcl``) join the straps of the supply
  pads on TopMetal1 and TopMetal2 with the grid generator, which also puts
  a via wherever a supply pin of an I/O cell or bond pad lies on both
  layers. On release 1.2's layout that made 15 arrays of 0.9 um TopVia2
  cuts at a 1.96 um pitch, over the cells' own cuts: 35 x 35 on each of
  the ten core supply bond pads and 7 x 33 on the rail of each of the five
  VDD pads. The flow now takes every such via out again
  (``flow/io_vias.tcl``; the flow log reads "15 supply vias over the I/O
  cells' own TopVia2 cuts removed"), and ``flow/check_supplies.tcl`` stops
  the flow (FLW-0921) if one is left; ``make check-flow-fails`` plants one
  and sees it stop. The vias added no connection: each strap touches its
  pin on its own layer. The final DEF differs from release 1.2's only in
  those 15 vias of the ``VDD`` and ``VSS`` special nets
  (``scripts/def_compare.py``: placement equal, 511,627 components and all
  192,682 nets' wires the same).
* ``make cut-drc`` (``scripts/cut_drc.py``) runs the kit's main rule deck
  and its extra rules (``sg13g2_maximal``), both through the kit's
  ``run_drc.py``, on cuts of the final GDS round the I/O cells and bond
  pads (to 4 um inside them) and round each SRAM (10 um), 5.380 mm2 of
  the 11.056 mm2 die. The cut runs in 36 parts, one for each tile of a
  6 x 6 grid, grown by 50 um, together with the same cut of the kit's
  cells alone; a marker that the kit's cells alone make in the same place,
  or one within 2 um of a cut's edge inside the die, is listed and not
  counted. ``make signoff`` runs it after the sign-off run, since four of
  its parts beside the sign-off run took the machine to 41.4 GB of 47; the
  pending row ``lamoni:drc`` (``tool:``) names it. ``make cut-drc-fails``
  plants a TopVia2 array over a bond pad and sees the check fail.

Figures of run 31
~~~~~~~~~~~~~~~~~

The final DEF is release 1.2's but for the 15 vias, and every figure that
run 31 measured is that of run 30 to the digits that run 30 recorded:

* Flow to the sealed and filled GDS in 30 minutes on eight threads, with
  another flow beside it; no violation after detailed routing, the routed
  ECO after four rounds.
* Setup +0.187 ns (func and bist, slow corner) and hold +0.094 ns (fast
  corner) in sign-off, every mode and corner; shift setup +2.469 ns.
* Core clock insertion 3.149 ns and skew 0.481 ns, clock-path slew 0.867 ns.
* Idle 7.87% and eight busy links 35.38% of the full-load standard-cell
  power of 118.3 mW (estimates); 93.08% of the flops behind clock gates;
  no SRAM enable while idle.
* IR drop 0.763% (9.16 mV) on VDD and 0.578% (6.94 mV) on VSS; 3.35 nF of
  decap cells in 115,314 cells; 144 spare groups; the clock trunk's worst
  net at 7% (average) and 83% (RMS) of the kit's current limit for its
  width.

Verdicts
~~~~~~~~

* ``make signoff`` (run 31, commit 5e2e3c4): the 15 own checks beside the
  sign-off run passed, and the sign-off command ended SIGNOFF OPEN at six
  cores in 7,485 s: 27 checks passed, and only electrical and mutants (25
  of 30) are open, on their pending rows. Its drc check passed and noted
  that nothing fails under the row ``lamoni:drc``. ``runs/signoff.csv`` is
  this run's, with run 30's figures.
* ``make cut-drc``, after the sign-off run, failed without a verdict:
  KLayout 0.30.8 crashed (signal 11) as it closed the extra-rules deck of
  one of the 72 runs, after the deck had ended and written its report, so
  the kit's ``run_drc.py`` left that run's reports unmerged. Run again on
  the same build it failed the same way on another run. In a third try,
  with commit 635fc2b's script, which runs such a run once more, three
  runs crashed and one of them crashed again. Read off that try's reports
  (the twice-crashed run's two deck reports read directly, outside the
  check), the only counted markers were 52 of Seal.n, one on each part's
  piece of the seal ring, which the cut opens; none lay over the pads or
  SRAMs. Commit 2c340c1 lists Seal.n, not counted (the sign-off's drc runs
  it on the whole die, and it passed), and commit d56751c runs a crashed
  deck run up to three times; ``make cut-drc`` with those scripts on run
  31's build passed: no marker counted (8,702 within 2 um of a cut's edge, 21,206 as the kit's cells alone make them and 52 of Seal.n listed; 2 deck runs run again after a KLayout crash).
* ``make cut-drc-fails`` failed on the planted TopVia2 array as it must (51
  markers of TV2.a, TV2.b and Pad.kR counted).
* On release 1.2's layout (commit c33721f's build), ``make cut-drc``'s
  script, run round each of the ten core supply pads, counted 32,630
  markers of TV2.a, TV2.b, Pad.gR and Pad.kR, all on the 15 via arrays.
* ``signoff run --release`` was not run: the open rows fail it.
* The CI run of commit 5e2e3c4 (``.ci/run``, empty HOME) passed in 21
  minutes beside the sign-off run, its mutants 25 of 30, and that of
  commit a2db683 in 26 minutes.

Open rows
~~~~~~~~~

* ``lamoni:electrical`` (``tool:``): as in releases 1.0 to 1.2, the 32
  link_tx bond pads at 1.908 ns; no pin inside the chip is over a limit.
  Tried again on this layout (``--only electrical`` with the bond pads
  named, 668 s), with the same refusal.
* ``lamoni:mutants``: 25 of 30 on the draw of this RTL, as release 1.2.
* ``lamoni:drc`` (``tool:``): the sign-off command's drc reads no cut
  inside a pad and takes the kit's macros as black boxes; ``make cut-drc``
  stands in. On this layout, ``make cut-drc`` with commit d56751c's
  scripts passed: no marker counted (8,702 within 2 um of a cut's edge, 21,206 as the kit's cells alone make them and 52 of Seal.n listed; 2 deck runs run again after a KLayout crash).

Known weaknesses
~~~~~~~~~~~~~~~~

* ``make cut-drc`` judges only the cut: shapes more than 4 um inside the
  core side of the I/O cells or 10 um from an SRAM are left to the
  sign-off's drc. A marker within 2 um of a cut's edge inside the die is
  not counted, so a fault right there would be missed; a marker that
  coincides in rule and place (grown 5 nm) with one that the kit's cells
  alone make is not counted either. A marker is judged in the part whose
  tile holds its centre, so one longer than 50 um could be judged on a
  clipped copy. Seal.n, which needs the whole seal ring, is listed and
  not counted. Density and antenna rules are not run on the cut (the
  sign-off's drc and antenna checks cover the die). The kit calls its
  extra rules untested.
* The check that no cell crosses a cut's edge, part of ``make cut-drc``,
  has not been seen to fail on a bad input.
* KLayout 0.30.8 crashed (signal 11) as it ended one to three of the 72
  deck runs in each of three tries on run 31's build, once twice in a row
  on one run; ``make cut-drc`` runs such a run up to three times, and
  three crashes of one run fail it.
* The weaknesses of release 1.2 below still hold.

Release 1.2
-----------

Release 1.2 is commit 21a4f2a, the commit of run 30
(``runs/30-make-signoff.rst``). It mends two faults of the RTL and one of
the constraints that were found in release 1.1, on new base layers, and
reads ``CHIP_ID`` 0x4C320300. No target of the specification changed.
Its sign-off ended SIGNOFF OPEN, with the electrical (``tool:``) and
mutants rows open, so the layout is not signed off. Its layout breaks the
kit's rules TV2.a and TV2.b (and the recommended Pad.gR and Pad.kR) at 15
supply via arrays over the core supply bond pads and the VDD pads' rails,
which the sign-off's drc does not read; release 1.3 takes them out (above). The layout is that of
runs 28 and 29 (commits f1156b5 and 611c45c), whose final DEF the flows of
runs 29 and 30 made again byte for byte. Those two runs failed their
sign-off on ``rtl`` alone, and earlier versions of these notes named commit
611c45c as release 1.2; commit 21a4f2a adds to it only the sign-off run's
six cores (``SIGNOFF_THREADS`` in the ``Makefile``). Run 27, at commit
a3a5797 with the same RTL, bench and constraints, had failed on the
parasitics of one net.

What changed from 1.1
~~~~~~~~~~~~~~~~~~~~~

* An input with its ``RANDOM`` bit set could stop for good under lookup
  contention. A random packet whose draw came back while its packet word was
  deferred was routed through the queue's head register and left the queue
  before the header unit's read of that word was taken, and the input then
  waited on that read forever. ``hdr_unit`` now gives ``buf_ctrl`` the
  address of the next word that its fill or walk reads, and ``buf_ctrl``
  keeps that word until the read has landed (commit f5eb740). The header
  reads need no such hold, since their entry's word is not routed yet. The
  bench's ``random_burst`` run stopped an input on release 1.1's RTL and
  passes now.
* ``DROPS`` missed drops that came in one cycle or in consecutive cycles,
  since the counters took only the rising edge of each event line. Every
  counter now counts each cycle that an event line is high (commit 3bcdabd).
  The bench's ``drop_count`` run read 370 for 372 drops on release 1.1's RTL;
  it now also checks ``ERRORS`` for a link error on every port, together and
  apart.
* ``spi_mosi``'s input delay counts from the falling edge of ``spi_sck`` in
  ``func`` and ``bist``, and so in the hand-off SDCs, as a mode 0 host drives
  it: 10 ns of the 100 ns period in place of 60 (commit d7c5125).
  ``make check-sdc`` fails where another edge launches it. On run 27's
  layout the path has 5.302 ns of setup slack at the slow corner.
* ``CHIP_ID`` base-layer revision 3 (commit 4639772).
* The decap fill meets its budget exactly (3,350 pF), where small gaps had
  left it 2.5 pF short.
* The routed ECO keeps the wires of every net that its repairs leave
  unchanged, and its setup repair changes a few cells at a time and moves
  none (runs 25 and 26). On release 1.1's ECO, setup repair had stripped
  the wires of thousands of nets a round, and the loop oscillated; run 27's
  ECO converged after four rounds.
* The sign-off run uses six cores in place of four (commit 21a4f2a). At
  four, the ``rtl`` check's tool calls waited for a core behind DRC, LVS
  and the mutants, and in runs 28 and 29 its first reading of the RTL ran
  out of time after 2 h 53 min.
* The routed ECO writes each net that has a crowded wire point (five path
  ends at one point of a layer) again as chains from its driver's pin,
  with the metal unchanged (commit f1156b5, ``flow/order_wires.tcl``). Run
  27, at commit a3a5797, had joined the straight run through such a point
  instead, and the sign-off's extraction of the DEF then split
  ``net36849`` into two RC trees and failed parasitics.
* The metal-only ECO's change list and patch (``eco/metal_revision_3.*``)
  were made for release 1.1's layout and run at commit f48c1b3 on it (run
  24). They stay in the tree, outside the build and CI; the patch does not
  apply to this release's RTL.

Figures of runs 28 to 30
~~~~~~~~~~~~~~~~~~~~~~~~

Runs 29 and 30 repeated every figure of run 28.


* Flow to the sealed and filled GDS in 40 minutes, with the CI run beside
  it (33 alone in run 27, whose layout differs in the wiring statements of
  two nets only); detailed routing and the routed ECO end with no
  violation, the ECO after four rounds.
* Setup +0.187 ns (func and bist, slow corner) and hold +0.094 ns (fast
  corner) in sign-off, every mode and corner; shift setup +2.469 ns;
  ``spi_mosi`` setup 5.302 ns from the falling edge (slow).
* Core clock insertion 3.149 ns and skew 0.481 ns, clock-path slew 0.867 ns.
* Idle 7.87% and eight busy links 35.38% of the full-load standard-cell power
  of 118.3 mW, decap leakage counted (typical corner, estimates); 93.08% of
  the flops behind clock gates; no SRAM enable while idle.
* IR drop 0.76% on VDD and 0.58% on VSS; 3.35 nF of decap cells in 115,314 cells; 144 spare groups; the
  clock trunk's worst net at 7% (average) and 83% (RMS) of the kit's current
  limit for its width.
* ``CHIP_ID`` reads 0x4C320300 in the RTL and on the final netlist.

Verdicts
~~~~~~~~

* ``make signoff`` (run 30, commit 21a4f2a): every own check passed (15 of
  15), and the sign-off command ended SIGNOFF OPEN at six cores in
  10,180 s: 27 checks passed, ``rtl`` 6 of 6 among them, and only
  electrical and mutants (25 of 30) are open, on their pending rows.
  ``runs/signoff.csv`` is this run's, with run 28's figures.
* ``make signoff`` (run 29, commit 611c45c): every own check passed (15 of
  15), and the sign-off command ended FAIL on ``rtl`` again, at four cores
  in 13,911 s, with no restart. With the event counters under
  ``[[retimed]]``, the check's first reading of the RTL still left
  registers unproved, among them the lookup engines' ``addr_q``,
  ``decided``, ``en_q`` and ``header_q``, and its second reading left
  4,146 array bits on each side without a partner. The same check alone on
  run 28's build, with the same configuration, had passed in 745 s, and
  passed again on run 29's build after the run (777 s). Parasitics, LVS (22 of 22), slack (57 of 57), DRC, IR
  drop, power, clocks, gate simulation (24 of 24), the bench (17 of 17),
  equivalence (6 of 6) and 16 more checks passed; electrical and mutants
  are open on their pending rows. ``runs/signoff.csv`` is this run's, with
  run 28's figures.
* ``make signoff`` (run 28, commit f1156b5): every own check passed (15 of
  15), and the sign-off command ended FAIL on ``rtl``, at four cores in
  12,444 s, with no restart. Its second reading of the RTL named the bits of
  the RTL's two-dimensional arrays flat, where the netlist names them by
  both indices, and left 4,032 registers on each side without a partner
  and 31 event-counter registers undecided; the 8,677 registers that it
  counts as different are those fed by the unpaired ones. On the same
  build, ``signoff run --only rtl`` with the three event counters listed
  under ``[[retimed]]`` passed 6 of 6 in 745 s on its first reading; that
  entry is in ``signoff/lamoni.toml`` since the commit after run 28, and no
  whole sign-off has been run with it. Parasitics, LVS (22 of 22), slack (57 of 57),
  DRC (3 of 3), IR drop, power, clocks (21 of 21), gate simulation (24 of
  24), the bench (17 of 17), equivalence with the synthesised netlist (6 of
  6) and 16 more checks passed; electrical and mutants are open on their
  pending rows.
* ``make signoff`` (run 27, commit a3a5797): every own check passed, and the
  sign-off failed on parasitics: ``net36849`` got no resistors, since the
  extraction of the DEF split its wiring in two where a joined Metal2 run
  passed through a junction. The run was stopped with the session before
  LVS, gate simulation, the mutants and ``rtl`` ended.
* ``signoff run --release`` was not run on release 1.2: the two open rows
  fail it.
* The CI run of commit 21a4f2a (``.ci/run``, empty HOME, four threads)
  passed in 34 minutes beside run 30's sign-off, its mutants 25 of 30.
* The CI run of commit 611c45c (``.ci/run``, empty HOME, four threads)
  passed in 35 minutes.
* The CI run of commit f1156b5 (``.ci/run``, empty HOME, four threads)
  passed in 34 minutes beside run 28's flow, and that of commit bc71692 in
  29 alone, against 19 for release 1.1: the bench's runs now take about 80
  s of CPU time, and the mutants check repeats them for each mutant.

Open rows
~~~~~~~~~

* ``lamoni:electrical`` (``tool:``): as in releases 1.0 and 1.1, the 32 link_tx bond pads at 1.908 ns; no pin inside the chip is over a limit. Tried again on run 28's layout beside run 29 and on run 29's build beside run 30, with the same refusal.
* ``lamoni:mutants``: 25 of 30 on the draw of this RTL (runs 28, 29 and 30 and the CI runs of commits bc71692, f1156b5 and 21a4f2a); the
  five survivors are argued unobservable at the pins in ``signoff/pending``.

Known weaknesses
~~~~~~~~~~~~~~~~

* The ``random_burst`` run finds release 1.1's fault with its seed: on the
  old RTL an input stopped in about one burst in ten with the discard entry
  (seven of thirteen seeds within 12 to 16 bursts), and in none of 48 bursts
  without it. Its two bursts without the discard entry check delivery and
  order but would not have caught that form.
* The bench's ``token_period`` is the mean over packets 2 to 3 of a
  four-packet stream, not over the steady state from the 16th packet that
  the specification now defines.
* The bound on when a drop is made (32,000 core cycles) and the header
  latency at the pins (425 ns) are derived from the RTL and the bench's
  crossing minima, not measured.
* Order is checked for each pair of input and output; packets of one input
  that leave by different outputs are not compared with each other.
* The routed ECO's first round on the trial layout read -1.47 ns with kept
  wires, which was not traced (run 25).
* Global routing still leaves crowded spots (121% at (2131.2, 1238.4) um on
  run 27's layout, which run 28 repeated, 6.3% of the die above 100%).
* The flow does not see a net whose RC graph splits only in the extraction
  of the DEF, since its own extraction reads the router's database; the
  routed ECO's guard is that no net keeps five path ends at one point.
* The sign-off's ``rtl`` check shares the run's cores with the other
  checks, and its first reading of the RTL ended unfinished after 2 h 53
  min in both runs 28 and 29 (four cores), which looks like a time limit;
  that is read off those runs, not off the check. At six cores it passed,
  with its rounds still up to 24 minutes apart (run 30). Another job that
  lengthens the other checks, or fewer cores, can fail it again.
* The weaknesses of releases 1.1 and 1.0 below still hold.

Release 1.1
-----------

Release 1.1 is commit 6798b09, the commit of run 23
(``runs/23-make-signoff.rst``). It adds to release 1.0's base layers what a
production die carries and cannot gain once the base masks exist, and it
rehearses a fix on metal alone. No target of the specification changed.

What changed from 1.0
~~~~~~~~~~~~~~~~~~~~~

* ``CHIP_ID`` at SPI address 0x006, read-only: part number 0x4C32,
  base-layer revision 2 and a four-bit metal revision, 0 at this release
  (reads 0x4C320200). Each revision bit comes from a tie-low and a tie-high
  cell placed side by side, so a change on metal and vias alone can flip it.
  This is a functional change after the RTL freeze (commit c5e6378,
  ``doc/design_review.rst`` row B3); the bench checks every field in the RTL
  and on the final netlist.
* Decap cells, 3.35 nF at the slow corner in 115,028 cells, placed before
  detailed routing: first beside the clock trunk and H-tree, along the SRAMs
  and in the densest bins, then over the rest of the whitespace, with a fifth
  of every free piece of row kept for the routed ECO (the budget is in
  ``doc/plan.rst``, row B1).
* 144 spare-cell groups of 14 cells on a 217 um grid, placed fixed after scan
  stitching, inputs tied, outputs open; every point of the core is within
  253 um of a group (row B2). ``doc/integration.rst`` lists them.
* The clock trunk and H-tree route at twice the width and spacing on Metal3
  to Metal5 (``make clock-trunk`` gives their currents against the kit's
  limits).
* The routed ECO runs up to twelve rounds, since on the new layout reroutes
  through a crowded spot kept undoing the repairs (runs 21 and 22).
* ``make eco-metal``: a metal-only ECO stage on the release's routed
  database, with its own sign-off configuration (``signoff/eco/lamoni.toml``),
  rehearsed from metal revision 0 to 3 (run 24). ``make signoff`` stays at
  revision 0.

Figures of run 23
~~~~~~~~~~~~~~~~~

* Flow to the sealed and filled GDS in 47 minutes; detailed routing and the
  routed ECO end with no violation, the ECO after nine rounds.
* Setup +0.220 ns (func and bist, slow corner) and hold +0.092 ns (fast
  corner) in sign-off, every mode and corner; shift setup +2.765 ns.
* Core clock insertion 3.137 ns and skew 0.510 ns, clock-path slew 0.867 ns.
* Idle 8.08% and eight busy links 35.21% of the full-load standard-cell power
  of 117.2 mW, decap leakage counted (typical corner, estimates); 92.70% of
  the flops behind clock gates; no SRAM enable while idle.
* IR drop 0.79% on VDD and 0.59% on VSS; 3.35 nF of decap cells; 144 spare
  groups; the clock trunk's worst net at 6% (average) and 72% (RMS) of the
  kit's current limit for its width.
* ``CHIP_ID`` reads 0x4C320200 in the RTL and on the final netlist.

Verdicts
~~~~~~~~

* ``make signoff`` (run 23): every own check passed (15 of 15), and the
  sign-off command ended ``SIGNOFF OPEN lamoni (not signed off): 27 passed;
  open: mutants, electrical`` in 7,101 seconds at four cores, with no
  restart (DRC 3 of 3, LVS 22 of 22, gate simulation 20 of 20, slack 57 of
  57, clocks 21 of 21).
* ``signoff run --release`` was not run on release 1.1: it takes about two
  hours, and the sign-off of the metal-only rehearsal took the machine after
  run 23. On release 1.0 it failed on the two open rows alone.
* Metal-only rehearsal (run 24): base layers and placement equal to the
  release's, the netlist equivalent to the RTL at revision 3, and its own
  sign-off run (drc, lvs, antenna, equiv, slack, electrical, frozen) ended
  ``SIGNOFF PARTIAL lamoni (not signed off): 6 passed; open: electrical``,
  electrical open on the ``tool:`` row alone, as the release's.

Open rows
~~~~~~~~~

* ``lamoni:electrical`` (``tool:``): as in release 1.0, the 32 link_tx bond
  pads at 1.909 ns; no pin inside the chip is over a limit.
* ``lamoni:mutants``: 24 of 30 on the same draw as release 1.0. The five
  survivors of release 1.0 remain, and ``buf_ctrl.sv:444``, which run 20
  proved equivalent, was left undecided within the proof's 75 CPU seconds.

Known weaknesses
~~~~~~~~~~~~~~~~

* The decap budget rests on a core supply loop of at most 2 nH, a
  requirement on the package and board, and on a 5% droop allowance, since
  the specification names neither; within-cycle ripple is not budgeted and
  no dynamic drop analysis was run.
* Global routing leaves a crowded spot near (2116.8, 1684.8) um at up to
  146%, where reroutes in the routed ECO can take nets a long way round;
  the ECO needed nine rounds.
* On the clock trunk's 0.20 um stubs and single vias the RMS current at the
  typical corner is above the technology LEF's average-current limit; the
  kit gives no RMS limit.
* The filled GDS is not repeatable byte for byte (fill in tiles on four
  threads), though equal as a layout.
* The weaknesses of release 1.0 below still hold.

Release 1.0
-----------

Release 1.0 of Lamoni-PRS is commit 2b702ff, the commit that ``make
signoff`` ran on whole from a clean checkout with an empty build folder, with
the flow at eight threads and the sign-off run at four (run 20,
``runs/20-make-signoff.rst``). Its RTL, constraints and flow are those of
commit f835d55 (run 19), and its final DEF is run 19's byte for byte. The
commits after it up to 4850b25 add run records and documents only.

What it contains
~~~~~~~~~~~~~~~~

The repository holds everything that rebuilds the chip: the RTL, the bench,
the constraints of the three modes, the flow from synthesis to the sealed and
filled GDS, the sign-off configuration with its locked limits, and the
project's own checks. No built file is committed. ``make signoff`` writes the
hand-off below into ``build/``, and ``make views`` adds the integration views.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - item
     - where it is written
     - made by
   * - sealed and filled GDS, final DEF
     - ``build/lamoni-back/final/lamoni.{gds,def}``
     - ``make gds`` (inside ``make signoff``)
   * - pinout of the 91 pads
     - ``doc/pinout.rst``, checked against the final DEF
     - ``make pinout`` (inside ``make signoff``)
   * - idle, eight-busy and full-load power
     - ``build/lamoni/checks/power_estimate.txt``
     - ``make power-estimate`` (inside ``make signoff``)
   * - BIST on the final netlist, with planted faults
     - ``build/lamoni/checks/bist_fault/``
     - ``make bist-fault`` (inside ``make signoff``), and sign-off's gate
       simulation of the bist run
   * - LEF, Liberty at three corners, netlists, SPEF, SDC
     - ``build/lamoni-back/views/``
     - ``make views``
   * - integration notes
     - ``doc/integration.rst``
     -

Figures of run 20
~~~~~~~~~~~~~~~~~

* Flow to the sealed and filled GDS in 22 minutes; detailed routing and
  every ECO round end with no violation.
* Setup +0.371 ns (func, slow corner) and hold +0.091 ns (fast corner) in
  sign-off, every mode and corner; shift setup +2.350 ns.
* Core clock insertion 3.204 ns and skew 0.448 ns, clock-path slew 0.867 ns
  (``make clock-check``).
* Idle 8.39% and eight busy links 35.59% of the full-load standard-cell
  power of 118.3 mW, 174.8 mW in all with SRAMs and pads (typical corner,
  estimates); 93.28% of the flops behind clock gates; no SRAM enable while
  idle.
* 91 pads as the plan's edge table; 32 scan chains of 717 to 718 flops on
  the final netlist; BIST fails on exactly the SRAMs with planted stuck bits,
  on the RTL and the final netlist.

Verdicts
~~~~~~~~

* ``make signoff`` (run 20): every own check passed, and the sign-off
  command ended ``SIGNOFF OPEN lamoni (not signed off): 27 passed; open:
  mutants, electrical`` in 7,053 seconds at four cores, with no restart (DRC
  3 of 3, LVS 22 of 22, gate simulation 20 of 20, slack 57 of 57, clocks 21
  of 21).
* ``signoff run build/lamoni-back/lamoni.toml --release``, on the
  configuration copy that ``make signoff`` writes for this layout, run after
  run 20 on the same build: ``SIGNOFF FAIL lamoni (not signed off): 28
  passed; failed: mutants, electrical``. The two open rows fail under the
  release bars, and nothing else does; the record check passes (24 of 24)
  against run 20's ``runs/signoff.csv``.

Open rows
~~~~~~~~~

``signoff/pending`` holds two rows.

* ``lamoni:electrical``, a ``tool:`` row. The sign-off command takes an
  output pad's own pad pin as facing the board under ``timing.macro_pin``,
  but refuses the bond pad's pin on the same node, so the 32 link_tx bond
  pads read 1.909 ns into the specified 10 pF against the SDC's 1.5 ns at the
  slow corner. ``make board-nets`` stands in, inside ``make signoff``: each
  output pad's board node has its load within the pad's transition tables
  (2 to 30 pF) and its slews within their values (5.98 ns at the slow
  corner). No pin inside the chip is over a limit. Named exactly, one by
  one, the bond pads were refused in the same way.
* ``lamoni:mutants``: 25 of 30 caught over all modules (26 needed), control
  logic passing, in runs 19 and 20. Three bench changes were made against
  the survivors (20 to 22, 22 to 23 and 23 to 24 of 30, then 25 on the draw
  of the fixed RTL). The five survivors look unobservable at the chip's pins
  by reading the RTL against the specification, which is not proven. The CI
  run of commit beab783 and a later ``make signoff`` of commit 4850b25 on a
  clean checkout, with the same RTL and bench, caught 24: there
  ``buf_ctrl.sv:444`` (``hd_in_tail`` stuck at 0) was left undecided, which
  runs 19 and 20 proved equivalent (``runs/09-mutants.rst``). So release
  1.0's figure is 24 or 25 of 30. The sign-off gives that proof 75 seconds
  of CPU time, so machine load bears on it only through the speed of each
  core; its search also changes with the netlist it reads.

Known weaknesses
~~~~~~~~~~~~~~~~

* At eight cores, with another job beside it, the sign-off run went past
  this machine's memory in runs 15, 18 and 19, so ``make signoff`` now runs
  it at four (``SIGNOFF_THREADS``). Run 20 left 14 GB of 47 free.
* The filled GDS differs in byte order between runs 19 and 20, since the
  metal fill runs in tiles on four threads. As layouts the two are equal
  (``scripts/gds_compare.py``).
* The power figures are estimates at the typical corner only.
* The pinout check takes the plan's north row to spread ``rst_n`` among the
  ports like the supplies; read literally, the row puts it after port 23.
* The Liberty models leave out exceptions with ``-to`` or ``-through``, so
  they may be tighter than the chip on the bounds between asynchronous
  clocks.
* BIST covers the SRAMs through their BIST pins only, with solid data words,
  and no retention pause (``doc/integration.rst``).
* The tree builder may clone a clock mux; the flow joins the clone to the
  trunk, and run 18 showed that a clone can carry a small subtree that is
  early in shift.
