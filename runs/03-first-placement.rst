First placement
===============

The first run through global placement took the netlist of the first
synthesis (35,912 flops once the RTL of the next commits was in) through the
pad ring, the SRAM ring, the grid, scan and global placement.

.. code-block:: text

   floorplan: cells 3426298 um2, macros 1306179 um2, core 2988.48 x 2989.98 um, die 3710 um, utilization 52.96%
   scan_swap: 35720 flops swapped, 0 clock gates given the scan enable
   check_supplies: 1296 SRAM supply bars checked, 0 without a via
   scan_stitch: 35912 flops in 32 chains of 1122 to 1123
   [INFO GPL-1019] Final overflow: 0.0996
   [INFO LPN-0001] global_placement: wall 41.21 s, cpu 183.56 s, peak 2610 MB

Timing
------

Setup at the slow corner in ``func``, with wires estimated from placement,
ideal clocks, 5% derates and 0.25 ns of uncertainty
(``make timing``, ``build/lamoni/reports/timing_func.txt``):

=================================  ========  ===========  ==================
state                              WNS (ns)  TNS (ns)     failing endpoints
=================================  ========  ===========  ==================
global placement                   -2.662    -800.2       956
after design repair (session)      -2.164    -457.5       688
=================================  ========  ===========  ==================

The worst path after design repair runs from the port flush flag to the
write-queue address of one input, through some 25 gates, several of them
single-drive AOI cells at 0.8 ns of slew:

.. code-block:: text

   Startpoint: u_core.g_port[18].u_port_reset.flush_q$_DFF_PP1_
   Endpoint:   u_core.g_port[18].u_buf_ctrl.wq_addr[0][0]$_DFFE_PP0P_
   ...
     0.733    8.659 ^ _312202_/Y (sg13g2_a22oi_1)
     0.995    9.654 v _312203_/Y (sg13g2_o21ai_1)
            -2.164   slack (VIOLATED)

The next ones end at the buffer group's write address and data registers,
the output arbiter's grant registers (``u_out_arb.grant_q``), the crossbar's
output registers and the header unit's read-back address, each between
-1.3 and -1.45 ns. The flow stops at global placement, so no timing repair
had run yet; the report's own session repairs only slew and load.

Faults found on the way
-----------------------

* The scan chains traced clean on the database right after stitching and
  broken on the placed one, since placement's repair had put trees of up to
  a dozen buffers and inverters between a flop and the next scan input. The
  check now follows the whole tree.
* The core ring had no wire to any pad: the kit's supply pads carry their
  core-side rails 2 to 40 um inside the pad edge, which the grid's pad
  connection does not reach. See ``04-pad-feeds.rst``.
