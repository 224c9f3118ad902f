Power estimate and the project's own checks
===========================================

These are the targets that the sign-off command does not measure: the share
of flops behind a clock gate, the idle and eight-busy power ratios, SRAM
enables while idle, unknown outputs after reset and the scan shift. All five
passed on two states of the design. Their commands are the targets of
``scripts/checks.mk``, a fragment for the top Makefile to include. Until it
does, they run as ``make -f Makefile -f scripts/checks.mk TARGET``.

* Run A: the synthesized and placed netlists of commit ``edba769``
  (``FIFO_DEPTH`` 2), 198,207 cells and 29,967 flops.
* Run B: ``make checks checks-fail`` with ``CHECKS=build/checks/run2`` on the
  netlists that the flow left at 23:27 UTC, synthesized from ``cdd2cb0`` with
  the ``hdr_unit`` change then committed as ``fb24462``, 166,357 cells and
  24,111 flops.

Results
-------

============================  ==========================  ==========================  ===========
check                         run A                       run B                       target
============================  ==========================  ==========================  ===========
gate share                    94.85% (28,424 of 29,967)   93.60% (22,568 of 24,111)   85% or more
power, idle                   8.23 mW, 4.24%              8.22 mW, 5.28%              15% or less
power, eight busy links       60.70 mW, 31.28%            51.10 mW, 32.85%            40% or less
power, full load              194.04 mW                   155.55 mW
SRAM enables while idle       126 pins, none asserted     126 pins, none asserted     none
unknown outputs after reset   none (RTL and netlist)      none (RTL and netlist)      none
scan shift                    936 to 937 flops a chain,   753 to 754 flops a chain,   as stitched
                              935 to 937 cycles           753 to 754 cycles
============================  ==========================  ==========================  ===========

Every check passed in both runs. A third run of ``make checks checks-fail``
with the committed scripts (``CHECKS=build/checks/run3``, on the synthesized
netlist of run B and the bench of ``757f3e9``) gave the same gate share and
power as run B and saw every ``*-fails`` target fail, with make ending at 0.
Its placed netlist was a later one (``a73f795``, 23,471 flops), on which the
32 chains shift in 732 to 734 cycles as stitched.

The power figures are estimates. They are standard-cell power at the typical
corner (``typ_1p20V_25C``) on the synthesized netlist, with pin capacitances
only, no wires, no clock tree and no glitches, and with the SRAM macros and
pads left out. The SRAM power that is left out rests on the kit's typical
Liberty.

Run A by group (mW):

==========  ==================  =======  ==========  ======  =============
run         window (ns)         total    sequential  clock   combinational
==========  ==================  =======  ==========  ======  =============
idle        22,077 to 42,077    8.226    7.941       0.265   0.019
busy8       168,222 to 199,922  60.695   57.059      3.229   0.407
workload    294,912 to 324,837  194.035  181.374     10.970  1.691
==========  ==================  =======  ==========  ======  =============

Flop clock pins carry most of the power, about 6.8 uW for a flop clocked on
every core cycle. The combinational share is small because a port moves one
token in about 32 core cycles. In idle only the 1,543 ungated flops and the
140 gates see a clock: the register file, the port resets and the always-on
synchronizers. Eight busy links take 31% to 33% rather than a quarter, since
the lookup engines, arbiters, crossbar and buffer groups open for any awake
port.

The largest ungated groups, from ``make gate-share`` in run A:

.. code-block:: text

   flip-flops 29967, behind a clock gate 28424, clock gates 140
       445  u_core.u_regfile
       288  u_core.g_port[*].u_port_reset
       192  u_core.g_port[*].u_link_tx.u_fct_sync
       138  u_core.u_spi_port
        64  u_core.g_port[*].u_link_reset_sync
   PASS gate share 94.85 % (at least 85 %)

Clock pin slew
--------------

The first power figures let the timer work out the slew at every clock pin.
With no clock tree a gate drives about 450 to 630 flops, and the timer gave 5.7 ns
and 8.0 ns at the clock pin of the same flop in the two netlists, beyond the
last point of the kit's power tables (2.5 ns). The two runs then disagreed by
40% on the power of that flop. The clock pins now take 0.2 ns, the slew of a
built tree (``set_assigned_transition``). On run B the full-load figure moves
by less than 1% between 0.05 ns and 1.0 ns.

