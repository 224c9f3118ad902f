Ports and registers
===================

Lamoni-PRS is a 32-port wormhole packet routing switch. Every port has one
serial input and one serial output, both system-synchronous to a 40 MHz board
clock. A packet is a run of data tokens closed by an end token. Its first one
or two bytes are the header, which the chip looks up in a table of 64 sorted
intervals to choose the output. The output starts sending as soon as the route
is known and stays with the packet until its end token has passed. Software
reaches the tables, the link enables, the status and the memory test through
an SPI slave.

We specify here what a testbench can see at the pins and through the
registers. The boundaries between the units inside the core are fixed in the
note on unit interfaces. Every signal is active high unless its name ends in
``_n``.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 18 6 60

   * - pin
     - dir
     - use
   * - ``clk_core``
     - in
     - core clock, 120 MHz, and scan shift clock at 20 MHz in ``shift``
   * - ``clk_link``
     - in
     - link bit clock, 40 MHz
   * - ``rst_n``
     - in
     - chip reset, asserted asynchronously
   * - ``test_mode``
     - in
     - 1 in ``shift``
   * - ``scan_en``
     - in
     - 1 in ``shift``, test enable of every clock gate
   * - ``spi_sck``
     - in
     - SPI clock, at most 10 MHz, low between frames
   * - ``spi_cs_n``
     - in
     - SPI select
   * - ``spi_mosi``
     - in
     - SPI data in
   * - ``spi_miso``
     - out
     - SPI data out, always driven, 0 outside read data
   * - ``link_rx[31:0]``
     - in
     - link data in of port k, scan input of chain k
   * - ``link_tx[31:0]``
     - out
     - link data out of port k, scan output of chain k

The pad ring adds ten core supply pads and eight I/O supply pads, 91 pads in
all. Their order on each edge is given in the integration notes.

Clocks and board timing
-----------------------

The three clocks are mutually asynchronous. No phase relation between them is
assumed anywhere in the chip.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 50

   * - clock
     - frequency
     - period
     - timing of its pins (slow corner)
   * - ``clk_core``
     - 120 MHz
     - 8.333 ns
     - no data pins
   * - ``clk_link``
     - 40 MHz
     - 25 ns
     - ``link_rx`` is valid from 12 ns after a rising edge to 2 ns after
       the next. ``link_tx`` must be valid 13 ns before the next rising edge,
       into 10 pF.
   * - ``spi_sck``
     - up to 10 MHz
     - 100 ns or more
     - ``spi_mosi`` arrives up to 40 ns after the falling edge, as a mode 0
       host drives it, and ``spi_cs_n`` up to 40 ns after an edge.
       ``spi_miso`` must be valid 40 ns before the sampling edge, into 5 pF.

``clk_core`` and ``clk_link`` must run whenever the chip is used, reset
included. ``spi_sck`` runs only while ``spi_cs_n`` is low.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 60

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks and behaviour
   * - ``func``
     - 0
     - 0
     - all three clocks as above
   * - ``shift``
     - 1
     - 1
     - ``clk_core`` at 50 ns, sent by the clock muxes to every register.
       ``clk_link`` and ``spi_sck`` are not used, and every reset follows
       ``rst_n`` directly.
   * - ``bist``
     - 0
     - 0
     - functional clocks while a memory test started over SPI runs, with the
       BIST select of the SRAMs held at 1 for the whole run

``test_mode`` and ``scan_en`` are static in ``func`` and ``bist``. The
combination ``test_mode`` 1 with ``scan_en`` 0 is the capture state of scan and
is not otherwise specified. ``test_mode`` 0 with ``scan_en`` 1 is not a mode of
the chip.

Packets and routing
-------------------

Inside the chip a token is 9 bits, a flag and a byte. Data tokens have flag 0.
Packets end with EOP (end of packet), EOM (end of message) or EEP (error end of
packet). The switch treats EOP and EOM alike and forwards them unchanged. It
writes EEP itself on a packet that a link failure or a port disable has cut,
so a cut packet stays marked as cut at the next switch.

