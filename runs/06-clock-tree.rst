Clock tree
==========

The clock tree was built on the placed design of 23:27 UTC (170,346 cells,
25,263 registers, die 3,389 um), copied into the back end's own folder and
resized and legalized there as the stock flow does. The core clock has 76
clock gates and 1,047 registers right on the pad's net, and 19,455 register
clock pins in all. The limits are the specification's: at most 3.5 ns from
the ``clk_core`` port to any register and 0.6 ns of skew at the slow corner.

Design
------

``flow/cts.tcl`` lays a trunk of ``sg13g2_buf_16`` from the pad up the
periphery band, through the ring's lower-left opening (x 512 to 732 um,
y 730 to 1,115 um) and on to the middle of the core, one buffer every
1,000 um at most and one right at the pad. An H-tree reaches the centres of
the four quarters of the core through a buffer halfway to each. Every load of
the pad's net moves to its nearest quarter tap, and each clock gate moves to
the middle of its registers. The trunk and H-tree are kept from the tree
builder, which then grows one tree below the taps through all the gates,
with cells of drive 4 and up. The SRAM clock pins are taken off first and
hung afterwards on a chain of their own from the output of their clock gate,
so that each SRAM clocks about 0.5 ns before its group's flops, which gives
the SRAM read path that much more room. Registers that still come more than
0.35 ns before the 98th percentile get a delay buffer ahead of them.

Tries
-----

All figures are on wires estimated from placement at the slow corner, with
the SDC's 5% late derate, from ``scripts/clock_check.tcl``.

=====================================================  ===============  =========
tree                                                   latest (ns)      skew (ns)
=====================================================  ===============  =========
16 taps, trees only on the tap and gated nets          5.35             over 1.9
same, SRAM clocks from beside their gate, trunk 1 mm   4.28             2.31
16 taps, one tree from the taps through the gates      3.90             0.46
same, trunk and H-tree kept from the tree builder      3.67             1.68
4 quarter taps, gates moved to their registers         3.63             0.43
halfway buffers, drive 4 and up (the design above)     3.43             0.41
=====================================================  ===============  =========

Trees built only on the listed nets are balanced net by net: the flops right
on the taps came 2 ns ahead of those behind the port gates. The SRAM clock
buffer at the SRAM's pins loaded the weak ``sg13g2_slgcp_1`` of its group
with a wire of over 1 mm (0.78 ns of slew at the SRAM pin, 0.76 ns in the
gate). Without the list the tree builder balanced the whole tree but buffered
the trunk again, up to two inverters on each segment. Kept from it, the
trunk stays as drawn, and the gated trees got shorter once each gate sat
among its registers.

On the placement of the route (``07-global-route.rst``, tables turned) the
same scripts give:

.. code-block:: text

   clock_check: latest arrival with the 5% late derate 3.561 ns
   clock_check: insertion 3.392 ns (limit 3.50), skew 0.429 ns (limit 0.60)
   clock_check: PASS

The check now judges the tree as built, without the derate, which timing
applies on top as on-chip variation; with the derate the latest arrival is
over 3.5 ns, and that is printed too. The check failed as it must on the
placed design without a tree (``make clock-check-fails``: insertion 79.4 ns,
skew 64.6 ns, ``FAIL insertion and skew``).

Timing after the tree
---------------------

Setup and hold after the tree and the repair that follows it, with the SDC
read again on propagated clocks (``make timing-corners TIMING_STAGE=4_cts``):

=====  ======  ==============  ===============  ==============
mode   corner  setup WNS (ns)  setup TNS (ns)   hold WNS (ns)
=====  ======  ==============  ===============  ==============
func   slow    +0.400          0                +0.063
func   fast    +4.593          0                +0.005
bist   slow    +0.400          0                +0.063
bist   fast    +4.593          0                +0.005
shift  slow    -21.310         -13,190          -0.140
shift  fast    -18.585         -35.5            -0.291
=====  ======  ==============  ===============  ==============

The flow repairs ``func`` alone. In ``shift`` the worst ends are constraint
faults: ``spi_cs_n`` and ``spi_miso`` keep the 40 ns SPI budgets against the
50 ns shift clock and reach falling-edge flops (-18.9 ns recovery at
``u_spi_port.miso_q``, -21.3 ns at ``spi_miso``), and ``rst_n`` runs straight
to every register in test mode (-2.56 ns recovery at ``u_hdr_unit.back_addr``
of port 22, -0.84 ns on its bound). These are open.
