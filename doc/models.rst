Protocol models
===============

Two Murphi models check the link protocol and the input buffer pipeline
before their RTL is final. ``make model`` builds them with Rumur under
``build/model/`` and fails when a model finds an error or runs past five
minutes. It is not part of CI. Each model is kept at the smallest size at
which requests collide, and idle fields are undefined so that equal states
compare equal.

Each rule that a model forced is held by a constant in the model. Clearing the
constant brings its counterexample back, and every counterexample has a
directed test in ``tests/cases/``.

Link model
----------

``model/link.m`` holds the two ends of one link at the token level. Each end
has its link state (``DISABLED``, ``HIGH``, ``STARTED``, ``RUN``), the credit
held by ``link_tx``, the outstanding count of ``link_rx``, quiet and wake on
both sides, the owed FCTs, the receive and transmit FIFOs, the FCT request
synchronizer, and a core side: ``buf_ctrl`` reserving queue space for credit,
an output that drains the queue, and ``out_ctrl`` with its own view of
``link_up``. A channel each way carries NULL, FCT, data, EOP, EEP, QUIET,
wake and line high. Line high is a level: it stays at the end of the channel
while the far transmitter drives it.

Any token that a state does not expect is an error of the model. The
environment enables both ends in any order and, once both have reached
``RUN``, takes one one-sided event: a parity error at one end, a port disable
and enable at one end, or a chip reset of one end. It then goes quiet.

==================  ===========================================================
size                value
==================  ===========================================================
credit              2 tokens an FCT, at most 4 tokens outstanding (8 and 56)
queue               5 tokens, one of them withheld from credit
channel             4 tokens in flight each way
FIFOs               receive 3, transmit 2
traffic             end 0 sends two packets (data and EOP, data and EEP),
                    end 1 sends FCTs only
==================  ===========================================================

Checks: credit is never negative or above its limit, no token arrives without
credit, no queue word is over-committed, packets arrive in order and each
one ends with its own end token or an EEP, ``TOK_LINK_DOWN`` never falls inside
a packet, and no state is stuck. Liveness (from every reachable state the link
runs again with both cores up and every queued packet sent or cut) takes too
long at the size above, so it is proved on a smaller copy: one token an FCT,
at most 2 outstanding, channel 3, receive FIFO 2 and one packet.

Buffer model
------------

``model/buffer.m`` runs ``buf_ctrl`` and ``hdr_unit`` of one input toward one
output, one core cycle per step. Each cycle the environment chooses whether a
token arrives (at most every other cycle), whether the search returns, whether
the arbiter may grant, whether the output is ready, and whether the link
enable is cleared. The model holds the tail register packing three tokens a
word, a queue of 3 SRAM words, the read data flop at the SRAM pins, the head
register, the tail-to-head bypass, packet words with a route filled by a
search returning in packet order, the masked route write through port A,
credit in words, the registered request, grant, ready and end-token handshake,
and the flush.

Three input scripts of two packets with one-byte headers are checked: a header
in a discard interval ahead of the real header, a packet whose payload fills a
word, and two minimum packets back to back. Checks: the output sees the script
without the discarded headers, with no token lost, duplicated or reordered,
every packet is routed by its own header, credit never over-commits the words,
port A takes one token write a cycle, no grant goes to a dropped request, the
flush leaves the output unlocked with any cut packet ended by EEP, and every
run drains (or, in runs that clear the enable, flushes).

Runs
----

Measured with ``make model`` (4 threads, ``cc -O2 -mcx16``):

====================  ==========================  ==============  ========
model                 size                        states          time
====================  ==========================  ==============  ========
buffer                as above                    2,687           0.1 s
link, safety          as above                    30,361,552      157 s
link, liveness        reduced                     6,507,793       170 s
====================  ==========================  ==============  ========

The whole target took 351 s. The link liveness run is the closest to the
five-minute limit (225 s once, while another model ran beside it). With each
rule's constant cleared, the same runs stop with the counterexamples below,
and a run with a 5 s limit fails the target.

Rules for the specification
---------------------------

Link (``link_rx``, ``link_tx``, ``out_ctrl``):

* A port in ``STARTED`` that has found no NULL within 256 bit times returns to
  ``HIGH`` and drives its line high again for at least 64 bit times. This is not
  a link error: no marker is written and no counter moves. Without it, a port
  enabled while its far end is disabled waits in ``STARTED`` while the far end,
  enabled later, waits in ``HIGH`` for ones that never come.
