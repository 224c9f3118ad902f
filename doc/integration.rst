Integration notes
=================

Lamoni-PRS is delivered as one flat die in IHP SG13G2, 3,325 um square
(11.06 mm2) with its seal ring, and 91 pads in a single ring. It routes
packets between 32 serial links and is set up by a host over SPI. These notes
give what the board and the chip team need to place, supply, clock, reset,
test and bring up the die, and the views that the Makefile hands over. Pin
functions, board timing and the register map are in Ports and registers.

Pinout
------

Each edge holds eight link ports in port order, counter-clockwise from the
lower-left corner. A port takes two neighbouring pads, ``link_rx[k]`` and
``link_tx[k]``.

.. list-table::
   :header-rows: 1
   :widths: 18 64 8

   * - edge
     - pads, in the edge's direction
     - count
   * - south, left to right
     - ``clk_core``, ``test_mode``, ``scan_en``, ports 0 to 7, VDD, VSS,
       IOVDD, IOVSS
     - 23
   * - east, bottom to top
     - ports 8 to 15 with ``clk_link`` in the middle, VDD x2, VSS x2, IOVDD,
       IOVSS
     - 23
   * - north, right to left
     - ports 16 to 23, ``rst_n``, VDD, VSS, IOVDD, IOVSS x2
     - 22
   * - west, top to bottom
     - ports 24 to 31, VDD, VSS, IOVDD, then ``spi_miso``, ``spi_mosi``,
       ``spi_cs_n``, ``spi_sck`` at the corner
     - 23

The supply pads of an edge are spread between its ports. The slot, bond pad
position and pad cell of every pad are listed in Pinout (``doc/pinout.rst``).
The core clock pad sits at the lower-left corner for the carrier board's
oscillator, with the test pads on the south edge and the SPI pads on the west
edge beside it. Every bond pad is a 70 um square on TopMetal2.

The pads are cells of the kit's I/O library: input pads for the inputs,
output pads for ``link_tx`` and ``spi_miso``, supply pads for the four
supplies, with corner and filler cells to close the ring. Every output has
the kit's 30 mA driver, placed in the RTL.

Board loads
-----------

The chip is timed with these loads and edges in every mode.

.. list-table::
   :header-rows: 1
   :widths: 30 20 40

   * - pins
     - board side
     - note
   * - ``link_tx[31:0]``
     - 10 pF
     - above the output pad's Liberty limit of 2.6 pF at the slow corner,
       so these pins are held to the SDC's load instead
   * - ``spi_miso``
     - 5 pF
     -
   * - every input
     - 0.5 ns transition
     - clocks included

The input and output delays that the board must meet are given with the
clocks in Ports and registers. At the slow corner a ``link_tx`` pad's edge
into 10 pF takes 1.909 ns, over the 1.5 ns transition limit of the SDC. This
is one of the open items below. Heavier loads or longer traces than these are
outside the sign-off.

Supplies
--------

The currents below are for the typical corner under full load, from the
power run of the final routed netlist with its extracted wires (run 29,
release 1.2, ``make power-estimate``), with the leakage of the decap cells
that the layout holds outside the netlist. Full load is all 32 inputs streaming 64-byte
packets in a permutation with random routing on, over the window of 294,913
to 324,838 ns (3,591 core cycles). Standard cells took 118.3 mW and the SRAMs
0.27 mW from VDD, and the pads 56.2 mW, which we count on IOVDD. These are
estimates: typical corner only, SRAMs from their abstract Liberty, pads from
the I/O Liberty into the SDC's board loads. The share of each pad was not
analysed, so the per-pad figure is the even share.

.. list-table::
   :header-rows: 1
   :widths: 14 8 10 30 36

   * - supply
     - pads
     - nominal
     - current at full load
     - use
   * - VDD, VSS
     - 5 + 5
     - 1.2 V
     - 98.8 mA in all, 19.8 mA a pad if shared evenly
     - core logic and SRAMs, timed from 1.08 V (slow corner) to 1.32 V
       (fast corner)
   * - IOVDD, IOVSS
     - 4 + 4
     - 3.3 V
     - 17.0 mA in all, 4.3 mA a pad if shared evenly
     - pad drivers and receivers

