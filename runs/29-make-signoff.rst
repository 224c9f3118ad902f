Make signoff of commit 611c45c (release 1.2)
============================================

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` on a clean checkout of
commit 611c45c with an empty build folder. The flow ran at eight threads and
the sign-off run at four (``SIGNOFF_THREADS``). A retry of the electrical
row (``signoff run --only electrical`` on run 28's build, about 19 minutes)
ran beside the flow; ``make views``, ``make timing-corners``,
``make layout-picture`` and ``make spare-doc`` ran beside the sign-off run
for a few minutes each, and a CI run (``.ci/run``, four threads) for 35
minutes of its last hour; nothing else did.

The commit differs from run 28's (f1156b5) in the sign-off configuration,
the pending list and documents alone: the three event counters of ``regfile`` are listed under
``[[retimed]]`` in ``signoff/lamoni.toml``, so that the ``rtl`` check
compares their logic as a whole. RTL, bench, constraints and every flow
script are the same.

The run went through whole, with no restart. The flow reached the sealed and
filled GDS in 40 minutes, every own check passed, and the sign-off ended
SIGNOFF FAIL on ``rtl`` again, as in run 28, with 26 checks passing and
electrical and mutants open on their pending rows. The ``[[retimed]]``
entry did not keep the check on its first reading of the RTL, as it had in
the trial on run 28's build.

Flow
----

The flow repeated run 28 step for step, in 40 minutes to the filled GDS:
the same synthesis (1_2_yosys.v byte for byte), the same four func ECO
rounds, and ``order_wires`` again wrote ``_100889_`` and ``net36849`` as
chains. The final DEF is byte for byte run 28's (SHA-256 c58775b3...); the
GDS differs in its time stamps alone (same size, 404,358,306 bytes).

Own checks: 15 of 15 passed (``build/lamoni-back/reports/own_checks.txt``),
with run 28's figures: clock insertion 3.149 ns, skew 0.481 ns, clock-path
slew 0.867 ns; clock trunk worst ``clk_core_quarter0_clk`` at 7% (average,
slow) and 83% (RMS, typical) of 0.80 mA at 0.40 um; 33 board nodes, none
failed; gate share 93.08%; power idle 7.87% and busy8 35.38% of full load;
spares 144 groups of 14 cells. The layout picture came out byte for byte
as the committed ``runs/layout.png``, and ``make spare-doc`` changed only
the run named in ``doc/spare_cells.inc``.

``make timing-corners`` on the routed layout: func setup +0.147 ns (slow)
and hold +0.100 ns (fast); ``spi_mosi`` setup +5.302 ns (slow) and +7.706
ns (fast) from the falling edge of ``spi_sck``. ``make views``, one corner
a session: slow setup 0.147 ns and hold 0.236 ns, typical 2.426 and 0.152
ns, fast 3.089 and 0.100 ns; SPEF about 482 MB a corner.

Sign-off
--------

The sign-off run took 13,911 seconds at four cores
(``build/lamoni-back/reports/signoff.log``) and ended::

  SIGNOFF FAIL lamoni (not signed off): 26 passed; failed: rtl; open: mutants, electrical; not applicable: frozen, rebuilt, levels, faults, record

::

  PASS lock, design, size (2 of 2), structure (7 of 7), bench (17 of 17),
       antenna, equiv (6 of 6), coverage (3 of 3), crossings (15 of 15),
       grid (11 of 11), drc (3 of 3), placement (3 of 3), parasitics (3 of 3),
       slack (57 of 57), corners (15 of 15), power (5 of 5),
       exceptions (3 of 3), clocks (21 of 21), constrained (26 of 26),
       sdc (34 of 34), ir (2 of 2), macros (39 of 39), gatesim (24 of 24),
       routing (5 of 5), lvs (22 of 22), goals (3 of 3)
  OPEN  electrical   32 link_tx bond pads at 1.908 ns (at most 1.5), slow corner, every mode
  OPEN  mutants      1 of 2 items passed, 12821 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
  FAIL  rtl          5 of 6 items passed, 13110 s
        fail registers: 8694 of 18633 registers' next states differ from the RTL: u_core.g_engine[0].u_lookup.addr_q[0], ... and 8689 more
        note: no register of [[retimed]] reaches these, so they must be proved: u_core.g_engine[0].u_lookup.addr_q[0], ... and 81 more
        note: 4146 registers of the RTL have no partner: u_core.g_port[2].u_buf_ctrl.wq_data[26], u_core.g_port[2].u_hdr_unit.entry[21], ...
        note: 4146 registers of the final netlist have no partner: u_core.g_engine[0].u_lookup.held[0][0], ...

The figures that the run wrote to ``runs/signoff.csv`` are run 28's to the
last digit: setup slack +0.187 ns, hold +0.094 ns, token period 31.78,
header latency 22, power of the workload run 212.7 mW (typical), cell area
3,000,950 um2, wire length 19.61 m, 152,653 cells at synthesis.

The ``rtl`` check
~~~~~~~~~~~~~~~~~

The check took the same path as in run 28. Its folder shows the first
reading of the RTL (``read_slang-written``) at 01:29, comparison files
(``abc.aig``) at 02:25 (436 kB), 03:05 (1.7 MB), 04:04 (3.4 MB) and 04:14
(12 MB), each written over by the next round, and the second, optimised
reading (``read_slang-optimised``) at 04:28. The failure printed is that
reading's: every bit of the two-dimensional arrays unpaired on each side
(4,146 now, 4,032 in run 28) and the registers fed by them counted as
different. The first reading must have left registers unproved that no
``[[retimed]]`` register reaches, since the check went on to a second
reading; its folder does not keep which. The second reading's note names
86 such registers, the lookup engines' ``addr_q``, ``decided``, ``en_q``
and ``header_q`` among them.

The trial on run 28's build, with the same configuration and the same
synthesised and final netlists, ran ``--only rtl`` on an otherwise idle
machine, left nothing unproved and passed in 745 s. In the whole run the
check shares the machine with the other checks for three and a half
hours. What the check decides thus depends on what runs beside it. The
cause inside the check was not found; only its folder and its printed
notes were read.

After the run, ``signoff run --only rtl`` on this build with the same
configuration copy, on an otherwise idle machine::

  PASS  rtl          6 of 6 items passed, 777 s
          note: compared only with scan_en = 0

Its last comparison, ten minutes after the reading, had a conflict limit
of 3,000 on a problem of 72 kB, and ``points.txt`` is empty. So the
layout's final netlist is proved equal to the RTL by this check when it
runs alone, and the same check fails inside the whole run.

Two more runs of ``--only rtl`` on this build, side by side, with
``patience`` at 1 and at 10 in place of 3, both passed (880 and 890 s),
each through the same two comparisons: 1.69 MB at a limit of 100, then
72 kB at 3,000. The time-out scale therefore changes nothing here, and
``patience`` stays at 3. In the whole run the comparisons went the other
way, from 436 kB up to 12 MB, with 2.4 MB of counterexamples at 03:28;
only the last files of each round are kept, so the first rounds cannot be
compared. ``signoff run --only rtl,mutants -j 4`` on this build, with a CI run
beside it, took the alone runs' path (1.69 MB at 100, then 72 kB at
3,000) and passed ``rtl`` 6 of 6 in 1,130 s, with ``points.txt`` empty; the
mutants part was then stopped. The mutants beside it are thus not what
turns the check. Which neighbour in the whole run does was not found, and
no setting was changed for the next run.

Electrical row tried again
--------------------------

Beside the flow, ``signoff run --only electrical`` on run 28's build (the
same final DEF), with ``IO_BOND_u_pad_link_tx_*/pad`` added to the
``[[timing.macro_pin]]`` names, stopped as before::

  ERROR electrical   0 of 1 items passed, 1150 s
          error run: [[timing.macro_pin]] IO_BOND_u_pad_link_tx_*/pad matches no macro or pad pin (INSTANCE/PIN)

The row stays open with its ``tool:`` reason, and ``make board-nets``
stands in.

Not checked here
----------------

``signoff run --release`` was not run: the two open rows fail it by
definition. The metal-only ECO's change list and patch belong to release
1.1's layout (commit f48c1b3) and were not run on this one. The flow itself
does not detect a net whose RC graph splits only in the extraction of the
DEF; the guard is ``flow/order_wires.tcl``'s condition that no net keeps
five path ends at one point, and the sign-off's parasitics check is the
check.

The CI run of commit df40b33 (this record's first commit; ``.ci/run``,
empty HOME, four threads) passed in 37 minutes, with the ``--only
rtl,mutants`` run beside it; its mutants check caught 24 of 30 with one
other proved equivalent, where runs 28 and 29 proved two and caught 25. A
mutant's proof that is undecided after about a minute makes it a survivor,
so that count also moves with the load beside it.
