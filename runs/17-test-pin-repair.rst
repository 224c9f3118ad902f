Design repair of the scan enable and test mode trees
====================================================

Run 16 left about 25 pins inside the chip over the 1.5 ns slew limit at the
slow corner, most of them scan enable (SCE) pins behind sg13g2_buf_1 repair
buffers. The flow's own count after its last ECO round showed only one of
them. Reading the routed database of run 16 with the func SDC showed why:
the SDC holds ``scan_en`` (and ``test_mode``) low by case analysis, and the
timer then leaves those nets out of its slew and capacitance checks, so
neither design repair before routing nor the ECO's repair ever saw the scan
enable tree. With the case analysis lifted the same database read 125 slew
misses in place of 101, among them::

  rebuffer2368/A                         1.73 ns   driven by rebuffer1827 (sg13g2_buf_1)
  u_core.g_port[6].u_link_tx.out_q/SCE   1.70 ns   driven by rebuffer4639 (sg13g2_buf_1, fanout 8)
  u_core.g_group[2].u_gate.u_cell/SCE    1.56 ns   driven by rebuffer1789 (sg13g2_buf_1, fanout 8)

The sign-off judges these pins in every mode, since the tree switches in
shift.

Changes
-------

* ``flow/mode_repair.tcl`` and ``flow/eco.tcl`` lift the case analysis of
  ``scan_en`` (commit 2f6dea5) and then ``test_mode`` (commit 9e03dc4)
  around ``repair_design``, and put it back for timing repair.
* The ECO's count of misses inside the chip, with those pins free and the
  pad pins of the board nets left out, decides whether a further round runs,
  up to five. Before, the board nets' own pad pins (10 pF of board load,
  which no repair changes) made every round look unfinished.
* Design repair in the ECO keeps a 10% slew and capacitance margin, since
  the router's estimates read some nets up to that much lighter than the
  extraction.

Trials
------

First the func ECO alone, on the routed database of run 16 (layout of
851b4bc, shift ECO unchanged), with ``scan_en`` free::

  misses inside the chip   231 before, 53, 20, 8 after rounds 1 to 3   (8,257, 121, 64 nets rerouted)
  further rounds 4 and 5   2 left (20 and 18 nets rerouted)            timing met, hold +0.09 ns

The last two were the Q net of ``u_core.u_regfile.u_drops.count[11]``, whose
extracted wire reads 0.371 pF for loads 140 um apart: the router took it far
round a crowded place in every round.

Then the whole back end from the placed design of run 16 with commit 2f6dea5
(``make gds THREADS=8`` in a clone, 37 minutes)::

  eco shift  before: hold -0.01 ns; round 1 (1,011 nets): setup and hold met
  eco func   before: wns -0.88 ns, 143 misses inside the chip
             round 1 (10,663 nets): wns -0.19, 41 misses
             round 2 (162 nets):    wns 0.00, 15 misses
             round 3 (45 nets):     wns 0.00, hold +0.10, 0 misses
  clock_check: insertion 3.195 ns (limit 3.50), skew 0.551 ns (limit 0.60)
  board-nets: 33 board nodes, 0 failed

``signoff run ... --only electrical,slack,clocks`` on that layout::

  FAIL  electrical   25 of 28 items passed
        slew/func/slow_1p08V_125C: 33 pins over; worst IO_BOND_u_pad_link_tx_0/pad 1.909 ns
        note: 33 listed pad pins face the board
  PASS  slack        57 of 57 items passed
  PASS  clocks       21 of 21 items passed

The pins over are the 32 link_tx board nodes (bond pad and port at 1.909 ns)
and one pin inside the chip, ``u_core.u_clock_mux_link.u_cell/S`` at 1.884 ns:
the select of the link clock mux on the ``test_mode`` tree, which the func
SDC also holds by case analysis. Commit 9e03dc4 frees ``test_mode`` as well;
the ECO's count then reads that pin (1.90 ns). Its effect on the whole run is
in the next record.
