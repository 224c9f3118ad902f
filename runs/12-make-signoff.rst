Whole sign-off from a clean checkout
====================================

``make signoff`` rebuilds the chip from synthesis to the filled GDS, runs
``signoff run`` whole on it (``func``, ``shift`` and ``bist`` at every corner)
and then the project's own checks. We ran it twice from clean clones: a
rehearsal on commit 0e9cefc, and the run of record on commit 3f4c137,
whose figures the README and ``signoff/pending`` quote.

Rehearsal
---------

The rehearsal ran the flow to the GDS in 26 minutes. Its sign-off run stopped
every layout check at the export, because the I/O cells' LEF is read only for
macros the configuration names (``unknown library cell referenced
(sg13g2_Corner)``). A second sign-off run on the same layout, with the I/O
cells, corners and fillers named as macros (commit 5a7d1db), reached every
check and showed what the run of record had to fix:

=============  =====================================================  =========================================
check          rehearsal                                              change
=============  =====================================================  =========================================
mutants        the RTL could not be read: a variable output port on    ``spi_miso`` and ``link_tx`` are wires
               an inout pad pin                                        (commit 2261b61)
crossings      the ``rst_n`` entry for shift matched nothing           entry removed; shift.sdc holds ``rst_n``
               (shift is not searched)                                 high (commit 5ad14ee)
parasitics     31 clock nets only partly annotated                     SRAM clock buffers named without the
                                                                       SRAM's unescaped brackets (commit 3bc37fe)
slack          func setup -0.176 ns at the slow corner, 13 ends        ECO against the kit's extraction with
                                                                       capacitance 12% up at the slow corner
                                                                       (commits 3bc37fe, f2ee627)
electrical     94 pins over the 1.5 ns slew limit, slow corner         the same ECO repairs slew at that corner
sdc            port budgets read 2.0 ns late against the pin edge      budgets from the clock's pad edge
                                                                       (commit 5ba19ec)
drc            only the density rules M2.j and M2Fil.h to M5Fil.h      own Metal1 to Metal5 fill (a65d628,
                                                                       ef72d5b)
routing        73 ports above Metal5: their pins on the bond pads      open, see below
gatesim,       the workload run found the ``hdr_unit`` fault of        RTL of commit c2d2b38
power, ir      ``09-mutants.rst`` on the older RTL
=============  =====================================================  =========================================

Antenna, grid, placement, structure, equiv, corners, clocks, constrained,
exceptions, macros, bench and coverage passed there. Every own check passed
on the rehearsal layout: clock insertion and skew, every mode's SDC, the
first floorplan, gate share, power ratios, SRAM idle, the X check and the
scan shift.

