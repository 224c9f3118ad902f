Make signoff of commit 21a4f2a (release 1.2)
=============================================

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` on a clean checkout of
commit 21a4f2a. The checkout was cloned at commit ce4c17d, and ``make gds
THREADS=8`` built the flow there from an empty build folder (07:14 to
08:10 UTC). The checkout was then moved on to commit 21a4f2a (a fast
forward with no local change), and ``make signoff`` at 09:38 redid no
stage of the flow: commit 21a4f2a, the child of ce4c17d, changes only the
``Makefile``, which no stage's content key reads. The sign-off run used six
cores, the new default of ``SIGNOFF_THREADS``.

The commit differs from commit 611c45c (run 29) in that default and in
documents: RTL, bench, constraints, every flow script and the sign-off
configuration are the same.

Beside the flow ran the trials of the ``rtl`` check and the electrical
retry below. Beside the
sign-off ran, for its first 12 minutes, one DRC process left over from a
stopped trial, and from 11:25 a CI run (``.ci/run``, four threads, 34
minutes); nothing else did.

The run went through whole, with no restart. Every own check passed, and
the sign-off ended SIGNOFF OPEN after 10,180 s: 27 checks passed, ``rtl``
among them for the first time on this RTL, and only electrical and
mutants are open, on their pending rows. The layout is not signed off.

Flow
----

The flow repeated runs 28 and 29 step for step, in 56 minutes to the
filled GDS beside the trials (40 in run 29): the same synthesis
(``1_2_yosys.v`` byte for byte), the same ECO rounds, and ``order_wires``
again wrote ``_100889_`` and ``net36849`` as chains. The final DEF is byte
for byte that of runs 28 and 29 (SHA-256 c58775b3...). The layout picture,
``make views``, ``make timing-corners`` and ``make spare-doc`` were not run
again, since they read that DEF alone: their figures in the documents are
run 29's, on the same bytes.

Own checks: 15 of 15 passed (``build/lamoni-back/reports/own_checks.txt``),
with run 29's figures: clock insertion 3.149 ns, skew 0.481 ns, clock-path
slew 0.867 ns; clock trunk worst ``clk_core_quarter0_clk`` at 7% (average,
slow) and 83% (RMS, typical) of 0.80 mA at 0.40 um; gate share 93.08%;
power idle 7.87% and busy8 35.38% of full load; spares 144 groups of 14
cells.

Sign-off
--------

The sign-off run took 10,180 seconds at six cores, 09:38 to 12:28 UTC
(``build/lamoni-back/reports/signoff.log``; 13,911 at four in run 29), and
ended::

  SIGNOFF OPEN lamoni (not signed off): 27 passed; open: mutants, electrical; not applicable: frozen, rebuilt, levels, faults, record

::

  PASS lock, design, size (2 of 2), structure (7 of 7), bench (17 of 17),
       placement (3 of 3), antenna, coverage (3 of 3), grid (11 of 11),
       equiv (6 of 6), crossings (15 of 15), parasitics (3 of 3),
       slack (57 of 57), corners (15 of 15), power (5 of 5), drc (3 of 3),
       exceptions (3 of 3), clocks (21 of 21), constrained (26 of 26),
       sdc (34 of 34), ir (2 of 2), gatesim (24 of 24), macros (39 of 39),
       rtl (6 of 6, 7437 s), routing (5 of 5), lvs (22 of 22, 10180 s),
       goals (3 of 3)
  OPEN  electrical   25 of 28 items passed, 3305 s
        fail slew/func/slow_1p08V_125C: 32 pins over; worst IO_BOND_u_pad_link_tx_26/pad 1.908 ns (at most 1.5)
        (the same in shift and bist)
  OPEN  mutants      1 of 2 items passed, 8791 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

The five surviving mutants are those of runs 28 and 29 (``signoff/pending``).
The figures that the run wrote to ``runs/signoff.csv`` are run 28's and
29's to the last digit (the file is unchanged): setup slack +0.187 ns,
hold +0.094 ns, token period 31.78, header latency 22, power of the
workload run 212.7 mW (typical), cell area 3,000,950 um2, wire length
19.61 m, 152,653 cells at synthesis.

The ``rtl`` check
~~~~~~~~~~~~~~~~~

The check passed in the whole run for the first time since release 1.1.
The comparison rounds of its first reading were logged as they came, by
polling the check's folder every 10 s for a new ``abc.aig`` (its size) and
``abc.log.cmd`` (its conflict limit); minutes from the start of the
sign-off run:

- 32 to 53 min: three rounds at a limit of 100 on 1.7 MB, as alone, but
  up to 19 minutes apart where alone they are one;
- 74 to 88 min: three rounds on 807, 800 and 415 kB, which no run alone
  made;
- 112 to 121 min: six rounds at a limit of 5,000 on 1.7 MB;
- 123 to 124 min: 7.6 MB at 100, then 76 kB at 3,000, and ``points.txt``
  empty.

It passed 6 of 6 at 7,437 s (124 minutes) of the run.

How the check was found to starve
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Runs 28 and 29, at four cores, failed ``rtl``: the first reading of the
RTL ended unfinished 2 h 53 min after it began (10,425 s in run 28 and
10,357 s in run 29), and the second, optimised reading then left the bits
of the RTL's two-dimensional arrays without partners. Alone on the same
build the check had passed. Trials this session, each ``signoff run
build/lamoni-back/lamoni.toml --only ...`` on run 29's build with an own
``--out``, found what differs:

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - checks and cores, and what ran beside
     - ``rtl``
     - its comparison rounds
   * - ``rtl,size -j 4``, beside the next one and the flow
     - PASS, 1,004 s
     - as alone: seven rounds at 100 on 1.7 MB a minute apart, 7.6 MB at
       100, 72 kB at 3,000
   * - ``rtl,equiv -j 4``, beside the one above and the flow
     - PASS, 1,045 s
     - the same rounds, one by one
   * - ``rtl -j 4`` with 16 busy loops and the flow (load 20)
     - PASS, 1,291 s
     - the same
   * - ``rtl -j 1``
     - PASS, 842 s
     - the same
   * - ``rtl`` with lock, design, bench, coverage, gatesim, size, equiv,
       structure and crossings, ``-j 4``
     - PASS, 1,854 s
     - the same, up to 4 minutes apart while gatesim ran
   * - ``rtl`` with placement, macros, grid, routing, antenna, power, ir,
       drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
       constrained and exceptions, ``-j 4``
     - stopped after 80 min
     - the second round's problem written at 08:49; its ABC process
       started only about 09:33, once a core was free of DRC and LVS

So neither the machine's load nor another check's results turn the check:
its tool calls wait for one of the run's cores, and at four cores, beside
DRC, LVS and the mutants, a round waited 44 minutes. The sign-off run's
cores went from four to six (commit 21a4f2a). In this run the rounds were
still up to 24 minutes apart until DRC ended, and the check took another
path, but it finished its first reading within 124 minutes and passed.

The sign-off run's memory peaked at 38.9 GB used of 47 GB (one-minute
samples), with the CI run not yet beside it; at four cores run 29 was not
sampled.

Electrical row tried again
--------------------------

Beside the flow, ``signoff run --only electrical`` on run 29's build, with
``IO_BOND_u_pad_link_tx_*/pad`` added to the ``[[timing.macro_pin]]``
names, stopped as before::

  ERROR electrical   0 of 1 items passed, 1366 s
          error run: [[timing.macro_pin]] IO_BOND_u_pad_link_tx_*/pad matches no macro or pad pin (INSTANCE/PIN)

The row stays open with its ``tool:`` reason, and ``make board-nets``
stands in.

Not checked here
----------------

``signoff run --release`` was not run: the two open rows fail it by
definition. The layout picture, the hand-off views, ``make
timing-corners`` and the spare-cell list were not made again (see Flow).
Which of the check's rules makes it change path under waiting was not
read; only its folder, its printed notes and the processes' start times
were. The metal-only ECO's change list and patch belong to release 1.1's
layout (commit f48c1b3) and were not run on this one.

The CI run of commit 21a4f2a (``.ci/run``, empty HOME, four threads)
passed in 34 minutes beside the sign-off run, its mutants 25 of 30 with
two others proved equivalent.
