..
   ============================================================================
   interface.rst
   Ports, packets, link protocol, reset and ordering
   ============================================================================

=====================================
Boxfish-MTE interface specification
=====================================

1 Overview
==========

Boxfish-MTE (``boxfish_mte``) serves 4 KB page reads and page write-backs for
up to 64 remote clients on one DDR5-6400 channel. Requests and write data
enter on a 256-bit AXI4-Stream port, and completions with read data leave on
another. Commands go to the two subchannel controllers of the channel over two
256-bit credit-based links. Everything runs on one 800 MHz clock.

A page is 128 beats of 256 bits. A packet header rides in TUSER on the first
beat of a packet, so a page costs exactly 128 beats on the wire. The engine
is specified to move one beat per cycle on ingress and one beat per cycle on
egress, sustained.

This document is the reference for the testbench and its reference model.
Cycle *k* is the clock period that starts at rising edge *k*. A transfer
"at edge *k*" is one whose handshake signals are sampled at edge *k*.

2 Ports
=======

2.1 Port list
-------------

The table below lists every port. Directions are seen from the engine.

==================== ===== ====== ========================================
Port                 Dir   Width  Meaning
==================== ===== ====== ========================================
``clk``              in    1      core clock, 800 MHz
``rst_n``            in    1      reset, active low, synchronous to ``clk``
``ing_tvalid``       in    1      ingress beat valid
``ing_tready``       out   1      ingress beat accepted when both high
``ing_tdata``        in    256    ingress data
``ing_tuser``        in    64     request header, first beat only
``ing_tlast``        in    1      last beat of a packet
``egr_tvalid``       out   1      egress beat valid
``egr_tready``       in    1      egress beat taken when both high
``egr_tdata``        out   256    read data
``egr_tuser``        out   64     completion header and poison bit
``egr_tlast``        out   1      last beat of a completion
``scN_cmd_valid``    out   1      one command this cycle
``scN_cmd_write``    out   1      command is a page write
``scN_cmd_page``     out   28     page number
``scN_cmd_tag``      out   8      command tag
``scN_cmd_credit``   in    1      one command credit returned
``scN_wd_valid``     out   1      one write-data beat this cycle
``scN_wd_data``      out   256    write data
``scN_wd_last``      out   1      last beat of a page
``scN_wd_poison``    out   1      beat must be discarded by the controller
``scN_wd_credit``    in    1      one write-data credit returned
``scN_rsp_valid``    in    1      one response beat this cycle
``scN_rsp_data``     in    256    read data
``scN_rsp_tag``      in    8      tag of the command answered
``scN_rsp_last``     in    1      last beat of a response
``scN_rsp_write``    in    1      response is a write acknowledgement
``scN_rsp_error``    in    1      controller error on this beat
``scN_rsp_credit``   out   1      one response credit returned
``scan_en``          in    1      scan shift enable
``scan_in``          in    8      scan chain inputs
``scan_out``         out   8      scan chain outputs
==================== ===== ====== ========================================

N is 0 or 1. Every output is driven by a register. Every input other than
``egr_tready`` is captured by a register before any logic. ``egr_tready``
acts in the cycle in which it is sampled, as AXI4-Stream requires.

2.2 Test ports
--------------

``scan_en`` must be 0 in functional operation. In the RTL, ``scan_out`` is
tied low and ``scan_in`` is unused. The chains are stitched after synthesis.

3 Ingress packets
=================

3.1 Request header
------------------

The header is the value of ``ing_tuser`` on the first beat of a packet. The
fields are listed below. ``ing_tuser`` on later beats is ignored.

========= ====== =========================================================
Bits      Field  Meaning
========= ====== =========================================================
[1:0]     op     0 read, 1 write-back, 2 configuration, 3 not defined
[7:2]     client client number, 0 to 63
[23:8]    tag    the client's tag, returned in the completion
[51:24]   page   page number
[59:52]   weight new weight of the client, configuration only
[63:60]   --     ignored
========= ====== =========================================================

3.2 Packet kinds
----------------

The packet kinds and their lengths are given below.

============= ============ ================================================
Kind          Beats        Data
============= ============ ================================================
read          1            ``ing_tdata`` ignored
write-back    128          beat *i* is 256 bits of the page, in order
configuration 1            ``ing_tdata`` ignored
============= ============ ================================================

