Design plan
===========

Lamoni-PRS is built as one flat chip in IHP SG13G2. The top module
``lamoni_chip`` holds a ring of 91 pads and one instance ``u_core`` of
``lamoni_core``, which contains all the logic and ten SRAM macros. The core
runs at 120 MHz, the links at 40 MHz and the SPI port at up to 10 MHz, and the
three clocks are asynchronous to each other. The chip is signed off as one
level, ``lamoni``.

What is seen at the pins and registers is specified in Ports and registers,
and the unit boundaries are fixed in the note on unit interfaces. This plan
gives the structure behind them and derives the main sizes and margins.

Data flow
---------

A packet arrives bit by bit on a link input and is assembled into tokens in
the link domain by ``link_rx``. Each token crosses into the core through the
port's receive FIFO. The header unit of the port takes the header, asks the
port's lookup engine for the output, and writes the packet into the port's
queue. The queue lives in a two-port SRAM shared with three neighbouring
ports. As soon as the route is in the queue, the port requests the output's
round-robin arbiter. Once granted, the packet moves token by token through the
crossbar into the output's transmit FIFO, and ``link_tx`` sends it out bit by
bit. The output stays locked to that input until the end token has passed.

A core token has 9 bits, a flag and a byte. Data tokens have flag 0. Control
tokens have flag 1 and one of EOP, EOM or EEP, and the receive FIFO also
carries the link-up and link-down markers.

Units
-----

We estimate the cells of each unit below and correct the figures at the
first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 48 8 8

   * - unit
     - count
     - clock
     - role
     - cells each
     - cells
   * - ``link_rx``
     - 32
     - link
     - pad input flop, token alignment, parity and decode, link state, FCT
       receipt, quiet and wake
     - 90
     - 2,880
   * - ``link_tx``
     - 32
     - link
     - serializer, pad output flop, credit counter, FCT and NULL insertion,
       quiet and wake
     - 110
     - 3,520
   * - ``cdc_fifo``
     - 64
     - both
     - receive and transmit FIFOs of 9-bit tokens with Gray pointers, depth
       ``FIFO_DEPTH``
     - 75
     - 4,800
   * - ``hdr_unit``
     - 32
     - core
     - header capture, random header, header deletion, lookup requests
     - 120
     - 3,840
   * - ``lookup``
     - 2
     - core
     - 16-way request arbiter, binary search, random draw, table access from
       SPI
     - 400
     - 800
   * - ``buf_ctrl``
     - 32
     - core
     - packer, queue pointers, head register, tail-to-head bypass, credit
     - 180
     - 5,760
   * - ``buf_group``
     - 8
     - core
     - SRAM port scheduling for four ``buf_ctrl``, BIST compare
     - 200
     - 1,600
   * - ``out_arb``
     - 32
     - core
     - round-robin arbiter over 32 inputs with wormhole lock
     - 250
     - 8,000
   * - ``xbar``
     - 1
     - core
     - 9-bit 32x32 crossbar with registered outputs
     - 3,500
     - 3,500
   * - ``out_ctrl``
     - 32
     - core
     - transmit FIFO writes, FCT requests and wake towards ``link_tx``,
       discard while the output is down
     - 70
     - 2,240
   * - ``spi_port``, ``regfile``
     - 1
     - spi, core
     - SPI slave, registers and counters, handshake crossing
     - 1,500
     - 1,500
   * - ``mbist``
     - 1
     - core
     - March C- sequencer for the ten SRAMs
     - 1,200
     - 1,200
   * - clocks, resets, test
     - 1
     - all
     - reset synchronizers, clock muxes, port resets
     - 300
     - 300

The sum is about 39,900 cells, of which about 10,000 are flip-flops, against
the 33,000 planned. The largest single item is the arbiter, because a
one-cycle round-robin pick over 32 requests with its pointer and lock takes
about 250 cells per output. The crossbar is about 288 registered outputs fed
by 32:1 multiplexers built from four-input multiplexer cells. The first
synthesis counts the cells, ``FIFO_DEPTH`` is then set within its range to
come nearest 33,000, and if the count is still off the planned size is
corrected.

The first synthesis of the frozen RTL (``make synth-units``, units kept apart)
counts 167,994 cells and 22,959 flip-flops, and the flat netlist 151,812
cells, with ``FIFO_DEPTH`` already at its smallest value. The planned size is
therefore corrected to about 150,000 cells. The header units and buffer
controllers take about 2,900 cells a port against the 300 estimated, because
each keeps the two oldest packet words, the lookup request and the queue
pointers in flip-flops, and the arbiter and crossbar come out near twice their
estimates.

