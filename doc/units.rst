Unit interfaces
===============

This note fixes the boundaries between the units of ``lamoni_core`` so that
each unit can be written and tested on its own. Sizes and token codes are in
``rtl/lamoni_pkg.sv``. Every signal is active high unless its name ends in
``_n``. Every register is reset by the reset of its domain.

Chip ports
----------

``lamoni_chip`` holds the 91 pads and one instance ``u_core`` of
``lamoni_core``.

=================  =====  ==========================================================
port               dir    use
=================  =====  ==========================================================
``clk_core``       in     core clock, 120 MHz (scan shift clock, 20 MHz, in ``shift``)
``clk_link``       in     link bit clock, 40 MHz
``rst_n``          in     chip reset, asynchronous assertion
``test_mode``      in     1 in ``shift``
``scan_en``        in     1 in ``shift``; test enable of every clock gate
``spi_sck``        in     SPI clock, at most 10 MHz, idle low (mode 0)
``spi_cs_n``       in     SPI select
``spi_mosi``       in     SPI data in
``spi_miso``       out    SPI data out
``link_rx[31:0]``  in     link data in, one per port; scan input of chain k
``link_tx[31:0]``  out    link data out, one per port; scan output of chain k
=================  =====  ==========================================================

``lamoni_core`` has the same ports, named alike, without the pads.

Clocks and resets inside the core
---------------------------------

* ``clock_mux`` selects ``clk_core`` for the link and SPI clocks while
  ``test_mode`` is 1.
* ``reset_sync`` releases ``rst_n`` through two flops in the core domain and
  in the link domain. While ``test_mode`` is 1 its output is ``rst_n``.
* The SPI slave is reset asynchronously while ``spi_cs_n`` is high or the
  core flag ``spi_hold`` is set. ``spi_hold`` is set asynchronously by
  ``rst_n`` low and cleared on a core clock edge once the core is out of reset
  and the synchronized ``spi_cs_n`` is high. While ``test_mode`` is 1 the SPI
  reset is ``rst_n``.
* ``port_reset[k]`` turns the link enable bit of port k into the port's
  resets (below).

Wrappers
--------

==================  ==================================================================
module              ports
==================  ==================================================================
``clock_gate``      ``clk``, ``en``, ``test_en``, ``gclk``; sg13g2_slgcp_1 inside
``clock_mux``       ``clk0``, ``clk1``, ``sel``, ``clk_out`` (``clk1`` when ``sel``)
``sync_2ff``        ``#(WIDTH)``; ``clk``, ``rst_n``, ``d``, ``q``; two flops, reset to 0
``reset_sync``      ``clk``, ``rst_n``, ``test_mode``, ``rst_out_n``
``sram_2p_512x32``  see Buffer SRAM below
``sram_1p_64x64``   see Buffer SRAM below
==================  ==================================================================

Scan chain k starts at the flop that samples ``link_rx[k]`` and ends at the flop
that drives ``link_tx[k]``, so the link pads need no scan multiplexer. Chains
are stitched after synthesis. The RTL has no scan ports.

Core tokens
-----------

A core token is 9 bits, ``tok[8]`` the flag and ``tok[7:0]`` the byte.

===================  ========  ===================================================
token                value     meaning
===================  ========  ===================================================
data                 0xx       a data byte
``TOK_EOP``          100       end of packet
``TOK_EOM``          101       end of message
``TOK_EEP``          102       error end of packet
``TOK_LINK_UP``      104       receive FIFO only: the link has started
``TOK_LINK_DOWN``    105       receive FIFO only: the link stopped; all credit is void
===================  ========  ===================================================

``link_rx`` writes ``TOK_EEP`` before ``TOK_LINK_DOWN`` when a packet was in
progress. It never drops a marker: it waits for FIFO space. Only data, EOP, EOM
and EEP enter a transmit FIFO.

Link line protocol
------------------

* One bit per ``clk_link`` cycle, launched and sampled on the rising edge.
  A token is sent parity first, then the flag, then the data bits LSB first
  (data token, 10 bits) or the code bits c0, c1 (control token, 4 bits).