A packet ends at the beat with ``ing_tlast`` set. The next beat starts a new
packet.

3.3 Malformed packets
---------------------

The engine answers each malformed packet as listed below.

============================ ===========================================
Case                         Outcome
============================ ===========================================
op = 3                       completion with status BAD_OPCODE; the
                             packet's beats are discarded up to tlast
read or configuration with   completion with status LENGTH_ERROR; no
more than one beat           effect; beats discarded up to tlast
write-back with tlast before the page is written to the controller as 128
beat 128                     beats, all with ``scN_wd_poison`` set, and
                             completes with status LENGTH_ERROR, or
                             CTRL_ERROR when its acknowledgement carries
                             an error (4.3)
write-back without tlast on  as above; beats after the 128th are
beat 128                     discarded up to and including tlast
configuration with weight 0  completion with status WEIGHT_REFUSED; the
                             weight is unchanged
============================ ===========================================

The header checks are made in the order below, and the first that applies
gives the status: op = 3 (BAD_OPCODE), a read or configuration longer than
one beat (LENGTH_ERROR), weight 0 (WEIGHT_REFUSED), the client share of 5.2
(RETRY), and the held write-back rule of 7.2 (RETRY). A retried write-back
reports RETRY even when its length is also wrong. The beats of a poisoned
write-back carry zero data on ``scN_wd_data``.

From releases 1.2.2 and 2.0.2 on, an admitted write-back with a length
error completes with CTRL_ERROR when its write acknowledgement carries an
error, and with LENGTH_ERROR otherwise. Earlier releases complete it with
LENGTH_ERROR in both cases (4.3).

A write-back with a length error is a full request in every other respect.
It takes a table entry and a staging slot, is ordered with other requests to
its page as in section 7, and its command is sent with ``scN_cmd_write`` set.
The controller discards the poisoned beats, so the page in memory is
unchanged.

4 Completions
=============

4.1 Completion header
---------------------

Every packet receives exactly one completion. The completion header is the
value of ``egr_tuser`` on the first beat. Bit 27 is valid on every beat.

========= ======= ========================================================
Bits      Field   Meaning
========= ======= ========================================================
[1:0]     op      op of the request (3 for BAD_OPCODE)
[4:2]     status  see 4.2
[10:5]    client  client of the request
[26:11]   tag     tag of the request
[27]      poison  this beat's data is poisoned (every beat)
[63:28]   --      0
========= ======= ========================================================

On beats after the first, ``egr_tuser`` holds only the poison bit, and the
other bits are 0.

4.2 Statuses
------------

The status codes are listed below.

===== ============== =====================================================
Code  Name           Meaning
===== ============== =====================================================
0     OK             done
1     LENGTH_ERROR   packet length wrong (3.3)
2     BAD_OPCODE     op = 3
3     WEIGHT_REFUSED configuration with weight 0
4     RETRY          not admitted, no effect, send again (5.3)
5     POISONED       read whose first response beat carried an error
6     CTRL_ERROR     write acknowledgement carried an error
===== ============== =====================================================

4.3 Completion kinds
--------------------

The completion of each request kind is given below.

=================== ======== ==============================================
Request             Beats    Status
=================== ======== ==============================================
read, admitted      128      OK or POISONED; beat *i* carries response
                             beat *i*, and bit 27 copies its
                             ``scN_rsp_error``
write-back,         1        OK, LENGTH_ERROR or CTRL_ERROR
admitted
configuration       1        OK or WEIGHT_REFUSED
any, not admitted   1        RETRY, LENGTH_ERROR or BAD_OPCODE
=================== ======== ==============================================

A one-beat completion has ``egr_tlast`` set, ``egr_tdata`` = 0 and
bit 27 = 0.

From releases 1.2.2 and 2.0.2 on, the status of an admitted write-back is
taken in the order below, and the first that applies gives it:

1. an error on the write acknowledgement (CTRL_ERROR);
2. a length error (LENGTH_ERROR);
3. otherwise OK.

A write-back with both a length error and an acknowledgement error
therefore completes with CTRL_ERROR, so that the NIC's error handler, which
counts controller faults from completion statuses, also counts a fault on a
malformed write-back. Earlier releases give the length error first. The
status of a write-back with both errors is given below for each release.