.. list-table::
   :header-rows: 1
   :widths: 20 10 12 10 12 14

   * - unit
     - count
     - cells
     - cells each
     - flip-flops
     - area (um2)
   * - ``hdr_unit``
     - 32
     - 46,272
     - 1,446
     - 6,880
     - 682,574
   * - ``buf_ctrl``
     - 32
     - 45,524
     - 1,423
     - 5,920
     - 642,805
   * - ``out_arb``
     - 1
     - 16,202
     - 16,202
     - 608
     - 163,610
   * - ``xbar``
     - 1
     - 13,776
     - 13,776
     - 352
     - 146,858
   * - ``link_rx``
     - 32
     - 10,074
     - 315
     - 1,888
     - 163,363
   * - ``cdc_fifo``
     - 64
     - 8,247
     - 129
     - 1,792
     - 143,991
   * - ``link_tx``
     - 32
     - 6,668
     - 208
     - 1,152
     - 106,401
   * - ``lookup``
     - 2
     - 4,623
     - 2,312
     - 568
     - 64,086
   * - ``buf_group``
     - 8
     - 4,014
     - 502
     - 800
     - 68,873
   * - ``regfile``
     - 1
     - 2,749
     - 2,749
     - 559
     - 47,436
   * - ``out_ctrl``
     - 32
     - 1,770
     - 55
     - 352
     - 29,922
   * - SRAM wrappers
     - 10
     - 2,303
     - 230
     - 578
     - 43,490
   * - ``port_reset``
     - 32
     - 1,182
     - 37
     - 288
     - 21,791
   * - synchronizers and resets
     - 325
     - 1,048
     - 3
     - 1,038
     - 50,919
   * - ``spi_port``, ``mbist``
     - 2
     - 655
     - 328
     - 184
     - 12,984
   * - clock gates and muxes
     - 178
     - 180
     - 1
     - 0
     - 5,105
   * - top glue
     - 1
     - 2,707
     - 2,707
     - 0
     - 21,642

The limit on cells is set at twice the corrected size, since synthesis
settings alone move the count by half.

SRAMs, clock gates, clock muxes and synchronizers are used only through their
wrappers (``sram_2p_512x32``, ``sram_1p_64x64``, ``clock_gate``,
``clock_mux``, ``sync_2ff``, ``reset_sync``).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 6 36 18 30

   * - memory
     - count
     - kit macro
     - size (um)
     - use
   * - input buffer
     - 8
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - queues of four inputs, 128 words each, three tokens a word
   * - lookup table
     - 2
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - 64 sorted intervals for 16 inputs

The signal pins of both macros lie on Metal2 along one long edge, and their
supply pins are on Metal4. Metal1 to Metal4 are blocked over each macro. At
the slow corner read data arrives 6.6 ns (two-port) and 5.2 ns (single-port)
after the clock, which leaves too little of the 8.333 ns period for logic, so
every read data bit goes straight into a flop placed at the pins. A_DLY and
B_DLY are tied to 1. In each buffer SRAM, port A writes and port B reads.

Link protocol
-------------

The link line protocol is specified in Ports and registers. In short, every
port sends one bit per link cycle, as 10-bit data tokens and
4-bit control tokens with odd parity. Credit runs in FCTs of 8 tokens with at
most 56 outstanding. A link starts by driving its line high, then sends NULLs
until it has found one from the far end. An idle transmitter sends QUIET and
holds its line low until it wakes with a single 1 bit. Every error restarts
both ends and voids all credit.

A restarting port stays in ``HIGH`` for at least 64 bit times. That time
covers the far end's detection of 16 ones, the tokens it sent before it
reacted and the ``link_up`` synchronizer of ``out_ctrl``. ``HIGH`` also waits
until the core has taken the link-down marker and the FCT request count has
settled, so no FCT request of the old run reaches the new one. A port in
``STARTED`` that finds no NULL within 256 bit times returns to ``HIGH``, which
lets a far end enabled later see its run of ones. The protocol models
(Protocol models) check these rules, and the design review lists the cases
that forced them.

Throughput
~~~~~~~~~~

At full load an output link carries, for every 64-byte packet, 64 data tokens,
one EOP and the FCTs for the 65 credited tokens that its own input receives in
the same time.

* 64 data tokens of 10 bits give 640 bits.
* One EOP gives 4 bits.
* 65 credited tokens need 65 / 8 = 8.125 FCTs of 4 bits, 32.5 bits.

That is 676.5 bits per 64 data tokens, or 10.57 link cycles and 31.71 core
cycles per data token. The requirement is 32, a margin of 0.9%. The margin is
smaller than one QUIET and wake (9 bits) per packet, which would give
685.5 bits and 32.13 cycles, so the transmitter must never leave a gap while
its FIFO holds a token and it has credit.

A header waits for its lookup, so the first token of every packet reaches the
output about a lookup time later than its data tokens would. Once an input has
a backlog of about one lookup time, the next packet is routed while the
previous one drains. When all inputs start together, their headers meet at the
engines, and the outputs go quiet between packets for about the first 15
packets while the backlog builds. Even in steady state an output can go quiet
now and then.

The 56 credits are far more than one credit round trip, which is a token time
plus the pipeline of a few link and core cycles, so credit does not throttle a
busy link.

This rate holds for packets of six tokens or more. With five reads of two
cycles a search keeps the table busy for 10 core cycles, provided the
arbitration and the held-limit compare of the next search overlap the reads of
the current one. An engine then serves its 16 inputs in 160 core cycles. A
packet of n tokens takes 10n - 6 bits plus its share of FCTs, about
10.5n - 6 bits or 31.5n - 18 core cycles on its line, which is at least 160
from n = 6. A random input needs two searches per packet, and its line rate
holds from 11 tokens. Shorter packets are limited by the lookup rate, and
credit throttles their links.

Header handling and lookup
--------------------------

* The header is one or two bytes, chosen chip-wide in ``CONFIG``.
* A table entry holds the interval's upper limit (16 bits), the output port
  and a discard bit. The limits of entries 15, 31, 47 and 63 are also kept in
  flops, written together with the table, so one compare against them picks
  the quarter of the table without a read. Within the quarter the search takes
  at most five reads of two cycles, because read data goes into a flop at the
  pins before the compare.
* A header above every limit is invalid, and the packet is dropped up to its
  end token and counted.
* Lookups run in packet order for each input. Every header enters the queue as
  it arrives, in a packet word that holds the header tokens and an empty route
  field. The header unit keeps the two oldest unrouted headers in registers and
  reads any older one back through port B. When the search returns, the route
  is written into the packet word with the SRAM's bit mask. The head register
  waits at a packet word until its route is filled.
