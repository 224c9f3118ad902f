Make signoff of commit 5e2e3c4 (release 1.3)
=============================================

``make signoff THREADS=8 SIGNOFF_RECORD=--record CUT_DRC_JOBS=14`` on a
clean checkout, 2026-12-27 and 28. The checkout was cloned at commit
6158e80, and ``make gds THREADS=8`` built the flow there from an empty build
folder (21:55 to 22:25 UTC). The checkout was then moved on to commit
59cebf7, whose ``flow/backend.mk`` (an input of the clock tree stage) runs
``make cut-drc`` after the sign-off run, and ``make gds THREADS=8`` redid
the back end from the clock tree (23:13 to 23:45). ``make signoff`` started
at 23:46:25 on commit 59cebf7. At 00:18, during the sign-off run, the
checkout was moved on to commit 5e2e3c4 (a fast forward with no local
change), which changes only ``scripts/cut_drc.py`` and
``scripts/checks.mk``: no stage's content key and nothing in the sign-off
run reads them, and ``make cut-drc`` after the sign-off run ran commit
5e2e3c4's. The sign-off run used six cores (``SIGNOFF_THREADS``).

The commit differs from release 1.2 (commit 21a4f2a, run 30) in the pad
feeds' vias, the new own check ``cut-drc``, the pending row ``lamoni:drc``
and documents: RTL, bench, constraints, sign-off configuration and limits
are the same.

The run went through whole, with no restart. The sign-off ended SIGNOFF
OPEN after 7,485 s: 27 checks passed, and only electrical and mutants are
open, on their pending rows. The 15 own checks beside it passed. The own
check ``cut-drc``, after the sign-off run, failed without a verdict, since
KLayout crashed as it closed one of its 72 deck runs, and so in two more
tries; read off the third try's reports, outside the check, only 52
markers of Seal.n counted, an effect of the cut's parts. ``make cut-drc``
with commit d56751c's scripts, which list Seal.n and run a crashed deck run
up to three times, passed: no marker counted (8,702 within 2 um of a cut's edge, 21,206 as the kit's cells alone make them and 52 of Seal.n listed; 2 deck runs run again after a KLayout crash). The layout is not signed off.

Flow
----

The flow repeated run 30 step for step up to the pad feeds: the same
synthesis, 53.01% utilization at the first floorplan. The pad feeds then
took out the vias that the grid generator had put over the I/O cells' own
TopVia2 cuts, and the supply check found none left::

  pad_straps: 10 supply pads strapped to the core ring
  pad_straps: 15 supply vias over the I/O cells' own TopVia2 cuts removed
  check_supplies: 1296 SRAM supply bars checked, 0 without a via
  check_supplies: 0 supply vias over the I/O cells' own TopVia2 cuts

From there the flow went as in run 30: 603 tracks over at global routing,
3,350.0 pF of decap in 115,314 cells (38.5% of the free sites left free),
no violation after detailed routing, and four func ECO rounds (the last
two routing 174 and 57 nets again). Both builds made the same final DEF
byte for byte (SHA-256 dfe79410fdd1661a...). Against release 1.2's final
DEF, which the flow of commit c33721f made again on this machine the same
evening byte for byte (SHA-256 c58775b3...), ``scripts/def_compare.py``
reads::

  def_compare: components 511627 and 511627; added 0, removed 0, changed 0
  def_compare: nets 192682 and 192682; 0 with other pins, 0 more with other wires
  def_compare: PASS placement

and the two DEFs' ``SPECIALNETS`` differ only in the 15 vias: five
``via6_7_70000_70000_35_35`` over the VDD bond pads, five
``via6_7_15000_65000_33_7`` or ``via6_7_65000_15000_7_33`` over the VDD
pads' rails, and five ``via6_7_70000_70000_35_35`` over the VSS bond pads.

Sign-off
--------

