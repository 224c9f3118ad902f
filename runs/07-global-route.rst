Global route and the table SRAMs
================================

Global routing of the committed floorplan failed after the clock tree. The
router gave up after 30 rounds against congestion, and the hot spots lay in
the channels between the two table SRAMs and the buffer SRAMs whose pins
face them.

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 129746 tracks on 67715 gcell edges, ...
   [INFO GRT-9038] Overflow: 18694 tracks on 15995 gcell edges, 5183 edges short of tracks.
   [INFO GRT-9011] Tightest area (831.6, 2520.0) (856.8, 2545.2) um: 254% of what detailed
                   routing can fill; 18.2% of the die is above 100%.
   [ERROR GRT-0116] Global routing finished with congestion.

Cause
-----

Overflow summed over 250 um squares of the die put almost all of it in two
places (vertical 16,233, horizontal 5,740 tracks):

* south of the ring's middle, y 500 to 1,000 um, x 1,000 to 3,000 um, where
  table SRAM 0 (784 x 64 um, lying flat at y 828 um) stands 98 um above the
  pin edge of buffer SRAM 1 and 100 um left of that of buffer SRAM 2;
* in the north-west, x 250 to 1,250 um, y 2,250 to 2,750 um, where table
  SRAM 1 stands 98 um from the pin edges of buffer SRAMs 5 and 6.

The channels of 58 um between halos have to hold the buffer controllers'
flops at the SRAM pins and all their wires out. A table SRAM lying flat also
closes Metal2 and Metal4, the only vertical signal layers, over 784 um of
width, and the overflow was three quarters vertical. The total use of the
routing layers was only 37%.

Tries
-----

Both tries ran the committed floorplan, placement and back-end scripts in a
scratch folder on the same netlist, with one change each. Neither change is
in the committed floorplan, which is not part of the back end.

==========================================  =============  ==============================
floorplan                                   first routes   end of global route
==========================================  =============  ==============================
committed (``TABLE_SETBACK`` 100 um)        129,746        failed, 18,694 tracks over
table SRAMs 300 um from the ring            103,661        failed, 7,163 tracks over
table SRAMs turned upright, 150 um from     111,679        passed: 7,413 edges one track
the east and west rings, pins to the                       over the 5% adjustment, 1 edge
middle                                                     over its free tracks
==========================================  =============  ==============================

Turned upright (``R270`` for engine 0 at x 2,443 um, ``R90`` for engine 1 at
x 882 um), a table SRAM closes only Metal3 across its height, since Metal5
passes over it. The grid check passed on the turned tables:

.. code-block:: text

   check_supplies: 1296 SRAM supply bars checked, 0 without a via
   [WARNING GRT-9014] 1 gcell edges have more wires than free tracks.
   [WARNING GRT-9012] 13% of the die asks for more than detailed routing can fill,
                      up to 149% near (1499.4, 718.2) um.

The routed layout of ``08-route-and-signoff.rst`` rests on this trial floorplan. The
change belongs in the floorplan's macro script: turn both table SRAMs
upright beside the east and west sides of the ring's inside, and keep the
buffer SRAM pin channels wider than 100 um. With it, 13% of the die is still
over what detailed routing can fill, mostly along the pin edges of buffer
SRAMs 1, 5 and 6, so the placement around those edges wants less density.

Global-route layer adjustments of 0.65 on Metal2 and 0.5 on Metal3 were not
tried on this design: they take capacity where it is short. The kit's 5% was
kept.