* The token after every header gets a packet word of its own, the candidate
  word, with its own entry in the header registers. Searches run in packet
  order over packet words. A discard result makes the candidate the next
  search, as the packet's header. A route instead marks the candidate as data
  without a search. The head register drops a discarded header's word, waits
  at a candidate until it is marked, and sends a data candidate as an
  ordinary token. A candidate has no candidate of its own, because a second
  discard drops the packet.
* A route is written wherever its packet word is at the time, in the SRAM
  through the bit mask, in the read data flop or in the head register.
* An input with its random bit set draws a header in [random_lo, random_hi]
  from its engine's LFSR and puts it in front of the packet. The draw and its
  search are made ahead of the packet, when the previous end token leaves the
  receive FIFO or when the link starts, and the result is held. A write to a
  table, the random range, a random bit or a link enable voids every held draw
  and result (``cfg_changed``), and they are made again.
* Each output has a terminal bit, and packets routed to a terminal output lose
  the header that routed them.
* A packet routed to a disabled output is dropped and counted at lookup. If the
  output goes down later, the output discards it.
* An SPI access to a table waits until its engine is between searches and
  then goes ahead of the next search, so it is served within one search time.

The discard bit marks this switch as the packet's intermediate destination in
two-phase random routing. The full-load test marks the random range as discard
intervals, so random headers are drawn, looked up and deleted while the
packets still form a permutation.

Input buffer
------------

The receive FIFO is drained at line rate whatever the lookup engine is doing,
since ``link_rx`` never waits for the core. Tokens that arrive while a lookup
is pending go into the queue behind their packet word.

* ``buf_ctrl`` keeps a tail register that packs three tokens into a word, the
  queue of 128 words in its group's SRAM and a head register that unpacks.
  The tail writes its word, full or not, with every end token, so it is empty
  when the next header's packet word is written. A route write waits in a
  one-entry register for a cycle without a token write on port A.
* While its SRAM queue is empty, tokens move straight from the tail to the
  head, so an uncontended packet never waits for a word to fill.
* Credit is counted in words: the SRAM words in use, one word for a tail
  register that is not empty, and one word for every credited token not yet
  arrived. The head register and the read data flop are outside the count. At
  most 56 words of the 128 are reserved for credit at once. One word is kept
  out of the credit for the EEP that ``link_rx`` writes on a cut packet.
* FCTs are requested only between popping ``TOK_LINK_UP`` and popping
  ``TOK_LINK_DOWN``. At ``TOK_LINK_DOWN`` the words reserved for credit not
  yet received are freed. Tokens ahead of it still use their reservations, so
  the void reaches the core after them.
* The four ports of a group share the SRAM's write port and read port. An
  input at line rate fills a word every 90 core cycles, so the group's ports
  are lightly loaded and serve packet words, routes and read-backs in the
  gaps.
* ``req_valid`` falls in the cycle that the end token is sent, so the
  registered request is low when the output becomes free.
* Clearing an input's link enable first ends the packet that the input is
  sending. ``buf_ctrl`` drops its request at once. An output that it holds,
  or that grants from the registered request in the first flush cycle, gets
  one EEP when ready. The queue is cleared once the output is unlocked and the
  registered request is low.

Arbitration and crossbar
------------------------

Each output has a round-robin arbiter over 32 requests. A request carries the
output number and is registered at the arbiter. The grant and the pointer
update complete in one core cycle, which is the chip's tightest loop because
requests and grants cross the whole core. The output stays locked to the
granted input until EOP, EOM or EEP has passed its crossbar output register.

Round robin gives every input the same share of an output without any
priority, which is what a switch of equal links needs. We need none of the
weighted schemes (fixed priority, TDMA, lottery) that "Performance Analysis of
Bandwidth-Aware Bus Arbitration" sets beside it in its section I.

The crossbar is a 32:1 multiplexer of 9 bits for each output, followed by a
register.

Latency budget
--------------

Uncontended and with the header kept, the budget counts core cycles from the
last header token leaving the receive FIFO to the first token written into
the output's transmit FIFO.

.. list-table::
   :header-rows: 1
   :widths: 60 10

   * - step
     - cycles
   * - header register
     - 1
   * - lookup arbitration
     - 1
   * - compare against the four held limits
     - 1
   * - five reads of two cycles and the result register
     - 11
   * - route written into the packet word
     - 1
   * - output request registered at the arbiter
     - 1
   * - grant registered
     - 1
   * - head register loaded through the bypass
     - 1
   * - crossbar output register
     - 1
   * - transmit FIFO write
     - 1
   * - total
     - 20

The requirement is 24, a margin of 4 cycles. Without the held limits the
search would need seven reads, 15 cycles, and 23 cycles in all. Where the
header is deleted at a terminal output, the first token written is the next
one, which arrives 30 cycles later on the link, so that case is measured from
that token's own exit from the receive FIFO. A random header is searched ahead
of its packet and adds no cycles.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 50

   * - clock
     - pad
     - period (ns)
     - reaches
   * - ``clk_core``
     - ``clk_core``
     - 8.333
     - inside the SRAM ring
   * - ``clk_link``
     - ``clk_link``
     - 25
     - the periphery band and the link sides of the FIFOs
   * - ``clk_spi``
     - ``spi_sck``
     - 100
     - the SPI slave next to its pads