The core supply pads feed TopMetal1 and TopMetal2 straps across the whole
core. We hold static IR drop to 1.6% per rail at full-load power, which is
the 2% limit at 1.25 times that power. The sign-off's IR-drop run on the
layout of run 23 (commit 6798b09) found 0.79% on VDD and 0.59% on VSS. The board must
deliver the core supply to all ten core pads, because the drop is computed
with every pad connected.

The decoupling capacitance on the die is sized for a core supply loop of at
most 2 nH, out through the five VDD pads and back through the five VSS pads
to the board's capacitors. The package and board must stay within that loop
inductance, or a step from idle to full load droops the core supply by more
than the 5% that the plan allows (Decoupling capacitance in the design plan).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 60

   * - clock
     - frequency
     - source
   * - ``clk_core``
     - 120 MHz
     - the carrier board's oscillator at the lower-left corner, or 20 MHz
       from the tester in scan shift
   * - ``clk_link``
     - 40 MHz
     - the board clock shared with every far end of the links, since the
       links are system-synchronous to it
   * - ``spi_sck``
     - up to 10 MHz
     - the host's SPI controller, mode 0, running only during frames

The three clocks need no phase relation. ``clk_core`` and ``clk_link`` must
run from before the chip reset is released. The core clock's insertion from
the pad is held to 3.5 ns. The link and SPI clocks pass through clock
multiplexers, which take ``clk_core`` in their place in scan shift.

Resets
------

The chip has three resets. The chip reset is asserted asynchronously and
released through a two-flop synchronizer in the core domain and one in the
link domain, which each port's own link-side synchronizer follows. In test
mode the synchronizers are bypassed, and ``rst_n`` reaches every register's
reset directly. The effects of each reset are specified in Ports and
registers.

.. list-table::
   :header-rows: 1
   :widths: 22 24 44

   * - reset
     - minimum length
     - note
   * - chip reset, ``rst_n`` low
     - 100 ns, with ``clk_core`` and ``clk_link`` running
     - 4 ``clk_link`` and 12 ``clk_core`` cycles, twice what the release
       synchronizers need. The first SPI frame may start 200 ns after
       ``rst_n`` rises, with ``spi_cs_n`` high in between.
   * - port reset, bit k of ``LINK_ENABLE`` cleared
     - none
     - the hardware holds the port in reset until its flush and its link
       side's reset are done, and for at least 8 core cycles
   * - SPI reset, ``spi_cs_n`` high
     - 200 ns between frames
     - covers the core's two-flop view of ``spi_cs_n``

Bring-up
--------

#. Apply power with ``test_mode`` and ``scan_en`` low and ``spi_cs_n`` high.
   Start ``clk_core`` and ``clk_link``.
#. Hold ``rst_n`` low for at least 100 ns with both clocks running, then
   release it. Every link output is high from the fall of ``rst_n`` and stays
   high until its port is enabled.
#. Wait 200 ns with ``spi_cs_n`` high, then read ``ID`` (0x4C505253) to check
   the SPI path.
#. If the memories are to be tested, run BIST now (see Test modes).
#. Write ``CONFIG`` (header length), ``TERMINAL``, ``RANDOM`` and
   ``RANDOM_RANGE``.
#. Write all 64 entries of both tables, with the limits in ascending order.
   Table contents are not defined after a chip reset.
#. Set the link enables in ``LINK_ENABLE``. Each enabled port starts its link
   on its own, and ``LINK_STATUS`` shows the links that run. A port without a
   far end is left disabled, because packets routed to an enabled output wait
   for its link and hold back the inputs that send them, while packets routed
   to a disabled output are dropped and counted.
#. Clear ``ERRORS``, ``DROPS`` and ``DISCARDS`` once the links run, to count
   from a known point.

Later changes follow the same order.