Header rules
~~~~~~~~~~~~

* ``CONFIG`` bit 0 selects one-byte or two-byte headers for the whole chip.
  The header value is the first byte, or ``{first byte, second byte}``, and is
  compared as an unsigned 16-bit number.
* Lookup engine 0 serves inputs 0 to 15 with table 0, and engine 1 serves
  inputs 16 to 31 with table 1.
* Entry j holds a limit, an output port and a discard bit. The limits must be
  in ascending order (equal limits are allowed). The route of header h is that
  of the lowest-numbered entry whose limit is at least h. A header above the
  limit of entry 63 is invalid.
* Invalid header: the packet is dropped up to and including its end token and
  counted in ``DROPS``.
* Discard bit: this switch is the packet's intermediate destination. The
  header is deleted, and the packet is routed by its next header (the next one
  or two bytes). A packet may be discarded once in a switch, and a second
  discard drops it.
* A packet whose route is an output with its link enable clear is dropped and
  counted.
* A packet whose end token comes before a complete routing header (an empty
  packet, a packet of one byte with two-byte headers, a packet that ends right
  after its discarded header) is dropped and counted, also on a random input.
* Terminal output: a packet routed to an output whose ``TERMINAL`` bit is set
  leaves without the header that routed it. The bit is taken when the packet's
  route is found.
* Random input: an input whose ``RANDOM`` bit is set puts a header R in front
  of every packet, drawn uniformly from [random_lo, random_hi]. With
  random_lo above random_hi, R is random_lo. R is looked up like any other
  header and may be discarded or deleted like one. With two-byte headers R is
  sent as R[15:8] then R[7:0]. With one-byte headers R is the byte R[7:0], so
  software keeps random_hi below 256.
* The draw for a random input and its search are made ahead of the packet,
  when the previous end token leaves the receive FIFO or when the link starts,
  and are held until the packet's first token leaves the receive FIFO. From
  then on the packet keeps that draw and its route.

Output and order
~~~~~~~~~~~~~~~~

* An input sends its packets in arrival order, one at a time, and each whole.
  A packet that waits for its output holds back the later packets of its
  input.
* Each output has a round-robin arbiter over the 32 inputs. The output stays
  locked to the granted input until that packet's end token has passed, so
  packets from different inputs never interleave.
* The order between packets of different inputs on one output is free. The
  arbiter's pointer moves past the granted input, so a waiting input is served
  before any other input is granted twice.
* A packet whose output is enabled but whose link is not in ``RUN`` waits at
  its input until the link runs.
* In ``RUN`` a transmitter leaves no gap between tokens while its transmit
  FIFO holds a token and it has credit.

Link line protocol
------------------

Tokens and bit order
~~~~~~~~~~~~~~~~~~~~

One bit is sent per ``clk_link`` cycle, launched and sampled on the rising
edge. A token is sent parity bit first, then the flag, then either the eight
data bits LSB first (data token, 10 bits) or the two code bits c0 then c1
(control token, 4 bits). The parity is odd over the token's own bits, so every
token holds an odd number of ones.

.. list-table::
   :header-rows: 1
   :widths: 22 10 24 40

   * - token
     - code
     - line bits, first to last
     - meaning
   * - data byte D
     - 
     - P 0 D0 ... D7
     - P is 1 when D has an even number of ones
   * - FCT
     - 0
     - 0 1 0 0
     - grants 8 credits
   * - EOP
     - 1
     - 1 1 1 0
     - end of packet
   * - EOM
     - 2
     - 1 1 0 1
     - end of message
   * - ESC
     - 3
     - 0 1 1 1
     - first half of the tokens below
   * - NULL
     - ESC FCT
     - 0 1 1 1 0 1 0 0
     - fill during start-up
   * - EEP
     - ESC EOP
     - 0 1 1 1 1 1 1 0
     - error end of packet
   * - QUIET
     - ESC EOM
     - 0 1 1 1 1 1 0 1
     - the transmitter stops and holds its line low

ESC followed by ESC or by a data token is an error.