The core clock enters at the lower-left corner. Its insertion delay from the
pad is held to 3.5 ns and its skew to 0.6 ns, because on-chip variation on a
longer tree would eat the margin of the one-cycle arbiter loop, and the clock
gating levels must reach the far edge inside that insertion.

The tree is built in stages, and each stage has a share of the 3.5 ns at the
slow corner (latest register, no derate). A trunk of sg13g2_buf_16 cells at
even steps runs from the pad through the ring's lower-left opening to the
core's middle, and an H-tree of the same cells reaches the middles of the
four quarters. The tree builder grows the rest below these taps, through the
clock gates. The link and SPI clock muxes, which pass ``clk_core`` only in
scan shift, hang on the trunk buffer nearest to them and are kept out of the
tree builder's view, because it would otherwise balance every core register
against the link trees behind them.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 16

   * - stage
     - budget (ns)
     - tree stage (ns)
     - routed (ns)
   * - pad
     - 0.20
     - 0.15
     - 0.18
   * - trunk, four buffers
     - 0.90
     - 0.86
     - 0.82
   * - H-tree, half and quarter taps
     - 0.45
     - 0.39
     - 0.40
   * - tree to the clock gate
     - 0.40
     - 0.27
     - 0.29
   * - clock gate (sg13g2_slgcp_1)
     - 0.30
     - 0.21
     - 0.22
   * - tree below the gate
     - 1.25
     - 1.00
     - 1.21
   * - latest register
     - 3.50
     - 2.87
     - 3.13

The figures are for the latest register of a trial run of the flow, at the
clock tree and after routing with extraction. ``make clock-check`` prints the
arrival at every cell on the way from the pad to the latest register, and
each run record compares it with the budget.

The chip reset ``rst_n`` is asserted asynchronously and released through a
two-flop synchronizer in the core and link domains. The SPI slave has no
synchronizer on ``spi_sck``, which does not run between transfers. It is held
in reset while ``spi_cs_n`` is high or the core flag ``spi_hold`` is set, and
``spi_hold`` follows the core reset but changes only while ``spi_cs_n`` is
high, so the slave always leaves reset at the fall of ``spi_cs_n``. Clearing a
port's link enable resets that port's link logic and both FIFO sides of the
port, and flushes its queue. The lengths and effects of the three resets are
given in Ports and registers.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 60

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - all three as above
   * - ``shift``
     - 1
     - 1
     - ``clk_core`` at 50 ns, which the clock muxes send to every register
   * - ``bist``
     - 0
     - 0
     - functional clocks, BIST select held at 1

Scan has 32 chains, chain k running from ``link_rx[k]`` to ``link_tx[k]``,
stitched by location after synthesis. The integrated clock gates
(sg13g2_slgcp_1) take ``scan_en`` as their test enable. In test mode the reset
synchronizers are bypassed from ``rst_n``, which the tester holds high while
the chains shift.

In shift the link and SPI flops take ``clk_core`` through their clock muxes
and trees of their own, so their clock arrives up to 2.5 ns after that of the
core flops. Each chain therefore takes its link flops first, then its SPI
flops, then its core flops, and a lockup latch (sg13g2_dllrq_1, open while
the clock of the flop ahead is low) sits wherever a chain still passes to a
later clock, mostly ahead of the flop that drives ``link_tx[k]``. A latch
passes its bit on within the same cycle, so chain lengths count flops only.

The shift constraints drop hold checks from registers to the D pins of scan
flops whose ``SCE`` the timer finds held at 1 by the case analysis on
``scan_en``. This is a false path inside one clock, and it holds because the
cell's next state is ``SCE ? SCD : D``: with ``SCE`` at 1 the D pin is never
sampled, whatever arrives there. Paths from ports keep their hold checks.

There is one level, so timing is signed off on the flat chip alone and no
separate flat-timing script is needed.

BIST is started and read over SPI. It runs March C- on all ten SRAMs through
their BIST pins and compares read data at each SRAM, so no read data crosses
the core. A start is accepted only while every link enable is clear. BIST
leaves the tables cleared, and software writes them again before it enables
the ports.

Floorplan
---------

The die is square and the core is flat. The core edge was set by 53%
utilization, counting cells and macros, at the first floorplan.

* The eight buffer SRAMs cover 8 x 685.49 x 219.77 um, 1.205 mm2, and the two
  table SRAMs 2 x 784.48 x 64.36 um, 0.101 mm2, together 1.306 mm2.
* We take the 39,900 estimated cells as about 0.98 mm2 (about 24.5 um2 a
  cell on average), to be replaced by the first synthesis's area.
* At 53% the core then needs (1.306 + 0.98) / 0.53 = 4.31 mm2, an edge of
  about 2,075 um.
* Around it, the bond pad and seal offset (140 um), the pads (180 um) and the
  core ring (about 40 um) add 360 um a side, so the die is about 2,795 um.

At the first floorplan of the frozen RTL the cells took 2.288 mm2, so 53%
gave a core of 2,604.48 x 2,604.42 um and a die of 3,325 um (11.06 mm2). That
outline is now fixed. The flow takes die and core from its configuration
(``DIE_AREA``, ``CORE_AREA``), and ``make check-floorplan`` reports the
utilization that the netlist gives in it (52.92% in run 20).

Each edge holds eight link ports in port order, counter-clockwise from the
lower-left corner.

