..
   ============================================================================
   protocol_model.rst
   Murphi models of same-page ordering
   ============================================================================

=======================================
Boxfish-MTE same-page ordering models
=======================================

1 Models
========

Two Murphi models check the same-page ordering of the Boxfish-MTE interface
specification (sections 5, 7, 8 and 11) at the smallest size at which
requests collide. Both are in ``model/`` and run with ``make model``.

1.1 Message model
-----------------

``model/mte_messages.m`` has three kinds of process: the clients, the engine
and one subchannel controller. They exchange the messages below, and a
message that its receiver does not expect in its present state stops the
check with an error.

==================== ==================== =====================================
Message              From, to             Content
==================== ==================== =====================================
request header       client, engine       op, client, tag, page
write data           client, engine       one page as one value, same packet
completion           engine, client       client, tag, op, status, read data
command              engine, controller   write flag, page, tag (entry number)
write data           engine, controller   one page, no tag
response             controller, engine   tag, write flag, read data
credit               both ways            command, write-data and response
==================== ==================== =====================================

The engine holds the conflict table, the one held write-back and its wait
set, the client counts of section 5.2, the staging slots and descriptor words
as counts, one read queue per client, the write-back queue, the write-data
queue in command order, and the local completion queue. Admission, RETRY and
the ingress stall follow sections 5.1 to 5.4. The scheduler issues the oldest
unheld write-back first and a read only when no unheld write-back is queued
and more command credits are free than the write-back reserve. Among clients
whose first read is not held, any may be chosen, which covers every weighting
of the round-robin. The controller runs its commands in any order, pairs
write data with the oldest write command still waiting for data, and returns
each credit when its command, data or response buffer frees.

Clients obey the client rule of section 5.3. A client sends nothing to a page
while its own write-back to that page is outstanding or waits to be sent
again, and it sends a retried request again before any newer request to that
page. Write-back data is a value of 0 or 1 chosen by the client, and every
page starts at 0.

1.2 Pipeline model
------------------

``model/mte_table_pipeline.m`` models the conflict table one clock cycle per
rule. Each entry has valid, issued, drained, finished and sent (completion
header taken by egress) bits, its op, client and page, and for a read its
waiting bit and wait index. The table also holds the held write-back and its
wait set, the client counts and the staging and descriptor counts. A cycle
carries at most one new header, one finish pulse from the controller and one
event from the scheduler, the write-data drain or egress. All decisions of a
cycle are taken on the registered state, and the results are written at the
end of the cycle, as in the RTL.

Only the bypass of section 7.1 is modelled. An entry that finishes in the
cycle of a lookup is left out of the match. No other value is forwarded. An
entry is freed at the end of the cycle in which it has both finished and had
its header sent, and it can be allocated from the next cycle. The allocated
entry is chosen freely among the free entries, so the result holds for any
allocation order.

2 Sizes
=======

The sizes below are those of the two models against the specification.

========================== ============== ============== ==============
Parameter                  Specification  Message model  Pipeline model
========================== ============== ============== ==============
clients                    64             2              2
tags per client            65,536         2              unbounded
pages                      2^28           2              2
table entries (DEPTH)      128            3              4
shared entries             DEPTH - 64     1              2
staging slots              4              2              2
descriptor words           128            2              3
subchannels                2              1              1
command credits            8              2              not modelled
credits kept for writes    2              1              not modelled
write-data credits         256 beats      1 page         not modelled
response credits           16 beats       1 response     not modelled
local completion queue     4              1              not modelled
data values                256 bits       0 or 1         not modelled
========================== ============== ============== ==============

Both models have fewer descriptor words than table entries, so the
descriptor stall is reached. In the design this stall occurs only with a
DEPTH above 128. With two clients and two tags each, the message model has
four requests for three entries, so the client share of section 5.2 is used
up and RETRY is given. Two staging slots leave one slot free beside the held
write-back.

3 Properties
============

The properties below are checked in every reachable state or at the event
named. A reference order records, for each admitted request, the requests to
its page that were admitted before it and had not finished. A request that
finishes in the cycle of the admission counts as finished, as section 7.1
states.