======= ===================== ==================
Release Level                 Status
======= ===================== ==================
1.0     ``boxfish_mte``       LENGTH_ERROR (1)
1.1     ``boxfish_mte``       LENGTH_ERROR (1)
1.2     ``boxfish_mte``       LENGTH_ERROR (1)
1.2.1   ``boxfish_mte``       LENGTH_ERROR (1)
1.2.2   ``boxfish_mte``       CTRL_ERROR (6)
2.0     ``boxfish_mte_g1100`` LENGTH_ERROR (1)
2.0.1   ``boxfish_mte_g1100`` LENGTH_ERROR (1)
2.0.2   ``boxfish_mte_g1100`` CTRL_ERROR (6)
======= ===================== ==================

A write-back that completes with CTRL_ERROR has been sent to the controller
in full, as its 128 data beats or, after a length error, as 128 beats all
with ``scN_wd_poison`` set. In the first case later reads return what the
controller holds. In the second the controller discards every beat, so the
page in memory is unchanged (3.3).

A read's completion header leaves before the read has finished, and a
write-back's after its acknowledgement. The entry is freed by whichever of
the two events comes second, within four cycles of it.

4.4 Egress handshake
--------------------

A beat moves at an edge where ``egr_tvalid`` and ``egr_tready`` are both
high. ``egr_tvalid`` stays high and the beat stays unchanged until it moves.
``egr_tready`` may change in any cycle. The beats of one completion are sent
together, with no beat of another completion between them. Gaps inside a
completion are allowed but are not expected with ideal link partners.

5 Admission
===========

5.1 Resources
-------------

A request header is admitted when the resources below are free.

========================= ============================================
Resource                  Held
========================= ============================================
conflict-table entry      from admission until the request has finished
                          at the controller and its completion header
                          has been sent
descriptor word           the word of the request's table entry, from
                          admission until the scheduler reads the
                          descriptor (reads and write-backs)
staging slot              write-back only, from admission until its
                          last beat has been written to the controller
========================= ============================================

The conflict table has DEPTH = 96 entries, and the staging buffer four page
slots. The descriptor store has 128 words, and a request's descriptor is
written to the word of its table entry, so words DEPTH to 127 are never
used. The store keeps the 128 words that the requirements give it. An entry
is freed only after the controller has answered its command, and the command
leaves only after its descriptor has been read, so the word of a newly
admitted request is always free. A write-back header waits until an entry
and a slot are both free, even when the match then answers it with RETRY.
A write-back takes a free slot in the bank that the drain does not need
next, and waits while every free slot is in that bank.

When a resource is short and the request can wait for it, the header waits.
While a header waits, ``ing_tready`` falls after at most four more beats and
stays low until the resource is free. A configuration packet and a request
that is answered with RETRY, LENGTH_ERROR or BAD_OPCODE at the header use
no table entry, no descriptor word and no slot.

5.2 Client share of the table
-----------------------------

Each client holds a reserve of one table entry. The other DEPTH - 64 = 32
entries are shared. A client has a request outstanding while it holds a
table entry, from admission until the entry is freed. The shared entries in
use are the sum over the clients of the entries each holds beyond its
first. A client with no request outstanding is always admitted
(subject only to staging slots). A client with one or
more requests outstanding is admitted only while fewer than DEPTH - 64
shared entries are in use. Otherwise its request is answered with RETRY and
has no effect. This keeps one client from taking every entry and stalling
the others at ingress.

5.3 Retry
---------

A request answered with RETRY has no effect. For a write-back, the 128 data
beats are accepted and discarded. RETRY is given in two cases:

* the client share of 5.2 is used up;
* the request is a write-back that would be held (7.2) while another
  write-back is already held.

A client that receives RETRY for a request to a page must send that request
again before it sends any newer request to the same page. More generally, a
client must not send a request to a page while one of its own write-backs
to that page is outstanding or has been answered with RETRY and not yet
sent again. With this rule, a retried write-back can never overtake a newer
one, and a read sent after a retried write-back can never return the older
data with status OK. The engine does not check the rule.

5.4 Local completion queue
--------------------------

Completions that need no table entry (configuration, RETRY, LENGTH_ERROR of
a read or configuration, BAD_OPCODE) wait in a queue of four entries in
ingress order. While that queue is full, every header waits, whatever its
kind. Up to three more such completions wait in the egress merge, so with
egress stopped the queue is full once seven are pending.