Run of record
-------------

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` started at 07:35 UTC on a
clean clone of commit 3f4c137, with an empty build folder. Synthesis to the
filled GDS took 25 minutes: 151,812 cells at synthesis, global routing 669
tracks over the 5% adjustment and none over the free tracks, detailed
routing left 6 violations after its first call and none after the second
(seed 1), no antenna violation, 19.7 m of wire and 1.81 million vias. The
sign-off run started at 08:00. The project's own checks were run beside it
on the same build, with the same make targets, because ``make signoff``
starts them only after the sign-off run.

The sign-off run had not ended when this record was written: LVS was still
extracting the chip, 55 minutes after the run started. Every other check had
ended:

.. code-block:: text

   PASS  design, bench (14 of 14), structure (96 listed latches), placement, grid, rtl (6 of 6),
         gatesim (18 of 18: every run on the synthesized and the final netlist), power (5 of 5),
         ir (2 of 2),
         antenna, coverage, equiv (6 of 6), crossings (15 of 15), corners, macros (39 of 39),
         drc (3 of 3; 1,151 markers where a bond pad meets its I/O cell not counted)
   OPEN  size      1.4389e+05 cells (at most 99000), buffers and ties aside
   OPEN  mutants   the bench does not build: %Error-ASSIGNIN ... mutated.v:163106:10:
                   Assigning to input/const variable: 'clk_core'
   OPEN  routing   top_layer: 73 nets above Metal5: clk_core on TopMetal2 at 395.000 105.000 um, ...
   FAIL  slack     setup/func/slow_1p08V_125C: -2.0799 ns, u_core.u_out_arb.req_valid_q[16] to
                   u_core.u_out_arb.grant_q[16]; 38 of 47454 endpoints miss (bist the same)
   FAIL  electrical  slew/func/slow: 77 pins over, worst 3.371 ns; capacitance/func/slow: 3 pins over,
                   worst 394.3 fF and a table SRAM output at 93.47 fF (at most 64)
   FAIL  parasitics  1 of 197705 loaded nets partly annotated: u_core.g_port[15].u_link_tx.credit_q[3]
   (lvs still running; record not written, since the run did not end)

Own checks on the same build:

=====================  =====================================================  ======
check                  figure                                                 result
=====================  =====================================================  ======
clock-check (routed,   insertion 3.806 ns (limit 3.50), skew 0.654 ns         FAIL
capacitance +12%)      (limit 0.60), clock slew 0.867 ns (limit 1.50)
check-sdc              every mode's SDC on the placed design                  PASS
check-signal-layers    no signal wire above Metal5; 73 port shapes above it,  PASS
                       all on bond pads
check-floorplan        52.98% at the first floorplan, core 2,604.48 x         PASS
                       2,604.42 um, die 3,325 um; 32 chains of 717 to 718
gate-share             93.28% of flops behind clock gates (at least 85%)      PASS
power-estimate         idle 8.2 mW, 5.59% of full load (147.2 mW, limit 15%); PASS
                       eight busy 49.0 mW, 33.27% (limit 40%)
sram-idle              no SRAM enable while idle                              PASS
xcheck                 link_tx and spi_miso known from 10 ns into the reset   PASS
scan-shift             32 chains shifted with their lengths and polarity      PASS
=====================  =====================================================  ======

Timing and clock
----------------

Extracted timing, one corner a session (``make timing-corners``), with the
capacitance scaled as the sign-off does:

=====  ======  ==============  ==============
mode   corner  setup WNS (ns)  hold WNS (ns)
=====  ======  ==============  ==============
func   slow    -2.168 (39)     +0.285
func   fast    +2.923          +0.134
shift  slow    +0.857          +0.285
shift  fast    +5.627          +0.138
=====  ======  ==============  ==============

The same report on the intermediate databases shows where the setup was lost:

==============================================  ===================
database                                        func slow setup WNS
==============================================  ===================
after detailed routing                          -1.354 ns (102 ends)
after the func ECO round                        -0.507 ns (30 ends)
after the shift ECO round (final)               -2.168 ns (39 ends)
==============================================  ===================

The func ECO round stopped short of its margin (``RSZ-0062 Unable to repair
all setup violations``), since the repair judged further steps not worth
their area. The shift round then repaired 2.22 ns of shift-mode hold and
rerouted 1,910 nets; its hold buffers and reroutes, timed only in shift,
took 1.7 ns from func setup on the ``out_arb`` request-to-grant paths and
pushed the clock insertion from 3.53 ns (estimated after the tree) to 3.81
ns. A trial of the func round with ``set_opt_config -area_per_period 30``
on the same database reached +0.139 ns of func setup at the slow corner
(hold +0.276 ns) in the same report; it is not in the flow yet, and the
shift round still needs to keep func setup.

Not reached or not judged
-------------------------

* The sign-off run's LVS and its record of figures (runs/signoff.csv).
* ``make signoff`` itself did not finish: it was stopped with its sign-off
  run when the session's work was landed.
* A first attempt of this run, at 07:19, stopped when the disk filled
  (power and ir could not build their bench); scratch layouts of earlier
  trials were deleted and the run started again from a clean clone.