* Parity is odd over the token's own bits.
* Codes: FCT 0, EOP 1, EOM 2, ESC 3. NULL is ESC FCT, QUIET is ESC EOM, EEP is
  ESC EOP. ESC ESC is an error.
* Credit: each FCT grants 8 tokens. Data, EOP, EOM and EEP each use exactly
  one credit at both ends; NULL, QUIET and FCT use none. A transmitter holds at
  most 56 credits; an FCT that would take it above 56 is an error at the
  receiver that sees it.
* Link states of one port: ``DISABLED`` (enable clear or reset), ``HIGH``,
  ``STARTED``, ``RUN``.

  - ``DISABLED``: the transmitter drives the line high.
  - ``HIGH``: entered when the port leaves reset or after an error. The
    transmitter drives the line high for at least 64 bit times and until the
    port's receiver has seen 16 consecutive ones in ``HIGH``, the markers of
    the error have been written and the receive FIFO has since been seen
    empty, two more link cycles have passed for the FCT count synchronizer,
    and the transmit FIFO is empty. FCT requests are discarded in every state
    but ``RUN`` (the synchronized count is taken as the count sent), and the
    transmit FIFO is drained and discarded.
  - ``STARTED``: the transmitter sends NULLs. The receiver searches the bit
    stream for the NULL pattern. A port that finds no NULL within 256 bit
    times goes back to ``HIGH``; this is no link error, so no marker is
    written and no counter moves. Without it a port enabled before its far
    end would send NULLs while the far end waits in ``HIGH`` for ones.
  - ``RUN``: entered when the receiver finds a NULL. ``link_rx`` writes
    ``TOK_LINK_UP``. The transmitter finishes the token in progress and then
    sends FCTs as requested and tokens from its FIFO as credit allows.
* In ``RUN`` the transmitter sends an owed FCT first, else a token if its FIFO
  holds one and it has credit. With neither, it sends QUIET and holds the line
  low. It wakes by sending one 1 bit, and its next token starts on the following
  bit. It wakes when an FCT is owed, or when its FIFO holds a token and it has
  credit.
* A receiver in ``RUN`` that decodes QUIET samples for a 1 bit; token
  alignment restarts on the bit after it.
* Errors in ``RUN``: a parity error, ESC ESC, a credited token with no credit
  outstanding, an FCT beyond 56 credits, or 16 consecutive ones. An error
  takes the port to ``HIGH``: credit at both sides of the port is cleared, and
  ``link_rx`` writes EEP (if a packet was in progress) and ``TOK_LINK_DOWN``.
  The longest run of ones in a legal stream is 11 bits, so a far end that is
  disabled, in reset or restarting is always seen as an error.

Port resets
-----------

``port_reset[k]`` (core domain) drives:

=====================  ====  ================================================
signal                 dir   use
=====================  ====  ================================================
``enable``             in    link enable bit k from ``regfile``
``flush_done``         in    from ``buf_ctrl[k]``: flush finished, queue empty
``core_rst_n``         out   resets the core side of both FIFOs and ``hdr_unit[k]``
``flush``              out   to ``buf_ctrl[k]`` and ``out_ctrl[k]``: the port is disabled
``link_rst_req``       out   to the link domain (through ``sync_2ff``)
``link_rst_ack``       in    from the link domain (through ``sync_2ff``)
=====================  ====  ================================================

Clearing ``enable`` raises ``flush`` at once and requests the link-side reset.
``core_rst_n`` falls once the link side acknowledges. Setting ``enable`` again
releases the port only after ``flush_done``, the link-side acknowledge and at
least 8 core cycles in reset, so an enable cleared and set again in two
successive SPI writes is a complete port reset. The link side of the port is
reset while the synchronized request is high or the link-domain chip reset is
asserted.

Receive path (per port)
-----------------------

``link_rx[k]`` writes the receive FIFO (link domain). The core side reads it:

============  ===  ======================================================
signal        dir  use
============  ===  ======================================================
``rx_valid``  in   FIFO holds a token
``rx_tok``    in   [8:0] head token
``rx_pop``    out  take the head token; the core pops every token within
                   two cycles of ``rx_valid``, whatever else it is doing
============  ===  ======================================================

``link_rx[k]`` also gives the level ``rx_awake`` (not quiet and not disabled),
which passes through an always-clocked ``sync_2ff`` into the core and opens the
port's core clock gate.

Transmit path (per port)
------------------------

``out_ctrl[k]`` writes the transmit FIFO (core domain) and feeds ``link_tx[k]``:

==================  ===  ============================================================
signal              dir  use
==================  ===  ============================================================
``xo_valid``        in   crossbar output register of output k holds a token
``xo_tok``          in   [8:0] that token
``out_ready``       out  registered: the FIFO can take three more tokens
``fct_req``         in   pulse from ``buf_ctrl[k]``: grant one more FCT to the far end
``fct_gray``        out  [2:0] Gray count of FCT requests, to ``link_tx[k]``
``link_up``         in   synchronized ``RUN`` of port k
``flush``           in   from ``port_reset[k]``
``discard_event``   out  pulse: a packet or its rest was discarded at this output
==================  ===  ============================================================

``out_ctrl`` discards every token from the crossbar, up to and including the
end token, while ``flush`` is high and after ``link_up`` falls until the packet
in progress has ended. A discard, once begun, runs to the end token even if
``flush`` falls first. While ``link_up`` is low and no packet is being
discarded, ``out_ready`` is low. ``link_tx`` keeps the synchronizers of
``fct_gray`` and of the wake level in its always-clocked part.

Arbitration and crossbar
------------------------

Per input i, between ``buf_ctrl[i]`` and ``out_arb``/``xbar``:

===============  ===  ==================================================================
signal           dir  use
===============  ===  ==================================================================
``req_valid``    out  the head packet is routed and waits for output ``req_port``
``req_port``     out  [4:0], stable while ``req_valid``
``grant``        in   registered: output ``req_port`` is locked to this input
``ready``        in   the locked output can take a token this cycle
``tok_valid``    out  a token for the crossbar; only while ``grant`` and ``ready``
``tok``          out  [8:0]
===============  ===  ==================================================================

* ``out_arb`` registers the requests, decodes them per output and runs 32
  round-robin arbiters. The grant and the pointer update take one cycle. The
  pointer moves past the granted input.
* An output stays locked until its crossbar output register holds an end
  token (EOP, EOM or EEP) of the locked input. It is free in the next cycle.
* ``buf_ctrl`` presents no token in the cycle after an end token, and drops or
  changes its request only after the end token has been sent.
* ``xbar`` registers, for each output, the token of its locked input
  (``xo_valid``, ``xo_tok``) and returns ``ready[i]`` from ``out_ready`` of the
  output locked to input i.
* ``out_arb`` gives ``xbar`` the lock state of each output (locked bit and the
  5-bit input number).

Lookup
------

``hdr_unit[i]`` asks ``lookup[i/16]`` for a route. The internal form of that
request is the header unit's own. The engine returns the port, the discard bit
and an invalid flag (header above every limit). Table access from
``regfile``:

===============  ===  =======================================================
signal           dir  use
===============  ===  =======================================================
``tbl_req``      in   held until ``tbl_ack``
``tbl_we``       in   1 write, 0 read
``tbl_addr``     in   [5:0] entry
``tbl_wdata``    in   [21:0] limit[15:0], port[20:16], discard[21]
``tbl_ack``      out  one-cycle pulse; the engine was between searches
``tbl_rdata``    out  [21:0], valid with ``tbl_ack``
===============  ===  =======================================================

Configuration to the header units and lookup engines
----------------------------------------------------

``regfile`` gives every unit, in the core domain: ``link_enable[31:0]``,
``terminal[31:0]``, ``random_en[31:0]``, ``hdr_two_byte``,
``random_lo[15:0]``, ``random_hi[15:0]``, and a one-cycle ``cfg_changed``
pulse after any write to a table entry, the random range, a random bit or a
link enable. A held random draw and its result are void after ``cfg_changed``
and are drawn and searched again.