The longest run of ones in a legal stream is 11 bits (data 0xFF followed by
EOP). A run of 16 ones therefore never occurs on a running link and is taken
as the far end having stopped.

Credit
~~~~~~

* Data, EOP, EOM and EEP each use exactly one credit at both ends. NULL,
  QUIET and FCT use none.
* Each FCT grants 8 credits. A transmitter never sends a credited token
  without credit, and it holds at most 56 credits.
* A receiver sends an FCT for every 8 tokens of free buffer space that it has
  not yet granted, with at most 56 credits outstanding. An empty input grants
  the full 56 (7 FCTs) when its link starts.
* An input keeps one word of its buffer out of the credit it grants, so the
  EEP that it writes itself on a cut packet always has room.

Link states
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 11 30 28 30

   * - state
     - transmitter
     - receiver
     - next state
   * - ``DISABLED``
     - line high
     - ignores the line
     - ``HIGH`` when the link enable is set and the port's reset has ended
   * - ``HIGH``
     - drives the line high, drains and discards its FIFO, and drops every
       FCT request, as in every state but ``RUN``
     - counts consecutive ones
     - ``STARTED`` once all of these hold: 64 bit times in ``HIGH``, 16
       consecutive ones received in ``HIGH``, after an error the link-down
       marker (and any EEP before it) written and the receive FIFO since seen
       empty, two
       more link cycles for the FCT request count to settle, and the transmit
       FIFO empty
   * - ``STARTED``
     - NULLs, back to back
     - searches the bits received since entering ``STARTED`` for a NULL
     - ``RUN`` at the last bit of the first NULL found, or ``HIGH`` when no
       NULL has been found within 256 bit times
   * - ``RUN``
     - FCTs, tokens, QUIET
     - decodes tokens from the bit after that NULL
     - ``HIGH`` on an error

* On entering ``RUN`` the transmitter finishes the NULL in progress. Because
  the search counts only bits received in ``STARTED``, the far end has always
  been sent one whole NULL after it began to search.
* In ``RUN`` the transmitter sends an owed FCT first, or else a token if its
  FIFO holds one and it has credit. With neither it sends QUIET and holds the
  line low.
* The time-out of ``STARTED`` lets a far end enabled later, which waits in
  ``HIGH`` for a run of ones, see one. It is not a link error, and no marker
  is written and no counter moves. It is a time-out rather than a return on
  16 ones received, because with that rule two ends that leave ``HIGH`` 16 to
  48 bit times apart send each other back to ``HIGH`` forever.
* NULL is legal in ``RUN`` and is ignored.

Quiet and wake
~~~~~~~~~~~~~~

* A quiet transmitter wakes when an FCT is owed, or when its FIFO holds a
  token and it has credit. It sends one 1 bit (the wake bit), and its next
  token starts on the following bit. The wake bit may follow QUIET directly.
* A receiver that decodes QUIET samples the line for a 1 bit. Token alignment
  restarts on the bit after it.
* A quiet link clocks only its wake sampler and the synchronizers of its
  transmit wake level and FCT count.
* Note that a line stuck low is seen as a quiet link. ``RUN`` has no
  time-out.

Errors
~~~~~~

A port in ``RUN`` has a link error on any of:

* a parity error
* ESC followed by ESC or by a data token
* a credited token while no credit is outstanding at the receiver
* an FCT that would take the port's transmitter above 56 credits
* 16 consecutive ones, counted on the line whatever the token alignment, the
  wake bit included

On an error the port goes to ``HIGH`` and all credit at both sides of the port
is void. The input ends any packet in progress (from its first data token to
its end token) with EEP and then marks the link down, behind every token
received before the error. The output discards the rest of any packet it was
sending, up to and including its end token, and counts it in ``DISCARDS``.
A packet whose end token had already entered the transmit FIFO is not counted.
The FIFO is drained without sending its tail, and the far end closes the
packet with EEP.
Packets that wait for that output stay queued until the link runs again. The
line high in ``HIGH`` makes the far end see 16 ones, so both ends restart.

