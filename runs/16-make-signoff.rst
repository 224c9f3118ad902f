Sign-off of the layout of commit 851b4bc
========================================

Commit 851b4bc changes one setting of the clock tree after run 15: no clock
mux joins the trunk ahead of its second buffer, so the SPI slave's tree
starts 0.2 ns later. The flow ran from the placed design of run 15 (same
floorplan and placement keys) in a clone of 098aae1 with the change, then the
clone was brought to 851b4bc, whose flow inputs are the same, and ``make
signoff THREADS=8 SIGNOFF_RECORD=--record`` started at 20:37 UTC. Every
stage's stamp matched, so only the sign-off run started. It had not ended
when this record was written: LVS's extraction began at 21:15 and took 136
minutes in the last complete LVS run.

Flow figures
------------

::

  clock_check: insertion 2.871 ns (limit 3.50), skew 0.301 ns (limit 0.60)   (tree stage)
  u_core.u_clock_mux_spi.u_cell A1 clk_core_trunk_2_clk
  eco func   after round 2: wns 0.00, tns 0.00, worst slack min 0.09

Sign-off verdict so far (excerpt)
---------------------------------

::

  PASS design, size, placement, bench, structure, grid, antenna, equiv,
       coverage, crossings, parasitics, slack (57 of 57), corners,
       exceptions, constrained, clocks (21 of 21), sdc, gatesim (18 of 18),
       routing (5 of 5), macros (39 of 39), power (5 of 5), ir (2 of 2),
       rtl (6 of 6), drc (3 of 3, 4,894 s)
  OPEN electrical   25 of 28 items passed
                    slew/func/slow_1p08V_125C: 57 pins over; worst
                    IO_BOND_u_pad_link_tx_0/pad 1.909 ns (at most 1.5)
  OPEN mutants      all: 76.667 % (at least 85), 23 of 30 caught; control passes
  still running at 22:17 UTC: lvs (Magic extraction since 21:15), then
  levels, goals and the record

So the port skew that failed in run 15 passes. Electrical now fails at the
slow corner only, with no capacitance miss: 32 pins on the link_tx board
nets (ports and bond pads at 1.909 ns into the specified 10 pF) and about 25
inner pins, most of them scan enable pins behind four sg13g2_buf_1 repair
buffers (rebuffer4639, rebuffer1827, rebuffer2368, rebuffer3804; worst
1.758 ns).

Own clock check
---------------

``make clock-check`` on this layout's routed database (run by hand, since
the own checks follow the sign-off run):

::

  clock_check: earliest 2.642 ns at u_core.g_port[15].u_run_sync.stage1_q$_DFF_PN0_/CLK
  clock_check: latest   3.232 ns at u_core.g_port[14].u_link_rx.u_fifo.u_wr_ptr_sync.stage1_q[0]$_DFF_PN0_/CLK
  clock_check: insertion 3.232 ns (limit 3.50), skew 0.590 ns (limit 0.60)
  clock_check: PASS

======================  ==========  ==========
stage                   budget ns   routed ns
======================  ==========  ==========
pad                     0.20        0.18
trunk, four buffers     0.90        0.78
H-tree                  0.45        0.46
tree to the gate        0.40        0.51
gate                    0.30        0.23
tree below the gate     1.25        1.08
latest register         3.50        3.23
======================  ==========  ==========

Skew passes by 10 ps only, and the tree to the gate takes 0.11 ns over its
share on this path. The other own checks were not run on this layout.