* ``link_tx`` discards FCT requests in every state but ``RUN`` by taking the
  synchronized ``fct_gray`` as its count of FCTs sent.
* A port leaves ``HIGH`` only when all of these hold: 64 bit times have passed,
  its receiver has seen 16 consecutive ones in ``HIGH``, ``TOK_LINK_DOWN`` (and
  any EEP before it) has been written and the receive FIFO has since been seen
  empty from the link side, two more link cycles have passed so that the
  ``fct_gray`` synchronizer has settled, and the transmit FIFO is empty.
* ``buf_ctrl`` requests FCTs only between popping ``TOK_LINK_UP`` and popping
  ``TOK_LINK_DOWN``. At ``TOK_LINK_DOWN`` it frees the words reserved for credit
  not yet received. Tokens ahead of ``TOK_LINK_DOWN`` in the FIFO still use
  their reservations, so the void reaches the core after them, and with the
  rule above no request from before the error can reach the new ``RUN``.
* ``buf_ctrl`` withholds one word from credit for the EEP that ``link_rx``
  writes on a link error, since that EEP has no credit behind it. An EEP on
  the line uses exactly one credit at both ends, and the model found no fault
  with that.
* Once ``out_ctrl`` has begun to discard a packet (flush, or ``link_up`` falling
  mid-packet), it discards up to and including the end token even if ``flush``
  falls first.
* The model relies on the 64 bit times of ``HIGH`` to cover the far end's
  detection of 16 ones, the tokens it sent before it reacted, and the
  ``link_up`` synchronizer of ``out_ctrl``.

Input buffer (``buf_ctrl``, ``hdr_unit``):

* The token after every header gets a packet word of its own, the candidate
  word, with its own entry in the header registers. Searches run in packet
  order over packet words. When a header returns discard, the candidate is
  searched next as the packet's header. When it returns a route, the
  candidate is marked data with no search. The head register drops a
  discarded header's word, waits at a candidate until it is marked, and sends
  a data candidate as an ordinary token. A candidate has no candidate after it,
  because a second discard drops the packet. This settles the case of a header
  that arrives while the search of a discarded header is pending.
* A route is written wherever its packet word is: the SRAM word through the
  bit mask, the read data flop, or the head register.
* The tail register writes its word, full or not, with an end token, so that it
  is empty when the next header's packet word is written. A route write waits
  in a one-entry register for a cycle without a token write on port A.
* Credit in words counts SRAM words, one word for a tail register that is not
  empty, and one word for each credited token not yet arrived. The head
  register and the read data flop are outside the count.
* ``req_valid`` falls in the cycle that the end token is sent, so the
  registered request is low when the output becomes free.
* On a flush the request is dropped at once. An output that is held, or that
  grants from the registered request in the first flush cycle, gets one EEP
  when ready. The queue is cleared once the output is unlocked and the
  registered request is low.

Counterexamples
---------------

=====================================  ================================  ===================================
constant cleared                       failure                           test
=====================================  ================================  ===================================
``STARTED_TIMEOUT`` (link)             no return to ``RUN``              ``model_link_enable_order.txt``
``HOLD_HIGH`` (link)                   FCTs owed beyond the limit        ``model_link_fct_around_error.txt``
``EEP_RESERVE`` = 0 (link)             queue overflow on the cut EEP     ``model_link_cut_eep_room.txt``
discard latch (link, out_ctrl)         headless packet tail on the link  ``model_link_discard_latch.txt``
``ROUTE_TO_HEAD`` (buffer)             head waits forever                ``model_buffer_route_bypass.txt``
``TAIL_END_FLUSH`` (buffer)            two port A writes in a cycle      ``model_buffer_tail_flush.txt``
=====================================  ================================  ===================================

The discard latch has no constant: it was fixed in the model's discard rule.

Not modelled
------------

* Bits: parity, token alignment and the search for NULL. A token cut by a
  reset is modelled only by dropping the last token in flight.
* Time: the 64 bit times of ``HIGH`` and the ``STARTED`` time-out are
  orderings in the model, not counts, so a timing livelock between the two
  ends is not excluded by the model. The 256 bit times above are derived, not
  checked.
* More than one fault per run, packets in both directions, EOM, the crossing
  FIFO pointers, and the credit sizes of the chip.
* In the buffer: read-back of older headers through port B (the model holds
  every unrouted header in registers) and its conflict with head reads,
  two-byte headers, terminal deletion, invalid headers, a second discard,
  drops for a disabled output, random header draws, several inputs at one
  output, and the lookup arbitration.