* To restart one port, clear its bit in ``LINK_ENABLE`` and set it again in
  the next write. The chip holds the port in reset until it is clean.
* ``CONFIG`` is written only while every link enable is clear.
* A table entry can be rewritten at any time. Searches already started use
  the old entry.
* BIST needs every link enable clear, and leaves the tables cleared, so
  software writes the tables again before it sets the enables.

Test modes
----------

Memory BIST
~~~~~~~~~~~

BIST is started by writing 1 to bit 0 of ``BIST`` while every link enable is
clear. It runs March C- over the eight buffer SRAMs and then the two table
SRAMs, for 5,777 core cycles (48.1 us at 120 MHz). Software polls
``BIST`` until ``done`` is set and then reads ``pass`` and the ten fail bits
(0 to 7 for the buffer groups, 8 and 9 for the tables). A start while a link
enable is set is refused and shows as ``refused``. The run is also simulated
on the final netlist before hand-off.

.. list-table:: ``BIST`` register (0x009)
   :header-rows: 1
   :widths: 12 16 60

   * - bit
     - name
     - meaning
   * - 0
     - ``busy``
     - a run is in progress. Writing 1 here starts a run.
   * - 1
     - ``done``
     - the last accepted run has ended
   * - 2
     - ``pass``
     - ``done`` is set and no fail bit is set
   * - 3
     - ``refused``
     - the last start came while a link enable was set
   * - 4 to 11
     - fail 0 to 7
     - buffer SRAM of group 0 to 7 read a wrong word
   * - 12, 13
     - fail 8, 9
     - table SRAM of engine 0 or 1 read a wrong word

Every SRAM is tested through its own BIST pins, which the macro selects
inside while BIST enable is high. Each wrapper compares every read of the run
against the expected word, after the read data flop at the pins that the
functional path also uses, and keeps a sticky fail flag. The flags are
cleared at the start and taken into ``BIST`` once the last compare has
reached them.

.. list-table:: SRAMs under test
   :header-rows: 1
   :widths: 10 34 20 22

   * - fail bit
     - instance
     - macro
     - words, access
   * - 0 to 7
     - ``u_core.g_group[g].u_buf_group.u_sram.u_macro``, buffer of ports
       4g to 4g+3
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 512 x 32, written through port A and read through port B
   * - 8, 9
     - ``u_core.g_engine[e].u_lookup.u_table.u_macro``, table of lookup
       engine e
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 64 x 64, single port

The sequence is March C- with solid data words, so every bit of a word is
written with the same value under a full bit mask. A read and the write after
it at the same address take one cycle each.

.. list-table:: March C- elements and their length in core cycles
   :header-rows: 1
   :widths: 10 12 14 18 18

   * - element
     - address order
     - operations
     - buffer SRAMs (512 words)
     - table SRAMs (64 words)
   * - 0
     - up
     - w0
     - 512
     - 64
   * - 1
     - up
     - r0, w1
     - 1,024
     - 128
   * - 2
     - up
     - r1, w0
     - 1,024
     - 128
   * - 3
     - down
     - r0, w1
     - 1,024
     - 128
   * - 4
     - down
     - r1, w0
     - 1,024
     - 128
   * - 5
     - up
     - r0
     - 512
     - 64
   * - total
     -
     -
     - 5,120
     - 640

The eight buffer SRAMs run the six elements together, and the two table
SRAMs follow. With one clear cycle at the start and 16 cycles at the end for
the last compares, BIST enable is high at the SRAM pins for 5,777 core cycles.
The bench counts exactly that at the pins of a buffer SRAM, on the RTL and on
the routed netlist.

The run finds stuck bits, transition faults, address decoder faults and
coupling between words in every SRAM, and faults on the read data path up to
the compare. It does not cover:

* the functional address, data, enable and bit mask pins of the macros and
  their wiring, since BIST uses the separate BIST pins
* coupling between bits of one word, which solid data words cannot show
* data retention, because the sequence has no pause
* a write on port A and a read on port B in the same cycle

