Constraints of the asynchronous inputs
======================================

The first synthesis and the first constraint checks on the placed design
failed on three faults of the constraints, each fixed in ``flow/constraints``.

SPI select bound through its input delay
----------------------------------------

``spi_cs_n`` resets the SPI slave and is synchronized into the core. It had
the SPI budget of 40 ns as input delay and a bound of 8.333 ns to the core.
The timer starts a bound from a port at the port's input delay:

.. code-block:: text

   Startpoint: spi_cs_n (input port clocked by spi_sck)
   40.00   40.00 v input external delay
   ...
   -33.29   slack (VIOLATED)

We made ``spi_cs_n``, like ``rst_n``, an asynchronous input: an input delay
of 0 from a clock edge, and the one-period bound with a false path for hold
on every path from it. The early sign-off check now notes both as timed by
the bound alone, with no port budget, and passes.

An unconstrained synchronizer input
-----------------------------------

With no input delay at all, the data pin of the core synchronizer of
``spi_cs_n`` counted as unconstrained (``check_setup``: 1 unconstrained
endpoint, ``u_core.u_regfile.u_cs_sync.stage1_q``), and the flow stopped as
it must. The input delay of 0 above mends it.

Board clocks in shift
---------------------

In ``shift`` only ``clk_core`` is a clock, so ``clk_link`` and ``spi_sck``
were inputs without a delay (``check_setup``: 2 input ports missing
set_input_delay). The tester holds both low in shift, and ``shift.sdc`` now
says so by case analysis.

After the fixes, ``check_setup`` is clean in all three modes on the placed
design, and ``signoff run --early`` passes its lock, sdc, constrained and
exceptions checks in ``func``, ``shift`` and ``bist`` once the sign-off
configuration lists the three modes (run from a copy with the modes added,
since the configuration's [[mode]] entries are not committed yet).