Tokens received before the error keep their place in the input's queue, and
the void of credit reaches the core behind them. No FCT requested before the
error is sent after the restart, so the FCTs of the new run grant only space
that is free when it starts.

A far end that is disabled, in reset or restarting drives its line high, so a
port in ``RUN`` always sees it as an error, even while its receiver is quiet.
Transitions from ``STARTED`` to ``HIGH`` are not errors and are not counted.

SPI port
--------

Frames
~~~~~~

The slave runs in SPI mode 0. ``spi_mosi`` is sampled on the rising edge of
``spi_sck`` and ``spi_miso`` changes on the falling edge, both MSB first. A
frame starts at the fall of ``spi_cs_n`` and carries one access.

.. list-table::
   :header-rows: 1
   :widths: 10 40 40

   * - access
     - bits from the master
     - effect
   * - write
     - ``1``, address [14:0], data [31:0] (48 bits)
     - done after the 48th rising edge, and later bits are ignored
   * - read
     - ``0``, address [14:0], then 8 dummy bits
     - 32 data bits on ``spi_miso``, the first driven at the falling edge
       after the 24th rising edge and sampled at the 25th

* ``spi_cs_n`` falls at least half an SPI period before the first rising edge
  of ``spi_sck`` and rises no earlier than the falling edge after the last
  rising edge.
* ``spi_cs_n`` stays high for at least 200 ns (2 SPI periods at 10 MHz)
  between frames.
* A frame cut by ``spi_cs_n`` before its 48th (write) or 16th (read) rising
  edge has no effect. No register has a side effect on read, so a read cut
  later has no effect either.
* A register write is in effect at most 8 core cycles after the 48th rising
  edge. A table write waits until its engine is between searches and is then
  in effect within 8 more core cycles.
* Requests are carried out one at a time in frame order, so a read returns
  every earlier write. The answer to a read always reaches the slave within
  the 8 dummy bits.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 6 10 50

   * - address
     - name
     - acc
     - reset
     - fields
   * - 0x000
     - ``ID``
     - r
     - 
     - 0x4C505253
   * - 0x001
     - ``LINK_ENABLE``
     - rw
     - 0
     - bit k enables port k
   * - 0x002
     - ``TERMINAL``
     - rw
     - 0
     - bit k: output k is terminal (headers deleted)
   * - 0x003
     - ``RANDOM``
     - rw
     - 0
     - bit k: input k puts a random header in front of its packets
   * - 0x004
     - ``CONFIG``
     - rw
     - 0
     - bit 0: two-byte headers
   * - 0x005
     - ``RANDOM_RANGE``
     - rw
     - 0
     - [15:0] random_lo, [31:16] random_hi
   * - 0x006
     - ``CHIP_ID``
     - r
     - 
     - [31:16] part number, [15:8] base-layer revision, [3:0] metal
       revision (see Chip ID)
   * - 0x008
     - ``LINK_STATUS``
     - r
     - 0
     - bit k: link k in ``RUN`` as the core sees it
   * - 0x009
     - ``BIST``
     - rw
     - 0
     - write bit 0 = 1: start. Read: [0] busy, [1] done, [2] pass,
       [3] refused, [13:4] fail of SRAM 0 to 9
   * - 0x00A
     - ``ERRORS``
     - rw
     - 0
     - [15:0] link errors, cleared by a write
   * - 0x00B
     - ``DROPS``
     - rw
     - 0
     - [15:0] packets dropped at inputs, cleared by a write
   * - 0x00C
     - ``DISCARDS``
     - rw
     - 0
     - [15:0] packets cut at outputs, cleared by a write
   * - 0x020 + k
     - ``PORT_STATUS``
     - rw
     - 0
     - [0] link up, [1] error seen, [2] drop seen, [3] discard seen, each
       sticky and cleared by writing 1
   * - 0x100 + j
     - table 0 entry j
     - rw
     - none
     - [15:0] limit, [20:16] port, [21] discard
   * - 0x140 + j
     - table 1 entry j
     - rw
     - none
     - as table 0