==========  ========================  ========================
run         before (computed slews)   after (0.2 ns)
==========  ========================  ========================
A, idle     8.226 mW, 5.43%           8.226 mW, 4.24%
A, busy8    47.611 mW, 31.44%         60.695 mW, 31.28%
A, full     151.412 mW                194.035 mW
B, idle     8.220 mW, 5.42%           8.220 mW, 5.28%
B, busy8    47.688 mW, 31.43%         51.097 mW, 32.85%
B, full     151.707 mW                155.550 mW
==========  ========================  ========================

After the change full-load power follows the flop count of the two netlists
(194.0 against 155.6 mW for 29,967 against 24,111 flops).

How the figures are made
------------------------

* ``gate-share`` follows each flop's clock pin back through buffers,
  inverters and clock muxes, and counts it as gated when it meets an
  ``sg13g2_slgcp_1`` or ``sg13g2_lgcp_1``.
* ``power-estimate`` runs ``+test=idle``, ``+test=busy8`` and
  ``+test=workload`` with the seeds of ``design.json``, on a copy of the bench
  taken at the start. A first run of each on the netlist in the four-state
  simulator, with the kit's models, gives the window that the bench prints
  (``idle_from_ns`` to ``idle_to_ns``, and the streaming windows of the two
  traffic runs). Verilator then runs the same netlist with cell models written
  from the typical Liberty and the kit's SRAM models, from random register
  values, and writes a SAIF trace of that window only. That run must pass the
  bench and print the same window. OpenSTA reads the trace (``read_saif``)
  and reports power by group. Every pin had activity from the trace (714,202
  pins in run A).
* Verilator's SAIF writer counts from time 0 even when the trace opens later,
  so ``power_ratio.py saif`` sets the duration to the window, takes the time
  before it off T0, and drops the one transition counted at the opening on a
  net that stays high. A net that is high at the opening and toggles keeps
  that one extra transition.
* ``sram-idle`` reads the same idle trace at the pins of the ten macros:
  MEN, WEN, REN, BIST_EN, BIST_MEN, BIST_WEN and BIST_REN of ports A and B must be
  low for the whole window and never toggle. The window starts 3 us after
  the links are enabled and the tables written, so start-up lies before it.
* ``xcheck`` runs ``tests/xcheck/xcheck_tb.sv`` in the four-state simulator
  with the kit's cell, pad and SRAM models, once on the RTL and once on the
  synthesized netlist. Every register starts at X (the netlist shows all 32
  ``link_tx`` at X before the reset). From 10 ns after ``rst_n`` falls,
  ``link_tx`` and ``spi_miso`` are sampled at every clock edge through the
  reset, an ID read, every link enabled for 20 us (ports 0 to 15 looped back
  and running, 16 to 31 facing a line held high) and a disable.
* ``scan-shift`` traces each chain in ``build/lamoni/placed.v`` from the
  ``link_tx[k]`` pad back through buffers and scan inputs to the
  ``link_rx[k]`` pad, and finds each flop's clock edge in shift mode. It then
  shifts random bits into all 32 chains at 50 ns with ``test_mode`` and
  ``scan_en`` at 1, and requires each ``link_rx[k]`` stream to appear at
  ``link_tx[k]`` after exactly the stitched number of cycles, with the
  stitched polarity and no unknown bit.

One chain holds ``u_core.u_spi_port.miso_q``, which is clocked on the falling
edge (chain 29 in run A, chain 22 in run B), so it shifts in one cycle fewer
than it has flops. Pattern generation must count it that way. Every chain
ends inverted at its pad, since the link output flop holds the complement of
the line.

Bad inputs
----------

Each check was seen to fail on a known bad input, by its ``*-fails`` target,
in both runs (figures of run A):

=====================  ==========================================================  ======================================
target                 bad input                                                   seen
=====================  ==========================================================  ======================================
gate-share-fails       netlist copy with the 32 port input gates made buffers      27.15%, FAIL
power-estimate-fails   full-load report given as the idle one, and no full load    idle/full 100.00%, FAIL; missing run
sram-idle-fails        the full-load trace                                         A_MEN and A_REN of both tables, FAIL
xcheck-fails           netlist copy, ``link_tx[5]`` flop with its reset tied off   X at 212.5 ns, FAIL
scan-shift-fails       placed copy with the scan inputs of two flops swapped       chains 4 and 24 cross, FAIL
=====================  ==========================================================  ======================================

