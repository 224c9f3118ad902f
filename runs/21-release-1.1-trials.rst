Release 1.1 trials and first layout
===================================

Release 1.1 adds decap cells, spare-cell groups, the ``CHIP_ID`` register
with its metal revision tie pairs, and a routing rule on the clock trunk.
Each was tried first on a copy of run 20's databases, then all four went
through the flow together on commit 4cf0867 (the first layout of release
1.1, called run 21 below). Nothing here is a whole sign-off run.

Trials on run 20's databases
----------------------------

Each trial changed one thing and ran at three or four threads beside the
others, so its times are not comparable with run 20's eight.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - trial
     - what ran
     - result
   * - decap cells
     - ``flow/decap.tcl`` on run 20's global-route database, then detailed
       routing, the routed ECO and the fill step
     - 3.35 nF in 114,878 cells; detailed routing 0 violations and 0 antenna
       faults, wire length as run 20's (19.10 m); the ECO closed in five
       rounds (WNS 0, hold +0.10 ns) with every decap cell in place; clock
       insertion 3.208 ns and skew 0.445 ns. A first version at 3.6 nF,
       with free rows cut into longer pieces, read -1.35 ns after its first
       ECO round.
   * - decap cells, DRC
     - the kit's DRC deck on six 80 um windows of that GDS (clock trunk,
       H-tree tap, SRAM edge, table SRAM, a dense bin, the centre), without
       density and extra rules
     - no violation in any window; a Metal1 spacing fault planted beside a
       decap cell was found
   * - clock trunk rule given before global routing
     - run 20's clock tree database through global and detailed routing
     - detailed routing 1,340 s against 160 s for run 20's at the same three
       threads; 0 violations; global routing kept every upper-layer wire on
       its track (no GRT-9013), and its repair added 1,778 hold buffers
       against 774; insertion 3.227 ns, skew 0.437 ns
   * - clock trunk rule given after global routing
     - the same, with the rule in ``flow/route.tcl``
     - global routing and its repairs equal to run 20's; detailed routing
       129 s, 0 violations; insertion 3.206 ns, skew 0.439 ns; coupling of
       ``clk_core_trunk_4_clk`` 88.9 fF against 98.4 fF (-10%)
   * - spare cells
     - run 20's synthesis placed again with the 144 groups, then the back end
       to the final DEF
     - every spare cell unchanged in place, orientation and connection at
       each stage; timing and clock as good as run 20's (func slow +0.371 ns,
       hold +0.102 ns, insertion 3.171 ns, skew 0.399 ns); equivalence of the
       placed netlist to the RTL passes with the 144 spare flops as extra
       registers; 32 chains as before; flops behind clock gates 92.70%
   * - metal revision tie pairs
     - synthesis, floorplan and placement of the ``CHIP_ID`` RTL
     - without the floorplan hook the flow removed the four open tie-high
       cells and replaced the four used tie-low cells; with it, all eight
       stay, and the placement hook keeps each pair abutting

First layout of release 1.1 (run 21)
------------------------------------

``make gds THREADS=8`` on commit 4cf0867, with the four changes together,
from an empty build folder, beside the trials above. The flow reached the
filled GDS in 37 minutes.

* Placement: 144 spare groups (2,016 cells), the four tie pairs abutting
  beside the cells that read their bits; utilization 52.91% at the first
  floorplan (run 20: 52.92%).
* Clock tree: insertion 2.905 ns and skew 0.331 ns on placement estimates.
* Global routing ended 693 tracks over the adjusted capacity, all within the
  free tracks, against 298 in run 20, with a crowded spot of up to 139% near
  (2116.8, 1684.8) um, where run 20 was crowded too::

    [WARNING GRT-9012] 6% of the die asks for more than detailed routing can fill, up to 139% near (2116.8, 1684.8) um.

* Decap cells: 3,350 pF in 115,028 cells, 38.7% of the free sites left free;
  detailed routing ended with 0 violations.
* Routed ECO: the func round started at -3.13 ns (run 20: -0.39 ns) with 384
  slew and capacitance misses inside the chip (run 20: 71). Its five rounds
  rerouted 2,090, 708, 593, 180 and 43 nets; setup went -0.05, -2.17, -0.10,
  -1.23 and 0.00 ns after them, the misses 105, 41, 49, 22 and 18. Each
  reroute in the crowded spot lengthened a few nets again.

The own checks all passed on this layout (15 of 15): clock insertion
3.137 ns and skew 0.510 ns, idle 8.08% and eight busy links 35.21% of the
117.2 mW full-load standard-cell power, flops behind clock gates 92.70%,
spare groups complete with every core point within 253 um of one.

A sign-off run with ``--only`` slack, electrical, structure, constrained,
sdc, exceptions, clocks, placement, routing, antenna and size passed all but
electrical. Slack passed in every mode and corner (57 of 57). Electrical
found 50 pins over in each mode at the slow corner: the 32 link_tx bond pads
of the ``tool:`` row, and 18 pins on six nets inside the chip, the worst at
1.855 ns against 1.5 ns::

  _229889_/B1                             1.500000    1.855137   -0.355137 (VIOLATED)
  fanout51191/X                           1.500000    1.809283   -0.309283 (VIOLATED)
  hold60369/A                             1.500000    1.701290   -0.201290 (VIOLATED)

These were the 18 misses that the ECO's fifth round left. Commit 2111e4b let
the routed ECO run up to eight rounds, since the misses were still falling
(run 22).

The metal-only ECO stage (``make eco-proofs``, the steps of ``make
eco-metal`` before its sign-off run) also ran once on this layout, with
``spare_07_05_inv0`` for bit 1: two changes, four nets routed (25.3 um of
wire before, 350.3 um after), no cell created, moved, resized or removed,
timing unchanged, every layer below Metal1 equal to the release's GDS, every
one of the 512,124 components in place, and the ECO netlist equivalent to
the RTL at metal revision 3. The stage printed that ``spare_06_05_inv1`` lay
closer to bit 1's pair (159.5 um against 161.4 um), and the change list
takes it from commit d768a55 on.
