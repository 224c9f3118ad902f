Sign-off of commit b77ab5a, killed for want of memory
====================================================

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` started on a clean
checkout of commit da6fbae with an empty build folder. While the flow ran,
the checkout was brought forward to b77ab5a, whose one change is the scan
trace's reading of the Liberty helper (``scripts/scan_shift.py``), which no
flow stage reads, so no stage's content key changed. A second clean checkout
of b77ab5a, run to the final DEF at the same thread count, gave the same
``6_final.def`` and ``6_final.v`` byte for byte (sha256 16da28b5..., and
bcebe555...), so the flow repeats exactly.

The sign-off run was killed by the kernel's out-of-memory killer at 19.7 GB
after 21 checks had ended, while the next run's flow shared the machine. The own
checks, which run beside it, all ended.

Flow figures
------------

::

  cts_repair: clone clone_1_u_core_u_clock_mux_spi_u_cell joined to the trunk like u_core.u_clock_mux_spi.u_cell
  clock_check: insertion 3.134 ns (limit 3.50), skew 0.365 ns (limit 0.60)   (tree stage)
  eco shift  round 1: setup and hold met
  eco func   before: 119 misses inside the chip; round 1 (685 nets): 10; round 2 (77 nets): 0, wns 0.00, hold +0.10
  detailed route: 0 violations

Sign-off verdict until the kill (excerpt)
-----------------------------------------

::

  PASS lock, design, size, bench (15 of 15), structure (7 of 7), placement,
       grid, antenna, coverage, equiv (6 of 6), crossings, parasitics,
       slack (57 of 57), corners, exceptions, constrained, sdc,
       gatesim (20 of 20), power (5 of 5)
  OPEN electrical   25 of 28 items passed
       slew/func/slow_1p08V_125C: 32 pins over; worst IO_BOND_u_pad_link_tx_31/pad 1.909 ns (at most 1.5)
  FAIL clocks       20 of 21 items passed
       port_skew/shift/slow_1p08V_125C/clk_core: 1.6943 ns (at most 1.5),
       u_core.u_spi_port.req_wdata[0]$_DFFE_PN0P_/CLK at 1.217, mean 2.912; 3 of 69 port registers over
  not reached: mutants, routing, macros, ir, rtl, drc, lvs, levels, goals, record

Electrical now fails only on the 32 link_tx board nodes: no pin inside the
chip is over its limit, so the scan enable and test mode repair of run 17
holds. The structure check passes with the SPI mux clone joined.

The clocks miss has one cause. The tree builder cloned the SPI clock mux,
as it clones clock gates, and the clone's subtree holds only the three
registers that ``spi_mosi`` feeds. Joined at the second trunk buffer
(0.52 ns), its small tree clocks them at 1.217 ns in shift, 1.69 ns ahead of
the mean of the shift clock's port registers. Commit f835d55 joins both
muxes at the fourth trunk buffer (0.99 ns), 0.47 ns later; run 19 checks it.

Own checks
----------

All thirteen passed (``own_checks.txt``)::

  clock_check: insertion 3.283 ns (limit 3.50), skew 0.464 ns (limit 0.60)
  board-nets: 33 board nodes, 0 failed
  PASS gate share 93.28 % (at least 85 %)
  PASS idle/full    8.40 % of full-load standard-cell power (limit 15 %)
  PASS busy8/full  35.58 % of full-load standard-cell power (limit 40 %)
  scan shift: 22,959 flops, 32 chains, 717 to 718 cycles, placed and final netlists
  bist-fault: RTL and final netlist, BENCH PASS

On the run of commit 9e03dc4 before it, the two scan shift checks had
stopped with a Python error (the gate share's Liberty reader had come to
return three values); commit b77ab5a mended that.