The first run of ``scan-shift``, with the kit's UDP cell models, showed chain
29 one cycle short. The Liberty models gave the same result, and the
falling-edge flop above explained it, so the check now takes clock edges into
account. It keeps the Liberty models, whose flops update as nonblocking
assignments and so cannot race in a zero-delay run.

The RTL run of ``xcheck`` does not catch the same fault on the RTL (the output
register without its reset): an ``if`` on an unknown state takes its
``else`` branch, and a value is found on the first clock edge. Only the
netlist run is a real check, so ``xcheck-fails`` works on the netlist.

Scan shift on the routed netlist
--------------------------------

``make scan-shift-final`` runs the same trace and shift on a copy of
``6_final.v``, after the clock tree, hold repair in shift and the routed ECO.
``make scan-shift-final-fails`` swaps two scan wires of different chains in a
second copy. The trace now follows every cell whose Liberty function is its
one input or the complement of it, so the hold delay cells and repair buffers
count as wire with their polarity. We ran both on the layout of commit
``851b4bc`` (``BACK=/var/cache/lamoni/int4/lamoni-back``) and on the placed
netlist of the same build.

=====================================  =====================  =====================
figure                                 placed                 routed (6_final.v)
=====================================  =====================  =====================
flops in chains                        22,959                 22,959
lockup latches in chains               96                     96
chain lengths (flops)                  717 and 718            717 and 718
shifted lengths (cycles)               717 and 718            717 and 718
polarity, end to end                   every chain inverts    every chain inverts
buffers on scan paths                  1,686                  3,403
inverters on scan paths                2,222                  2,514
delay cells on scan paths              none                   301 (sd1 105, sd2 92, sd3 104)
buffers and inverters per clock path   0 to 1                 9 to 15
``scan-shift``/``-final`` run time     10 to 14 s             11 to 14 s
``*-fails``                            chains 3 and 29 cross  chains 3 and 29 cross
=====================================  =====================  =====================

Chains 0, 2, 4 and the other even chains up to 16, then 17 and the odd ones
to 31, have 717 flops, the rest 718. Chain 24 holds the falling-edge flop
``u_core.u_spi_port.miso_q`` and shifts in 717 cycles. Of the run time the
simulation takes 5 s and each of the two traces 3 s.

The shift goes through the routed clock tree, not only the trace. Of the
scan flops 17,256 sit behind a clock gate, 4,160 behind a gate and the link
clock multiplexer, 496 behind a multiplexer only and 1,047 on ``clk_core``
directly. Copies of ``6_final.v`` with one cell tied off gave these results.

============================================================  ======================
copy                                                          shift
============================================================  ======================
link clock multiplexer with its select at 0                   all 32 chains X, FAIL
central clock gate with GATE and SCE at 0                     20 chains X, FAIL
central clock gate with GATE at 0                             PASS (SCE is scan_en)
central clock gate with SCE at 0                              PASS (GATE is 1 in shift)
============================================================  ======================

The simulation is zero delay and four-state. Registers start at X, the cells
are the Liberty functions of ``scripts/power_ratio.py models`` and the
kit's SRAM models run without their timing. The delay cells are wire in it,
so it proves the connections and the clock paths in shift, while hold in
shift rests on the timing of the ``shift`` mode.

Not checked
-----------

* Power has no wire or clock-tree capacitance, and the clock pin slew is
  assumed. The placed design (scan flops, repair buffers) is not traced, so
  the figures say nothing of the final layout. Glitch power is not counted.
* The netlist power runs are two-state, so the SRAM check cannot see an
  enable at X. The four-state runs that give the windows are not traced.
* One seed of each run was traced, at the typical corner only.
* The X check covers one short sequence. BIST, traffic and port resets are
  not in it.
* The scan check shifts only. Capture and the clock gates in capture are not
  simulated, and the shift is zero-delay, so hold along the chains is left
  to timing.