The sign-off run took 7,485 seconds at six cores, 23:46 to 01:51 UTC
(``build/lamoni-back/reports/signoff.log``; 10,180 in run 30, which had a
CI run and a left-over DRC process beside it for part of the time; this
one had the CI run, the cut-drc trials above and ``make cut-drc-fails``
beside it), and ended::

  SIGNOFF OPEN lamoni (not signed off): 27 passed; open: mutants, electrical; not applicable: frozen, rebuilt, levels, faults, record

::

  PASS lock, design, size (2 of 2), structure (7 of 7), bench (17 of 17),
       placement (3 of 3), antenna, coverage (3 of 3), grid (11 of 11),
       equiv (6 of 6), crossings (15 of 15), parasitics (3 of 3),
       slack (57 of 57), corners (15 of 15), power (5 of 5),
       clocks (21 of 21), constrained (26 of 26), exceptions (3 of 3),
       sdc (34 of 34), drc (3 of 3), ir (2 of 2), gatesim (24 of 24),
       routing (5 of 5), macros (39 of 39), rtl (6 of 6, 6,177 s),
       lvs (22 of 22, 7,485 s), goals (3 of 3)
  OPEN  electrical   25 of 28 items passed, 2977 s
        fail slew/func/slow_1p08V_125C: 32 pins over; worst IO_BOND_u_pad_link_tx_26/pad 1.908 ns (at most 1.5)
        (the same in shift and bist)
  OPEN  mutants      1 of 2 items passed, 6547 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

The drc check passed as on release 1.2's layout and printed, among its
notes::

  note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist, bondpad_70x70, sg13g2_Corner, ...
  note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
  note: nothing fails under the pending row lamoni:drc in signoff 1.6d: remove the row if its fault is mended

The row stays: the check it names does not read the areas that
``make cut-drc`` judges. The five surviving mutants are those of runs 28 to
30 (``signoff/pending``). The figures that the run wrote to
``runs/signoff.csv`` are run 30's to the last digit (the file is
unchanged): setup slack +0.187 ns, hold +0.094 ns, token period 31.78,
header latency 22, power of the workload run 212.7 mW (typical), cell area
3,000,952 um2, wire length 19.61 m, 152,653 cells at synthesis. IR drop:
VDD 0.763% (9.16 mV), VSS 0.578% (6.94 mV). The machine's used memory
peaked at 41.4 GB of 47 GB (one-minute samples) at 00:24, with the cut-drc
trial beside the run, which was then stopped; before it, with the CI run
and the pad cuts beside, it reached 38.6 GB, and after it at most 36.9 GB
(35.4 GB once ``make cut-drc-fails`` had ended).

Own checks
----------

The 15 own checks beside the sign-off run passed
(``build/lamoni-back/reports/own_checks.txt``), with run 30's figures:
clock insertion 3.149 ns, skew 0.481 ns, clock-path slew 0.867 ns; clock
trunk worst ``clk_core_quarter0_clk`` at 7% (average, slow) and 83% (RMS,
typical) of 0.80 mA at 0.40 um; gate share 93.08%; power idle 7.87% and
busy8 35.38% of full load; no SRAM enable while idle; spares 144 groups of
14 cells; 91 pads as ``doc/pinout.rst``. ``make cut-drc`` after the sign-off
run (01:52 to 02:39) failed, the 16th; see below.

The kit's decks on cuts of the GDS
----------------------------------

``scripts/cut_drc.py`` cuts the final GDS to 11 windows, 5.380 mm2 of the
11.056 mm2 die: the ring from the die's edge to 4 um inside the I/O cells
and bond pads, and each SRAM grown by 10 um. It splits them into 36 parts
(the tiles of a 6 x 6 grid, each grown by 50 um), writes each part of the
chip and of the kit's 456 cells alone, and runs the kit's ``run_drc.py``
(main deck and extra rules, no density) on each, one core a run.

Release 1.3's layout (run 31's build):