6 Configuration and scheduling
==============================

6.1 Weights
-----------

Each client has one weight from 1 to 255, used by both subchannel
schedulers. Every weight is 1 after reset. A configuration packet for
client *c* with weight *w* > 0 sets the weight of *c* to *w*. The new value
is used from the next time the round reaches *c*. A turn of *c* that starts
between the acceptance of the configuration header and its completion takes
either weight, whole. The completion of the configuration packet leaves
after the weight has been written.

6.2 Subchannel selection
------------------------

Bit 0 of the page number selects the subchannel. Pages with bit 0 = 0 go to
subchannel 0.

6.3 Order of issue on a subchannel
----------------------------------

Each subchannel issues commands in the order below.

1. Write-backs that are not held, in order of admission. Two of the eight
   command credits are kept for write-backs, so a read is issued only while
   three or more command credits are free.
2. Reads, by weighted deficit round-robin over the 64 clients. When the
   round reaches a client whose first queued read is not held, the client's
   deficit is loaded with its weight, and the client is served, one read a
   turn, until the deficit is spent, its queue empties or its first read is
   held. The round then moves to the next client. A client whose first read
   is held, or whose queue is empty, is skipped and keeps no deficit.

Reads of one client on one subchannel are issued in order of admission.
The round visits the clients in ascending order, from 63 back to 0, and
moves only when a read is issued. After reset the round starts at client 0.
Write-backs are not charged to any deficit.

6.4 Fairness
------------

With every client backlogged and none held, the reads issued on a
subchannel over a full round are in proportion to the weights, exactly. A
client whose first read is held never stops another client's reads.

7 Same-page ordering
====================

7.1 Rules
---------

Requests to one page are ordered as below. "Earlier" means admitted earlier.
Requests to different pages are not ordered.

* A write-back waits until every earlier request to its page has finished.
* A read waits until the latest earlier write-back to its page has finished.
* Reads of one page run together, in any order.

A read finishes when its last response beat has arrived at the engine. A
write-back finishes when its write acknowledgement has arrived. A request
that has finished no longer takes part in matching, even though its entry
may still be held for its completion.

The table compares each new header with every unfinished entry in the cycle
of admission, and the new entry is visible to the next header. A request
that finishes in the same cycle in which a later request to its page is
matched is seen as finished. Only the finish is seen in the same cycle. The
client counts of 5.2, the held write-back of 7.2 and the free entries are
taken as they stood at the start of the cycle, so a freed entry can be
given out again from the next cycle.

7.2 Held requests
-----------------

A request that must wait is held. A held read waits in its client's queue.
A held write-back keeps its staging slot, and its data is accepted at full
rate. At most one write-back is held at a time. It counts as held from its
admission until its last beat has been written to the controller. A
write-back that would be held while another is held is answered with RETRY.
The other three slots then keep one free slot in each bank, so fill and
drain keep alternating between the banks.

7.3 Outcome
-----------

For every page, the data returned by a read is the data of the latest
write-back to that page that was admitted before it and not retried, or the
initial content if there was none. A write-back with a length error leaves
the page unchanged.

8 Subchannel link
=================

8.1 Commands
------------

A command is one beat of ``scN_cmd_valid`` with its page, tag and write
flag. Each command carries one whole page. The tag is the number of the
conflict-table entry of the request, from 0 to DEPTH - 1. The engine starts
with 8 command credits on each subchannel and spends one per command. The
controller returns one credit for each pulse of ``scN_cmd_credit``.

8.2 Write data
--------------

A write-back's 128 beats are sent on ``scN_wd_*`` after its command has been
sent, with ``scN_wd_last`` on the 128th beat. Write data follows the order of
write commands on that subchannel. The engine starts with 256 write-data
credits on each subchannel and spends one per beat. The controller returns
one credit for each pulse of ``scN_wd_credit``. One drain serves both
subchannels in the order of write commands, so the write data of one
subchannel can wait for the other's write-data credits.

8.3 Responses
-------------

The controller answers a read with 128 response beats in order, the last
with ``scN_rsp_last`` set, and a write with one beat with ``scN_rsp_write``
and ``scN_rsp_last`` set. The beats of one response follow each other with
no beat of another response between them. Responses to different commands
may come in any order. The controller starts with 16 response credits,
spends one per beat, and the engine returns one per beat, write
acknowledgements included, as the beat leaves its read skid FIFO, by a
pulse of ``scN_rsp_credit``.

