Routed ECO on the layout of release 1.2's RTL
=============================================

The first layout with the queue read hold, the event counters and the
falling-edge ``spi_mosi`` constraint (commit f5ced4f, ``make gds`` at eight
threads in the working tree) reached the routed ECO in about ten minutes.
Global routing left 603 tracks over the adjusted capacity, with its tightest
spot at (2131.2, 1238.4) um at 121%. The ECO's func round started at
-0.98 ns with 192 slew and capacitance misses inside the chip, and twelve
rounds did not converge.

Cause
-----

Each round's setup repair stripped the detailed wires of thousands of nets
while it changed a few dozen cells. Round 4, for example, printed::

  [INFO RSZ-0051] Resized 7 instances: 7 up, 0 up match, 0 down, 0 VT
  [WARNING GRT-1347] This repair removed the detailed wires of 4111 net(s) that it changed.

Over the twelve rounds the setup repair stripped 3,647 to 9,210 nets a
round. It takes most of its trial changes back, but the wires are gone, so
every round rerouted thousands of nets besides those that ``flow/eco.tcl``
counted as touched, and the new routes undid the repairs of the round
before. Release 1.1's ECO oscillated in the same way and ended after nine
rounds.

A second fault came out in the trials. The repair's steps that size every
cell together, or that buffer widely, are sometimes taken on a routed
layout. In one round they changed thousands of cells, and the router could
not clear the shorts that followed.

Trials
------

Each trial started from a ``5_2_eco_shift.odb`` in a copy of the flow
folder, with the func SDC, at eight threads unless noted. The first four
used the layout of commit f5ced4f, the last three that of run 26.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - ECO
     - nets rerouted by round
     - setup after each round (ns)
   * - as in release 1.1, 12 rounds
     - 1,098, 429, 405, 223, 63, 24, 4, 54, 12, 14, 51, 26
     - -0.66, -0.31, -0.30, -0.77, -0.10, -0.10, -0.12, -0.03, -0.03,
       -0.04, -0.06, -0.09; 7 inner misses left
   * - setup repair with ``-few_cells -skip_cell_moves``, four threads,
       stopped
     - 1,096, 383, 46, 40
     - -0.53, -0.14, -0.14; the few-cell steps found nothing more
   * - setup repair with ``-skip_cell_moves``, stopped
     - 1,098
     - stripped 9,210 nets in round 1, as before
   * - wires detached during the repairs and given back to every net whose
       cells and pins are unchanged (commit 95c7020)
     - 2,592, 486, 173, 33
     - -1.47, -0.73, -0.06, met; inner misses 26, 12, 6, 0
   * - as commit 95c7020, with ``-skip_buffering -skip_cell_moves``, stopped
     - 25,327 (4,752 cells resized)
     - 529 router violations left after two more seeds
   * - as release 1.1, with ``-skip_buffering -skip_cell_moves``, six
       threads, stopped
     - 1,097, 22,704 (6,547 cells resized)
     - -0.22; 587 router violations left in round 2
   * - as commit 95c7020, with ``-few_cells -skip_cell_moves`` (commit
       a3a5797)
     - 2,576, 389, 174, 57
     - -0.03, -0.46, met, met; inner misses 8, 7, 1, 0; no router
       violation after any round

The last one is now ``flow/eco.tcl``. A round counts a net as touched when
one of its cells is new, resized or moved, or when its pins changed (a
buffer taken out, pins swapped), and only those nets are routed again. The
setup repair changes a few cells at a time and moves none.

Not checked here
----------------

The trials were judged on the ECO's own extraction. DRC, LVS and sign-off
timing of the ECO are those of the release run (run 27). Why the first
round of the kept-wire ECO read -1.47 ns on the first database was not
traced.
