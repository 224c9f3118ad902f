Integration notes
=================

Lamoni-PRS is delivered as one flat die in IHP SG13G2, about 2,795 um square,
with 91 pads in a single ring. It routes packets between 32 serial links and
is set up by a host over SPI. These notes give what the board and the chip
team need to place, supply, clock and bring up the die. Pin functions, board
timing and the register map are in Ports and registers.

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

The signal pads keep the order given. The supply pads of an edge are spread
between its ports, and the exact slot and position of every pad are given
in Pinout, which is written from the final layout. The core clock pad sits at
the lower-left corner for the carrier board's oscillator, with the test pads on
the south edge and the SPI pads on the west edge beside it.

The pads are cells of the kit's I/O library: input pads for the inputs,
output pads for ``link_tx`` and ``spi_miso``, supply pads for the four
supplies, with corner and filler cells to close the ring. Every output has
the kit's 30 mA driver, placed in the RTL. Its Liberty load limit at the slow
corner (2.6 pF) lies below the board loads below, so those pins are held to
the SDC's loads instead.

Supplies
--------

.. list-table::
   :header-rows: 1
   :widths: 14 10 18 50

   * - supply
     - pads
     - nominal
     - use
   * - VDD, VSS
     - 5 + 5
     - 1.2 V
     - core logic and SRAMs, timed from 1.08 V (slow corner) to 1.32 V
       (fast corner)
   * - IOVDD, IOVSS
     - 4 + 4
     - 3.3 V
     - pad drivers and receivers

The core supply pads feed TopMetal1 and TopMetal2 straps across the whole core.
We hold static IR drop to 1.6% per rail at full-load power, which is the 2%
limit at 1.25 times that power. The board must deliver the core supply to all
ten core pads, because the drop is computed with every pad connected.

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
run from before the chip reset is released.

Board loads
-----------

The chip is timed with 10 pF on every ``link_tx`` pad and 5 pF on
``spi_miso``. The input and output delays that the board must meet are given
with the clocks in Ports and registers. Heavier loads or longer traces than
these are outside the sign-off.

Reset and bring-up
------------------

#. Apply power with ``test_mode`` and ``scan_en`` low and ``spi_cs_n`` high.
   Start ``clk_core`` and ``clk_link``.
#. Hold ``rst_n`` low for at least 100 ns with both clocks running, then
   release it. Every link output is high from the fall of ``rst_n`` and stays
   high until its port is enabled.
#. Wait 200 ns with ``spi_cs_n`` high, then read ``ID`` (0x4C505253) to check
   the SPI path.
#. If the memories are to be tested, run BIST now (see below).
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

BIST
----

BIST is started by writing 1 to bit 0 of ``BIST`` while every link enable is
clear. It runs March C- over the eight buffer SRAMs and then the two table
SRAMs, for about 5,800 core cycles (48 us at 120 MHz). Software polls
``BIST`` until ``done`` is set and then reads ``pass`` and the ten fail bits
(0 to 7 for the buffer groups, 8 and 9 for the tables). A start while a link
enable is set is refused and shows as ``refused``. The run is also simulated
on the final netlist before hand-off.

Scan
----

The chip has 32 scan chains, chain k from ``link_rx[k]`` to ``link_tx[k]``,
so the link pads carry scan data and no extra pins are needed.

* Set ``test_mode`` and ``scan_en`` to 1 and hold ``rst_n`` high.
* Drive ``clk_core`` at 20 MHz (50 ns). The clock muxes send it to every
  register, and ``clk_link`` and ``spi_sck`` are not used.
* Shift data in on ``link_rx[k]`` and out on ``link_tx[k]`` on the rising
  edge of ``clk_core``.

The chains are stitched by location after synthesis, and their lengths come
with the stitched netlist.

Hand-off views
--------------

The Makefile builds the views that the chip team takes over. Each is produced
by a ``make`` target, whose name is set by the flow.

.. list-table::
   :header-rows: 1
   :widths: 14 60

   * - view
     - content
   * - GDS
     - the full die with seal ring and metal fill
   * - LEF
     - the abstract of the die with its pads and blockages
   * - Liberty
     - timing model of the die at the slow, typical and fast corners
   * - netlist
     - the final Verilog netlist with scan chains stitched
   * - SPEF
     - extracted parasitics of the final layout at each corner
   * - SDC
     - constraints for each mode (``func``, ``shift``, ``bist``)

The pinout, the idle, eight-busy and full-load power figures and the BIST
simulation of the final netlist are delivered with these views. These notes
give no measured result.
