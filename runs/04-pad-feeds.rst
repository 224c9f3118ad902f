Grid fed from the supply pads
=============================

The core ring and straps passed the grid's own connectivity check, but no
wire joined them to a pad. The check passed because the straps themselves
are the supply pins of the design. A drop analysis fed at the pads would
have found the grid floating.

Cause
-----

The kit's ``sg13g2_IOPadVdd`` brings VDD to the core side on a TopMetal1
rail at 140 to 158 um of the pad's 180 um depth, with a TopMetal2 port at
141.5 to 156.5 um, and ``sg13g2_IOPadVss`` brings VSS on a TopMetal1 rail at
160 to 178 um. No pin reaches the pad's core edge, and the ring's pad
connection (``add_pdn_ring -connect_to_pads``) made no wire at all, with no
message, for the ring as placed and for four other ring and grid settings
that we tried on a small design.

.. code-block:: text

   pad 996000 140000 1076000 320000 R0      (u_pad_vdd_0, south)
   TopMetal2 331920 329100 3269520 339100 RING
   (no wire between y = 320 and y = 329.1 um)

Fix
---

``flow/pad_straps.tcl`` runs after the grid. For each of the ten core supply
pads it lays a 10 um strap from the pad's rail to its net's ring wire: a
stub on the rail's layer out of the pad, and a bridge on the top layer that
the ring side does not use, so that it crosses the other net's ring wire
without touching it. The bridge slides along the pad to the first place
where it meets no wire of the other net. A second grid pass with the wires
as they stand adds the vias where a strap meets its own net on the other
top layer (24 vias).

.. code-block:: text

   pad_straps: 10 supply pads strapped to the core ring
   check_supplies: 1296 SRAM supply bars checked, 0 without a via
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

``make power-sources`` prints the feed point on each strap inside its pad,
for the [power] sources of the sign-off configuration:

.. code-block:: text

   sources.VDD = [["TopMetal2", 993.00, 300.75], ["TopMetal2", 3221.25, 624.00], ...]

Not checked yet: the drop itself, and the kit's DRC on the straps and their
vias, which need a routed layout. The feed points move with the die, so
they are printed again after every change of the cell count.
