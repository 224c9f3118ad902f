Floorplan for routing, and the first clean detailed route
==========================================================

The committed floorplan of ``07-global-route.rst`` failed global routing,
and the trial with upright table SRAMs stopped near 1,000 detailed-route
violations at the buffer SRAM pin edges. We moved the table SRAMs and
narrowed the periphery band, judging each change at global route on the
same netlist (commit 8375131 RTL, synthesis of 22 s, 151,261 cells), and
then routed the chosen floorplan through detailed routing.

Global route trials
-------------------

Each trial ran floorplan, placement and clock tree from the committed
scripts with one or two settings changed on the make command line, then
global routing alone on the clock-tree database (4 threads). Overflow is in
tracks over the adjusted capacity at the end of global routing.

=====================================================  ==========  ==============================
floorplan (tables upright, pins to the centre)         overflow    hot spots
=====================================================  ==========  ==============================
band 150 um, tables 350 um from the ring               3,344       south middle opening (vertical),
                                                                   between table 0 and SRAM 3
  same, layer adjustment 30%                           100,660
  same, 65% on Metal2, 50% Metal3, 15% above           129,566
band 90 um, tables 350 um from the ring                892         lower-left corner
band 90 um, tables 500 um from the ring                **170**     none above 30 tracks a 200 um square
  same, layer adjustment 15%                           1,725
  same, layer adjustment 20%                           3,722
  same, layer adjustment 30%                           23,470
band 90 um, tables 350 um, placement density 0.55      502         north-east band
band 90 um, tables 500 um, placement density 0.55      1,089       north-east band
=====================================================  ==========  ==============================

Two causes stood out in the overflow maps, summed over 200 um squares.

* With a 150 um band the placer put header units and buffer controllers
  behind the SRAMs (456 header-unit flops in the south band alone), and all
  their wires to the lookup engines and the SRAM pins passed through the
  ring's openings. A band of 90 um still holds a side's link logic (about
  100,000 um2 at 60% density) and leaves the header units inside the ring.
* An upright table closes Metal3 over its 784 um height. Standing 350 um in
  front of an east or west buffer SRAM, it forced that SRAM's wires into a
  vertical detour along the channel. At 500 um the channel holds them.

Larger layer adjustments left global routing over its adjusted capacity,
so the kit's 5% stays. Global routing now runs with ``-allow_congestion``
and the flow prints what is left: in the flow's own run it ended 214
tracks over the adjusted capacity and no gcell edge short of free tracks.
Routing tracks were also moved onto the cell grid (0.48 um upright on
Metal2 and Metal4, 0.42 um across on Metal1, Metal3 and Metal5), where the
platform had them swapped.

Detailed route
--------------

The whole flow from synthesis to the routed database took 19.5 minutes on
8 threads, 15 of them in detailed routing. The router went from 4,438
violations to 681, 168 and 6 and then stopped:

.. code-block:: text

   [WARNING DRT-9910] 6 violations are left after 7 rounds; this layout does not close.
   [INFO ANT-0002] Found 0 net violations.
   Total wire length = 20287495 um.   Total number of vias = 1904659.

All six were VDD against VSS on TopMetal2 where a pad strap met the core
grid: three shorts of abutting wires and three spacings, beside the east
and west supply pads. ``flow/pad_straps.tcl`` slid each strap along its pad
until the bridge overlapped no other net, which let wires touch or come
closer than the layer's spacing. It now keeps the bridge and the stub the
layer's spacing and a micron more from any other net's wire.

Clock tree
----------

The tree builder had been given an empty buffer list: ``CLOCK_CELLS`` was
defined in ``flow/backend.mk`` after the setting that used it, so the tree
took single and double drives. With the list restored, the tree on this
floorplan measured, on placement wires at the slow corner:

.. code-block:: text

   clock_check: insertion 3.640 ns (limit 3.50), skew 0.573 ns (limit 0.60)
   clock_check:   3.0 ns 36   3.1 ns 1187   3.2 ns 4622   3.3 ns 11342   3.4 ns 1100   3.5 ns 11   3.6 ns 5

Sixteen registers lay above 3.5 ns, all behind the clock gate of the group 2
SRAM wrapper, at the end of five levels below the gate. On the routed and
extracted layout it read 3.590 ns of insertion and 0.654 ns of skew, both
over their limits. The clock-tree step now raises every tree cell on the way
to a register later than 3.35 ns to the strongest drive
(``CLOCK_LATE_LIMIT``, read without the SDC's late derate), and the balance
window for early registers went from 0.35 to 0.25 ns.

Routed timing
-------------

On that first route the extracted timing at the slow corner in func missed
setup by 0.601 ns at 136 ends, where global routing's estimate had met it
by 0.09 ns. The worst path, ``out_arb`` request to grant, was launched 0.47 ns
after it was captured, and two single-drive gates on long nets took 1.06 and
0.71 ns. Three changes followed.

* Timing repair after global routing keeps 0.4 ns of setup in hand.
* A routed ECO stage (``flow/eco.tcl``) repairs setup and hold against the
  extracted wires in func, then hold in shift, and routes the nets it
  touched again. The flow's session reads setup about 0.3 ns better than a
  session of the slow corner alone, so its setup margin is 0.45 ns.
* Scan chains are ordered by shift-mode clock with lockup latches, for the
  shift hold misses of ``flow/constraints/shift.sdc`` (96 latches, scan shift
  simulation passing).

Second route
------------

The second route ran the committed scripts of commit 0ca07af with the ECO
stage of commit 5cb63d9 (8 threads). Synthesis to the routed database took
11.5 minutes. Global routing ended 120 tracks over its adjusted capacity and
none over the free tracks. Detailed routing took 5.6 minutes and 21 rounds
to no violation and no antenna violation, with 19.2 m of wire and 1.82
million vias. The two ECO rounds rerouted 6,608 and 674 nets in 1.5 minutes,
again to no violation.

Extracted timing, one corner a session (``flow/report_corners.tcl``):

=====  ======  ==================  ==================  ==================
mode   corner  setup WNS before    setup WNS after     hold WNS after
                ECO (ns)            ECO (ns)            ECO (ns)
=====  ======  ==================  ==================  ==================
func   slow    -0.318 (4 ends)     +0.156              +0.318
func   fast    +3.228              +3.145              +0.095
shift  slow    +4.906              +4.906              +0.276
shift  fast    +7.595              +7.596              +0.095
bist   slow                        +0.156              +0.318
bist   fast                        +3.145              +0.095
=====  ======  ==================  ==================  ==================

Before the ECO, hold missed by 0.014 ns in func at the fast corner and by
0.031 ns in shift at the slow corner, one end each.

Clock of ``clk_core`` on the routed, extracted layout before the ECO:

.. code-block:: text

   clock_check: insertion 3.220 ns (limit 3.50), skew 0.380 ns (limit 0.60)
   clock_check: clock slew 0.685 ns at u_pad_clk_core/pad (limit 1.50), 30474 pins on the clock paths
   clock_check: PASS
