Mutants
=======

The sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and repeats every bench run on each. Its runs simulate the RTL
as Yosys reads it and writes it back, not the RTL itself.

First tries
-----------

On commits fb24462 and e04e9f0 the check refused to start: with no mutant on,
the workload run failed. Every output received its packets cut into pieces
of three tokens, the first token of each queue word followed by 0x00 and an
end token.

.. code-block:: text

   BENCH FAIL t=276404.336 ns: output 23: received packet matches no expected
   packet: [3] 5d 00 EEP; next from input 0: [65] 5d 00 00 6a 93 c1 8c 78 ... f5 EOP

The cause was one line of ``buf_ctrl``, the tail slot write
``tail_next_slots[9*tok_slot +: 9] = push_tok``. Yosys writes it back as a
part-select with a negative, signed 34-bit base, and Verilator cuts that base
to four bits, so slot 1 of every tail word was written as 0 and slot 2 got
the X fill. Yosys proves its own reading of ``buf_ctrl`` equal to the RTL,
and Icarus runs the written text correctly, so the design itself was right.
A five-line module with the same write shows the same fault.

We rewrote the slot write and the head token read as case statements on the
slot index (commit 33eec37). The logic is the same, and no index now reaches
past the 27 bits of a word, which the old head read did between words.

Result
------

``make mutants`` on commit 33eec37, 8 cores, 17 minutes:

.. code-block:: text

   FAIL  mutants      0 of 2 items passed, 1026 s
     fail all: 66.667 % (at least 85), 20 of 30 caught (3 others proved equivalent)
     fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

Survivors:

======  ===========================================================================
number  change
======  ===========================================================================
2       ``sram_2p_512x32``, group 3: registered BIST data bit inverted
9       ``out_ctrl``, port 2: FCT request inverted
13      ``out_arb``, output 3: request of input 5 stuck at 0
14      ``mbist``: start stuck at 0 in the logic of done
17      ``spi_port``: ``loaded`` inverted
19      ``event_counter`` of DISCARDS: ``added`` never reset
22      ``clock_gate`` of port 20's input side: test enable inverted
25      ``hdr_unit``, port 24: discard term of the route data inverted
27      ``hdr_unit``, port 9: ``hdr_busy`` stuck at 0
32      ``hdr_unit``, port 15: random bit stuck at 1 in the deferred flag
93      ``lookup``, engine 1: ``phase`` stuck at 1 in the result header
94      ``hdr_unit``, port 11: ``BACK_FILL`` case match stuck at 1
95      ``hdr_unit``, port 22: random state value stuck at 0
96      ``link_rx``, port 29: the ``STARTED`` time-out compare stuck at 0
99      ``hdr_unit``, port 13: a drop term stuck at 1
100     ``buf_ctrl``, port 29: bit 4 of the word count decrement inverted
108     ``link_rx``, port 18: the 16-ones compare stuck at 1
======  ===========================================================================

Most survivors sat on one port, engine or output that the bench's
scenarios did not reach with the case that shows the change.

Sharper bench
-------------

Commit 5f79050 added checks that follow the specification on every port:
the BIST status right after a start, each port's ``STARTED`` time-out and its
16-ones rule against a far end held disabled or held in ``STARTED``, random
headers discarded and kept on all 32 inputs, every input sending to all 16
outputs of its engine's table at once, and a deep queue behind outputs that
withhold FCTs. The bench stays at nine runs, 28.5 s serial.

.. code-block:: text

   mutants (build/mutfix/mut, 13 minutes)
     all:     22 of 30 caught (2 others proved equivalent)   26 needed
     control: 17 of 20 caught                                14 needed, passes

Caught now: 13, 14, 93, 96, 100 and 108. Left:

* 2, 19, 22 and 17 show at no pin as far as we can tell: a BIST data bit
  inverted for both write and compare, a counter term that reloads to zero
  during the specified reset, a clock gate held open (power only), and an
  SPI answer loaded again with the same value. None of these is proved.
* 6 was proved equivalent in the first run and left undecided in the second
  on a loaded machine.
