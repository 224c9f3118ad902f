Make signoff of commit a3a5797 (release 1.2)
============================================

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` on a clean checkout of
commit a3a5797 with an empty build folder. The flow ran at eight threads and
the sign-off run at four (``SIGNOFF_THREADS``). ``make views``,
``make timing-corners`` (from commit 1a73f62, on this build) and
``make layout-picture`` ran beside the sign-off run for a few minutes each;
nothing else did.

The run went through whole, with no restart, and the sign-off failed on the
parasitics of one net. The flow reached the sealed and
filled GDS in 33 minutes. Up to the routed ECO it matched run 26, and the
ECO repeated the last trial of run 25 round for round.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 23 (release 1.1)
     - run 27 (release 1.2)
   * - cells at synthesis (sign-off count)
     - 151,470
     - 152,754 (synthesis count)
   * - utilization at the first floorplan
     - 52.91%
     - 53.01%
   * - clock insertion and skew, tree stage
     - 2.905 and 0.331 ns
     - 3.018 and 0.408 ns
   * - global routing, tracks over the adjusted capacity
     - 693
     - 603
   * - decap cells
     - 115,028, 3,350 pF at the slow corner
     - 115,314, 3,350 pF
   * - detailed routing violations
     - 0
     - 0
   * - routed ECO, func rounds
     - 9
     - 4
   * - clock insertion and skew, routed
     - 3.137 and 0.510 ns
     - 3.149 and 0.481 ns
   * - flow time to the filled GDS
     - 47 min
     - 33 min

The routed ECO's func round started at -0.98 ns with 192 slew and
capacitance misses inside the chip. Its rounds rerouted 2,576, 389, 174 and
57 nets and kept the wires of about 190,000; setup read -0.03, -0.46, met
and met after them, and the inner misses fell to 8, 7, 1 and 0. The router
left no violation after any round. ``make timing-corners`` on the routed
layout read func setup +0.147 ns (slow) and hold +0.100 ns (fast), and the
``spi_mosi`` path, launched by the falling edge of ``spi_sck``, +5.302 ns
setup (slow) and +7.706 ns (fast).

Sign-off
--------

The sign-off run (``build/lamoni-back/reports/signoff.log``) gave, in order
of its report:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - result
   * - lock, design, size, structure, placement, equiv, antenna, coverage,
       crossings, grid, corners, power, exceptions, constrained, sdc
     - pass
   * - bench
     - 17 of 17, token period 31.78, header latency 22; ``random_burst`` and
       ``drop_count`` pass
   * - slack
     - 57 of 57; setup +0.187 ns (func and bist, slow), +2.469 ns (shift,
       slow); hold +0.094 ns (fast)
   * - clocks
     - 21 of 21
   * - drc
     - 3 of 3 (6,040 s)
   * - ir
     - VDD 0.76% (9.09 mV), VSS 0.58% (6.94 mV)
   * - electrical
     - open on the ``tool:`` row alone: the 32 link_tx bond pads at 1.908 ns
       at the slow corner in every mode
   * - parasitics
     - **fail**: ``net36849`` without parasitics at every corner
   * - lvs, gatesim, mutants, rtl, levels, goals, faults, record
     - not finished: the sign-off run was stopped at about 17:45 with the
       session (LVS had been extracting in Magic since 15:40); no verdict line
       was written, and ``runs/signoff.csv`` is not this run's. The verdict
       would have been FAIL, since parasitics failed

Parasitics
----------

The parasitics check failed at every corner on one net::

  FAIL  parasitics   0 of 3 items passed, 3996 s
          fail slow_1p08V_125C: 1 of 192426 loaded nets have no or partial parasitics (unrouted or open?): net36849

``net36849`` is a reset buffer net of seven pins (``rebuffer36849`` drives
``rebuffer36198`` and five ``RESET_B`` pins of port 9's and port 5's
``buf_ctrl``), routed on Metal2 and Metal3 within 25 um. The sign-off's SPEF
has a ``*D_NET`` for it with its capacitances but no ``*RES`` section: its
extraction of the DEF built two RC trees for the net, one from the driver
and one from the ``RESET_B`` pin at (2379360 1026060), ten resistors for
twelve nodes, so no resistor path joins the driver to four of its loads.
The flow's own extraction (router's database, not the DEF) joined it whole,
so the flow's ``6_final.spef`` and its final report showed nothing.

The two trees meet at Metal2 (2379360 1015140). After the first detailed
route (``5_2_detail.odb``) five path ends met there (two halves of a
horizontal Metal2 run, a vertical Metal2 run, a Via1 and a Via2), and in the
hold ECO ``flow/join_wires.tcl`` rewrote the net::

  join_wires: net36849 at Metal2 (2379360 1015140), 0 crowded points left

It joined the horizontal halves into one segment, so that the run passed
through the junction where the vertical run ends, and the extraction of the
DEF saw no junction there. (A probe in the session of this run, which
rerouted the net alone, was noted as giving no ``*D_NET``; that note does
not agree with the extractions above, and the probe was not repeated.) The other net rewritten so, ``_100889_``, extracted whole.

Cause and mend, traced after this run: the same extraction on this run's
final DEF, with the net written again as chains from its driver's pin (each
branch a path of its own that starts where it meets a chain; the metal
unchanged), built one tree of ten resistors for eleven nodes; on
``5_2_detail.odb`` written so, no net of the DEF had a split RC graph. The
flow does that since commit f1156b5 (``flow/order_wires.tcl``), and fails
if a net keeps five path ends at one point. The flow's extraction runs with
``-allow_connection_faults`` and reads the router's database, so the flow
itself still does not see a split that only the DEF shows.

Own checks
----------

All 15 passed (``build/lamoni-back/reports/own_checks.txt``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - clock-check
     - insertion 3.149 ns (limit 3.50), skew 0.481 ns (limit 0.60), clock
       slew 0.867 ns at ``u_pad_clk_core/pad``
   * - clock-trunk
     - worst ``clk_core_quarter0_clk``: average 7% (slow), RMS 83%
       (typical) of 0.80 mA at 0.40 um; on its 0.20 um stubs RMS 111% and
       166% of the two limits
   * - board-nets
     - 33 board nodes, 0 failed
   * - check-sdc
     - every mode constrains every endpoint; ``spi_mosi`` launched by the
       falling edge of ``spi_sck`` in func and bist
   * - power-estimate
     - idle 7.87%, busy8 35.38% of 118.3 mW
   * - gate-share
     - 93.08%
   * - spare-cells
     - 144 groups of 14 cells, every core point within 253 um of a group
   * - check-floorplan, pinout, check-signal-layers, sram-idle, xcheck,
       scan-shift, scan-shift-final, bist-fault
     - pass

Not checked here
----------------

``signoff run --release`` was not run. The ECO netlist of the metal-only
stage was not rebuilt for this layout (its patch belongs to release 1.1).
