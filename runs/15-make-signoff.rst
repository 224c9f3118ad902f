Third whole sign-off from a clean checkout
==========================================

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` started on a clean clone
of commit 633dc4e at 18:10 UTC with an empty build folder. The flow reached
the filled GDS at 18:40 (30 minutes). The sign-off command then stopped when
the disk filled with other runs' build folders. The clone was brought to
commit 098aae1, which changes only ``signoff/pending``, and
``make signoff THREADS=12 SIGNOFF_RECORD=--record`` ran again from 19:06.
Every stage's stamp is a content key of its inputs, so the flow stages were
taken as built and only the sign-off run and the own checks ran.

The layout is the same as that of a trial run of the same flow made an hour
earlier on the same placement (the ECO logs match line for line), on which
``signoff run --only slack,electrical,parasitics,levels`` and
``make clock-check`` ran first.

Changes in this run
-------------------

* Fixed outline: die 3,325 um and core 2,604.48 x 2,604.42 um from the
  configuration (52.98% at the first floorplan).
* Clock tree: the link and SPI clock muxes join the trunk after the tree is
  built, trunk buffers at even steps.
* Shift hold repaired after the tree, then func, both before routing; the
  routed ECO in rounds, shift first, func last, extracted after each route;
  crowded wire points joined after each route.
* Sign-off configuration: the kit's pad ring cells as black boxes with
  models in ``signoff/views``.

Flow figures
------------

::

  4_2_shift_hold  worst slack min -1.50 -> 0.10 (shift), 66 hold buffers
  4_3_func        wns 0.00, worst slack min 0.10 (func), 496 cells added
  clock_check: insertion 2.870 ns (limit 3.50), skew 0.301 ns (limit 0.60)   (tree stage)
  eco shift  before: worst slack min 0.06; 669 hold buffers, 1,307 nets routed again
             after: 0.09; join_wires rewrote credit_q[3] of port 15
  eco func   before: wns -1.36, tns -38.11
             round 1: 1,490 nets, wns -0.19, tns -2.39
             round 2:   399 nets, wns 0.00, worst slack min 0.09

Sign-off verdict (excerpt)
--------------------------

The second start ran the sign-off command with 12 jobs beside two trial
flows. After 2,514 s it was killed for want of memory (``Killed ... signoff
run``, make error 137), with DRC, LVS, power, drop, mutants, macros, levels,
goals and the record still running. The own checks ran after it.

::

  PASS design, size, placement, bench, structure, grid, antenna, equiv,
       coverage, crossings, parasitics, slack (57 of 57), corners,
       gatesim (18 of 18), exceptions, constrained, sdc
  OPEN electrical   slew/func/slow_1p08V_125C: 63 pins over; worst _165093_/B 2.905 ns
                    capacitance/func/slow_1p08V_125C: 1 pins over;
                    worst u_core.g_engine[0].u_lookup.tbl_rdata[8] Q 327 fF
  FAIL clocks       port_skew/shift/slow_1p08V_125C/clk_core: 1.51 ns (at most 1.5),
                    u_core.u_spi_port.shift_in[0]$_DFF_PN0_/CLK at 1.327, mean 2.837

  own checks: FAIL clock-check (insertion 3.315 ns, skew 0.679 ns);
  PASS check-sdc, check-signal-layers, check-floorplan, gate-share (93.28%),
  power-estimate (idle 5.59%, busy8 33.27% of 147.2 mW), sram-idle, xcheck,
  scan-shift

Worst setup paths, func, slow corner
------------------------------------

Logic levels count the cells from the launching register to the endpoint.
Wire is the routed length of the nets on the path.

==============  ==========================================  ========  ======  ========  ============
class           start to end                                slack ns  levels  wire um   longest net
==============  ==========================================  ========  ======  ========  ============
clk_core        out_ctrl ready_q (port 17) to xbar          +0.103    31      5,929     1,591
                xo_tok[14]
clk_core        same start to xbar xo_end[4]                +0.125    27      4,946     1,591
clk_core        same start to xbar xo_end[10]               +0.145    26      4,986     1,591
recovery        port_reset core_rst_q (port 19) to          +0.382    46      2,660     292
                hdr_unit entry[1][7]
crossing bound  link_rx FIFO mem[1][0] (port 8) to          +0.852    26      3,172     572
                hdr_unit search_draw
clk_link port   link_tx out_q (port 18) to link_tx[18]      +3.231    4       2,315     1,183
spi_sck port    spi_port miso_q to spi_miso                 +3.367    5       872       320
==============  ==========================================  ========  ======  ========  ============

The clk_core paths leave the ready flag of port 17's output control and
cross the die to the crossbar's registered outputs. The reset path's 46
levels are the repair's buffer chain along one port reset net.

Worst hold by mode and corner
-----------------------------

=====  ========  ========  ===========================================================
mode   corner    slack ns  path
=====  ========  ========  ===========================================================
func   slow      +0.256    buf_group 3 wr_data_q[27] to its SRAM
func   typical   +0.160    buf_group 7 wr_addr_q[1] to its SRAM
func   fast      +0.083    buf_group 2 rd_addr_q[2] to its SRAM
shift  slow      +0.256    as func
shift  typical   +0.160    as func
shift  fast      +0.083    as func
bist   slow      +0.256    as func
bist   typical   +0.160    as func
bist   fast      +0.083    as func
=====  ========  ========  ===========================================================

Worst setup in shift is +3.175 ns at the slow corner.

These tables were read from the sign-off command's timing reports of the
trial run, whose layout is the same (its ECO logs and every sign-off figure
above match this run's).

Clock insertion by stage
------------------------

Latest register ``u_core.g_port[12].u_hdr_unit.walk_pw`` on the routed
layout (``make clock-check``), against the budget in the plan:

======================  ==========  ==========
stage                   budget ns   routed ns
======================  ==========  ==========
pad                     0.20        0.18
trunk, four buffers     0.90        0.79
H-tree                  0.45        0.49
tree to the gate        0.40        0.43
gate                    0.30        0.19
tree below the gate     1.25        1.25
latest register         3.50        3.315
======================  ==========  ==========

The H-tree and the tree to the gate are each about 0.04 ns over their
shares, which the trunk's 0.11 ns to spare covers. The skew of 0.679 ns
misses the limit of 0.6 ns: the earliest registers (synchronizer first
stages at 2.64 ns) sit near the taps, the latest under port 12's input clock
gate, whose own tree came out 0.25 ns longer than at the tree stage.

Fixes after this run
--------------------

* clocks: the SPI clock mux joins the trunk at its second buffer
  (``CLOCK_MUX_FIRST_STAGE``), commit 851b4bc. Its tree stage reads
  insertion 2.871 ns and skew 0.301 ns, as before.
* Own clock skew, trial not in the flow: raising every tree cell above the
  registers later than 2.75 ns at the tree stage (1,119 cells, 3,038
  registers) and a balance window of 0.2 ns read insertion 3.214 ns and
  skew 0.586 ns on the routed layout, with func wns 0.00 and hold +0.10 ns
  after the ECO. Its sign-off timing was not run.
* Unchecked in this run: DRC, LVS, power, drop, mutants, macros, levels,
  goals. DRC (3 of 3) and LVS (22 of 22) passed with the same sign-off
  configuration on the layout of commit ce4fdcf, and mutants read 23 of 30
  there.