.. list-table::
   :header-rows: 1
   :widths: 18 64 8

   * - edge
     - pads
     - count
   * - south, left to right
     - ``clk_core``, ``test_mode``, ``scan_en``, ports 0 to 7, VDD, VSS,
       IOVDD, IOVSS
     - 23
   * - east, bottom to top
     - ports 8 to 15, ``clk_link`` in the middle, VDD x2, VSS x2, IOVDD,
       IOVSS
     - 23
   * - north, right to left
     - ports 16 to 23, ``rst_n``, VDD, VSS, IOVDD, IOVSS x2
     - 22
   * - west, top to bottom
     - ports 24 to 31, VDD, VSS, IOVDD, then ``spi_miso``, ``spi_mosi``,
       ``spi_cs_n``, ``spi_sck`` at the corner
     - 23

A port takes two pads, ``link_rx[k]`` and ``link_tx[k]``. The supply pads are
spread along each edge between the ports. The core clock pad sits at the
lower-left corner next to the carrier board's oscillator, with the SPI and
test pads beside it.

The core has three zones.

* A periphery band about 90 um deep holds ``link_rx``, ``link_tx``, the
  receive FIFO storage and the SPI slave, next to their pads. A side's eight
  ports take about 100,000 um2 of these cells, which at 60% density over the
  side's 2,300 um needs about 72 um. A deeper band drew header units behind
  the SRAMs, and their wires crowded the openings.
* The eight buffer SRAMs form a pinwheel ring, two a side, pins facing the
  centre. Group g serves ports 4g to 4g+3 and sits behind them. Inside the
  band, a side is about 2,420 um long, and its two SRAMs and the next side's
  SRAM take 1,591 um of it, which leaves about 415 um for the opening between
  them and the one at the corner. The ``clk_core`` trunk enters through the
  lower-left opening.
* Inside the ring, a square of about 1,980 um holds ``buf_ctrl`` at the SRAM
  pins, the header units, the transmit FIFO storage, the lookup engines with
  their table SRAMs, the arbiters and crossbar in the centre, the register
  file and ``mbist``. The table SRAMs stand upright halfway up the core,
  engine 0 (ports 0 to 15) to the east and engine 1 to the west, pins to the
  centre, 500 um from the pin edges of the buffer SRAMs behind them. Lying
  flat, a table closes both vertical signal layers over its length, and
  standing close to a buffer SRAM it closes Metal3 in front of that SRAM's
  pins. Both left global routing with more wires than tracks.

Only link-clock and crossing nets cross the ring, so the 120 MHz tree stays
inside it. The receive FIFO storage sits with its writer in the band and the
transmit FIFO storage with its writer inside the ring, so only Gray pointers
and FIFO read data cross between the zones. They are constrained by
set_max_delay to one core period (8.333 ns).

Power
-----

The grid uses TopMetal1 and TopMetal2 straps fed from the five VDD and five VSS
pads, with Metal1 rails under the cells. The SRAMs' Metal4 supply pins run
vertically on the north and south SRAMs and horizontally on the turned east
and west ones. Horizontal Metal5 straps cross the pins of the north and south
SRAMs, and vertical TopMetal1 straps with via stacks reach the pins of the east
and west SRAMs. Every SRAM supply pin is checked connected at the first
floorplan. Signals use Metal1 to Metal5.

We hold static IR drop to 1.6% per rail at full-load power. Static drop scales
with current, so this is the 2% allowed at 1.25 times full-load power
(2% / 1.25 = 1.6%). The chip is one level, so the whole budget belongs to it.

Idle means every link enabled and quiet, with no packet. Idle power is held
down by clock gating, not by slower clocks.

* Each port's core logic, each lookup engine, each buffer group, and the
  arbiters and crossbar sit behind coarse clock gates near the root of the
  tree, with fine gates below them. The target is 85% of flops behind a gate.
* A quiet link clocks only its wake sampler and its core-to-link wake
  synchronizer. One always-on synchronizer per port wakes the port's core
  gate from the line.
* A request at an output's arbiter opens that output's core gate, and any
  port's wake opens the lookup, arbiter and crossbar gates about 30 core
  cycles before its header can need them (the wake bit comes at least ten bit
  times before the first token).
* No SRAM enable is asserted while idle.

The targets are idle power at most 15% and eight busy links at most 40% of
full-load standard-cell power. Idle, eight-busy and full-load power are
computed at the typical corner from netlist simulations of the testbench's
runs.

Decoupling capacitance
----------------------

