Metal-only ECO rehearsal, metal revision 0 to 3
===============================================

``make eco-metal`` on the routed database of release 1.1 (run 23, commit
6798b09), with ``eco/metal_revision_3.changes`` and
``eco/metal_revision_3.patch``, from commit f48c1b3, whose flow files are the
release's. The ECO works in ``build/eco-metal`` and changes no released file;
``make signoff`` of the release stays at metal revision 0. Its steps up to
the proofs (``make eco-proofs``) ran beside run 23's sign-off run, and its own
sign-off run after it, alone.

How the ECO is made
-------------------

The change list holds one change a line. A tie swap moves a net from one
driver pin to another, which must drive nothing else. A spare connection
names a spare cell and, for each pin, its new net: an output takes over a
net from its driver, and an input leaves its tie net for a named net or for
the net of a named driver pin. ``flow/eco_metal.tcl`` applies the list to a
copy of ``6_final.odb`` by moving pins between nets, so that no cell is
created, moved, resized or removed. Only the nets that gained or lost a pin
lose their wires. Incremental global routing and detailed routing follow,
with antennas cured by metal bridges alone, since a diode or repeater would
be a new cell.

The GDS is made as the release's is (the flow's merge, the kit's seal ring
and TopMetal fill, ``flow/seal_fill.py`` for Metal1 to Metal5), except that
the fill below Metal1 is taken from the release's GDS rather than placed
again.

Three proofs follow, each of which fails the make target where it can't be
shown:

* every layer below Metal1 of the ECO's GDS equals the release's
  (``scripts/gds_compare.py --below Metal1``), and every component of the
  ECO's DEF keeps its master, place and orientation, with none added or
  removed (``scripts/def_compare.py``);
* the ECO's routed netlist, without the supply pads, is equivalent to the
  patched RTL (``tools/equivalence.sh``);
* ``signoff run signoff/eco/lamoni.toml --only
  drc,lvs,antenna,equiv,slack,electrical,frozen`` ends as the release's run
  does on those checks.

Rehearsal on release 1.1
------------------------

The change list::

  tie    u_core.u_regfile.u_metal_revision.revision[0]  u_core.u_regfile.u_metal_revision.g_bit[0].u_low/L_LO  u_core.u_regfile.u_metal_revision.g_bit[0].u_high/L_HI
  spare  spare_06_05_inv1  A=u_core.u_regfile.u_metal_revision.g_bit[1].u_low/L_LO  Y=u_core.u_regfile.u_metal_revision.revision[1]