- Inside ``make signoff`` (commit 5e2e3c4's script, 14 runs at a time,
  01:52 to 02:39): 71 of the 72 runs ended with their reports. The kit
  cells' cut of part 1_4 did not: its extra-rules deck logged "KLayout DRC
  run for maximum ruleSet completed" and wrote its report, and KLayout
  then ended on signal 11 in ``db::DeepShapeStore``'s destructor
  (``__libc_free``), so ``run_drc.py`` raised and merged nothing. The check
  failed, as it must on a run without its report::

    FAIL cut-drc: no full report, main log or extra-rules log in build/lamoni-back/reports/cut_drc/part_1_4/kit (see build/lamoni-back/reports/cut_drc/part_1_4/kit.log)

  That run alone again, on one core, completed in 522 s.
- ``make cut-drc`` again on the same build and script (02:40 to 03:23):
  the same crash, in the kit cells' cut of part 3_5 this time, after its
  deck had ended in 202.55 s.
- ``make cut-drc`` with commit 635fc2b's script on the same build (03:25
  to 04:07), which runs a run without its report once more from an empty
  folder: three runs crashed at exit (the chip's cuts of parts 3_1 and 2_1
  and the kit cells' cut of part 2_4), and the kit cells' cut of part 2_4
  crashed again, so the check failed on it.
- Those 72 runs were then read by a copy of the script outside the
  repository that runs nothing and reads the twice-crashed run from its two
  deck reports (both decks had logged "completed in"). It counted 52
  markers, all of Seal.n ("Sealring must be enclosed by an unbroken Passiv
  ring"), one on each piece of the seal ring that a part holds, such as
  (32.199, 53.199)-(36.401, 324.001) um: the rule looks for the hole that
  the Passiv ring round the seal ring makes, and a part holds an open
  piece. The seal ring is drawn in the top cell, so the kit cells' cut
  has none. The sign-off's drc ran Seal.n on the whole die and passed.
  Listed and not counted: 8,702 markers within 2 um of a window's edge
  inside the die (among them TV2.a 123, TV2.c 197 and TV2.d 197 on the
  clipped cuts of via arrays that a window's edge crosses, at the supply
  pads' straps 1 to 5 um beyond the pads and at the SRAM windows' edges,
  which the sign-off's drc judges whole, and metal and fill rules where
  wires and fill are clipped), and 21,206 as the kit's cells alone make them (Pad.kR 15,396
  under the bond pads, metal1_pin_Offgrid 4,552 in the I/O cells, Pad.fR
  between each bond pad and its I/O cell, Pad.d1R 107). No TV2.a or TV2.b
  marker lay over a pad, and none of TV2.b anywhere (all TV2 markers were
  listed again, with their places, by a second reading).
- Commit 2c340c1 lists Seal.n and does not count it; on a cut of 130 x 170
  um at the bottom edge round a bond pad and the seal ring (two parts) the
  check then passed, with Seal.n x2 listed. Commit d56751c runs a deck run
  without its report up to three times.
- ``make cut-drc`` with commit d56751c's ``scripts/cut_drc.py`` and
  ``scripts/checks.mk`` on the same build (the checkout at commit 635fc2b
  with those two files from d56751c; 04:15 to 05:14): PASS, in 3,551 s, 2 deck runs run again after a KLayout crash::

    PASS cut-drc: main and extra rules on 5.380 mm2 round 456 kit cells (I/O cells, bond pads, SRAMs), no marker counted (8702 on window edges, 21206 as the kit cells alone make them, 52 of rules of the whole seal ring), 3551 s


Its retry was first tried through a stand-in for ``run_drc.py``, outside
the repository, that failed each run's first call: every run of the two
parts round the planted fault was run again and the check then ended as
without the stand-in.

Release 1.2's layout (commit c33721f's build, final DEF as run 30's), each
core supply pad with its bond pad cut out alone (the script's box, 30 um
round the pad), two pads at a time on one core each, 23:58 to 00:10,
beside the sign-off run:

.. list-table::
   :header-rows: 1

   * - pads
     - counted markers, each pad
   * - the five VDD pads (bond pad and rail)
     - TV2.a 564, TV2.b 2,152, Pad.gR 140, Pad.kR 1,089 (3,945)
   * - the five VSS pads (bond pad)
     - TV2.a 200, TV2.b 1,152, Pad.gR 140, Pad.kR 1,089 (2,581)

In all 32,630 markers of four rules (TV2.a "Min. and max. TopVia2 width:
0.9 um", TV2.b "Min. TopVia2 space: 1.06 um", and the recommended Pad.gR,
TopMetal1 enclosure of TopVia2 within the pad, and Pad.kR, no TopVia2
under the pad opening), every one on the cuts of the grid's via arrays
laid over the cells' own, for example TV2.a at (75.620, 1860.620) um on
the VSS pad of the left edge, (995.240, 294.940) um on the rail of the
bottom edge's VDD pad and (3034.020, 642.320) um on that of the right edge's
lower VDD pad. The kit's cells alone make Pad.kR under each bond pad (143
markers a pad) and Pad.fR between each bond pad and its I/O cell; those are
not counted. The cut round the whole ring and the SRAMs was not run on
release 1.2's layout.