Status events to ``regfile``: ``ev_link_error[i]`` (``buf_ctrl[i]`` popped
``TOK_LINK_DOWN`` while the link was up), ``ev_drop[i]`` (a packet dropped at
input i: invalid header, second discard, or disabled output), ``link_up[i]``
(level, between ``TOK_LINK_UP`` and ``TOK_LINK_DOWN``), and
``discard_event[k]`` from ``out_ctrl[k]``.

Buffer SRAM
-----------

``sram_2p_512x32`` wraps RM_IHPSG13_2P_512x32_c2_bm_bist with A_DLY and B_DLY
tied to 1. Port A writes and port B reads.

===================  ===  ============================================
signal               dir  use
===================  ===  ============================================
``clk``              in   core clock
``wr_en``            in   A_MEN, A_WEN
``wr_addr``          in   [8:0]
``wr_data``          in   [31:0]
``wr_mask``          in   [31:0] A_BM, 1 writes the bit
``rd_en``            in   B_MEN, B_REN
``rd_addr``          in   [8:0]
``rd_data``          out  [31:0], registered in a flop at the pins
``bist_*``           in   the BIST bus below
``bist_fail``        out  sticky: a BIST read differed
===================  ===  ============================================

``sram_1p_64x64`` wraps RM_IHPSG13_1P_64x64_c2_bm_bist in the same way with
one port (``en``, ``we``, ``addr[5:0]``, ``wdata``, ``mask``, ``rdata``
registered at the pins) and the same BIST bus and ``bist_fail``. Read data is
registered in a flop at the pins before any use.

BIST bus
--------

``mbist`` drives one bus to all ten SRAMs. Each SRAM wrapper registers the
bus once, drives its BIST pins from that register, and compares its own read
data, so no read data crosses the core.

==================  =========================================================
signal              use
==================  =========================================================
``bist_active``     BIST owns the SRAMs (their BIST_EN pins); held for the whole run
``bist_clear``      one-cycle pulse at the start: clears every ``bist_fail``
``bist_sel_1p``     0: the operation is for the two-port SRAMs, 1: for the single-port ones
``bist_wr``         write ``bist_data`` at ``bist_addr``
``bist_rd``         read ``bist_addr`` and compare with ``bist_data``
``bist_addr``       [8:0]; the single-port SRAMs use [5:0]
``bist_data``       the background bit, copied to every data bit
==================  =========================================================

Each wrapper delays ``bist_data`` by its own read latency to compare.
``mbist`` issues at most one operation a cycle and runs March C- (w0; up r0 w1;
up r1 w0; down r0 w1; down r1 w0; r0) first over the 512 words of the eight
two-port SRAMs at once, then over the 64 words of the two single-port ones.
The tables are left cleared, and the lookup engines clear their held limits
while ``bist_active`` is high.

``regfile`` to ``mbist``: ``bist_start`` (pulse, only when every link enable
is clear). ``mbist`` to ``regfile``: ``bist_busy``, ``bist_done``,
``bist_fail[9:0]`` (bits 0 to 7 the buffer groups, 8 and 9 the engines).

Clock gates
-----------

Coarse gates sit in ``lamoni_core`` near the root; units report when they need
their clock. Synthesis adds fine gates below them.

=======================  ==================================================================
gate                     enable
=======================  ==================================================================
input side of port k     ``rx_awake`` synchronized, or ``in_busy[k]`` from ``hdr_unit``/``buf_ctrl``
                         (queue, tail, head or header not empty, request held, lookup pending,
                         FCT to issue, flush), or the receive FIFO not empty
output side of port k    a request for output k, output k locked, or ``out_busy[k]`` from ``out_ctrl``
buffer group g           any input-side gate of its four ports, or ``bist_active``
lookup engine e          any ``rx_awake`` of its 16 ports, a search or draw pending, a table access, ``bist_active``
arbiters and crossbar    any ``rx_awake``, any request, any locked output
``mbist``                ``bist_active`` or ``bist_start``
=======================  ==================================================================

