Latest placement
================

The run on commit ``ea95381`` (with the RTL of the working tree at 23:18 UTC)
went through the whole flow up to global placement with the reset outputs
kept as written in synthesis. Every check of ``make ci`` after the bench
passed on it: the floorplan and scan check, its planted faults, the flow's
planted faults, the equivalence of the placed netlist to the RTL, and the
early sign-off in all three modes.

.. code-block:: text

   cells 167517, registers 24655, area 5106179.272
   cell_area 2490686.755 macro_area 1306179.364 core_width 2676.960 core_height 2680.020 die 3401
   ok   utilization 52.92% at the first floorplan (target 53%), core 2676.96 x 2680.02 um, die 3401 um
   ok   32 chains from link_rx[k] to link_tx[k], 24655 flops, 770 to 771 a chain
   [INFO GPL-1014] Final placement area: 3110719.98 (+11.44%)
   [INFO GPL-1019] Final overflow: 0.0995
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0

Cells by unit
-------------

From ``make synth-units`` on the same RTL (195,280 cells with the units kept
apart, 167,517 flat):

=============  =========  ==========  ==========
unit           instances  cells each  flops each
=============  =========  ==========  ==========
hdr_unit       32         2,182       265
buf_ctrl       32         1,623       188
out_arb        1          14,623      608
xbar           1          13,758      352
link_rx        32         300         59
cdc_fifo       64         126         28
link_tx        32         200         36
lookup         2          2,269       284
buf_group      8          498         100
regfile        1          2,724       559
out_ctrl       32         50          11
port_reset     32         37          9
=============  =========  ==========  ==========

Timing
------

Setup at the slow corner in ``func`` (``make timing``):

=================================  ========  ========  ==================
state                              WNS (ns)  TNS (ns)  failing endpoints
=================================  ========  ========  ==================
global placement                   -3.439    -995.9    1,147
after design repair (session)      -1.608    -209.8    578
after setup repair (session)       -0.128    -0.25     2
=================================  ========  ========  ==================

The two repairs run in the report's own session and are not written back,
so the figures foretell the flow's later stages rather than measure them.

After setup repair, the two paths left are SRAM reads of group 0: 6.83 ns
from B_CLK to B_DOUT, then the enable multiplexer of the read register (an
a22oi_1 and an inverter, 0.6 ns) and 0.37 ns of setup on the scan flop.

.. code-block:: text

   Startpoint: u_core.g_group[0].u_buf_group.u_sram.u_macro
   Endpoint:   u_core.g_group[0].u_buf_group.u_sram.rd_data[30]$_DFFE_PN0P_
     6.826    6.826 v .../u_macro/B_DOUT[30] (RM_IHPSG13_2P_512x32_c2_bm_bist)
     0.396    7.383 ^ _192781_/Y (sg13g2_a22oi_1)
            -0.128   slack (VIOLATED)

Before setup repair the worst paths are logic, each about 16 to 25 gates deep:

* ``u_buf_ctrl.hd_addr`` of port 3 to ``u_hdr_unit.back_addr`` of port 2,
  through the shared read port of their buffer group (-1.61 ns).
* ``u_buf_ctrl.hd_index`` to ``u_buf_ctrl.used_words`` within one port (-1.60 ns).
* the buffer group's write data and mask registers (``wr_data_q``,
  ``wr_mask_q``), which are the worst at global placement (-3.44 ns).

The reset fix of this run moved the asynchronous group from -0.20 ns (rst_n
to the port resets across the die, on the previous run) to +0.26 ns.

Not run: clock tree, routing, hold, DRC and the sign-off's timing, which
need the later stages.