``make cut-drc-fails CUT_DRC_JOBS=2`` on this build (00:27 to 00:28, beside
the sign-off run) planted 25 TopVia2 cuts over the bond pad at (1625.000,
70.000) um, cut 30 um round it (two parts), and the check failed as it
must::

  cut-drc: counted: Pad.kR x25 at (1630.855, 75.855) in lamoni_chip$1; ...
  cut-drc: counted: TV2.a x2 at (1630.855, 75.855) in lamoni_chip$1; ...
  cut-drc: counted: TV2.b x24 at (1630.855, 80.482) in lamoni_chip$1; ...
  FAIL cut-drc: 51 markers of 3 rules

The first form of the script ran the two decks on one cut of all windows
each, side by side: the extra rules ran on one core for over 45 minutes on
each cut and the two cuts held up to 20 GB in all, so the script now runs
parts side by side and ``make signoff`` runs it after the sign-off run. A
trial of the parts on this layout beside the sign-off run (four at a time)
was stopped at 00:24, when the machine's used memory reached 41.4 GB.

Electrical row tried again
--------------------------

``signoff run --only electrical`` on commit 6158e80's build (the same final
DEF), with ``IO_BOND_u_pad_link_tx_*/pad`` added to the
``[[timing.macro_pin]]`` names and its own ``--out``, 22:28 to 22:40,
stopped as before::

  ERROR electrical   0 of 1 items passed, 668 s
          error run: [[timing.macro_pin]] IO_BOND_u_pad_link_tx_*/pad matches no macro or pad pin (INSTANCE/PIN)

The row stays open with its ``tool:`` reason, and ``make board-nets``
stands in.

CI
--

``.ci/run`` on a clean clone of commit 5e2e3c4, with an empty HOME, passed
in 21 minutes (23:52 to 00:13, beside the sign-off run): its mutants 25 of
30 with two others proved equivalent, and ``make check-flow-fails`` saw
the supply check stop on a via planted over a bond pad (FLW-0921).

Not checked here
----------------

``signoff run --release`` was not run: the open rows fail it by
definition. ``make views``, ``make timing-corners`` and ``make spare-doc``
were not run on this layout. ``make layout-picture`` made
``runs/layout.png`` from this run's final DEF. ``make signoff`` of the
later commits (635fc2b, 2b1998e, 2c340c1 and d56751c) was not run. They
differ from commit 5e2e3c4 in ``scripts/cut_drc.py``,
``scripts/checks.mk`` and, in commit 2b1998e, a comment of
``flow/backend.mk``, an input of the clock tree stage's content key: a
build of those commits redoes the back end from the clock tree, which was
not run.
