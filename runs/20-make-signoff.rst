Make signoff of commit 2b702ff
==============================

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` on a clean checkout of
commit 2b702ff with an empty build folder, with nothing else on the machine.
Commit 2b702ff gives the sign-off run its own thread count
(``SIGNOFF_THREADS``, four), after runs 15, 18 and 19 were each killed once
for want of memory at eight. The RTL, constraints and flow are those of run
19 (commit f835d55).

The run went through whole, with no restart. The flow reached the sealed and
filled GDS in 22 minutes, the thirteen own checks passed beside the sign-off
run, and the sign-off run ended in 7,053 seconds::

  SIGNOFF OPEN lamoni (not signed off): 27 passed; open: mutants, electrical; not applicable: frozen, rebuilt, levels, faults, record

The lowest free memory was 14 GB, with the sign-off process itself at 17 to
18 GB.

The flow repeats run 19
-----------------------

The final DEF and the routed GDS before seal ring and fill are those of run
19, byte for byte (the GDS with its date fields set aside). The filled GDS
has the same size (417,646,926 bytes) but its bytes differ beyond the dates.
The metal fill runs in tiles on four threads, which can write shapes in a
different order. ``scripts/gds_compare.py``, which sorts the shapes of each
layer and the instances of each cell before it compares them, finds the two
filled layouts equal::

  gds_compare: entries 2718 and 2718, differing 0

Given run 20's filled GDS and its GDS before the fill of the lower layers,
it reports ``entries 2718 and 2721, differing 55`` and exits with 1.
Every sign-off figure in ``runs/signoff.csv`` is equal to run 19's, and the
setup and hold reports of every mode and corner give the same paths and
slacks, so the path tables of ``runs/19-make-signoff.rst`` stand for this
run. They are repeated below.

Sign-off checks
---------------

::

  PASS lock, design, size, structure, placement, antenna, coverage (3 of 3),
       crossings (15 of 15), equiv (6 of 6), bench (15 of 15), grid (11 of 11),
       parasitics, slack (57 of 57), corners (15 of 15), drc (3 of 3),
       clocks (21 of 21), constrained (26 of 26), exceptions, sdc (34 of 34),
       power (5 of 5), rtl (6 of 6), ir (2 of 2), lvs (22 of 22),
       gatesim (20 of 20), macros (39 of 39), routing (5 of 5), goals (3 of 3)
  OPEN electrical   25 of 28 items passed, 2650 s
       fail slew/func/slow_1p08V_125C: 32 pins over; worst IO_BOND_u_pad_link_tx_2/pad 1.909 ns (at most 1.5)
       (the same in shift and bist)
  OPEN mutants      1 of 2 items passed, 7053 s
       fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
  N/A  frozen, rebuilt, levels, faults, record (22 figures written to runs/signoff.csv)

The mutant draw and its survivors are run 19's (2, 9, 17, 19 and 22), and
``buf_ctrl.sv:444`` was proved equivalent again. Electrical fails only on
the link_tx bond pads, the ``tool:`` row.

The electrical row was tried again on run 19's layout with each of the 33
bond pads named exactly under ``timing.macro_pin``. The run stopped the same
way as with the wildcard::

  ERROR electrical   0 of 1 items passed, 1040 s
        error run: [[timing.macro_pin]] IO_BOND_u_pad_link_tx_0/pad matches no macro or pad pin (INSTANCE/PIN)

Own checks
----------

::

  PASS clock-check (insertion 3.204 ns, skew 0.448 ns, clock slew 0.867 ns)
  PASS board-nets (33 board nodes, 0 failed)
  PASS check-sdc, check-signal-layers, check-floorplan, pinout
  PASS gate-share (93.28 %: 21,416 of 22,959 flops behind 140 clock gates)
  PASS power-estimate (idle 8.39 %, busy8 35.59 % of 118.327 mW; 174.780 mW in all at full load)
  PASS sram-idle, xcheck
  PASS scan-shift, scan-shift-final (32 chains, 716 to 718 shift cycles)
  PASS bist-fault (BIST enable high for 5,777 core cycles)

``make ir-drop`` on this run's grid reports::

  rail   power (W)   worst drop (mV)   average drop (mV)   worst drop (%)
  VDD       0.1620              9.38                7.13             0.78
  VSS       0.1620              7.35                5.51             0.61

Worst setup paths, func, slow corner
------------------------------------

Levels count the cell outputs on the data path, the endpoint port included;
wire is the routed length of the path's nets in the final database.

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

Worst setup in shift is +2.350 ns at the slow corner (``miso_q`` to
``spi_miso``).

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

Release run
-----------

``signoff run build/lamoni-back/lamoni.toml --release`` (the configuration
copy that ``make signoff`` wrote, four cores, its own output folder) ran on
this layout after the run above had ended, alone on the machine, in 7,665
seconds::

  FAIL  electrical   25 of 28 items passed, 1761 s
        fail slew/func/slow_1p08V_125C: 32 pins over; worst IO_BOND_u_pad_link_tx_2/pad 1.909 ns (at most 1.5)
        (the same in shift and bist)
  FAIL  mutants      1 of 2 items passed, 7665 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
  PASS  record       24 of 24 items passed
  SIGNOFF FAIL lamoni (not signed off): 28 passed; failed: mutants, electrical; not applicable: frozen, rebuilt, levels, faults

Under the release bars the two open rows fail, as expected, and nothing
else does. The record check compares the run's figures with
``runs/signoff.csv`` of the run above and passes.

CI
--

``.ci/run`` on a clean clone of commit dfc8f75 (documents after 2b702ff),
with an empty home folder and four threads, passed in 23 minutes. Its
mutant run caught 25 of 30, with ``buf_ctrl.sv:444`` proved equivalent, as
in runs 19 and 20.
