..
   ============================================================================
   design_review.rst
   Findings of the plan review and their cover
   ============================================================================

===========================
Boxfish-MTE design review
===========================

1 Review
========

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it (area and
pins against the floorplan, budgets across boundaries and corners, the clock
and power plans and the design's hazards), recomputed its budgets and
reported only faults that they could show. The plan was fixed after the
review, and its current state is the Boxfish-MTE design plan.

A finding is rated high when its case loses, repeats or corrupts data,
stalls a client or misses a target, medium when it costs rate or margin
only, and low when a check already in the flow would catch its case. Bench runs are named by their ``+test`` argument and flow runs by what
they check. A finding is closed when its covering test or run passes.

2 Findings
==========

Findings R1 to R14 came from the review. H1 is a hazard that stood in the
plan from the start, and S1 to S4 are later cases that also held against the
plan as reviewed. M1 to M3 are mutants of release 1.1's RTL that the bench
of release 1.1 did not catch. R20 to R23 came from the review of the plan
for releases 1.2 and 1.2.1 (spare cells and the first metal-only change),
whose fixes are in the Boxfish-MTE design plan, section 7.5, and in the flow
library notes. R24 to R28 came from the review of the plan for release
2.0, the speed grade, whose fixes are in the Boxfish-MTE design plan,
section 10. R29 to R33 came from the review of the plan for releases 1.2.2
and 2.0.2, which change one completion status on the released bases through
the metal layers alone (Boxfish-MTE interface specification, section 4.3).
Their fixes are in the Boxfish-MTE interface specification, at the sections
named. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 32 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - ``egr_tready`` taken through a port register arrives a cycle late, so a beat is lost when ready falls or sent twice when it stays high.
     - high
     - ``egr_tready`` enables the egress output register's clock gate in the cycle it is sampled, and that stage sits at the west pins.
     - ``+test=backpressure``, sign-off slack
   * - R2
     - Write-backs wait for their client's round-robin turn while holding slots. With 64 clients each sending a read and a write-back, ingress stops near cycle 6,550, at about 580 permille.
     - high
     - Unheld write-backs go first in admission order, with two command credits kept for them and no deficit charge.
     - ``+test=workload``
   * - R3
     - The write acknowledgement frees the entry before the egress merge reads its context, so a reused entry returns client 50's tag on client 12's write-back.
     - high
     - Finish and free are separate. An entry stops matching at finish and is freed once the merge takes its header.
     - ``+test=full``
   * - R4
     - With DEPTH above 144, more requests are admitted than the 128-word descriptor store holds, so a descriptor is overwritten.
     - high
     - Admission needs a free entry, a free descriptor word and, for a write-back, a free slot. DEPTH stays at or below 144. In release 1.1 the descriptor word is the one of the request's table entry, so DEPTH is at most 128 and no word can be taken twice.
     - ``+test=full``, the descriptor order assertion of ``make lockstep``
   * - R5
     - Every request to a page is serialized, so readers of a hot page wait on each other and the rate falls to about 790 permille.
     - medium
     - Reads of one page run together. A write-back waits for all earlier requests to its page, a read for the latest earlier write-back.
     - ``+test=conflict``
   * - R6
     - A reset in mid-packet leaves the transport block out of step, so a leftover write-back beat decodes as a request and a cut completion has no ``egr_tlast``.
     - high
     - The transport ends and both controllers are reset with the engine, and the port states around reset are specified.
     - ``+test=reset``
   * - R7
     - The synchronous reset misses registers behind clock gates whose enable is low in reset, so weights and credit counters stay unknown.
     - high
     - The reset is ORed into the gate enable of each reset bank behind a gate.
     - four-state reset simulation, ``+test=reset``
   * - R8
     - A client skipped while its first read is held keeps adding its weight, reaches a deficit of 7,960 and then takes 500 turns in a row.
     - high
     - The deficit is loaded with the weight at each turn, and nothing carries over a skip.
     - ``+test=fairness``
   * - R9
     - Four write-backs held behind one read take all four slots, and the next write-back to an idle page stops ingress for all clients.
     - high
     - Held write-backs are limited, and one beyond the limit gets RETRY with no effect. S3 set the limit to one.
     - ``+test=retry``
   * - R10
     - A header beat makes a page 129 beats, so one page per 128 cycles cannot be met, and a figure counting header beats hides the loss.
     - high
     - Headers ride in TUSER on the first beat. The rate goals were raised from 980 to 990 permille.
     - ``+test=workload``
   * - R11
     - Drain and egress serve one subchannel at a time, so a refresh of 236 cycles inside a read or a drain stalls the engine.
     - high
     - Reads return back to back once started, and the write-data credit is two pages. A dual drain was not adopted, since one drain holds the rate with ideal partners.
     - ``+test=backpressure``, rate reported
   * - R12
     - The stock dont-use list bars ``SDF*`` and ``ICG*``, so scan and gating would need mux and latch cells and about 25,000 more instances.
     - high
     - The technology set-up is generated from the kit and keeps ``SDFHx1`` and ``ICGx1``.
     - generated dont-use list, scan flops in the placed design
   * - R13
     - The supply stacks to the macros pass through the reserved M7 band, so the top level would route over their pads.
     - high
     - The M9 straps over the band are fixed, their M7 pads are LEF obstructions, and the band is widened to keep a third of the tracks free.
     - M7 free-track script on the routed layout and the LEF
   * - R14
     - A 0 ps minimum input delay is estimated to need about ten hold buffers per input bit.
     - medium
     - Partly rejected. Budgets count from the mean clock arrival, so one or two cells an input remain, counted in the instance budget.
     - hold at the fast corner, hold cells in the run record
   * - H1
     - A lookup hits an entry that finishes in the same cycle and waits for it, so the request waits for a release that has already passed.
     - high
     - An entry finishing in the cycle of a lookup is seen as finished (interface specification, section 7.1).
     - Murphi pipeline model, ``+test=conflict``
   * - S1
     - A retried write-back is sent again after a newer write-back of the same client to the same page, so the older data is written last.
     - high
     - A retried request is resent before any newer request to its page (section 5.3). Clients in the testbench follow this rule.
     - ``+test=retry``, ``+test=random``, Murphi message model
   * - S2
     - One client takes every table entry, and the other clients stall at ingress behind it.
     - high
     - Each client has a reserve of one entry, and a request beyond the common part gets RETRY (section 5.2).
     - ``+test=retry``, ``+test=fairness``
   * - S3
     - With two write-backs held, one in each bank, a released one drains from the bank whose only free slot is filling, so fill and drain meet in one single-port bank.
     - high
     - One write-back may be held, and a second gets RETRY (section 7.2).
     - ``+test=retry``, ``+test=workload``
   * - S4
     - At DEPTH = 96 no more than 96 requests hold a descriptor word, and the free list takes the lowest free word, so descriptor words 96 to 127 and their free-list bits and link state (544 flops and 32 clock gates) are never used and cost area only (Boxfish-MTE design plan, section 5.6.2).
     - medium
     - Fixed in release 1.1. Each request's descriptor word is the one of its table entry, the free list is gone and the link state covers the 96 entries only (Boxfish-MTE design plan, section 5.6.2). Words 96 to 127 of the 128-word store remain unused, because the requirements fix its size.
     - ``make lockstep`` (release 1.0 beside 1.1 over the twelve bench runs, no difference at any port), sign-off's bench and mutants checks
   * - M1
     - The clock gate of a conflict-table entry's fields opens on every grant of the lowest free entry, also when the header is not admitted (mutant 13 of sign-off's mutants check, ``alloc_claim`` stuck at 1 for entry 94).
     - medium
     - None needed. The fields of a free entry are never read, and the next admission writes them again, so no port can show the change. The reference model's entry context assertion holds every bench run to this. A completion must carry the context of the request whose command still owns the entry's tag, and a command the page and kind of a request that waits for one.
     - entry context assertion in every bench run, ``make bench-assert-bad``, and sign-off's mutants check, where the mutant survives as expected
   * - M2
     - The head of read queue 10 (client 10 on subchannel 0) is rewritten also by a refresh of queue 74 (client 10 on subchannel 1), because one bit of the queue compare is lost (mutant 27 of sign-off's mutants check, ``refresh_queue[6]`` stuck at 0).
     - high
     - None in the RTL, which is correct. The bench test ``queue_refresh`` queues one read of client 10 on subchannel 0 and three on subchannel 1, and the first read of each queue waits for a write-back whose acknowledgement is held. Subchannel 1's write-back is acknowledged first, so queue 74 is popped and refreshed while queue 10 still holds its read. A read issued on subchannel 0 before its own write-back is acknowledged fails the test, and the reference model fails a command on the wrong subchannel or with no request of its page waiting.
     - ``+test=fairness +then=queue_refresh``, sign-off's mutants check
   * - M3
     - While the last linked descriptor is word 10 and no other read is linked, the held flag of word 10 is taken again every cycle from the link's wait entry, so a finish of that entry seen earlier is forgotten and the word stays held (mutant 106, ``link_valid`` stuck at 1 in ``new_here`` of word 10).
     - high
     - None in the RTL, which is correct. The bench test ``held_link`` holds the acknowledgement of a write-back in entry 0 and sends a read of client 5, reads of eight other clients and a second read of client 5 to its page. The second read takes entry 10 and is linked behind the first, and no read follows it. Once the write-back is acknowledged, the read in entry 10 must issue within 400 cycles. The test also fails when that read is not in entry 10, because the case would then be missed.
     - ``+test=conflict +then=held_link``, sign-off's mutants check
   * - R20
     - The router moves neighbouring wires and clock trunks when it routes on a routed database, and the ``egr_tvalid`` and ``ing_tready`` pins lie either side of the clock pin. A trunk that moves near the root shifts whole subtrees, while 1.1's worst hold slack is +4.8 ps at FF, and a stage that adds no cell cannot mend hold.
     - high
     - The metal-only stage routes only the nets whose pins the change file moves, with every other net held as special wiring, and stops when the routed nets differ from them. Hold after the change is judged on sign-off's extraction.
     - ``make metal-routes-bad``, sign-off's frozen check (``nets_rerouted`` against the change file) and hold at FF in both modes in the release run of 1.2.1
   * - R21
     - 1.2's base cannot be shown equal from a clean checkout of 1.2.1: ``build/`` is not committed, the GDS merge stamped each structure with the time of writing, and the thread count is not fixed by the records.
     - high
     - The GDS is written without time stamps. 1.2's release records the digests of its base DEF and GDS, the thread count and the step versions in the releases table, and the 1.2.1 build rebuilds the base and stops unless both digests match.
     - ``make base-check`` in the release run of 1.2.1, ``make base-check-bad``
   * - R22
     - Spare flops with every input tied and no output connected fall off the scan chains and the ``scan_en`` tree, so a used spare flop would be an unscanned register.
     - medium
     - Spare flops are created before the chains are stitched and sit in the eight chains, with scan enable on the ``scan_en`` tree and the clock on an ungated leaf, so that only D is tied.
     - ``make scan-flush`` and the spare flops and chain lengths of ``make layout-report`` in the release run of 1.2, sign-off's scan check
   * - R23
     - R17's VSS drop is 6.286 mV against a 0.90% share of 6.300 mV, at the descriptor store's supply pins, where the plan puts dense spare groups. Clocked spare flops there, or cells on the rail ends at the store's halo, can use up the last 0.014 mV.
     - medium
     - Spare groups beside the macros stand past the first M9 strap of each supply, and placement keeps cells off the rail dead ends beside the macros (Boxfish-MTE design plan, section 8). The spares' share of power and drop is stated.
     - static drop per rail in the release run of 1.2, against 0.88% on VDD and 0.90% on VSS
   * - R24
     - Scaling the block's drop shares by the clock (1.21% VDD, 1.24% VSS) takes the top level's share down while four faster engines push more current through the top's grid, and R27's 6.29 mV at 60.11 mW scales to about 1.30% at the 87 mW cap.
     - high
     - The speed grade keeps the 800 MHz shares, 0.88% on VDD and 0.90% on VSS, and strengthens its grid below M8 over the macros, where the analysis placed the drop (Boxfish-MTE design plan, section 10.4).
     - static drop per rail in the release run of 2.0 (R35), against 0.88% and 0.90%
   * - R25
     - An RTL change made for the grade respins the 800 MHz level, whose frozen check and base check stop its build on main, and the failing families sit beside the descriptor store, where R27 leaves 0.014 mV of the VSS share and 2.3 ps of hold.
     - high
     - The grade closed on the current RTL by sizing, Vt, placement and buffering (R30), so no define and no release 1.3 were needed. Library options default to the 800 MHz flow, and main's base check shows release 1.2's base unchanged.
     - ``make base-check`` on main before each landing, and in the 800 MHz run at 2.0's commit (R36)
   * - R26
     - With the grade's limits locked, a clean checkout of 2f8552e lacks a locked file and ends SIGNOFF FAIL at its lock check, and release 1.0 differs from the locked bench.
     - medium
     - The releases table lists each release's locked files by digest, and an older release is signed off again from its commit with today's locked files copied in.
     - run R28, release 1.2.1 signed off again from 2f8552e (releases table, sections 4 and 5)
   * - R27
     - The spares' reach rule of design plan section 7.5 gives no reach when the grade signs off with a few picoseconds of slack.
     - medium
     - The grade states its own rule from the 80 ps that it keeps on the port paths and the egress ready path, which gives a reach of 27 um and 87 groups, counted against the cell cap, power and drop before layout (Boxfish-MTE design plan, section 10.5).
     - the grade's layout report in R35 (groups, reach against the rule, cells with and without spares), and the kept slack on those paths at sign-off
   * - R28
     - Both grades' views would carry the cell name ``boxfish_mte`` with equal abstracts, so a library holding both can pair the 800 MHz layout with the grade's timing.
     - medium
     - The grade's views carry the cell name ``boxfish_mte_g1100``, written from the signed-off layout, and the views check reads the renamed GDS, netlist and SPEF back as equal to the signed-off files but for the name.
     - the grade's views check in R35, ``make views-identity-bad``
   * - R29
     - An ECO configuration under a new file name is taken to fail sign-off's lock check, and its design file names patched copies of the RTL and bench in the build folder, which a clean checkout lacks.
     - high
     - Partly rejected. A configuration that includes its level's locked limits passes the lock check. Kept: CI must apply the patches of ``eco/`` (``make eco-sources``) before sign-off's lock, design and bench checks on both ECO configurations.
     - CI
   * - R30
     - The new gates were first planned between the registered response and the egress header. The status depends on the conflict table's completion lookup, indexed by the port's tag register, so the changed cone crosses the staging columns twice and ends at the status bits of every skid FIFO entry.
     - high
     - The setup slack of these paths is read on sign-off's extraction of the released layouts before spares are chosen, and it sets the number of gates in series and the wire length. Where the slack is short, the change is placed after the FIFO.
     - setup at SS on the changed paths in the release runs of 1.2.2 and 2.0.2, with the slack before and after in the run record
   * - R31
     - Only release 1.2's base has recorded digests. A record of release 2.0.1's base written from a rebuild compares the rebuild with itself.
     - medium
     - Release 2.0.1's base identity is recorded only after a rebuild at 8 threads gives an ECO-stage DEF whose SHA-256 begins with ``c34bbc0d45d2``, the digest of release run R42. Release 1.2.2 starts from release 1.2's recorded base, with release 1.2.1's lines and the new ones in one change file.
     - the base check of both levels in the release runs of 1.2.2 and 2.0.2, and ``nets_rerouted`` in sign-off's frozen check
   * - R32
     - The specification kept LENGTH_ERROR for a write-back with both a length error and an acknowledgement error, and said that a write-back completing with CTRL_ERROR had been sent to the controller in full.
     - medium
     - The specification states the new rule and the status by release, and its sentence on CTRL_ERROR also covers a write-back sent as poisoned beats (sections 3.3 and 4.3). The integration notes state the same.
     - the specification's table of status by release, and the patched bench's directed case on each subchannel
   * - R33
     - In the patched RTL, status bit 2 equals the response error for reads and writes alike, so a synthesis that merges registers folds two bits of each skid FIFO entry into one, and a change written from the difference of two netlists would leave one bit on its old function.
     - low
     - The change is written from the next-state functions of the changed registers in the patched RTL, and it is checked against a synthesis that keeps every register unmerged, as the flow's synthesis does (Boxfish-MTE design plan, section 5.6.2).
     - sign-off's equiv and rtl checks on both ECO layouts
   * - R34
     - A credit or a response beat that a subchannel port samples at edge *r* + 2 of a reset is counted, because its capture register has no reset and the counters and the read skid FIFO run from edge *r* + 3. The port then holds 9 command or 257 write-data credits, or sends a completion that nobody asked for.
     - high
     - Every transfer at edges 0 to *r* + 2 is void, and inputs count from edge *r* + 3 (Boxfish-MTE interface specification, section 9.1). Each port keeps a one-cycle copy of its port reset, and a capture is counted or pushed only where neither is high, so the inputs keep a plain register at the pin.
     - the link reset test in every bench run list, ``make bench-link-reset-bad``, and the release runs of 1.3 and 2.1
   * - R35
     - A command credit sampled at edge 0 of a reset, while the engine holds all 8, is counted at edge 1 and fires the port's credit-count assertion at edge 2, although the transfer is void.
     - medium
     - Mended by the same change: the port reset is high at edge 1, so the capture of edge 0 is not counted.
     - case 5 of the link reset test, which fails on the port's assertion without the mend
   * - R36
     - The SDC files derate the macros' delay arcs alone, so their setup and hold checks are timed at the typical value at SS and FF, and the block's worst hold path at FF, into a staging macro, rests on that value.
     - medium
     - Both checks are derated by 10% in the pessimistic direction in every SDC file of both levels, hold is repaired against the derated check, and every figure that rests on the macros' typical view is marked as an estimate.
     - sign-off's slack check at FF in both modes in the release runs of 1.3 and 2.1, and the hold checks at the macros' pins in the run record of R53 to R61
