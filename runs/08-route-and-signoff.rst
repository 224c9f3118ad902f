Detailed route, GDS and the first whole sign-off run
====================================================

The route ran on the trial floorplan of ``07-global-route.rst`` (table SRAMs
turned upright), from the same netlist and placement scripts.

Detailed route
--------------

Left to itself, the router brought the violations from 51,649 after the
first iteration to 2,455 after the sixth and 1,527 after the seventh, then
held near 1,000 (975 to 1,138) through iteration 9, 43 minutes in. Almost all
of what was left lay along the pin edges of buffer SRAMs 5 and 6 and the
upper end of table SRAM 1 (x 750 to 1,250 um, y 1,750 to 2,750 um), where
global routing had already found more wires than tracks. That run was
stopped. A run with a 25-minute limit stopped with 4,800 open connections,
and a limit of 7 iterations changed the router's schedule (171,397 after the
first). The layout kept was routed by ``flow/detail_route.tcl`` and stopped
after the sixth iteration:

.. code-block:: text

   [WARNING DRT-9910] 2368 violations are left after 6 rounds; the router was stopped.
   Violations left: 684 Short on Metal5, 360 Short on Metal3, 344 Short on Metal2,
                    222 Short on Metal4, 174 Metal Spacing on Metal2, ...
   Open: 114 on Metal2 to Metal5
   [INFO ANT-0002] Found 701 net violations.

The antenna cure comes at the end of the route and was cut off with it.
Total wire 23.7 m, 2.16 million vias.

Timing and clock
----------------

Extraction refuses the layout (``RCX-0577: 1844 faults of the layout; no
parasitics are kept``) because of the shorts, so the routed timing and the
clock check on extracted wires could not run; both count as failed. On wires
estimated from placement the routed database gives:

=====  ======  ==============  ===============  ==============
mode   corner  setup WNS (ns)  setup TNS (ns)   hold WNS (ns)
=====  ======  ==============  ===============  ==============
func   slow    -0.281          -0.871           +0.063
func   fast    +4.107          0                +0.001
=====  ======  ==============  ===============  ==============

.. code-block:: text

   clock_check: insertion 3.392 ns (limit 3.50), skew 0.429 ns (limit 0.60)

GDS
---

The flow's merge took 29 s. The kit's seal ring and its metal fill
(Metal1 to TopMetal2, Activ and GatPoly left out) took 9 minutes. Our own
Activ and GatPoly fill (``flow/seal_fill.py``), which also flattens the fill
and seal ring into the top cell, had not ended after 32 minutes on the
3,389 um die and was stopped, so the GDS of the sign-off run holds the seal
ring and metal fill as cells of their own, and no Activ or GatPoly fill.

Sign-off
--------

``signoff run`` on a copy of the configuration (``build/lamoni-back/lamoni.toml``,
with ``patience = 3`` and ``[decks] extra_rules = false``) started at 02:41 UTC.
Every check that reads the layout stopped at its export:

.. code-block:: text

   ERROR equiv  openroad exited with 1: [WARNING ODB-0092] error: unknown library
                cell referenced (bondpad_70x70) for instance (IO_BOND_u_pad_clk_core)

The bond pads are cells of the DEF whose LEF the sign-off does not load; the
configuration has to name ``bondpad_70x70`` with the platform's LEF and GDS.

Not run or not judged: routed timing in every mode, the clock check on
extracted wires, DRC, LVS, antennas, drop and power, all behind that export.