=========== ========================================================= =========
Kind        Property                                                  Model
=========== ========================================================= =========
ownership   an entry is allocated only when free                      both
ownership   a command's tag is not that of a command still at the     message
            controller
ownership   one table entry for each outstanding client tag           message
ownership   staging slots in use equal the undrained write-backs, and both
            descriptor words in use equal the unissued requests
ownership   no credit count exceeds its initial value, and nothing is message
            sent without a credit
ownership   the held write-back is valid and not drained, the wait    both
            set names only earlier unfinished entries of its page,
            and a waiting read names an earlier unfinished
            write-back of its page
data        a read completed with OK returns the value of the latest  message
            write-back to its page admitted before it and not
            retried, or the initial 0 (section 7.3)
order       at issue, no earlier unfinished request to the page is a  both
            write-back, and none at all for a write-back (section
            7.1)
order       the controller never holds a write and another command    message
            to one page
deadlock    once the clients stop sending, every state leads to an    both
            empty table, and a state whose only move is an idle
            cycle is an error
protocol    every message is one its receiver expects                 message
=========== ========================================================= =========

The deadlock check uses a flag by which the clients stop sending at any
point. From then on no new or retried request is sent, and every step of the
engine and controller moves a request forward, so the run ends, and a state
with no move left that still holds a request is a deadlock. The
check is run with ``--deadlock-detection stuttering``. It replaces the
liveness property of the checker, which took longer than the exploration
itself.

4 Results
=========

The clean models pass every property. The table below gives the figures of
``make model`` with two threads, the C compiled with ``-O2 -mcx16``.

=============== ============ ============= ========= ========
Model           States       Rules fired   Run time  Result
=============== ============ ============= ========= ========
message model   11,871,292   40,740,952    235 s     passed
pipeline model  38,701       813,722       15 s      passed
=============== ============ ============= ========= ========

Every check was seen to fail once. ``make model-faults`` applies each patch
below to a copy of its model and expects the failure named. State counts of
failing runs vary slightly between runs because of the two threads.

====================================== ======== ================ ======================
Patch (tests/cases)                    Model    States           Failure
====================================== ======== ================ ======================
model_read_skips_writeback.patch       message  about 1,900      order at issue
model_same_cycle_finish.patch          pipeline about 2,900      wait set invariant
model_same_cycle_finish_deadlock.patch pipeline 24,000 to 30,000 deadlock
====================================== ======== ================ ======================

With the order check also removed, the first fault is caught by the
controller invariant, and with that removed too, by the data check at the
client ("read returned the wrong data"). These layered runs were made by
hand and are not kept as patches.

5 Counterexamples and bench tests
=================================

Each counterexample below is to be a directed test of the testbench. Page P
is any page, and its subchannel is the one that bit 0 selects.

5.1 Read that does not wait for its write-back
----------------------------------------------

With reads that ignore the write-back before them, the message model found
the sequence below.

1. Client 0 sends a write-back W to page P with data D1, and it is admitted.
2. Client 1 sends a read R to page P in the next packet.
3. W's command is issued and its data drained, and the controller writes
   the page.
4. R's command is issued before W's write acknowledgement has arrived.

The bench test sends these two packets back to back while the controller
model holds W's acknowledgement for 200 cycles. It passes when no read
command for page P appears on ``scN_cmd_*`` before the cycle after W's
acknowledgement, and R completes with OK and data D1.

5.2 Write-back matched in the cycle in which a read finishes
------------------------------------------------------------

With the finishing entry kept in the match, the pipeline model found the
sequence below, in four cycles.

1. A read R to page P is admitted, its command is issued, and its
   completion header is sent.
2. In the cycle in which R's last response beat arrives, a write-back W to
   page P is at the match stage.
3. W records R in its wait set and becomes the held write-back. The finish
   pulse of that cycle does not reach W's new wait set, and R is freed at
   the end of the cycle.
4. W waits for ever. Every later write-back that would be held is answered
   with RETRY.