The bench's ``bist_fault`` run, made by ``make bist-fault``, forces one read
data pin of one buffer SRAM and of one table SRAM, chosen by the seed. It
expects exactly their two fail bits and ``pass`` clear, then a passing run
once the faults are released. It runs on the RTL and on the routed netlist
with the kit's cell and SRAM models. The sign-off bench leaves it out,
because its probes reach inside the design.

Scan
~~~~

The chip has 32 scan chains, chain k from ``link_rx[k]`` to ``link_tx[k]``,
so the link pads carry scan data and no extra pins are needed. The tester
sets up shift as follows.

* ``test_mode`` and ``scan_en`` at 1, ``rst_n`` held high, since in test mode
  it reaches every register's reset directly and would clear the chains.
* ``clk_link`` and ``spi_sck`` held low. The clock multiplexers send
  ``clk_core`` to every register in their place.
* ``clk_core`` at 20 MHz (50 ns). Data shifts on its rising edge.

Shift is timed with these budgets from the rising edge of ``clk_core`` at
its pad, with the board loads above.

.. list-table::
   :header-rows: 1
   :widths: 22 60

   * - pins
     - tester timing
   * - ``link_rx[31:0]``
     - valid from 12 ns after a rising edge to 2 ns after the next
   * - ``link_tx[31:0]``
     - valid 13 ns before the next rising edge, and unchanged until the
       edge itself
   * - ``spi_cs_n``, ``spi_mosi``
     - arrive up to 40 ns after a rising edge
   * - ``spi_miso``
     - valid 40 ns before the next falling edge

The chains hold 22,959 scan flops and 96 lockup latches. A lockup latch
passes its bit on within the same cycle, so the length of a chain counts its
flops only. We traced the chains in the final netlist (``6_final.v`` of the
layout of commit 851b4bc) through the hold buffers and inverters on them,
and shifted them there in simulation with ``make scan-shift-final``.

.. list-table::
   :header-rows: 1
   :widths: 14 70

   * - length
     - chains
   * - 717 flops
     - 0, 2, 4, 6, 8, 10, 12, 14, 16, 17, 19, 21, 23, 25, 27, 29, 31
   * - 718 flops
     - 1, 3, 5, 7, 9, 11, 13, 15, 18, 20, 22, 24, 26, 28, 30

Every chain inverts. The bit shifted in on ``link_rx[k]`` comes out of
``link_tx[k]`` complemented, because the flop that drives a link output holds
the inverse of the line. A full load or unload takes 718 shift cycles
(35.9 us at 20 MHz).

Spare cells and metal revision
------------------------------

The base layers carry 144 groups of spare cells for fixes on metal alone, and
four tie pairs that set the metal revision read in ``CHIP_ID`` (the
interface description gives the register). Each revision bit has an
``sg13g2_tielo`` and an ``sg13g2_tiehi`` abutting, and a metal-only change
moves the bit's net from one to the other. ``make eco-metal`` is the scripted
stage for such a change; the rehearsal from revision 0 to 3 is in ``runs/``.

.. include:: spare_cells.inc

Hand-off views
--------------