* Unlisted addresses read 0 and ignore writes. Unused bits read 0 and ignore
  writes.
* ``CONFIG`` is written while every link enable is clear. A write to it with
  any link enable set is ignored.
* A write to ``LINK_ENABLE`` while BIST is busy is ignored.
* Table contents survive a chip reset but are not defined by it, so software
  writes all 64 entries of both tables after every chip reset and every BIST
  run, before it sets a link enable.

Counters and status
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 60

   * - register
     - counts or shows
   * - ``ERRORS``
     - every link error of a port in ``RUN``, one per error
   * - ``DROPS``
     - every packet dropped at an input: invalid header, second discard,
       output disabled at lookup, header incomplete
   * - ``DISCARDS``
     - every packet of which an output discarded all or the rest, while the
       output was disabled or after its link error
   * - ``PORT_STATUS`` [0]
     - set while link k is in ``RUN`` (core view), so it reads 1 again at
       once after a clear while the link stays up
   * - ``PORT_STATUS`` [3:1]
     - set by the port's own link error, drop at input k and discard at
       output k
   * - ``LINK_STATUS``
     - the level of link k in ``RUN``, from the core's receipt of the link-up
       marker to that of the link-down marker or the port's reset

* The counters count every event exactly and saturate at 0xFFFF. Several
  events in one cycle are all counted, and a count shows in its register at
  most 64 core cycles after its event.
* A drop for an invalid header, a second discard or a disabled output is made
  when the packet's search returns. A packet with an incomplete header is
  dropped when its end token leaves the receive FIFO, or at the result of the
  search that discarded its header if that comes later. On a random input
  whose held draw drops the packet, the drop is made when the packet's first
  token leaves the receive FIFO.
* Only the oldest unrouted packet of an input is searched, and an engine
  serves its 16 inputs in turn at 13 core cycles a search, plus a cycle for
  each rejected random candidate. A packet needs at most two searches and a
  queue holds at most 64 packets, so every drop is made within 32,000 core
  cycles (267 us at 120 MHz) of its end token leaving the receive FIFO. Once
  no packet has arrived for that long, the counters are final.
* An event that has not yet been counted when a clear lands is counted after
  the clear.
* A sticky bit that is set and cleared in one cycle stays set.

BIST
~~~~

* Writing 1 to ``BIST`` bit 0 while every link enable is clear starts March C-
  (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) over the eight buffer
  SRAMs at once (512 words), then over the two table SRAMs (64 words). It
  clears ``done``, ``refused`` and the fail bits, and sets ``busy``.
* A start written while any link enable is set is refused. ``refused`` is
  set and nothing else changes. A start written while BIST is busy is ignored.
* The run takes about 5,800 core cycles and ends within 6,000. ``busy`` then
  clears, ``done`` sets, and ``pass`` reads 1 if no fail bit is set. Fail bits
  0 to 7 are the buffer groups, 8 and 9 the tables of engines 0 and 1.
* While BIST is busy a table write is ignored and a table read returns no
  defined value, both at once.
* BIST leaves both tables cleared (every entry 0), and software writes them
  again before it sets a link enable.

Chip ID
~~~~~~~

``CHIP_ID`` tells software which part it runs on and which masks it was made
from. It is a constant, and writes to it are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 22 50

   * - bits
     - field
     - value
   * - [31:16]
     - part number
     - 0x4C32
   * - [15:8]
     - base-layer revision
     - 0x03. Releases 1.0 and 1.1 have base revisions 1 and 2.
   * - [7:4]
     - reserved
     - 0
   * - [3:0]
     - metal revision
     - 0 at release 1.2

Release 1.2 therefore reads 0x4C320300.

The base-layer revision changes with every new set of base masks. The metal
revision can be changed on metal and vias alone. Each of its bits is driven by
one cell of a pair of kit tie cells, an ``sg13g2_tiehi`` and an
``sg13g2_tielo`` placed side by side, and the other cell's output is left
open. Moving the bit's net to the other cell's output flips the bit, so a
metal-only change also sets the revision that software reads. Both cells of
every pair are kept in every netlist and layout.