The bench test cannot see the match stage, so it sweeps the offset. Read R
to page P is sent, and the controller model returns R's 128 beats at a fixed
time. Write-back W to page P is sent so that its header arrives from 16
cycles before to 16 cycles after R's last response beat, one run for each
offset. Each run passes when W's command is issued and W completes with OK
within 1,000 cycles, and a read of P sent after W returns W's data.

The mirror case is covered by the same model: a read matched in the cycle in
which the acknowledgement of the write-back before it arrives must not wait.
Its bench test sweeps a read header around the write acknowledgement in the
same way and passes when the read completes.

5.3 Write data paired by controller slot
----------------------------------------

The first run of the message model failed in its own controller, which gave
write data to the lowest-numbered waiting write command instead of the
oldest. The sequence is below, and a bench controller model can make the
same mistake.

1. A read R to page P1 is issued and takes the controller's first command
   buffer.
2. Write-back W1 to page P1 is admitted and held behind R.
3. Write-back W0 to page P0 is issued into the second buffer, and its data
   is not yet drained.
4. R completes, and W1 is issued into the freed first buffer.
5. W0's data arrives and is paired with W1.

The bench test runs this sequence with write-data credits withheld until
both commands have been sent, and then reads both pages. It passes when each
page returns its own write-back's data.

6 Decisions for the specification
=================================

The specification is silent on the points below. The models take these
answers, and each should be added to the section named.

1. Section 5.2. A client has a request outstanding while it holds a table
   entry, from admission until the entry is freed. The shared entries in use
   are the entries of every client beyond its first.
2. Section 7.1. The client counts, the held write-back and the free entries
   are read as registered at the start of the cycle. A write-back that would
   be held is answered with RETRY in the cycle in which the held write-back
   writes its last beat, a header sees its client's count before an entry
   freed in the same cycle, and a freed entry can be allocated from the next
   cycle.
3. Section 7.1. The finish pulse clears the waiting bit of every read whose
   wait index names the finishing entry and that entry's bit in the wait
   set. A wait is never cleared later by reading the finished bit, because
   by then the entry can have been freed and given to a later write-back to
   the same page, which would wait for the read.
4. Section 7.1. The latest earlier write-back of a read is found without an
   age order. When the held write-back matches the page it is the latest,
   and otherwise at most one unfinished write-back matches. The models
   assert this.
5. Section 11. A cycle can free two entries, one by a finish and one by a
   completion header, and allocate a third, so a client count moves by up
   to two down and one up in a cycle. With both subchannels finishing, three
   entries can be freed in one cycle.
6. Section 4.3. A read's completion header leaves before its last response
   beat arrives, and a write-back's header after its acknowledgement. The
   entry is freed by whichever event comes second.
7. Section 8.2. Write data carries no tag, so the controller must pair it
   with write commands in arrival order. A held write-back is issued after
   later unheld ones, so drain order is command order and not admission
   order.

7 Limits of the models
======================

The message model was cut down after a first version with length errors and
credits in flight passed 25 million states without finishing in seven
minutes. The pipeline model first ran for 19 minutes with the checker's
liveness property and no symmetry, and now uses symmetry of clients, pages
and entries and the deadlock flag of section 3. The models leave out the
items below.

* Length errors. A write-back with a length error is ordered like any other,
  so only its effect on the page is lost, which is a data rule of section
  7.3 for the bench.
* Controller errors (POISONED, CTRL_ERROR), configuration packets, weights,
  BAD_OPCODE and reset.
* The second subchannel. Pages of different subchannels never match, but
  two finishes in one cycle are not modelled.
* Beats and credit delay. A page is one message, and credits return in the
  step that frees them.
* In the pipeline model, command credits, the write-back priority and the
  order of one client's reads. The scheduler there may issue any request
  that is not held, which includes every order the design allows.
* In the message model, more than one egress completion in flight. Egress
  is a single place that the client empties.

8 Running the models
====================

``make model`` builds and runs both models, and ``make model-faults`` runs the
three broken variants. The make include is ``model/model.mk``, with its
output in ``build/model`` (``MODEL_BUILD``). It needs the Debian package
rumur, and it stops with a message when the checker is missing. Neither
target runs in CI, because the message model takes about four minutes.
