Power estimate and the project's own checks
===========================================

These are the targets that the sign-off command does not measure: the share
of flops behind a clock gate, the idle and eight-busy power ratios, SRAM
enables while idle, unknown outputs after reset and the scan shift. Their
commands are the targets of ``scripts/checks.mk``, which the top Makefile
includes after the back end. Gate share, power and SRAM enables now work on
the final routed netlist. The X check and the scan shift still work on the
synthesized and placed netlists.

Routed layout of run 16
-----------------------

We ran ``make power-estimate gate-share sram-idle CHECK_JOBS=4`` with
``BACK`` set to the back-end folder of the layout of commit ``851b4bc``
(``runs/16-make-signoff.rst``). The targets take three files of that folder
and none of its stamps.

================  ==============================================================
file              content
================  ==============================================================
``6_final.v``     after the clock tree, scan and repair: 195,070 instances, 22,959
                  flops, 140 clock gates, ten SRAMs and the pad cells. It holds no
                  fill, tap, decap or antenna cells, so it simulates as written.
``6_final.sdc``   functional mode, clocks propagated through the built tree,
                  10 pF on every ``link_tx`` and 5 pF on ``spi_miso``
``6_final.spef``  the flow's final extraction, 195,466 nets with coupling
                  capacitance
================  ==============================================================

The SPEF header reads IEEE 1481-1999, design ``lamoni_chip``, written by the
router, units of 1 ns, 1 pF and 1 ohm, ``NAME_SCOPE LOCAL`` and ``PIN_CAP
NONE``. It names no corner. The flow's final report extracts it with the
platform's one rule set (``rcx_patterns.rules``, a single density model), so
the wires are at nominal RC, which is the typical corner.

Results in mW at the typical corner (``typ_1p20V_25C``), from ``make
power-estimate``:

==========  ==================  ======  ==========  =============  ======  ==============  =====  ======  =======
run         window (ns)         cycles  sequential  combinational  clock   standard cells  SRAM   pads    total
==========  ==================  ======  ==========  =============  ======  ==============  =====  ======  =======
idle        57,252 to 77,252    2,400   3.186       0.021          6.775   9.982           0.003  0.015   9.999
busy8       168,223 to 199,923  3,804   18.186      0.971          23.099  42.256          0.026  13.885  56.168
workload    294,913 to 324,838  3,591   53.804      4.177          60.671  118.652         0.271  56.182  175.105
==========  ==================  ======  ==========  =============  ======  ==============  =====  ======  =======

============================  =================================  ===========
check                         routed layout of run 16            target
============================  =================================  ===========
power, idle                   8.41% of full-load standard cells  15% or less
power, eight busy links       35.61%                             40% or less
gate share                    93.28% (21,416 of 22,959)          85% or more
SRAM enables while idle       126 pins, none asserted            none
============================  =================================  ===========

Full load is the specification's case. All 32 inputs stream four 64-byte
packets in a permutation, with random routing on and the random range
marked as discard intervals. The window runs from the latest start of a
second packet on any port to the earliest start of a fourth one, so every
port streams through it (29,925 ns, or 3,591 cycles of 8.333 ns). The
sign-off's own power check counts the same window. The eight-busy window is
made the same way on ports 0 to 7, while the other 24 links stay quiet.

Against the synthesized netlist of run 15 (idle 5.59%, eight busy 33.27% of
147.2 mW), the clock group now carries the built tree and its wires. It
takes 60.7 of the 118.7 mW at full load, and 6.8 of the 10.0 mW in idle,
where the tree above the gates keeps toggling. Both ratios still pass.
Full-load pad power (56.2 mW) is the output pads driving the SDC's 10 pF
board loads.

The gate share is the same as on the synthesized netlist. The check now
passes only buffers, inverters and clock muxes on the way back from a flop's
clock pin, and met 6,807 of the tree's buffers and inverters between the 140
gates and their flops. The largest ungated groups are unchanged: the
register file (445), the port resets (288), the FCT synchronizers (192) and
the SPI slave (138).

Every pin of the netlist took its activity from the trace. The parasitics
name 99 pins of 26 antenna diodes and 73 bond pads, which are physical cells
outside the netlist, so their pin capacitance is left out while their wires
count. The 256 drivers without parasitics are the read data pins of the
eight buffer SRAMs' port A, which only writes and leaves them unconnected.

Run times of the make above, one target after another, with the Verilator
build at four jobs (about 5 GB):

==========================================  =========
step                                        wall time
==========================================  =========
Verilator build of the final netlist        11 to 13 min
four-state window runs (idle, busy8, full)  6 s, 27 s, 73 s
traced netlist runs (idle, busy8, full)     28 s, 64 s, 5 min 1 s
router power report, each run               13 to 14 s
gate share, SRAM check                      4 s each
whole make from a fresh copy of the layout  20 min 17 s
==========================================  =========

