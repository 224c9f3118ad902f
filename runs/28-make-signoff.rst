Make signoff of commit f1156b5 (release 1.2)
============================================

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` on a clean checkout of
commit f1156b5 with an empty build folder. The flow ran at eight threads and
the sign-off run at four (``SIGNOFF_THREADS``). The CI run of the same commit
(``.ci/run``, four threads) ran beside the flow for its first 35 minutes;
``make views``, ``make timing-corners`` and ``make layout-picture`` ran
beside the sign-off run for a few minutes each; nothing else did.

The commit differs from run 27's (a3a5797) in the routed ECO's last step
alone: nets with a crowded wire point are written again as chains from their
driver's pin (``flow/order_wires.tcl``), where run 27 joined the straight
run through such a point. RTL, bench, constraints and every other flow
script are the same.

The run went through whole, with no restart. The flow reached the sealed and
filled GDS, every own check passed, and the sign-off ended SIGNOFF FAIL on
one check, ``rtl``, with parasitics, LVS, slack, DRC and the rest passing
and electrical and mutants open on their pending rows.

Flow
----

Up to the routed ECO the flow repeated run 27 step for step: the same
synthesis (152,754 cells, 22,863 flops), 53.01% utilization at the first
floorplan, 603 tracks over at global routing, 3,350.0 pF of decap in
115,314 cells (38.5% of the free sites left free), no violation after
detailed routing, and the same four func ECO rounds (2,576, 389, 174 and 57
nets routed again; 192, 8, 7, 1 and 0 slew and capacitance misses inside
the chip). In each ECO round the last step wrote the same two nets again::

  order_wires: _100889_ at Metal2 (2209440 2519580), at most 3 path ends at a point now
  order_wires: net36849 at Metal2 (2379360 1015140), at most 3 path ends at a point now
  order_wires: 2 nets written again

The final DEF differs from run 27's in these two nets' wiring statements
alone (61 lines of ``diff``); their metal is the same. The filled GDS came
40 minutes after the start (33 in run 27, which ran alone).

Own checks: 15 of 15 passed (``build/lamoni-back/reports/own_checks.txt``),
with run 27's figures: clock insertion 3.149 ns, skew 0.481 ns, clock-path
slew 0.867 ns; clock trunk worst ``clk_core_quarter0_clk`` at 7% (average,
slow) and 83% (RMS, typical) of 0.80 mA at 0.40 um; 33 board nodes, none
failed; gate share 93.08%; power idle 7.87% and busy8 35.38% of 118.3 mW;
spares 144 groups of 14 cells. The layout picture (``make layout-picture``)
came out byte for byte as run 27's, ``runs/layout.png``.

``make timing-corners`` on the routed layout: func setup +0.147 ns (slow)
and hold +0.100 ns (fast); ``spi_mosi`` setup +5.302 ns (slow) and +7.706
ns (fast) from the falling edge of ``spi_sck``. ``make views``: slow setup
0.147 ns and hold 0.236 ns, typical 2.426 and 0.152 ns, fast 3.089 and
0.100 ns; GDS 404,358,306 bytes, SPEF 482 MB a corner.

Sign-off
--------

The sign-off run took 12,444 seconds at four cores
(``build/lamoni-back/reports/signoff.log``) and ended::

  SIGNOFF FAIL lamoni (not signed off): 26 passed; failed: rtl; open: mutants, electrical; not applicable: frozen, rebuilt, levels, faults, record

::

  PASS lock, design, size (2 of 2), structure (7 of 7), placement (3 of 3),
       bench (17 of 17), antenna, equiv (6 of 6), coverage (3 of 3),
       crossings (15 of 15), grid (11 of 11), parasitics (3 of 3),
       slack (57 of 57), corners (15 of 15), power (5 of 5), drc (3 of 3),
       exceptions (3 of 3), clocks (21 of 21), constrained (26 of 26),
       sdc (34 of 34), ir (2 of 2), lvs (22 of 22), gatesim (24 of 24),
       macros (39 of 39), routing (5 of 5), goals (3 of 3)
  OPEN  electrical   25 of 28 items passed, 5423 s
        fail slew/func/slow_1p08V_125C: 32 pins over; worst IO_BOND_u_pad_link_tx_26/pad 1.908 ns (at most 1.5)
        (the same in shift and bist)
  OPEN  mutants      1 of 2 items passed, 11827 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
  FAIL  rtl          5 of 6 items passed, 12444 s
        fail registers: 8677 of 18746 registers' next states differ from the RTL: u_core.g_engine[0].u_lookup.addr_q[0], ... and 8672 more
        note: 4032 registers of the RTL have no partner: u_core.g_port[2].u_buf_ctrl.wq_data[26], u_core.g_port[2].u_hdr_unit.entry[21], ...
        note: 4032 registers of the final netlist have no partner: u_core.g_engine[0].u_lookup.held[0][0], ...

Parasitics passed at every corner: ``net36849`` now has its resistors.
The figures (``runs/signoff.csv``, written by this run): setup slack
+0.187 ns, hold +0.094 ns, token period 31.78, header latency 22, power of
the workload run 212.7 mW (typical), cell area 3,000,950 um2, wire length
19.61 m, 152,653 cells at synthesis (the sign-off's count).

The ``rtl`` check
~~~~~~~~~~~~~~~~~

This is the first ``rtl`` check on release 1.2's RTL: run 27 was stopped
before it ended, and CI does not run it. Release 1.1's run 23 passed it
(6 of 6) with the same synthesis script and tool versions. What its folder
shows (``signoff/rtl``): the check read the RTL first as written
(``read_slang-written``, 19:18 to 19:21), then, three hours later, in an
optimised reading (``read_slang-optimised``, 22:12), and the failure printed
is that of the second reading. ``points.txt`` lists 31 registers as
undecided, all in the three event counters of ``regfile`` (``byte_count``
and ``added`` of ``u_drops``, ``u_discards`` and ``u_errors``: the
population count of 32 event lines that commit 3bcdabd gave them), and
4,032 registers on each side without a partner: every bit of the RTL's
two-dimensional arrays (``buf_ctrl.wq_data``, ``hdr_unit.entry``, the
crossing FIFOs' ``mem`` and ``lookup.held``), which that reading names
flat (``held[63]``) where the netlist names them by both indices
(``held[3][15]``). The 8,677 registers that "differ" are those fed by the
unpaired ones.

The same final netlist passed ``equiv`` (6 of 6) against the synthesised
netlist and ``gatesim`` (24 of 24, with ``drop_count``'s exact counts), and
the CI run of the same commit proved the placed netlist (before the clock
tree and routing) equivalent to the RTL with ``scan_en`` held at 0 and
registers not paired one to one (``make ci``, equivalence step). The final
netlist itself was compared with the RTL by this check alone. So nothing
here shows the layout's logic to differ from the RTL, but the check that
says so failed, and the layout is not signed off. The cause inside the check was not found in this
session.

Trial after the run: ``signoff run --only rtl`` on this build, with the
three event counters (``u_core.u_regfile.u_drops.*``, ``u_discards.*`` and
``u_errors.*``) listed under ``[[retimed]]``, the setting that the check
offers for registers whose logic synthesis restructured::

  PASS  rtl          6 of 6 items passed, 745 s
          note: compared only with scan_en = 0

It passed on the first reading of the RTL in 12 minutes, with no register
left unproved (``points.txt`` empty), so the two-dimensional arrays pair
there, and the counters were what sent the check to its second reading.
The entry is in ``signoff/lamoni.toml`` since the commit after this record;
no whole sign-off run has been made with it.


Not checked here
----------------

``signoff run --release`` was not run: the two open rows fail it by
definition. The metal-only ECO's change list and patch belong to release
1.1's layout (commit f48c1b3) and were not run on this one. The flow itself
does not detect a net whose RC graph splits only in the extraction of the
DEF: its own extraction reads the router's database, which joined
``net36849`` whole in run 27. The guard is ``flow/order_wires.tcl``'s
condition that no net keeps five path ends at one point; the sign-off's
parasitics check is the check.