8.4 Credit timing
-----------------

A credit pulse received at edge *k* may be spent by a transfer at edge
*k* + 2 or later. The controller must never send a response beat without a
credit. The engine never sends a command or a write-data beat without a
credit.

9 Reset
=======

9.1 Entering reset
------------------

Let edge 0 be the first edge at which ``rst_n`` is sampled low. The events
below follow.

=================================================== ==========================
Cycles                                              At the ports
=================================================== ==========================
1 until reset ends                                  ``ing_tready`` is low
1 up to and including the cycle in which reset ends ``egr_tvalid``, every
                                                    ``scN_cmd_valid``,
                                                    ``scN_wd_valid`` and
                                                    ``scN_rsp_credit`` are low
=================================================== ==========================

Every transfer at edges 0 to *r* + 2 is void on both sides of every port,
and inputs count from edge *r* + 3 (*r* is defined in 9.2). This holds from
releases 1.3 and 2.1 on. Earlier releases count a credit or a response beat
that a subchannel port samples at edge *r* + 2. All requests in flight are
lost, with no completion.

The engine's reset is the channel's reset. The two subchannel controllers,
and the transport block's ingress sender and egress receiver for this
engine, are reset by the same signal. Each side drops its partial packet,
and both ends of each link restart from the initial credit counts.

9.2 Leaving reset
-----------------

Let edge *r* be the first edge at which ``rst_n`` is sampled high. Reset
ends at the first cycle in which ``ing_tready`` is high, which is no later
than cycle *r* + 8. The first beat may be sent in that cycle. From edge *r*
on, the controllers may send responses only for commands sent after reset.

9.3 Shortest reset
------------------

The block accepts a reset of one edge: ``rst_n`` sampled low at edge 0 and
high from edge 1 on. Cycle *k* starts at edge *k*. The reset tree registers
``rst_n`` once at the root and carries it to the units over a branch stage
and a leaf stage, so every unit samples its reset high at edge 3 and holds
its reset values from cycle 3. The copies that hold the port outputs low are
stretched over the same three stages, so the outputs are low in cycles 1 to
3 and may rise from cycle 4, after every unit has been reset. A longer reset
lengthens both by the same number of cycles. No shorter reset exists,
because ``rst_n`` is synchronous and must be sampled low at least once.

9.4 State after reset
---------------------

After reset, every table entry and staging slot is free, every read queue
is empty, every weight is 1, every deficit is 0, the command credits are 8, the
write-data credits are 256, and the response skid FIFOs are empty.

10 Latency and rate
===================

10.1 Latency
------------

Without contention, that is with no earlier packet waiting at ingress, no
other request of that subchannel outstanding and every command credit of
that subchannel free, a read or write-back header accepted at edge *a*
produces its command at the subchannel port with ``scN_cmd_valid`` sampled
high at edge *a* + *n*, with *n* at most 12. The testbench reports the
largest *n* as the figure ``cmd_latency_cycles``.

10.2 Rate
---------

With link partners that take and give one beat per cycle on every channel,
the engine moves at least 990 beats per thousand cycles on ingress and on
egress, in a sustained mix of reads and write-backs from 64 clients. The
testbench reports these as ``ingress_permille`` and ``egress_permille``.
Controller gaps (refresh, turnaround) are tested for correctness only.

11 Where requests meet
======================

The outcome wherever two requests can meet on one resource is listed below.

=================== ======================================================
Meeting             Outcome
=================== ======================================================
one page            section 7: write-backs in admission order, reads
                    after the write-back before them, reads of one page
                    in any order
one table entry     an entry is reused only after its completion header
                    has been sent and its request has finished; a tag on
                    the link is never shared by two outstanding commands
one staging slot    a slot is filled by one write-back and reused only
                    after its last beat has been written to the
                    controller
one descriptor word written for the request in its table entry, and again
                    only after the scheduler has read it, because the
                    entry is freed after the answer to the command
one credit          a credit returned at edge *k* and one spent at edge
                    *k* are both counted; the count never exceeds the
                    initial value
completions         completions of different requests leave in any order;
                    completions that use no table entry leave in ingress
                    order among themselves
same client,        reads of one client on one subchannel issue in
one subchannel      admission order
=================== ======================================================