These power figures are estimates. They hold at the typical corner only.
SRAM power rests on the macros' abstract typical Liberty, and pad power on
the IO Liberty driving the SDC's board loads. The activity comes from a
zero-delay run, so glitch power is left out, and each run was traced with
one seed.

Static IR drop
--------------

``make ir-drop`` prints each rail's figures from the grid reports of the
last sign-off run (its ``ir`` folder), whose activity is the full-load
window above. Nothing is computed again. For run 16:

=====  =========  ===============  ==================  ==============
rail   power (W)  worst drop (mV)  average drop (mV)   worst drop (%)
=====  =========  ===============  ==================  ==============
VDD    0.1620     8.86             7.03                0.74
VSS    0.1620     7.03             5.43                0.59
=====  =========  ===============  ==================  ==============

The specification's limit is 1.6% at full-load power (2% at 1.25 times it).

Synthesized netlist, earlier
----------------------------

Before the routed layout, the same checks ran on the synthesized netlist
with pin capacitances only, no wires and no clock tree, and with clock pins
given the 0.2 ns slew of a built tree. These figures are kept for the record.

* Run A: the synthesized and placed netlists of commit ``edba769``
  (``FIFO_DEPTH`` 2), 198,207 cells and 29,967 flops.
* Run B: the netlists that the flow left from ``cdd2cb0`` with the
  ``hdr_unit`` change then committed as ``fb24462``, 166,357 cells and
  24,111 flops.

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

Without a tree a gate drove 450 to 630 flops, and the timer gave clock pin
slews of 5.7 to 8.0 ns, beyond the kit's power tables, so two runs disagreed
by 40% on one flop. The assumed 0.2 ns slew fixed that. The routed netlist
needs no such assumption, since the tree and its wires are there.

How the figures are made
------------------------

* ``gate-share`` follows each flop's clock pin in the final netlist back
  through buffers, inverters and clock muxes, which it knows from their
  Liberty functions, and counts it as gated when it meets an
  ``sg13g2_slgcp_1`` or ``sg13g2_lgcp_1``. Any other cell ends the path.
* ``power-estimate`` runs ``+test=idle``, ``+test=busy8`` and
  ``+test=workload`` with the seeds of ``design.json``, on a copy of the bench
  taken at the start. A first run of each on the netlist in the four-state
  simulator, with the kit's models, gives the window that the bench prints
  (``idle_from_ns`` to ``idle_to_ns``, and the streaming windows of the two
  traffic runs). Verilator then runs the same netlist with cell models written
  from the typical Liberty and the kit's SRAM models, from random register
  values, and writes a SAIF trace of that window only. That run must pass the
  bench and print the same window. The router reads the final netlist, its
  SDC and its parasitics, then the trace (``read_saif``), and reports power
  by group. Every pin had activity from the trace (682,955 pins on the
  routed layout). The report fails where the parasitics were not read, or
  where they name a pin of a cell other than an antenna diode or bond pad
  that the netlist lacks.
* Decap cells, antenna diodes and fill cells stand in the final DEF but not
  in the netlist. For each cell the DEF's count less the netlist's, times the
  typical Liberty's cell leakage, is added to the standard-cell power of every
  run (column ``layout only``). Cells without Liberty leakage (bond pads, pad
  fillers and corners) are listed by name. The report fails where the DEF has
  no component section.
* The final netlist and its three companions are copied into the check folder
  and copied again when the path, size or date of one of them changes, so a
  ``BACK`` of another layout is never mixed with an older copy. Each target
  fails with the missing file's name when the layout is not there.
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

Each check was seen to fail on a known bad input, by its ``*-fails`` target.
The first three ran on the routed layout of run 16, the last two in run A.

=====================  ==========================================================  ======================================
target                 bad input                                                   seen
=====================  ==========================================================  ======================================
gate-share-fails       final netlist copy with the 32 port input gates made        35.44%, FAIL
                       buffers
power-estimate-fails   full-load report given as the idle one, no full load,       idle/full 100.00%, FAIL; missing run;
                       a full-load report without its parasitics, and a final      no parasitics, FAIL; no COMPONENTS
                       DEF without its component section (run 20's files)          section, FAIL
sram-idle-fails        the full-load trace                                         A_MEN and A_REN of both tables high
                                                                                   1,333.3 ns, FAIL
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

* Power is at the typical corner only, with the one extraction of the
  routed layout. Glitch power is not counted, and the pin capacitance of
  antenna diodes and bond pads is left out.
* The netlist power runs are two-state, so the SRAM check cannot see an
  enable at X. The four-state runs that give the windows are not traced.
* One seed of each run was traced, at the typical corner only.
* The X check covers one short sequence. BIST, traffic and port resets are
  not in it.
* The scan check shifts only. Capture and the clock gates in capture are not
  simulated, and the shift is zero-delay, so hold along the chains is left
  to timing.