The clock gates can take the core from idle to full load within a few
cycles. Until the current in the supply loop (the ten core supply pads,
their bond wires, the package and the board's capacitors) has risen to meet
the new load, the charge comes from the capacitance on the die. We size that
capacitance from the power figures of run 20 (``make power-estimate``,
typical corner, 1.2 V, 120 MHz).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - standard cells, run 20
     - idle
     - full load
     - step
   * - power
     - 9.93 mW
     - 118.33 mW
     - 108.40 mW
   * - supply current
     - 8.27 mA
     - 98.61 mA
     - 90.33 mA
   * - charge per core cycle (8.333 ns)
     - 69 pC
     - 822 pC
     - 753 pC

At full load the cells switch 822 pC a cycle, which is 685 pF charged to
1.2 V in every cycle.

Droop
~~~~~

We accept a droop of 5% (60 mV) on a step from idle to full load.

* The cells are timed down to 1.08 V, the slow corner, 10% under the
  nominal supply. We leave the other 5% to the board's regulation at the
  pads, since the specification names no supply tolerance.
* The static drop does not add to the step's droop. The specification holds
  it to 1.6% per rail at full load (run 20: 0.78% on VDD, 0.61% on VSS), but
  during the first cycles of a step the grid still carries the idle current,
  a twelfth of that. By the time the grid carries full load the droop has
  rung out, and the 5% left after the regulator covers the static drop of
  both rails (3.2% at most) with room to spare.
* The worst setup path at the slow corner keeps 0.371 ns of slack over about
  7.8 ns of launch clock, logic and setup that a droop slows down. The
  kit's slow Liberty at 1.08 V against 1.35 V gives the cells 1.4% to 1.9%
  more delay per 1% less supply, so that slack is worth about 3% of supply
  (35 mV), a margin that the budget does not use.

Capacitance needed
~~~~~~~~~~~~~~~~~~

If the die alone had to carry the whole step for a full core cycle, it would
need 753 pC / 60 mV = 12.5 nF. The core cannot hold that: its free sites,
filled completely, would take 5.0 nF of decap cells. The supply loop takes
over sooner than that. With loop inductance L and capacitance C on the die,
the first droop on an abrupt step of 90.33 mA is 90.33 mA x sqrt(L / C), so
60 mV asks for C = L x (90.33 mA / 60 mV)^2 = 2.27 nF for every nH of loop.

The specification names no package. We design for a core supply loop of at
most 2 nH, out through the five VDD pads and back through the five VSS pads
to the board's capacitors, and state it as a requirement in the integration
notes. Ten bond wires of about 1 nH each take 0.4 nH of it. The die then
needs 4.53 nF. The loop rings at about 53 MHz, below the core clock, and its
first droop peaks about 4.7 ns after the step.

The logic cells give part of it. A cell whose inputs stand still holds
capacitance between the rails: the gate of each transistor that is on, and
the junctions of the nodes that it drives. We measured that capacitance on
the six most common cells of the final netlist (``inv_1``, ``buf_1``,
``nand2_1``, ``o21ai_1``, ``a22oi_1``, ``sdfrbpq_1``, 121,412 of its 201,875
cells), with every input at one rail and then at the other. Weighted by their
counts it is 1.11 times their Liberty input pin capacitance. The typical
Liberty gives 1,695 pF of input pin capacitance over the whole netlist, so
the cells hold about 1.88 nF (``scripts/decap_intrinsic.py`` on run 20's
final netlist). We
count 1.19 nF of it, taking off the 685 pF that switches in a full-load
cycle. The decap cells must bring the other 3.34 nF, and the budget is
3.35 nF at the slow corner.

Decap cells
~~~~~~~~~~~

The kit's ``sg13g2_decap_4`` and ``sg13g2_decap_8`` are one NMOS and one
PMOS of 1 um gate length, each with its gate on the opposite rail. The kit's
standard-cell SPICE netlist gives gate widths of 0.42 and 1.0 um for the
decap_4, and twice that in two fingers for the decap_8. We measured their
capacitance between the rails with ngspice on the kit's PSP compact models for
the low-voltage devices, at 120 MHz, and their leakage at DC.
``scripts/decap_cap.sh`` writes and runs the deck and prints the figures
below. The 12.6 fF per um2 of gate that they give lies a little under the
14.1 fF per um2 of the thin gate oxide, 2.45 nm in the SG13G2 Process
Specification (section 2.16, Layer Thickness Values), as poly depletion and
the inversion layer take their share.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - ``sg13g2_decap_4``
     - ``sg13g2_decap_8``
     - models
     - Liberty
   * - width (sites of 0.48 um)
     - 4
     - 7
     -
     -
   * - capacitance, typical, 1.2 V, 25 C
     - 17.9 fF
     - 35.5 fF
     - tt
     -
   * - capacitance, slow, 1.2 V, 125 C
     - 17.1 fF
     - 33.9 fF
     - ss
     -
   * - capacitance, slow, 1.08 V, 125 C
     - 17.1 fF
     - 33.8 fF
     - ss
     -
   * - leakage, typical, 1.2 V, 25 C
     - 396 pW
     - 803 pW
     - tt
     - 396 and 791 pW
   * - leakage, slow, 1.08 V, 125 C
     - 99 pW
     - 200 pW
     - ss
     - 99 and 197 pW

The decap_8 gives 2.8 fF per um2 of core and the decap_4 2.5, so the
placement takes decap_8 wherever seven sites are free. The budget uses the
slow figures at 1.08 V. The leakage is gate tunnelling, and it agrees with
the kit's Liberty within 1.5%.

Placement
~~~~~~~~~

``flow/decap.tcl`` places the cells FIXED after global routing and before
detailed routing, so that the router sees their Metal1 (placed after routing,
as fill, they break the kit's Metal1 spacing). It cuts the free sites of every
row into pieces of at most 20 um and keeps a fifth of each piece, and at
least two sites, free for the routed ECO's buffers and resizing and for the
router's antenna diodes. It fills in this order until the budget is reached.

#. Within 50 um of the twelve ``sg13g2_buf_16`` of the ``clk_core`` trunk
   and H-tree.
#. Along the SRAMs, in the 15 um beyond each macro's halo. The rows stop at
   the 20 um halo, so no decap cell can stand inside it.
#. In the densest tenth of the 50 um bins that are mostly rows (71% to 85%
   of their rows taken by cells).
#. Evenly over the rest of the free sites, each piece taking the same share.

On the release 1.2 layout (run 29; run 30 made the same final DEF):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - category
     - ``decap_8``
     - ``decap_4``
     - capacitance (slow, 1.08 V)
   * - clock trunk and H-tree
     - 1,339
     - 564
     - 55 pF
   * - SRAM edges
     - 3,527
     - 1,627
     - 147 pF
   * - densest bins
     - 5,125
     - 2,465
     - 215 pF
   * - rest of the core
     - 72,533
     - 28,134
     - 2,933 pF
   * - total
     - 82,524
     - 32,790
     - 3,350 pF

The chip then carries 3.35 nF of decap cells and about 1.19 nF of its own,
4.54 nF against the 4.53 nF that a 2 nH loop asks, and 6.6 times the
capacitance switched in a full-load cycle. The 115,314 cells leave 443,506 of
the 1,152,334 free sites free (38.5%); run 20's routed ECO used about 69,600
sites. Their leakage at the typical corner is in the power figures of the
README, which count every cell of the final DEF.

A trial of the same script on a copy of run 20's global-route database
(runs/21) routed with no violation and no antenna fault on run 20's wire
length, and its routed ECO closed in five rounds with every decap cell in
place. The power estimate counts the leakage of the cells that the final DEF
holds and the final netlist lacks, and the sign-off's power reads the final
layout, which holds them.

Spare cells
-----------

The base layers carry spare cells, so that a logic fix found after the masks
are made can be wired on the metal layers alone. We place them in small
groups on a regular grid over the core, so that a fix anywhere in the logic
finds a group close by, and every group holds the same mix.

The mix covers the usual small fixes: a lost or extra inversion, an added
condition on an enable, a select or bypass, a slow or long net, and a missing
state bit. Every group holds two inverters, since most fixes need one and the
metal revision of the chip ID takes one near the register file.

.. list-table::
   :header-rows: 1
   :widths: 24 8 48

   * - cell
     - count
     - use in a fix
   * - sg13g2_nand2_1
     - 2
     - any two-input function with the inverters, a gated enable
   * - sg13g2_nor2_1
     - 2
     - the same in the other polarity, a forced clear
   * - sg13g2_inv_2
     - 2
     - a lost or wrong inversion; the drive of 2 takes a new wire as long as
       the distance bound below
   * - sg13g2_mux2_1
     - 1
     - a select, or a bypass of a wrong path
   * - sg13g2_a21o_1
     - 1
     - an AND-OR term added to an existing condition
   * - sg13g2_buf_2
     - 1
     - a long or slow net split, or a hold delay
   * - sg13g2_dfrbp_1
     - 1
     - a missing state or pipeline bit, with the asynchronous reset of the
       registers round it
   * - sg13g2_tielo
     - 3
     - hold the inputs low, at most 8 each, the library's fanout limit
   * - sg13g2_tiehi
     - 1
     - drives nothing; a constant one for a fix

A group is 14 cells and 165.1 um2 in two rows of 23.52 um, so that its cells
and the ties that hold them sit together.

Grid and distance
~~~~~~~~~~~~~~~~~

The core of 2,604.48 x 2,604.42 um is cut into a 12 x 12 grid of tiles of
217.0 um, and a group is placed at the middle of each tile. Every point of a
tile then lies within 217 um of its group's centre, measured along x plus y as
a wire runs. Where the middle of a tile falls on an SRAM, its halo or a ring
opening, the group moves to the nearest free rows. The SRAM ring lies under
the grid's outer two rows and columns, so 72 groups moved by more than 10 um,
none by more than 52.4 um. Measured on the final DEF with a 2 um lattice,
every point of the core, the SRAMs included, lies within 253 um of a group's
centre, and we take that as the bound.

.. list-table::
   :header-rows: 1
   :widths: 40 40

   * - figure
     - value
   * - groups
     - 144 (12 x 12)
   * - spare cells
     - 2,016, 14 a group
   * - spacing
     - 217.0 um in x and in y
   * - distance bound, x plus y
     - 253 um from any point of the core
   * - share of standard cells
     - 1.04% of the 193,590 logic cells of run 29's final layout (decap,
       fill, tap and antenna cells not counted); synthesis, whose count the
       specification's size limit reads, does not hold them
   * - share of standard-cell area
     - 0.79% (23,776 of 3,000,789 um2)
   * - leakage at the typical corner
     - about 0.28 uW in all, from the library's cell leakage