``make views`` writes the views into ``views/`` of the back end's folder,
after the GDS stage, which it runs first where needed. ``make views-write``
does the same work on a back end that is already built, without its stamps,
for example ``make views-write BACK=FOLDER``. The LEF, netlists, SPEF and
Liberty are written from the final database ``6_final.odb`` of the routed,
filled layout. No view is committed.

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 52

   * - view
     - file
     - make target
     - made from
   * - GDS
     - ``lamoni.gds``
     - ``make gds``, copied by ``make views``
     - the flow's merged GDS, sealed by the kit's seal ring script, with the
       kit's TopMetal fill and our own Activ, GatPoly and Metal1 to Metal5
       fill (``flow/seal_fill.py``)
   * - LEF
     - ``lamoni.lef``
     - ``make views``
     - the router's abstract writer with every layer in use blocked over the
       die (``flow/views_layout.tcl``)
   * - Liberty
     - ``lamoni_slow.lib``, ``lamoni_typical.lib``, ``lamoni_fast.lib``
     - ``make views``
     - the router's timing model writer, one router session per corner, with
       that corner's cell, pad and SRAM Liberty, that corner's SPEF and the
       ``func`` SDC, clocks propagated (``flow/views_timing.tcl``)
   * - netlist
     - ``lamoni.v``
     - ``make views``
     - the final netlist without the cells that hold no logic (fill cells,
       antenna diodes, bond pads, pad fillers, corners and supply pads)
   * - netlist with supply pins
     - ``lamoni_power.v``
     - ``make views``
     - the final netlist with supply pins on every cell but the core fill
       cells, for LVS and power analysis
   * - SPEF
     - ``lamoni_slow.spef``, ``lamoni_typical.spef``, ``lamoni_fast.spef``
     - ``make views``
     - one extraction with the flow's rules and via resistances
       (``flow/extract_corners.tcl``, ``flow/views_extract.tcl``).
       Typical is the nominal extraction. Slow and fast scale every
       capacitance by 1.12 and 0.88 (``flow/spef_scale.py``), as the flow's
       corner timing does.
   * - SDC
     - ``lamoni_func.sdc``, ``lamoni_shift.sdc``, ``lamoni_bist.sdc``
     - ``make views``
     - copies of ``flow/constraints``, by which the layout was built and
       signed off
   * - manifest
     - ``manifest.txt``
     - ``make views``
     - the size in bytes and the SHA-256 of every file above

The logs of the router sessions stay in ``views/logs`` and are not in the
manifest. Notes on using the views follow.

* The LEF's signal pins are the 73 signal bond pads. Its supply pins are the
  core grid's TopMetal2 straps, which are the layout's supply ports. The board
  bonds to the supply pads listed in Pinout.
* The Liberty models carry the ``func`` SDC's 5% on-chip variation derate.
  The router leaves out exceptions that name ``-to`` or ``-through``, here the
  one-period bounds between the asynchronous clocks, so a model may be
  tighter than the chip on those paths.
* The names agree across the views. The GDS top cell, the LEF macro and the
  Liberty cell are ``lamoni_chip``, and the libraries are
  ``lamoni_chip_slow``, ``lamoni_chip_typical`` and ``lamoni_chip_fast``.

On the layout of commit 851b4bc ``make views-write`` took 4 minutes 16
seconds with these steps.

.. list-table::
   :header-rows: 1
   :widths: 36 14 40

   * - step
     - time
     - output
   * - GDS copy
     - 0 s
     - 413 MB
   * - LEF and netlists
     - 1 s
     - 39 kB, 26 MB and 32 MB
   * - extraction and corner SPEFs
     - 136 s
     - 501 MB each
   * - slow, typical and fast timing models
     - 47, 34 and 33 s
     - about 190 kB each
   * - SDC copies and manifest
     - about 5 s
     - 4 kB each

On the layout of release 1.2 (run 29, commit 611c45c; run 30 at commit 21a4f2a made the same final DEF) the same target wrote
the same files in about five minutes: the GDS at 404.4 MB, the LEF at 39 kB,
netlists of 31 and 39 MB, SPEF of 482 MB and Liberty of 190 to 198 kB at each
corner. The netlists hold the spare cells and the metal revision tie pairs,
and the netlist with supply pins holds the decap cells as well.

The slack that each timing model session reports, in ``func`` with the
derate, is 0.147 ns setup and 0.236 ns hold at the slow corner, 2.426 ns and
0.152 ns at the typical corner, and 3.089 ns and 0.100 ns at the fast corner
(run 29). The ``func`` and ``bist`` SDCs count ``spi_mosi`` from the falling
edge of ``spi_sck``; on that layout its path has 5.302 ns of setup slack at
the slow corner and 7.706 ns at the fast one (``make timing-corners``).

Open items
----------

The chip is not signed off. Every open item stands in ``signoff/pending``
with its figure and its run record, and the README's table gives the state of
each target. For integration the items that reach the board are the link
outputs' transition into 10 pF at the slow corner (see Board loads).
