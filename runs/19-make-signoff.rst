Make signoff of commit f835d55
==============================

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` on a clean checkout of
commit f835d55 with an empty build folder. Commit f835d55 joins both clock
muxes to the trunk at its fourth buffer, after run 18's shift port skew miss.
The flow ran from synthesis to the sealed and filled GDS in 22 minutes, and
the own checks, which run beside the sign-off run, all passed. The sign-off
run itself was killed by the kernel's out-of-memory killer at 19.8 GB after
20 checks had ended, while DRC, LVS and the mutants ran. A CI run that had
shared the machine was stopped some minutes before, as memory ran short. It was
started again in the same build folder with four cores
(``make signoff-run THREADS=4 SIGNOFF_RECORD=--record``); every stage's stamp
matched, so only the sign-off run started again.

Flow figures
------------

::

  cts: 2 clock muxes moved beside the trunk (both at clk_core_trunk_4), no clone
  clock_check: insertion 3.062 ns (limit 3.50), skew 0.365 ns (limit 0.60)   (tree stage)
  mode repair: shift hold -1.70 ns before, 98 cells; func 6,055 cells; hold +0.10 ns
  detailed route: 0 violations
  eco shift  round 1 (2,133 nets): setup and hold met, hold +0.09 ns
  eco func   before: wns -0.39 ns, 71 misses inside the chip
             round 1 (794 nets):    wns 0.00, 13 misses
             round 2 (21,135 nets): wns 0.00, 4 misses
             round 3 (33 nets):     wns 0.00, hold +0.09 ns, 0 misses

Sign-off checks (first start, until the kill)
--------------------------------------------

::

  PASS lock, design, size, bench (15 of 15), placement, structure (7 of 7),
       grid, antenna, coverage, equiv (6 of 6), crossings (15 of 15),
       parasitics, slack (57 of 57), corners (15 of 15), constrained,
       exceptions, clocks (21 of 21), sdc (34 of 34), power (5 of 5)
  OPEN electrical   25 of 28 items passed
       slew/func/slow_1p08V_125C: 32 pins over; worst IO_BOND_u_pad_link_tx_2/pad 1.909 ns (at most 1.5)
       [open: tool: the sign-off command takes an output pad's own pad pin ...]

Clocks pass with the muxes at the fourth trunk buffer, so run 18's port
skew miss is mended. Electrical fails only on the 32 link_tx bond pads, the
``tool:`` row in ``signoff/pending``.

Worst setup paths, func, slow corner
------------------------------------

From the sign-off's timing report. Levels count the cell outputs on the
data path, the endpoint port included; wire is the routed length of the
path's nets in the final database.

==============  ===============================================  ========  ======  ========  ============
class           start to end                                     slack ns  levels  wire um   longest net
==============  ===============================================  ========  ======  ========  ============
clk_core        lookup engine 0 result_discard to hdr_unit       +0.371    35      2,273     980
                search_draw (port 15)
clk_core        same start to hdr_unit search_draw (port 3)      +0.413    30      2,722     677
clk_core        out_arb grant_prev[8] to grant_q[24]             +0.476    34      3,174     558
recovery        port_reset core_rst_q (port 8) to hdr_unit       +0.710    32      3,044     293
                rt_data[16]
crossing bound  link_rx FIFO mem[1][1] (port 11) to hdr_unit     +1.135    17      5,008     1,588
                entry[1][5]
clk_link port   link_tx out_q (port 13) to link_tx[13]           +3.613    6       2,549     1,479
spi_sck port    spi_port miso_q to spi_miso                      +2.710    9       1,384     310
==============  ===============================================  ========  ======  ========  ============

The worst core path now runs from a lookup engine's result to the header
units that wait on it; the out_ctrl to crossbar paths of run 15 come next
at +0.51 ns. Worst setup in shift is +2.350 ns at the slow corner
(``miso_q`` to ``spi_miso``).

Worst hold by mode and corner
-----------------------------

=====  ======  ========  ==============================================================
mode   corner  slack ns  path
=====  ======  ========  ==============================================================
func   slow    +0.223    buf_group 2 wr_data_q[27] to its SRAM's A_DIN[27]
func   typ     +0.143    same
func   fast    +0.091    buf_group 3 bist_addr_q[7] to its SRAM's A_BIST_ADDR[7]
shift  slow    +0.223    buf_group 2 wr_data_q[27] to its SRAM's A_DIN[27]
shift  typ     +0.143    same
shift  fast    +0.091    buf_group 3 bist_addr_q[7] to its SRAM's A_BIST_ADDR[7]
bist   slow    +0.223    buf_group 2 wr_data_q[27] to its SRAM's A_DIN[27]
bist   typ     +0.143    same
bist   fast    +0.091    buf_group 3 bist_addr_q[7] to its SRAM's A_BIST_ADDR[7]
=====  ======  ========  ==============================================================

Clock insertion by stage
------------------------

Latest register ``u_core.g_group[5].u_buf_group.wr_mask_q[20]`` on the
routed layout (``make clock-check``), against the budget in the plan:

======================  ==========  ==========
stage                   budget ns   routed ns
======================  ==========  ==========
pad                     0.20        0.18
trunk, four buffers     0.90        0.75
H-tree                  0.45        0.41
tree to and through     0.70        0.52
the gate
tree below the gate     1.25        1.34
latest register         3.50        3.204
======================  ==========  ==========

::

  clock_check: earliest 2.756 ns at u_core.g_port[21].u_link_ack_sync.stage2_q/CLK
  clock_check: insertion 3.204 ns (limit 3.50), skew 0.448 ns (limit 0.60)
  clock_check: clock slew 0.867 ns at u_pad_clk_core/pad (limit 1.50)

The report gives the arrival at the gate's output, not at its clock pin, so
the tree to the gate and the gate are one row here. The tree below the gate
takes 0.09 ns over its share on this path, which the trunk (0.15 ns to
spare) and the rows above it cover.

Own checks
----------

All thirteen passed (``build/lamoni-back/reports/own_checks.txt``)::

  PASS clock-check, board-nets (33 board nodes), check-sdc, check-signal-layers,
       check-floorplan, pinout, gate-share (93.28 %), power-estimate,
       sram-idle, xcheck, scan-shift, scan-shift-final, bist-fault

Power at the typical corner on the final routed netlist with the flow's
extraction (estimates: typical only, SRAMs from their abstract Liberty, pads
into the SDC's board loads, zero-delay activity)::

  run        window (ns)          cycles  sequential  combinational   clock  standard cells     SRAM    pads    total  (mW)
  idle          57252 to    77252     2400       3.184          0.022   6.723           9.929    0.003   0.015    9.947
  busy8        168223 to   199923     3804      18.169          1.038  22.911          42.118    0.026  13.885   56.030
  workload     294913 to   324838     3591      53.772          4.072  60.483         118.327    0.270  56.183  174.780
  PASS idle/full    8.39 % of full-load standard-cell power (limit 15 %)
  PASS busy8/full  35.59 % of full-load standard-cell power (limit 40 %)

``make views-write`` on this layout wrote every hand-off view (manifest in
``build/lamoni-back/views``): GDS 417.6 MB, LEF 39 kB, SPEF 504 to 505 MB at
each corner, Liberty about 191 kB at each corner.

Sign-off verdict (second start)
-------------------------------

The second start, with four cores, ran whole in 8,428 seconds::

  PASS lock, design, size, structure, placement, bench (15 of 15), antenna,
       equiv (6 of 6), crossings (15 of 15), coverage, grid, parasitics,
       slack (57 of 57), corners (15 of 15), power (5 of 5), drc (3 of 3),
       ir (2 of 2), constrained, clocks (21 of 21), exceptions, sdc,
       rtl (6 of 6), lvs (22 of 22), gatesim (20 of 20), macros (39 of 39),
       routing (5 of 5), goals (3 of 3)
  OPEN electrical   25 of 28 items passed
       slew/func/slow_1p08V_125C: 32 pins over; worst IO_BOND_u_pad_link_tx_2/pad 1.909 ns (at most 1.5)
  OPEN mutants      1 of 2 items passed
       fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
  N/A  frozen, rebuilt, levels, faults, record (22 figures written to runs/signoff.csv)
  SIGNOFF OPEN lamoni (not signed off): 27 passed; open: mutants, electrical

The mutant survivors are the five that the pending row argues unobservable
(2, 9, 17, 19, 22). Mutant 26 (``buf_ctrl.sv:444``), a survivor in the CI
run of commit beab783 with the same RTL and bench, was proved equivalent
here, so the two runs differ by that one proof (24 and 25 of 30 caught).
``runs/signoff.csv`` holds this run's figures.

``make ir-drop`` reads the grid reports of this run::

  rail   power (W)   worst drop (mV)   average drop (mV)   worst drop (%)
  VDD       0.1620              9.38                7.13             0.78
  VSS       0.1620              7.35                5.51             0.61

against the 1.6% limit, which is the 2% budget at 1.25 times full-load power.