Resets
------

The chip has three resets. No port accepts a transfer while the logic behind
it is in reset. A link port in reset drives its line high and its receiver
ignores the line. The SPI slave ignores every frame that starts while it is
in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 38 24

   * - reset
     - what it resets
     - minimum length
   * - chip reset (``rst_n`` low)
     - every register of every domain, from the fall of ``rst_n``
     - 100 ns (4 ``clk_link`` cycles), both clocks running
   * - port reset (link enable k cleared)
     - the port's link side, both sides of its two FIFOs, its header unit and
       its queue
     - none, since hardware holds the reset as long as needed
   * - SPI reset (``spi_cs_n`` high, or ``spi_hold``)
     - the frame logic of the SPI slave
     - 200 ns of ``spi_cs_n`` high between frames

Chip reset
~~~~~~~~~~

``rst_n`` is asserted asynchronously, so every register is reset as soon as
it falls. Its release is synchronized through two flops in the core domain and
in the link domain. The minimum of 100 ns (4 ``clk_link`` and 12 ``clk_core``
cycles) spans the release synchronizers of both domains twice over. Held low
that long with both clocks running, ``rst_n`` leaves every register of every
domain in its reset state.

* ``LINK_ENABLE`` is 0, so every port is ``DISABLED`` and every ``link_tx``
  is high from the fall of ``rst_n`` on. A far end sees this as an error.
* Every register, counter and status bit is 0, and BIST is idle. SRAM
  contents are kept but not defined.
* The SPI slave is held in reset by ``spi_hold``, which ``rst_n`` low sets at
  once. ``spi_hold`` clears on a core clock edge once the core is out of reset
  and ``spi_cs_n`` is seen high. A frame that starts while it is set is ignored
  whole.
* A frame whose ``spi_cs_n`` falls at least 200 ns after ``rst_n`` rises, with
  ``spi_cs_n`` high in between, is accepted.
* In ``shift`` the synchronizers are bypassed and every reset follows
  ``rst_n``. ``rst_n`` is held high while the chains shift.

Port reset
~~~~~~~~~~

Clearing bit k of ``LINK_ENABLE`` resets port k alone:

* The input stops requesting, ends the packet it is sending with one EEP to
  the output that it holds or that grants it during the flush, and flushes its
  queue. Its packets are lost and not counted.
* The output discards every token that reaches it, up to and including each
  end token, and its transmit FIFO is cleared. Each packet so cut counts in
  ``DISCARDS``. A packet whose end token had already entered the transmit FIFO
  is not counted, and the far end closes it with EEP.
* Both sides of the port's two FIFOs and its link side are reset and the line
  goes high.
* Packets of other inputs that are routed to output k from then on are
  dropped and counted.
* A packet that output k has begun to discard is discarded to its end token,
  even if the port is enabled again meanwhile.
* Other ports, the configuration, the tables and the counters are not
  touched.

The hardware holds the port in reset until the flush and the link side's
reset are done, and for at least 8 core cycles. Setting the bit again releases
the port only then, so a clear followed by a set in the next SPI write is a
complete port reset. The port then starts in ``HIGH``. The flush ends when the
held output has taken its EEP, which can wait for that output's credit. Until
the port is released, packets that reach output k are discarded and counted in
``DISCARDS``, even once its enable is set again.

SPI reset
~~~~~~~~~

The SPI slave's frame logic is reset asynchronously while ``spi_cs_n`` is high
or ``spi_hold`` is set, and leaves reset at the fall of ``spi_cs_n`` with
``spi_sck`` low. The minimum of 200 ns covers the core's two-flop view of
``spi_cs_n`` and the clear of ``spi_hold`` well within the time that
``spi_cs_n`` is high. A frame cut by ``spi_cs_n`` or by ``rst_n`` has no
effect. While ``spi_hold`` is set, ``spi_miso`` is 0.

