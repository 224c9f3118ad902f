Shift hold before routing
=========================

Two trial runs on the placed design of commit ce4fdcf (floorplan and
placement unchanged), with the back end changed as below, judged by
``signoff run --only slack,electrical,parasitics`` on the first and by the
ECO's own extraction on the second.

Cause
-----

On commit 3f4c137 the routed ECO's shift round padded the chain heads and the
SPI inputs by about 2.2 ns and rerouted the 1,910 nets that it touched, and
func setup then read -2.080 ns on detoured nets. The hold misses themselves
are real. With the specified budget the tester drives ``link_rx`` 2 ns after
the shift clock edge, while the chain head's clock comes about 4 ns after it.

Fix
---

* Shift hold is repaired right after the clock tree, on placement
  estimates (``flow/mode_repair.tcl``, round ``4_2_shift_hold``), and its
  buffers are set dont_touch. A func round (``4_3_func``) then repairs setup
  and hold with those buffers in place, so detailed routing routes every
  buffer once.
* The routed ECO runs the shift round first and the func round last, so the
  last route is timed in func on its own extraction.

::

  4_2_shift_hold  worst slack min -2.06 -> 0.10 (shift), 51 ends, 60 hold buffers
  4_3_func        wns max 0.00, worst slack min 0.10 (func), 505 cells added
  clock_check: insertion 3.530 ns (limit 3.50), skew 0.460 ns (limit 0.60)

First trial (ECO as in ce4fdcf, one round each)
-----------------------------------------------

::

  eco shift  before: worst slack min -0.56  (link_rx[15] to in_q of port 15)
             6,853 nets routed again; after: 0.11
  eco func   before: wns -2.55, tns -95.6; 19,869 nets routed again
             after:  wns 0.00, worst slack min 0.13

  PASS  parasitics   3 of 3 items passed
  PASS  slack        57 of 57 items passed
  FAIL  electrical   13 of 28 items passed
        fail slew/func/slow_1p08V_125C: 58 pins over; worst _183716_/A2 2.818 ns (at most 1.5)
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst ...tail_slots[22]... 337.6 fF (at most 300)

So setup and hold pass in every mode and corner under the specified shift
budgets. The partly annotated net of the earlier layouts does not occur. The
slew misses are the 32 ``link_tx`` ports and their bond-pad pins on the board
nets, and about 20 inner pins on nets that the last reroute lengthened.

The shift round touched 6,853 nets for 3 hold ends. Its repair ran
``repair_design`` too, and padded every end that extraction left a few
picoseconds under the 0.1 ns margin that the estimates had met.

Second trial (ECO in rounds)
----------------------------

The ECO was changed to run ``repair_design`` in the func round only and to
repeat a round, at most twice, where a miss is left, extracting after every
route. Run on the first trial's detailed route with a hold margin of 0.1 ns:

::

  eco shift  before: worst slack min -0.56; 6,672 nets routed again; after 0.14
  eco func   before: wns -4.10, tns -123.6
             round 1: 20,303 nets, wns -0.98, tns -1.61
             round 2: 617 nets, wns 0.00, worst slack min 0.13

A hold margin of 0.1 ns in the shift round still padded thousands of ends
(6,672 nets), and their rerouting cost func 1.5 ns more than in the first
trial. The ECO's hold margin is therefore 0.05 ns, below that of the
repairs before routing. The second trial's layout was not taken to sign-off
(its build was overwritten).

Open
----

* Detailed routing reads the out_arb request-to-grant loop about 1.4 ns worse
  than global routing's estimate after its repair (+0.64 ns there, -1.35 ns
  on extraction of the detailed route of commit ce4fdcf). The func ECO round
  therefore still resizes and reroutes about 20,000 nets. The worst path runs
  from ``req_port_q[72]`` through nets of 710, 806 and 484 um and a 1,935 um
  net into ``grant_q[26]``, across the die.
