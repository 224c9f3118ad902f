Release 1.0
===========

Release 1.0 of Lamoni-PRS is commit 2b702ff, the commit that ``make
signoff`` ran on whole from a clean checkout with an empty build folder, with
the flow at eight threads and the sign-off run at four (run 20,
``runs/20-make-signoff.rst``). Its RTL, constraints and flow are those of
commit f835d55 (run 19), and its final DEF is run 19's byte for byte. Later
commits add run records and documents only.

What it contains
----------------

The repository holds everything that rebuilds the chip: the RTL, the bench,
the constraints of the three modes, the flow from synthesis to the sealed and
filled GDS, the sign-off configuration with its locked limits, and the
project's own checks. No built file is committed. ``make signoff`` writes the
hand-off below into ``build/``, and ``make views`` adds the integration views.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - item
     - where it is written
     - made by
   * - sealed and filled GDS, final DEF
     - ``build/lamoni-back/final/lamoni.{gds,def}``
     - ``make gds`` (inside ``make signoff``)
   * - pinout of the 91 pads
     - ``doc/pinout.rst``, checked against the final DEF
     - ``make pinout`` (inside ``make signoff``)
   * - idle, eight-busy and full-load power
     - ``build/lamoni/checks/power_estimate.txt``
     - ``make power-estimate`` (inside ``make signoff``)
   * - BIST on the final netlist, with planted faults
     - ``build/lamoni/checks/bist_fault/``
     - ``make bist-fault`` (inside ``make signoff``), and sign-off's gate
       simulation of the bist run
   * - LEF, Liberty at three corners, netlists, SPEF, SDC
     - ``build/lamoni-back/views/``
     - ``make views``
   * - integration notes
     - ``doc/integration.rst``
     -

Figures of run 20
-----------------

* Flow to the sealed and filled GDS in 22 minutes; detailed routing and
  every ECO round end with no violation.
* Setup +0.371 ns (func, slow corner) and hold +0.091 ns (fast corner) in
  sign-off, every mode and corner; shift setup +2.350 ns.
* Core clock insertion 3.204 ns and skew 0.448 ns, clock-path slew 0.867 ns
  (``make clock-check``).
* Idle 8.39% and eight busy links 35.59% of the full-load standard-cell
  power of 118.3 mW, 174.8 mW in all with SRAMs and pads (typical corner,
  estimates); 93.28% of the flops behind clock gates; no SRAM enable while
  idle.
* 91 pads as the plan's edge table; 32 scan chains of 717 to 718 flops on
  the final netlist; BIST fails on exactly the SRAMs with planted stuck bits,
  on the RTL and the final netlist.

Verdicts
--------

* ``make signoff`` (run 20): every own check passed, and the sign-off
  command ended ``SIGNOFF OPEN lamoni (not signed off): 27 passed; open:
  mutants, electrical`` in 7,053 seconds at four cores, with no restart (DRC
  3 of 3, LVS 22 of 22, gate simulation 20 of 20, slack 57 of 57, clocks 21
  of 21).
* ``signoff run build/lamoni-back/lamoni.toml --release``, on the
  configuration copy that ``make signoff`` writes for this layout, run after
  run 20 on the same build: ``SIGNOFF FAIL lamoni (not signed off): 28
  passed; failed: mutants, electrical``. The two open rows fail under the
  release bars, and nothing else does; the record check passes (24 of 24)
  against run 20's ``runs/signoff.csv``.

Open rows
---------

``signoff/pending`` holds two rows.

* ``lamoni:electrical``, a ``tool:`` row. The sign-off command takes an
  output pad's own pad pin as facing the board under ``timing.macro_pin``,
  but refuses the bond pad's pin on the same node, so the 32 link_tx bond
  pads read 1.909 ns into the specified 10 pF against the SDC's 1.5 ns at the
  slow corner. ``make board-nets`` stands in, inside ``make signoff``: each
  output pad's board node has its load within the pad's transition tables
  (2 to 30 pF) and its slews within their values (5.98 ns at the slow
  corner). No pin inside the chip is over a limit. Named exactly, one by
  one, the bond pads were refused in the same way.
* ``lamoni:mutants``: 25 of 30 caught over all modules (26 needed), control
  logic passing, in runs 19 and 20. Three bench changes were made against
  the survivors (20 to 22, 22 to 23 and 23 to 24 of 30, then 25 on the draw
  of the fixed RTL). The five survivors look unobservable at the chip's pins
  by reading the RTL against the specification, which is not proven. The CI
  run of commit beab783, with the same RTL and bench, caught 24: there
  ``buf_ctrl.sv:444`` (``hd_in_tail`` stuck at 0) was left undecided, which
  runs 19 and 20 proved equivalent (``runs/09-mutants.rst``).

Known weaknesses
----------------

* At eight cores, with another job beside it, the sign-off run went past
  this machine's memory in runs 15, 18 and 19, so ``make signoff`` now runs
  it at four (``SIGNOFF_THREADS``). Run 20 left 14 GB of 47 free.
* The filled GDS differs in byte order between runs 19 and 20, since the
  metal fill runs in tiles on four threads. As layouts the two are equal
  (``scripts/gds_compare.py``).
* The power figures are estimates at the typical corner only.
* The pinout check takes the plan's north row to spread ``rst_n`` among the
  ports like the supplies; read literally, the row puts it after port 23.
* The Liberty models leave out exceptions with ``-to`` or ``-through``, so
  they may be tighter than the chip on the bounds between asynchronous
  clocks.
* BIST covers the SRAMs through their BIST pins only, with solid data words,
  and no retention pause (``doc/integration.rst``).
* The tree builder may clone a clock mux; the flow joins the clone to the
  trunk, and run 18 showed that a clone can carry a small subtree that is
  early in shift.