Ties and open pins
~~~~~~~~~~~~~~~~~~

Every input of a spare cell is held low by a tie cell of its own group, on
the nets ``spare_<column>_<row>_low0`` to ``low2``, and every output is left
open. The spare flop's clock and data are held low, and so is its active-low
reset, so the flop stays in reset with its output at 0 from power-up. Gate
simulation therefore sees no unknown on a spare, and since no spare input
ever switches, the spares add leakage and no switching power. A fix cuts the
tie of each input that it uses and wires its own nets in its place.

Cells are named ``spare_<column>_<row>_<cell>``, with the column counted from
the west and the row from the south edge of the core (``spare_05_06_inv0``).
The integration notes list every group with its centre, written from the
final DEF by ``make spare-doc``. The same script fails on a group that lacks a
cell, a tie or its fixed place.

What keeps them
~~~~~~~~~~~~~~~

The groups are made by ``flow/spare_cells.tcl`` at the end of the scan
stitching that follows the first placement. From there on they are kept as
follows.

* Every spare cell is placed fixed. Global and detailed placement, the clock
  tree's legalization, the repairs, the routed ECO and the filler placement
  all work round them, and none of them moves.
* Every spare cell but the flop, and every tie net, is set dont_touch, so
  that buffer removal, resizing and repair leave them alone. A dont_touch flop
  stops the clock tree builder, so the flop is kept by its fixed place alone.
  It lies on no timing path, since its clock is constant.
* The chains are stitched before the spares exist, so no spare flop joins
  one, and the chains are as before (32 chains of 717 to 718 flops).
* The flop's clock pin is on its group's tie net, so the clock tree never
  reaches it. The constraint check of every mode leaves out register clock
  pins that a tie cell holds, and still fails on any other unclocked
  register.