Bit 0 leaves the tie-low cell of its pair for the tie-high cell beside it.
Bit 1 is driven by ``spare_06_05_inv1``, the nearest free spare inverter
(159.5 um from the bit's pair), whose input leaves its group's tie net for
the bit's own tie-low cell. Cells and nets touched (``reports/placement.txt``):

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - net
     - pins changed
     - wire after
   * - ``revision[0]``
     - ``g_bit[0].u_low/L_LO`` replaced by ``g_bit[0].u_high/L_HI``
     - 5.6 um, Metal2 and Metal3
   * - ``revision[1]``
     - ``g_bit[1].u_low/L_LO`` replaced by ``spare_06_05_inv1/Y``
     - 165.7 um, Metal2 to Metal5
   * - ``spare_06_05_inv1_A`` (new)
     - ``g_bit[1].u_low/L_LO`` and ``spare_06_05_inv1/A``
     - 160.5 um, Metal2 to Metal5
   * - ``spare_06_05_low1``
     - lost ``spare_06_05_inv1/A``
     - 15.3 um, Metal2 and Metal3

The four nets went from 23.5 um to 347.1 um of wire with 41 vias, and no
other net's wiring changed. Of the 512,115 components none was created,
moved, resized or removed. The layers that differ from the release's GDS are
Metal1 to Metal5 and Via1 to Via4 with their fill (Metal1 in via pads only),
and every layer below Metal1 is equal (``gds_compare: entries 1267 and 1267,
differing 0`` with ``--below Metal1``).

Timing in func on the flow's extraction, before and after the change
(``eco_metal: timing`` lines): setup +0.160 ns and hold +0.271 ns at the
slow corner, setup +3.049 ns and hold +0.096 ns at the fast corner, both
times. The ECO netlist is equivalent to the RTL patched to metal revision 3
(``Verdict: EQUIVALENT (exit 0)``, supply pads left out, ``scan_en`` held at
0).

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - step
     - time
   * - synthesis of the patched RTL
     - 21 s
   * - change list and route (two threads)
     - 133 s
   * - merge
     - 27 s
   * - seal ring and fill
     - 229 s
   * - base-layer compare
     - 30 s
   * - placement compare
     - 60 s
   * - equivalence
     - 21 s
   * - sign-off run
     - 5,705 s at six cores

Sign-off of the ECO
-------------------

``make eco-metal ECO_SIGNOFF_THREADS=6`` ran ``signoff run
signoff/eco/lamoni.toml -D eco=build/eco-metal -D release=build/lamoni-back
--only drc,lvs,antenna,equiv,slack,electrical,frozen`` after run 23's
sign-off run had ended, beside the CI run of commit bdbc8dd for twenty
minutes::

  PASS  antenna      1 of 1 items passed, 195 s
  PASS  equiv        6 of 6 items passed, 210 s
  PASS  frozen       11 of 11 items passed, 412 s
  OPEN  electrical   25 of 28 items passed, 654 s
  PASS  slack        57 of 57 items passed, 657 s
  PASS  drc          3 of 3 items passed, 2884 s
  PASS  lvs          22 of 22 items passed, 5705 s
  SIGNOFF PARTIAL lamoni (not signed off): 6 passed; open: electrical; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, structure, crossings, placement, macros, grid, routing, power, ir, corners, parasitics, clocks, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - check
     - release 1.1 (run 23)
     - ECO (run 24)
   * - drc
     - PASS, 3 of 3
     - PASS, 3 of 3
   * - lvs
     - PASS, 22 of 22
     - PASS, 22 of 22
   * - antenna
     - PASS
     - PASS
   * - equiv
     - PASS, 6 of 6
     - PASS, 6 of 6, against the patched RTL's synthesis
   * - slack
     - PASS, 57 of 57
     - PASS, 57 of 57
   * - electrical
     - OPEN, the 32 link_tx bond pads of the ``tool:`` row
     - OPEN, the same 32 pins and nothing else
   * - frozen
     - not applicable
     - PASS, 11 of 11: base layers, placement, clock tree, ports, pins,
       pin order, outline and the top metals unchanged

Every check gives the release's verdict: the layout of the metal-only change
passes DRC and LVS with the release's fill below Metal1, is equivalent to the
resynthesized RTL at revision 3, keeps its base layers, placement and clock
tree (frozen), and electrical is open on the ``tool:`` row alone. The run
took 5,705 seconds, most of it in LVS extraction.

Machinery test on release 1.0
-----------------------------

Release 1.0 has no spare cells and no free tie cell, so the machinery was
first proved on a stand-in. ``make eco-machinery`` places three cells on a
copy of run 20's database in place of filler cells (``tests/cases/eco_standin.tcl``):
a free tie-low beside the tie-high cell of ``A_BIST_BM[0]`` of the engine 0
table SRAM, and a tie-low and a spare inverter (input tied, output open)
beside that of engine 1. It routes them and makes the copy's GDS as the
release's is (4.9 minutes). The copy then serves as the release, with a
stand-in change list and RTL patch that take ``A_BIST_BM[0]`` of both table
SRAMs low: engine 0 by a tie swap, engine 1 through the spare inverter,
whose input moves to the bit's tie-high cell. This is a test of the
machinery, not a metal revision of the chip.

Release 1.0 was rebuilt here from run 20's routed database with the changed
``flow/seal_fill.py`` (``make gds``, 4.7 minutes): its DEF equals run 20's
byte for byte and its GDS shape for shape (2969 entries, none differing).

::

  eco_metal: u_core.g_engine\[1\]...u_macro_1270/L_HI leaves net1270
  eco_metal: spare_test_inv/Y from no net to net1270
  eco_metal: spare_test_inv is 8.2 um from u_core.g_engine\[1\].u_lookup.u_table.u_macro_1270; the nearest free sg13g2_inv_1 is spare_test_inv at 8.2 um
  eco_metal: 2 changes, 4 nets to route: net1141 net1270 spare_test_low spare_test_inv_A (54 s)
  eco_metal: routed, wire of the changed nets 55.2 um before and 65.7 um after (61 s)
  eco_metal: 430866 cells, none created, moved, resized or removed
  gds_compare: entries 1246 and 1246, differing 0                  (--below Metal1)
  def_compare: components 430866 and 430866; added 0, removed 0, changed 0
  def_compare: nets 202556 and 202557; 4 with other pins, 1 more with other wires
  gds_compare: differing layers 8/0 (Metal1) 10/0 (Metal2) 10/22 (Metal2) 19/0 (Via1) 29/0 (Via2) 30/0 (Metal3) 30/22 (Metal3)

=================  =========================================  ===========
figure             value                                      source
=================  =========================================  ===========
nets touched       4 with other pins (net1141, net1270,       def_compare
                   spare_test_inv_A new, spare_test_low lost
                   the spare's input), 1 neighbour rerouted
                   (net34935, 219.4 to 220.3 um)
wire added         54.9 to 65.6 um on the changed nets        def_compare
layers used        wires on Metal2 and Metal3, 12 vias        def_compare
layers changed     Metal1 (via pads only), Via1, Metal2,      gds_compare
                   Via2, Metal3, and the fill of Metal2 and
                   Metal3; all others equal
base layers        equal                                      gds_compare
placement          equal, 430,866 components                  def_compare
equivalence        equivalent to the patched RTL              equivalence.sh
=================  =========================================  ===========

Timing in func on the flow's extraction, before and after:

======  ==========  ==========  =========  =========
corner  setup WNS   setup WNS   hold WNS   hold WNS
        before      after       before     after
======  ==========  ==========  =========  =========
slow    0.288 ns    0.288 ns    0.246 ns   0.246 ns
fast    3.547 ns    3.547 ns    0.095 ns   0.095 ns
======  ==========  ==========  =========  =========

Step times, with three router threads and four for synthesis and
equivalence, beside other jobs on the machine:

===================  ==========
step                 seconds
===================  ==========
synthesis            24 (0 when cached)
change and route     115
merge                27
seal ring and fill   220
base layers          28
placement            58
equivalence          14
===================  ==========

``signoff run signoff/eco/lamoni.toml -D eco=build/eco-machinery -D
release=build/eco-standin --only frozen,slack,electrical -j 2`` on these
outputs::

  PASS  frozen       11 of 11 items passed, 244 s
  OPEN  electrical   25 of 28 items passed, 970 s
        fail slew/func/slow_1p08V_125C: 32 pins over; worst IO_BOND_u_pad_link_tx_2/pad 1.909 ns (at most 1.5) [open: tool: ...]
        (the same in shift and bist)
  PASS  slack        57 of 57 items passed, 972 s
  figures: period_ns=8.333 setup_slack_ns=0.37092 hold_slack_ns=0.091278

Setup and hold slack equal run 20's (+0.371 and +0.091 ns). The frozen
check's figures are cells_added 1, cells_removed 1, cells_resized 0,
cells_moved 0 and nets_rerouted 5: it counts the tie-high cell that now
drives nothing as removed and the free tie-low that now drives a net as
added, while its placement and base-layer items find no change.

Each proof failed on a planted fault (``make eco-proofs-fails``):

* an Activ shape of the top cell moved by 0.48 um: ``gds_compare: differs
  lamoni_chip 1/0``, exit 1;
* ``ANTENNA_1`` moved by one site in the DEF: ``def_compare: FAIL changed
  ANTENNA_1``, exit 1;
* the ECO's netlist against the unpatched RTL: not equivalent, the
  difference at ``A_BIST_BM[0]`` of the engine 0 table SRAM (net1141);
* a mode renamed in a copy of ``signoff/eco/lamoni.toml``:
  ``config_compare: FAIL mode``, exit 1.

What was not run
----------------

* drc, lvs, antenna and equiv of the sign-off command on the machinery
  test's layout: left to the rehearsal, which ran them.
* In the machinery test the router moved one wire of a net outside the
  change list; in the rehearsal it moved none. Nothing holds the other wires
  if it does: that would need them made special in a scratch session, which
  was not tried.
* The sign-off's bench, gate simulation and mutants are not in the ECO's
  check list.
* No bench or gate simulation runs on the ECO's netlist, so the CHIP_ID
  read of 0x4C320203 that the patched RTL gives rests on the equivalence
  proof alone.
