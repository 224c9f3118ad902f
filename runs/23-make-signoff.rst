Make signoff of commit 6798b09 (release 1.1)
============================================

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` on a clean checkout of
commit 6798b09 with an empty build folder. The flow ran at eight threads and
the sign-off run at four (``SIGNOFF_THREADS``). The steps of the metal-only
ECO up to its proofs (run 24) ran beside the sign-off run for about fifteen
minutes; nothing else did.

The run went through whole, with no restart. The flow reached the sealed and
filled GDS in 47 minutes, up to the fifth round of the routed ECO exactly as
runs 21 and 22.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 20 (release 1.0)
     - run 23 (release 1.1)
   * - cells at synthesis (sign-off count)
     - 151,735
     - 151,470
   * - utilization at the first floorplan
     - 52.92%
     - 52.91%
   * - clock insertion and skew, tree stage
     - 3.062 and 0.365 ns
     - 2.905 and 0.331 ns
   * - global routing, tracks over the adjusted capacity
     - 298
     - 693
   * - decap cells
     - none
     - 115,028, 3,350 pF at the slow corner
   * - detailed routing violations
     - 0
     - 0
   * - routed ECO, func rounds
     - 3
     - 9
   * - clock insertion and skew, routed
     - 3.204 and 0.448 ns
     - 3.137 and 0.510 ns
   * - flow time to the filled GDS
     - 22 min
     - 47 min

The routed ECO's func round started at -3.13 ns with 384 slew and
capacitance misses inside the chip. Its rounds rerouted 2,090, 708, 593,
180, 43, 16, 9, 18 and 16 nets, setup read -0.05, -2.17, -0.10, -1.23, 0.00,
-2.33, -1.35, -0.19 and 0.00 ns after them, and the misses fell to 0 after
the eighth. The ninth left neither, which ended the loop. The longer route
and ECO come from the crowded spot near (2116.8, 1684.8) um, which global
routing reported at up to 146% and where each reroute could take a net a
long way round.

Own checks
----------

All fifteen own checks passed beside the sign-off run
(``build/lamoni-back/reports/own_checks.txt``)::

  PASS clock-check PASS clock-trunk PASS board-nets PASS check-sdc
  PASS check-signal-layers PASS check-floorplan PASS pinout PASS gate-share
  PASS power-estimate PASS sram-idle PASS xcheck PASS scan-shift
  PASS scan-shift-final PASS bist-fault PASS spare-cells

* Clock: insertion 3.137 ns, skew 0.510 ns, clock-path slew 0.867 ns.
* Clock trunk: the worst net, ``clk_core_quarter1_clk``, carries 0.049 mA on
  average at the slow corner and 0.58 mA RMS at the typical one, 6% and 72%
  of the 0.80 mA allowed at the rule's 0.40 um.
* Power (typical corner, estimates): full-load standard cells 117.24 mW, of
  which 0.078 mW is the leakage of the decap and antenna cells that the
  layout holds outside the netlist; idle 8.08% and eight busy links 35.21%
  of it. Flops behind clock gates 92.70% (the 144 spare flops count as
  ungated); no SRAM enable while idle.
* Spare cells: 144 complete groups, 1.05% of the logic cells and 0.79% of
  their area, every core point within 253 um of a group.
* The bist run, with its ``CHIP_ID`` checks, passed on the final netlist
  (``make bist-fault``), as did the planted-fault runs; every scan chain
  shifts on the placed and the final netlist.

Sign-off checks
---------------

The sign-off run took 7,101 seconds at four cores and ended::

  SIGNOFF OPEN lamoni (not signed off): 27 passed; open: mutants, electrical; not applicable: frozen, rebuilt, levels, faults, record

::

  PASS lock, design, size, structure (7 of 7), bench (15 of 15), equiv (6 of 6),
       coverage (3 of 3), crossings (15 of 15), antenna, placement (3 of 3),
       drc (3 of 3), parasitics (3 of 3), slack (57 of 57), corners (15 of 15),
       power (5 of 5), clocks (21 of 21), constrained (26 of 26), exceptions,
       sdc (34 of 34), grid (11 of 11), gatesim (20 of 20), ir (2 of 2),
       lvs (22 of 22), routing (5 of 5), macros (39 of 39), rtl (6 of 6), goals
  OPEN electrical   25 of 28 items passed, 3658 s
       fail slew/func/slow_1p08V_125C: 32 pins over; worst IO_BOND_u_pad_link_tx_12/pad 1.909 ns (at most 1.5)
       (the same in shift and bist)
  OPEN mutants      1 of 2 items passed, 7101 s
       fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

DRC, LVS, antennas, IR drop and power passed with the 115,028 decap cells
and the 2,016 spare cells in the layout; structure, equivalence, the RTL
match and gate simulation with the spare cells and the metal revision tie
pairs in the netlist. Electrical fails only on the 32 link_tx bond pads of
the ``tool:`` row: no pin inside the chip is over a limit. The mutant draw
is run 20's; ``buf_ctrl.sv:444`` was left undecided again, as in the CI runs
of this RTL, so 24 of 30.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sign-off figure
     - run 20
     - run 23
   * - setup slack, func and bist, slow corner
     - +0.371 ns
     - +0.220 ns
   * - setup slack, shift, slow corner
     - +2.350 ns
     - +2.765 ns
   * - hold slack, fast corner
     - +0.091 ns
     - +0.092 ns
   * - token period, header latency
     - 31.78, 22 cycles
     - 31.78, 22 cycles
   * - IR drop, VDD and VSS
     - 0.78% and 0.61%
     - 0.79% and 0.59%
   * - power of the workload run, typical
     - 213.2 mW
     - 211.9 mW
   * - cell area
     - 3,092,920 um2
     - 2,998,440 um2
   * - wire length
     - 19.23 m
     - 20.15 m

The worst setup path now runs from ``buf_ctrl`` of port 25 to the crossbar
(``hd_index[0]`` to ``xo_tok[117]``), in the crowded middle of the core. The
figures are in ``runs/signoff.csv``, written by this run (``--record``).

Not run
-------

``signoff run --release`` was not run on this layout: it takes about two
hours, and the metal-only ECO's sign-off (run 24) came first.
