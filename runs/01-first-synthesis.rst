First synthesis
===============

The first synthesis of the whole chip ran on the RTL of the integration
commit (``3b175c0``, with the units as they stood in the working tree), flat,
at the slow corner, with registers kept by name and the ``func`` constraints.

.. code-block:: text

   FLOW-040 221823 cells, 35720 of them registers, area 6024363.2; the clock
   of 8.33 ns is missed by 33.03 ns, at clk_core, spi_sck by 0.37 ns

Cells by unit
-------------

The count comes from a second build with the units kept apart
(``make synth-units``), which gives 248,549 cells against 221,823 flat, since
no logic is shared across the kept borders. Pads and SRAMs are not counted.

=============  =========  ===========  ==========  =====================
unit           instances  cells each   flops each  planned cells each
=============  =========  ===========  ==========  =====================
hdr_unit       32         3,007        443         120
buf_ctrl       32         2,186        301         180
cdc_fifo       64         242          52          75
out_arb        1          15,185       608         8,000 (32 x 250)
xbar           1          13,941       320         3,500
link_rx        32         288          59          90
link_tx        32         204          36          110
lookup         2          2,273        284         400
buf_group      8          551          100         200
regfile        1          2,721        557         1,500 with spi_port
out_ctrl       32         52           11          70
total                     248,549      35,720      39,900
=============  =========  ===========  ==========  =====================

The header units and buffer controllers hold 166,000 of the 248,000 cells
and 23,800 of the 35,700 flops. Their register counts, and not their logic,
set the size: about 440 flops a header unit and 300 a buffer controller,
where the plan counts some 10,000 flops for the whole chip.

Findings
--------

* The 33 ns miss was a constraint, not logic. ``spi_cs_n`` carried the SPI
  input delay of 40 ns and also the one-period bound to its core
  synchronizer, and a bound from a port counts the port's input delay. The
  fix is in ``02-constraints.rst``.
* At 53% utilization this netlist needs a core of 2,990 um, not the planned
  2,075 um, and a die of 3,710 um.
* Synthesis inferred no fine clock gates (``SEQ-011``: no enable can be
  taken). Every register already sits behind one of the 140 clock gates that
  the RTL places, and 95% of the flops of a later placement are behind one.

Not run here: equivalence and placement, which follow in the next records.