* 9, 25, 27, 94, 95 and 99 (an FCT count condition on port 2, and random
  draw and deferred-header terms on single ports) need a sharper test. A
  per-packet latency bound on random inputs of every port is the next one
  to try.

The check stays in ``signoff/pending`` until it passes.

Per-port draws and credits
--------------------------

Commit d49e638 added to the workload run four rounds of one short packet on
every input against range writes: the range rewritten with its own value as
the 32 first tokens leave their receive FIFOs (once discarded, once kept), a
kept range written while every link is quiet, and an invalid range, after
which all 32 packets must be dropped and DROPS must read 32. Every running
input's far end must hold 49 to 56 credits at each drain, and the flow run
reads DROPS and DISCARDS after both minimum-packet phases.

.. code-block:: text

   mutants (--only mutants -j 4, 21.5 minutes)
     all:     23 of 30 caught (2 others proved equivalent)   26 needed
     control: 19 of 20 caught                                14 needed, passes

Caught now: 27, 95 and 99. Left, with what the run showed:

* 25 (``hdr_unit`` port 24) sits in the copy of a condition for the second
  header register, which matters only when a kept draw ends while an
  earlier packet still waits in the first register and cannot search. No
  test has lined a read-back stall up with such a draw yet.
* 94 (``hdr_unit`` port 11) shows only if a header read-back returns in the
  one read interval before the walk reaches the next deferred packet word,
  with two or more words deferred. Not reproduced.
* 9 (``out_ctrl`` port 2): the Gray FCT count runs one step ahead except in
  the cycle after a request, and the link start absorbs the offset. It would
  show only if the input-side clock stopped right after a request, and the
  far end needs about 24 core cycles to send QUIET after its last token.
* 6: the timer is cleared when the link leaves its disabled state, so a lost
  reset of it is harmless; the proof timed out.
* 2, 17, 19 and 22 show at no pin, as above.

The same bench found a liveness fault in ``hdr_unit``: when a random input's
draw returns in the core cycle right after its packet's first token leaves
the receive FIFO, the route was written before the packet word had its
address, and the packet waited forever (``+test=workload +seed=1
+draw_release_ns=4700``: ``packet 706 from input 1 never left output 7``).
The workload run now sweeps its burst draws over twelve release times, one
core cycle or so apart, and fails on that RTL at the seventh (packets 1281
and 1298 never leave output 7; commit 56b1ac8). Commit c2d2b38 takes the
route address from the packet word written in the same cycle, and all nine
runs pass again.

Search backlog
--------------

Commit ee21bcb added ``+test=backlog`` (run line in 7a4665e, about 5 s).
Every input but input 24 streams minimum two-byte packets, every other one
behind a discarded header, so both lookup engines are busy and each input's
routes come back about 200 core cycles late. Input 11 sends 99 packets and
inputs 12 and 13 send 60 against 40 elsewhere, so the deferred packets of
input 11 drain while routes return at uneven times. Input 24 is random with
a discard range and sends pairs: a one-byte packet (dropped, since no whole
header follows its discarded draw), then a packet whose first token leaves
the receive FIFO while the draw made at the first one's end still waits in
the engine.

.. code-block:: text

   mutants (--only mutants -j 4, 19 minutes)
     all:     24 of 30 caught (2 others proved equivalent)   26 needed
     control: 20 of 20 caught                                14 needed, passes

The draw is the same as before. Caught now are 25 (input 24 sends its packet
to output 0 behind the drawn header) and 94 (the walk of input 11 misses its
next deferred packet word, so that input stops). Both also fail with the
change written into a copy of the RTL, and the test passes on the RTL and on
the text that Yosys writes back.

Left, all six on the list above: 2, 6, 17, 19, 22 and 9. For 9 the Gray FCT
count of port 2 runs one request ahead and drops back to the true count for
the one input-side cycle after each request. The link start takes the count
while it is ahead, so the offset never reaches the line unless that clock
stops in the cycle right after a request. A request that follows a word
leaving the queue finds more words behind it, and those keep the clock
running. Every other request follows a token or the link-up marker leaving
the receive FIFO by 3 to 15 core cycles, while the receiver stays awake
until the far end's QUIET (8 link bits, 24 core cycles) has been decoded, so
the clock never stops there. The
mutant only delays an FCT by one core cycle, which no rule of the
specification bounds.

