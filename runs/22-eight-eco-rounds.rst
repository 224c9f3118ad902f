Eight routed ECO rounds (stopped)
=================================

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` on a clean checkout of
commit 2111e4b, which lets the routed ECO run up to eight rounds. Up to the
fifth round everything repeated run 21 exactly (the same decap count, the
same nets routed again and the same figures after each round). The later
rounds went on as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - round
     - nets routed again
     - setup after it (ns)
     - slew and capacitance misses inside the chip
   * - 5
     - 43
     - 0.00
     - 18
   * - 6
     - 16
     - -2.33
     - 10
   * - 7
     - 9
     - -1.35
     - 11
   * - 8
     - 18
     - -0.19
     - 0

Each round's design repair buffered the nets that the reroute before had
taken round the crowded spot east of the core's middle, and the timing
repair then found the path closed again (+0.144 ns after round 7, on the
repair's own view); the next reroute then took another net round the same
spot. The flow wrote the GDS after round 8 with setup at -0.19 ns, and the
sign-off run was stopped after its first five checks, since its slack check
would judge that miss.

A ninth round, run by hand on a copy of round 8's database with the flow's
ECO script and settings (``ECO_ROUNDS=6`` from that database), routed 16
nets again and ended with no negative slack and no miss, which ended its
loop. Commit 6798b09 therefore lets the routed ECO run up to twelve rounds,
and release 1.1's run (run 23) was made with it.
