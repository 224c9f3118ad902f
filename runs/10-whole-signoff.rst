Whole sign-off run on the trial layout
======================================

One whole ``signoff run`` read the trial layout of ``08-route-and-signoff.rst``
(netlist of 23:27 UTC, upright table SRAMs, 2,368 routing violations left) from
a copy of the configuration under ``build/lamoni-back``, with the RTL and bench
of commit 5f79050.

.. code-block:: text

   PASS  lock, design, bench (14 of 14), coverage (3 of 3), goals (2 of 2)
   ERROR gatesim      9 of 10 items passed, 367 s
   OPEN  mutants      1 of 2 items passed, 944 s     22 of 30 over all modules
   OPEN  size         1 of 2 items passed            166,330 cells
   ERROR rtl, structure, placement, macros, grid, routing, antenna, ir, drc, lvs,
         crossings, power, parasitics, slack, clocks, electrical, sdc,
         exceptions, constrained, corners, equiv
         unknown library cell referenced (bondpad_70x70)
   ERROR record       runs/signoff.csv has no row for lamoni

Every bench run, BIST included, passed on the synthesized netlist from three
random starts and from all ones. The final netlist and every check of the
layout stopped at the export, because the configuration did not name the
platform's bond pad cells. ``signoff/lamoni.toml`` now lists them as macros;
that entry has passed ``design`` and the early run but not yet a whole run.
The layout is also older than the RTL, so ``equiv`` and ``rtl`` would fail
on it in any case, and ``record`` needs a first ``--record`` run of a layout
worth recording.