Open design fault
-----------------

With input 11 sending 100 packets (``+test=backlog +seed=12
+long_count=100``) the RTL fails: its last packet, ``20 63 08 63 EOP``,
leaves output 8 with its discarded header still in front. The packet is the
last one deferred, so it is loaded with its first header still to be read
back, and its second header is already complete in the capture registers.
The search starts before that read-back, on the first header of the packet
before it. The search condition in ``hdr_unit`` (``e0_can``) lets the
complete second header start a search at stage 0. With 99 packets the last
one has no discarded header and the run passes.

The fault can send a packet to the wrong output, so it is mended after the
RTL freeze: in ``hdr_unit`` a complete second header may start a search only
at stage 1, once the first header has been searched and discarded. The bench
now runs the backlog test with 100 packets on input 11, which fails on the
RTL before the change (``output 8: received packet matches no expected
packet: [5] 20 63 08 63 EOP``) and passes after it, with the other fourteen
runs and coverage (``make bench``).

After the hdr_unit fix
----------------------

The CI run of commit beab783 (RTL with the fix of commit 4cf669e, ``make
mutants`` at four cores) drew a slightly different set::

  all:     24 of 30 caught (2 others proved equivalent)   26 needed
  control: 20 of 20 caught                                14 needed, passes

Survivors: 2 (``bist_data_q``), 9 (``fct_req``), 17 (``loaded``), 19
(``added``), 22 (``test_en``) and 26, ``buf_ctrl.sv:444``: ``hd_in_tail``
of port 14 stuck at 0 in ``if (pw_word[PW_DROP] || pw_word[PW_DEL1])``. The
link_rx ``state_time_q`` mutant is no longer drawn. Mutant 26 has not been
read against the specification or given a test yet.

Runs 19 and 20
--------------

``make signoff`` of commits f835d55 and 2b702ff (same RTL and bench) drew
the same set, and both caught 25 of 30, control logic 20 of 20 passing,
with ``buf_ctrl.sv:444`` proved equivalent. The survivors are 2, 9, 17, 19
and 22. The three bench changes made against survivors (the per-port
checks, the draws and credits, the search backlog) raised the count from 20
to 25 of 30. What is left, read against the specification:

* 2: the inverted BIST data bit is written and expected alike, and every
  functional write of a buffer word sets all of its bits before the word is
  read, so the BIST's leftover data never shows.
* 9: the FCT goes out one core cycle late. It would be lost only if the
  input-side clock stopped in the cycle right after a request. A request
  that follows a link start or a token comes while the receiver is awake,
  and one that follows a word leaving the queue (credit held back for want
  of space) leaves at least 70 words queued, which hold the clock gate open.
* 17: the same registered answer is loaded again during the dummy bits.
* 19: the term is loaded with zero on the first core edge of the specified
  reset, since the byte counts ahead of it are reset.
* 22: the input clock gate of port 20 stays open in the functional modes,
  which costs power only.

None of these is proved. The row stays open in ``signoff/pending``.

Release 1.1
-----------

The ``CHIP_ID`` register and its ``metal_revision`` unit left the draw as it
was: a mutants run on commit 9add873 and ``make signoff`` of commit 6798b09
(run 23) drew the same 33 mutants as runs 19 and 20. Both caught 24 of 30,
control logic passing. The survivors are the five above and
``buf_ctrl.sv:444``, whose proof of equivalence did not end within its 75
CPU seconds. Run 20's proof of it took 28.5 s; on the release 1.1 netlist
the property-directed reachability search was still at its second frame
after 35 s, and a tool time-out scale (``patience``) leaves that limit as it
is. The mutant changes no output (run 20's proof), so no test can catch it.
The new register's fields are checked in the bist and resets runs.