* The equivalence check proves the placed netlist equal to the RTL with the
  spares in it. There the spare flops are 144 extra registers that reach no
  output.
* The spare flops count as ungated flops in the share behind clock gates.

Clock trunk routing rule
------------------------

Every core clock edge passes through the trunk and H-tree, so a wire fault
there stops the whole core. Their 13 nets are routed with a rule of their
own, ``clock_trunk``, of twice the width (0.40 um) and twice the spacing
(0.42 um) on Metal3 to Metal5: the pad's output net, ``clk_core_trunk_1_clk``
to ``_4_clk``, ``clk_core_half0_clk`` to ``_3_clk`` and
``clk_core_quarter0_clk`` to ``_3_clk``, the roots of the tree builder. Each
is driven by an sg13g2_buf_16 (the first by the pad) and carries 0.1 to
1.8 mm of wire. ``flow/route.tcl`` finds them by walking from the
``clk_core`` pad through the trunk, half and quarter buffers, stops the flow
if a trunk buffer is not reached that way, and gives them the rule after
global routing. Given before global routing, the rule made the global router
keep every upper-layer wire of the die on its track, and detailed routing took
eight times as long in a trial on run 20's clock tree (runs/21).

The trunk's long runs lie on Metal4 and Metal5, with short stubs on Metal3.
Metal1 and Metal2 keep the default rule, because Metal2 carries the pin
access of the rows, where a wider wire would crowd the pins round the
buffers. Metal2 to Metal5 share one thickness and one current density, so
the limits below hold on every layer that the trunk uses.

Currents
~~~~~~~~

Each rising edge charges a trunk net's wire and input pins, Q = C x V, and
each falling edge takes the charge back, so the wire at the driver carries
Q x f on average in each direction. We take the current of each edge as a
triangle over the whole swing, whose length T is the 20 to 80% transition at
the driver divided by 0.6. The peak is then 2Q / T and the RMS current
Q x sqrt(8f / 3T), 15% above that of a square pulse. ``make clock-trunk``
reads widths and gaps back from the routed database, extracts the nets at
the slow corner (capacitance +12%) and the typical one, and computes the
currents at 120 MHz (``scripts/trunk_currents.py``). It fails where a net's
average current is over the limit of its narrowest wire. On run 29 the worst
net is ``clk_core_quarter0_clk``, 2.25 mm.

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 13 13 14

   * - ``clk_core_quarter0_clk``, run 29
     - C (pF)
     - transition (ns)
     - average (mA)
     - RMS (mA)
     - peak (mA)
   * - slow, 1.08 V, 125 C, C +12%
     - 0.403
     - 0.152
     - 0.052
     - 0.49
     - 3.4
   * - typical, 1.2 V, 25 C
     - 0.367
     - 0.084
     - 0.053
     - 0.66
     - 6.3

The SG13G2 Process Specification (section 2.15, Maximum Current Densities)
allows Metal2 to Metal5 0.6 mA on a line of 0.20 to 0.30 um and 2 mA/um
above, so 0.80 mA at the rule's 0.40 um. The kit's technology LEF gives
2 mA/um at every width, 0.40 mA at the minimum width. Both hold for 11 years
at 105 C, below the slow corner's 125 C, and the kit gives no derating for
temperature and no RMS or peak limit, so we hold the RMS current to the same
figures for margin.

* The average current is 7% of the limit at 0.40 um, and 9% and 13% of the
  two limits on the net's narrowest wire, a stub of 0.20 um.
* The RMS current is highest at the typical corner, where the edges are
  fastest: 83% of the limit at 0.40 um. On the 0.20 um stubs it is 111% of
  the process specification's 0.6 mA and 166% of the LEF's 0.40 mA. Without
  the rule the whole net would be at that width.
* The trunk's vias are single cuts with a limit of 0.4 mA each. The average
  current is 13% of it, and the RMS current at the typical corner is above
  it. The rule does not widen vias.

Coupling
~~~~~~~~

The double spacing takes away sidewall coupling to the wires alongside, and
the double width adds area toward the wires that cross above and below. In
the trial on run 20's clock tree, with the rule given after global routing
and everything else as in run 20, the coupling of ``clk_core_trunk_4_clk``,
the worst net there, fell from 98.4 to 88.9 fF (-10%) at nominal extraction,
and its current figures were those of run 20 within 3%. The rule is kept for
its current margin first. On run 29, 98.7% of the 10.70 mm of trunk wire is
at 0.40 um (``make clock-trunk``); the rest is stubs and short pieces of
0.20 um near the pins, and the router gave way to less than the rule's
spacing on short stretches of five nets (0.215 um at the least, on
``clk_core_trunk_4_clk``).

Crossing FIFO depth
-------------------

``FIFO_DEPTH`` moves the size more than any other parameter (64 FIFOs of
9-bit tokens). It may be set from 2 to 6 with throughput unchanged, and the
chip is delivered with ``FIFO_DEPTH`` 2, the smallest size.

* Receive side: the core pops every token within two cycles of seeing it,
  and tokens arrive no closer than one 4-bit control token, 12 core cycles.
  A freed place is seen by the writer about three link cycles later, well
  inside the 10 link cycles of a data token, so two places are enough.
* Transmit side: ``out_ready`` is registered, and a token granted while it
  is high is written two cycles later. It therefore asks for room for one
  token plus those already on their way, at most two. A fixed demand of three
  free places would never be met at depth 2. A refill, from ``link_tx``
  taking a token to the next one written, takes about 16 core cycles, well
  inside the 30 of a data token, so two places are enough here too.
