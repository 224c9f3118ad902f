Design review
=============

Before design work the plan was worked through case by case, and each row
below is a fault shown by a failing case, with the fix now in the
specification and the run that covers it. Rows R1 to R13 are the review of the
plan. Rows L1 to L11 came up later, while the ports were specified and the link
protocol and the input buffer were modelled, and were treated the same way.
Rows B1 to B3 come from a review of the base layers of release 1.0, read as a
chip about to go to masks, and each is answered in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Every link is quiet. A packet from port 0 to port 5 is granted, but
       output 5 and ``link_tx[5]`` wake only from port 5's own silent line, so
       the packet never leaves and output 5 stays locked. An input that owes
       an FCT on a link quiet both ways deadlocks the same way.
     - serious
     - A level "transmit FIFO not empty or FCT owed" passes through an
       always-clocked link-domain synchronizer and wakes ``link_tx``. A
       request at an output's arbiter opens that output's core gate, and any
       wake opens the shared gates.
     - ``+test=flow`` (packets to quiet outputs, FCTs returning after both
       directions of a link went quiet with a full queue), ``+test=idle`` and
       ``+test=busy8``
   * - R2
     - Output 5 is locked to input 2 mid-packet when port 5 has a link error
       or is disabled. The lock never ends, and after the restart the tail
       leaves as a packet without header, routed at the next switch on a
       payload byte.
     - serious
     - ``out_ctrl`` discards up to the end token while its port is disabled
       and after a link error, the transmit FIFO is cleared, and packets
       routed to a disabled output are dropped and counted.
     - ``+test=errors`` and ``+test=resets``: error and disable at an output
       mid-packet, then the next packet arrives whole
   * - R3
     - Input 3 is disabled while output 9 is locked to it. The flush throws
       away the queue with its EOP, so output 9 never unlocks. A grant one
       cycle after the flush locks the output with nothing to send.
     - serious
     - The flush drops the request, sends one EEP to any output held or
       granted during the flush, and only then clears the queue.
     - ``+test=resets`` (disable in mid-packet) and ``+test=errors``
       (disable near the grant cycle)
   * - R4
     - After ``rst_n`` the SPI reset synchronizer on ``spi_sck`` needs two
       clock edges, which come only with the first transfer, so the slave
       loses the first two bits of the first command.
     - serious
     - No synchronizer on ``spi_sck``. The slave is held in reset while
       ``spi_cs_n`` is high or ``spi_hold`` is set, and ``spi_hold`` changes
       only while ``spi_cs_n`` is high.
     - ``+test=resets``: an SPI write as the first access after each reset
   * - R5
     - BIST is started while queues hold packets. March C- overwrites queues
       and tables, outputs send zeros and stay locked, and every later header
       is invalid.
     - serious
     - A start is accepted only while every link enable is clear, a refused
       start shows in ``BIST``, and software rewrites the tables before it
       enables ports.
     - ``+test=bist``: a start during traffic is refused and traffic is
       unharmed, then a full run passes, on RTL and on the final netlist
   * - R6
     - With read data registered at the pins, every search read costs two
       cycles. Seven reads take 15 cycles and the latency becomes 23 of 24. A
       one-cycle loop instead leaves 2.6 ns for wire, a 16-bit compare, the
       next address and setup.
     - serious
     - The limits of entries 15, 31, 47 and 63 are held in flops, so at most
       five reads of two cycles remain. The planned latency is 20 cycles.
     - ``+test=latency`` on every input, and placed timing of the table SRAM
       path
   * - R7
     - One-byte headers, random on, random range marked discard. The random
       search and the real search run one after the other on the last header
       token, about 39 cycles.
     - serious
     - The random header is drawn and searched ahead of its packet, after the
       previous end token or at link start, and held.
     - ``+test=latency`` repeated with random on and a discard range
   * - R8
     - Back-to-back two-token packets on several inputs of one engine. The
       second header leaves the receive FIFO at cycle 42 while the first
       lookup is pending, is queued as a plain token and never gets a route.
       Two-phase packets lose the real header the same way.
     - serious
     - Every header enters the queue as a packet word with an empty route
       field. Lookups run in packet order per input from two header
       registers, older headers are read back through port B, and the route
       is written into the packet word with the bit mask.
     - ``+test=flow``: sustained minimum packets on the 16 inputs of one
       engine, and two-phase packets arriving together
   * - R9
     - The east and west SRAMs are turned by 90 degrees, so their Metal4
       supply pins run parallel to the horizontal Metal5 straps and are never
       connected.
     - serious
     - Metal5 straps serve the north and south SRAMs, vertical TopMetal1
       straps with via stacks the east and west ones, and every SRAM supply
       pin is checked connected at the first floorplan.
     - the flow's floorplan supply check, and the sign-off grid and IR checks
   * - R10
     - Where the header is deleted, the first token written is the next one,
       which leaves the receive FIFO at least 30 cycles after the header, so
       24 cycles cannot hold.
     - minor
     - The figure is taken with the header kept. A deleted header is measured
       from the next token's own exit from the receive FIFO.
     - ``+test=latency`` on a terminal output
   * - R11
     - A one-cycle round-robin pick over 32 requests with its 44 flops is
       about 250 cells, not 100, and the named registers alone come to about
       9,400 flops.
     - minor
     - Estimates raised to about 39,900 cells and 10,000 flops, the core to
       about 2,075 um and the die to about 2,795 um, to be settled at the
       first synthesis.
     - the first synthesis count
   * - R12
     - A 64-byte packet has 65 credited tokens and needs 8.125 FCTs, which
       gives 676.5 bits and 31.71 core cycles a data token, a margin of 0.9%.
     - minor
     - Figures corrected in the plan.
     - ``+test=workload``, its token period
   * - R13
     - The link codes had no EEP, so a cut packet left the switch ended by
       EOP or EOM.
     - minor
     - ESC EOP carries EEP, and ESC ESC is the error pattern.
     - ``+test=errors``: a link error mid-packet, seen as EEP at the far
       output
   * - L1
     - Both directions of a link are quiet when the far end is reset. If a
       port in reset holds its line low, the quiet receiver cannot tell the
       reset from quiet and keeps its old credit. It later wakes on the
       second bit of the far end's first NULL and passes a false EOM
       (1 1 0 1) to its queue before a parity error ends the link.
     - serious
     - A port in ``HIGH`` drives its line high for at least 64 bit times and
       until its receiver has seen 16 ones. The longest legal run of ones is
       11 bits, and 16 ones in ``RUN`` is an error, so a far end's reset is
       always seen, quiet or not.
     - ``+test=flow``: a far end resets on its own while both directions are
       quiet
   * - L2
     - A packet's first header hits a discard interval while its search waits
       behind others. Its next header has already been queued as payload, so
       nothing looks it up, and the head register waits forever at a packet
       word whose route is never filled.
     - serious
     - The token after every header gets a packet word of its own, the
       candidate word. A discard makes the candidate the next search, and a
       route marks it as data without a search. The head register drops the
       discarded header's word and waits at a candidate until it is marked.
     - the buffer model (``make model``), ``+test=errors`` (a random header
       discarded ahead of the real one) and ``+test=latency`` with random on
   * - L3
     - A random input holds a draw and its route ahead of its next packet.
       Software then rewrites the range, a table entry or the link enables,
       and the packet leaves with a header outside the new range or towards
       a disabled output.
     - serious
     - A write to a table entry, ``RANDOM_RANGE``, ``RANDOM`` or
       ``LINK_ENABLE`` pulses ``cfg_changed``, which voids every held draw
       and its result. They are drawn and searched again. A packet whose first
       token has arrived keeps its draw.
     - ``+test=errors``: a held draw whose output is enabled later or whose
       table entry changes while the input is idle
   * - L4
     - ``rst_n`` falls while a frame is in progress. The slave, reset only by
       ``spi_cs_n``, finishes the frame into a core just out of reset, and
       the write lands although a reset cut it.
     - serious
     - ``spi_hold`` is set at once by ``rst_n`` low and cleared only when the
       core is out of reset and ``spi_cs_n`` is high. The request toggle and
       the answer synchronizer are reset with ``spi_hold`` only, since a
       toggle cleared between frames looks like a request.
     - ``+test=resets``: ``rst_n`` during an SPI write has no effect, and the
       next frame is taken
   * - L5
     - EEP took no credit. A transmitter sends EEP at its last credit, the
       receiver takes one token more than it granted and overruns its queue.
       The EEP that an input writes itself on a cut packet has no room
       either.
     - serious
     - Data, EOP, EOM and EEP each use one credit at both ends, NULL, QUIET
       and FCT none. An input keeps one word out of the credit it grants
       for its own EEP.
     - the link model, ``model_link_cut_eep_room.txt`` and ``+test=errors``
       (EEP at the last credit)
   * - L6
     - Port 7 reaches ``STARTED`` while its far end is disabled. The far end
       is then enabled and waits in ``HIGH`` for 16 ones, but the line now
       carries NULLs, and port 7 waits for a NULL on a line held high. The
       link never starts.
     - serious
     - A port in ``STARTED`` that finds no NULL within 256 bit times returns
       to ``HIGH``. A return on 16 ones received was rejected, since two ends
       leaving ``HIGH`` 16 to 48 bit times apart would then send each other
       back forever. The NULL search counts only bits received in
       ``STARTED``, and a port entering ``RUN`` finishes its NULL.
     - the link model (``make model``), and ``model_link_enable_order.txt``
   * - L7
     - With ``FIFO_DEPTH`` 2 the transmit FIFO can never take three more
       tokens, so ``out_ready`` never rises and every output stays locked.
     - minor
     - ``out_ready`` asks for room for one token plus those already on their
       way (at most two), so one free place is enough when none is in
       flight and every depth from 2 to 6 works.
     - the unit testbench of ``out_ctrl`` at each depth, and the first
       synthesis, which sets ``FIFO_DEPTH``
   * - L8
     - ``buf_ctrl`` requests an FCT just before a link error reaches it. The
       link restarts before ``TOK_LINK_DOWN`` is popped, the old request is
       sent in the new run, and the same space is granted again after
       ``TOK_LINK_UP``, so the far end holds more credit than was reserved.
     - serious
     - ``HIGH`` lasts until ``TOK_LINK_DOWN`` has been taken, the FCT request
       count has settled and the transmit FIFO is empty, besides its 64 bit
       times and 16 ones. ``link_tx`` discards FCT requests outside ``RUN``.
     - the link model, and ``model_link_fct_around_error.txt``
   * - L9
     - Output k is disabled mid-packet and enabled again before the end token
       has come through the crossbar. The discard stops with ``flush``, and
       the tail of the packet leaves after the restart without its header.
     - serious
     - Once ``out_ctrl`` has begun to discard a packet it discards up to and
       including the end token, even if ``flush`` falls first.
     - the link model, and ``model_link_discard_latch.txt``
   * - L10
     - With the queue empty, a packet word passes the SRAM to the head
       register, or sits in the read data flop, when its search returns. The
       masked write into the SRAM misses it and the head waits forever.
     - serious
     - A route is written wherever its packet word is, in the SRAM through
       the bit mask, the read data flop or the head register.
     - the buffer model, and ``model_buffer_route_bypass.txt``
   * - L11
     - A packet of header, data and end token leaves two tokens in the tail
       register. The next header needs a packet word of its own, and port A
       has two writes in one cycle.
     - serious
     - The tail register writes its word, full or not, with every end token.
       A route write waits in a one-entry register for a cycle without a
       token write on port A.
     - the buffer model, and ``model_buffer_tail_flush.txt``
   * - L12
     - In functional mode the test-mode reset choice ``test_mode ? rst_n :
       synchronized`` was merged by synthesis into the synchronized reset
       ORed with its AND with ``rst_n``. Case analysis on ``test_mode`` does
       not block that term, so the pad reset reached the reset pins of about
       23,000 registers without a synchronizer.
     - serious
     - The test-mode reset choices of ``reset_sync`` and ``spi_port`` are
       kit multiplexers behind ``clock_mux``, which synthesis keeps.
     - the sign-off's crossings check on a netlist of the fixed RTL
   * - L13
     - A random range written while a lookup engine's clock is shut is not
       loaded into the engine's range registers, so the first draw after it
       comes from the old range's mask.
     - minor
     - The range registers load in one stage, and the engine clock opens on
       every configuration change.
     - reading of the RTL; ``+test=errors`` (review case of a held draw)
   * - L14
     - A latency pair whose two inputs route to each other's ports shares an
       output link with the other input's owed FCT, so the bench measured 34
       cycles on a path that is not uncontended.
     - minor
     - The bench runs such a pair one packet at a time; the core's own share
       is 20 cycles by trace on 30 seeds.
     - ``+test=latency``
   * - B1
     - The clock gates take the core from idle (9.9 mW) to full load
       (118 mW) within a few cycles, a step of 90 mA. The whitespace held
       fill cells alone, so until the supply loop's current rose the charge
       came from the logic cells' own capacitance, about 1.2 nF, which on a
       2 nH loop lets the core supply droop by about 120 mV, twice the 5%
       that the slow corner leaves.
     - serious
     - 3.35 nF of decap cells placed before detailed routing, first beside
       the clock trunk and H-tree, along the SRAMs and in the densest bins,
       to the budget in the design plan; the package loop is limited to 2 nH
       in the integration notes.
     - run 23: 3.35 nF placed (flow log), sign-off drc, lvs, ir and power
       with the cells in, ``make power-estimate`` counting their leakage
   * - B2
     - A logic fault found after the masks could be fixed only with new base
       layers, since no spare gate existed and every free site held a fill
       cell.
     - serious
     - 144 spare-cell groups of 14 cells on a 217 um grid, inputs tied,
       placed fixed after scan stitching, so any point of the core is within
       253 um of one.
     - ``make spare-cells`` on run 23's final DEF; sign-off structure,
       equiv, rtl and lvs of run 23; the metal-only rehearsal (run 24)
       wires one spare inverter
   * - B3
     - A metal-only fix would leave no trace that software can read: the only
       identification was the fixed ``ID`` register, so boards could not tell
       a fixed die from a faulty one.
     - minor
     - ``CHIP_ID`` at 0x006 with part number, base-layer revision and a
       metal revision of four tie pairs that a change on metal and vias alone
       flips.
     - ``+test=bist`` and ``+test=resets`` (every field of ``CHIP_ID``, on
       the RTL and the final netlist, run 23); the metal-only rehearsal from
       revision 0 to 3 (run 24)