An SPI reset alone touches nothing in the core. The slave's request count,
the request it holds for the core and its answer synchronizer are reset only
with ``spi_hold``, because a count cleared between frames would look like a
new request.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 58

   * - requests
     - outcome
   * - two or more inputs on one output
     - round-robin grant, each packet whole, order free between inputs and
       kept for each input
   * - headers of several inputs on one lookup engine
     - the engine's 16-way round robin, order free between inputs and kept
       in packet order for each input
   * - SPI table write against a search
     - The write waits until the engine is between searches and goes ahead
       of the next search. Searches already started use the old entry, later
       ones the new entry, and routes found before the write are kept.
   * - SPI table read against a search
     - as a write, and the answer is still in time for the read data
   * - write to a table, ``RANDOM_RANGE``, ``RANDOM`` or ``LINK_ENABLE``
       against a held random draw
     - The held draw and its search are void and are made again with the new
       configuration. A packet whose first token has left the receive FIFO
       keeps its draw.
   * - write to ``TERMINAL`` against a packet in flight
     - a packet uses the bit as it stood when its route was found
   * - BIST start against traffic
     - refused while any link enable is set
   * - BIST start while BIST is busy
     - ignored
   * - write to ``LINK_ENABLE`` while BIST is busy
     - ignored
   * - SPI table access while BIST is busy
     - write ignored, read value not defined
   * - port disable against a grant to that input
     - the output granted during the flush gets one EEP and is released
   * - port disable against a packet in flight to that output
     - The output discards the rest and counts it. The lock is released
       after the end token as usual.
   * - link error against a packet in flight at either side
     - the input closes it with EEP and the output discards the rest
   * - chip reset against anything
     - Chip reset wins. Every register is reset and every link enable is
       cleared.
   * - port disable during a chip reset
     - The port leaves chip reset disabled. An unfinished flush is ended by
       the chip reset.
   * - link enable set during the port's own reset
     - the port is released only once its flush, its link side's reset and 8
       core cycles are done
   * - SPI reset against chip reset
     - Chip reset wins. ``spi_hold`` keeps the slave in reset until the core
       is out of reset and ``spi_cs_n`` is high, and the cut frame has no
       effect.
   * - counter clear against an event
     - the event is counted after the clear
   * - sticky bit clear against its event
     - the bit stays set

Figures the testbench measures
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 56 10

   * - figure
     - definition
     - limit
   * - ``token_period``
     - worst average core cycles per data token over the 32 inputs and the
       32 outputs at full load, averaged in steady state from the 16th packet
       of each input on. The first packets after all inputs start together
       can be slower.
     - 32
   * - ``header_latency``
     - worst uncontended core cycles from the last token of the routing
       header leaving the receive FIFO to the first token of the packet
       entering the output's transmit FIFO, header kept
     - 24

Full load is all 32 inputs streaming 64-byte packets in a permutation, with
random routing on and the random range marked as discard intervals, so random
headers are drawn, looked up and deleted while the packets keep their
permutation. Where the header is deleted at a terminal output, the latency is
taken from the exit of the packet's next token from the receive FIFO. With
random routing on, the latency is taken from the packet's own header, since
its random header is searched ahead.

At the pins, uncontended and with the header kept, the packet's first bit is
launched on ``link_tx`` at most 24 core cycles plus 3 core cycles and 8 link
cycles after the ``clk_link`` edge that samples the routing header's last bit
on ``link_rx``, 425 ns at 120 MHz and 40 MHz. The receive crossing takes one
link cycle and up to three core cycles. The transmit crossing from a quiet
line takes up to six link cycles, and the wake bit one more.

Scan
----

In ``shift`` the chip has 32 scan chains. Chain k starts at the flop that
samples ``link_rx[k]`` and ends at the flop that drives ``link_tx[k]``, so the
link pads carry scan data without a multiplexer. Data shifts on the rising edge
of ``clk_core`` at 20 MHz. The chains are stitched by location after
synthesis, and their lengths are taken from the stitched netlist. The clock
gates are open while ``scan_en`` is 1.