``rx_awake`` rises at the wake bit, at least ten bit times before the first
token, which opens the gates about 30 core cycles before a header can need
them. Link-domain gates are inside ``link_rx`` and ``link_tx``: a quiet port
clocks only its input flop with the wake detector and the synchronizers of its
transmit wake level and FCT count.

SPI frames and registers
------------------------

SPI mode 0: ``spi_mosi`` is sampled on the rising edge of ``spi_sck`` and
``spi_miso`` changes on the falling edge; both are MSB first. A frame starts
at the fall of ``spi_cs_n``; raising ``spi_cs_n`` ends it, and an incomplete
frame has no effect.

* Write: ``1``, address [14:0], data [31:0] (48 bits). The write takes effect
  after the 48th bit.
* Read: ``0``, address [14:0], eight dummy bits, then 32 data bits on
  ``spi_miso``, the first of them driven after the falling edge that follows
  the 24th rising edge. ``spi_miso`` is 0 outside the data bits.

The request crosses into the core as a two-bit Gray count through
``sync_2ff``, with the address and data held in the SPI domain. The answer
returns the same way, and the SPI slave loads its output register only once
the synchronized answer count has moved (it always has within the eight dummy
bits at 10 MHz). A count, unlike a toggle, lets a read issued while a table
write still waits in the core return its own data.

=======  ================  ====  ==================================================
address  name              acc   fields
=======  ================  ====  ==================================================
0x000    ``ID``            r     0x4C505253
0x001    ``LINK_ENABLE``   rw    bit k enables port k; reset 0
0x002    ``TERMINAL``      rw    bit k: output k is terminal (headers deleted)
0x003    ``RANDOM``        rw    bit k: input k prepends a random header
0x004    ``CONFIG``        rw    bit 0: two-byte headers
0x005    ``RANDOM_RANGE``  rw    [15:0] random_lo, [31:16] random_hi
0x008    ``LINK_STATUS``   r     bit k: link k in ``RUN`` (core view)
0x009    ``BIST``          rw    write bit 0 = 1: start. Read: [0] busy, [1] done,
                                 [2] pass, [3] refused, [13:4] fail per SRAM
0x00A    ``ERRORS``        rw    [15:0] link errors, saturating; a write clears
0x00B    ``DROPS``         rw    [15:0] packets dropped at inputs; a write clears
0x00C    ``DISCARDS``      rw    [15:0] packets cut at outputs; a write clears
0x020+k  ``PORT_STATUS``   rw    [0] link up, [1] error seen, [2] drop seen,
                                 [3] discard seen; sticky bits, a write of 1 clears
0x100+j  table 0 entry j   rw    [15:0] limit, [20:16] port, [21] discard
0x140+j  table 1 entry j   rw    as table 0
=======  ================  ====  ==================================================

Reads of unlisted addresses return 0 and writes to them are ignored. A start
written to ``BIST`` while any link enable is set is refused: ``refused`` is set
and nothing else changes. ``refused`` clears at the next accepted start.

Header rules
------------

* The header value is the first byte, or with two-byte headers
  ``{first byte, second byte}``, compared as 16 bits.
* Entry j covers headers in (limit[j-1], limit[j]], with limit[-1] = -1; the
  table must be sorted ascending. A header above limit[63] is invalid: the
  packet is dropped up to its end token and counted.
* Discard: the header is deleted and the packet is looked up again on its
  next header. A second discard in one switch drops the packet.
* A packet routed to a disabled output is dropped and counted.
* A packet routed to a terminal output leaves without the header that routed
  it.
* A random input draws R uniformly in [random_lo, random_hi] and puts it in
  front of each packet; R is looked up like any header. With
  random_lo > random_hi the draw is random_lo.
* Packets of one input leave in order; packets of different inputs to one
  output leave in round-robin grant order, each whole.
