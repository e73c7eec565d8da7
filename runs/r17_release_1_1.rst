..
   ============================================================================
   r17_release_1_1.rst
   Record of run R17, release run of 1.1
   ============================================================================

============================================
Boxfish-MTE run R17: release run of 1.1
============================================

1 Run
=====

Release 1.1 is commit c90fd95. ``make signoff SIGNOFF_FLAGS=--record`` ran
from a clean checkout of it, with the locked limits beside it, and was
followed by ``make views``. Sign-off ended SIGNOFF PASS with 28 checks
passed, and frozen, antenna, rebuilt, levels, faults and record had nothing
to judge. The record check wrote the main figures to runs/signoff.csv, and
the excerpt of the report is signoff_r17.txt. The flow, sign-off and the own
checks took 50.6 minutes, and ``make views`` 38 s.

Every own check passed with its bad case, except ``wire-rc``, which stands
open under ``wire_rc_correlation`` in signoff/pending. The views check passed
30 of 30 items, among them the comparison of the abstract with release 1.0's
outline, pins, M7 band and M9 straps.

2 Figures against release 1.0
=============================

The table below sets R17 beside the release run R09 of release 1.0. Timing
is sign-off's, setup at SS with 5% OCV and hold at the worst corner.

================================= ============== ============== ============
Figure                            R09 (1.0)      R17 (1.1)      1.1 target
================================= ============== ============== ============
Sign-off                          PASS           PASS           PASS
Cells at synthesis                75,515         66,769         67,000
Placed standard cells             92,761         76,491         81,000
Placed utilization                52.7%          49.3%          --
Power, workload run               60.7 mW        60.2 mW        below 60.7
Static drop, VDD                  0.88%          0.82%          0.88%
Static drop, VSS                  0.90%          0.90%          0.90%
Setup slack, func at SS           +247.7 ps      +201.5 ps      0
Hold slack, worst corner          +10.2 ps       +4.8 ps (FF)   0
Setup slack, scan shift           +5.34 ns       +5.34 ns       0
Port skew                         19.2 ps        20.5 ps        62.5 ps
Clock skew                        35.5 ps        34.2 ps        --
Mean clock latency, SS            326 ps         308 ps         --
Mutants, control mutants          96.7%, 100%    93.3%, 95%     85%, 70%
Line and branch coverage          100%, 100%     100%, 98.9%    90%
Wire length                       870.0 mm       807.5 mm       --
================================= ============== ============== ============

The cells that layout adds are set against release 1.0's below, from the
layout report of each run.

======================== ========= =========
Cells added in layout    R09       R17
======================== ========= =========
Clock tree and macros    2,584     2,021
``scan_en`` tree         1,174     1,173
Setup repair             6,401     498
Setup remapping          358       235
Hold repair              7,464     3,301
Electrical repair        49        2,624
Ties and port buffers    169       172
Total                    18,199    10,024
======================== ========= =========

Hold cells by path class were 1,719 on port inputs (2,603 in R09), 947 on
scan-shift links (3,205), 578 on macro paths (642) and 57 between registers
(1,014). The hold and electrical classes that remain are set by the input
budgets' reference register with the clock derate, and by the fanout that
synthesis leaves to layout (run record of R10 to R15, section 3).

3 Function against release 1.0
==============================

The function at the ports was shown unchanged three ways.

* Sign-off's bench, coverage and mutants checks in R17 passed on the locked
  bench, with the figures above. Three mutants survive (review findings M1
  to M3). M1 changes no port. M2 and M3 need the tests that the review
  table names, which come once the bench is unlocked.
* ``make lockstep`` in CI on a clean checkout of c90fd95 ran release 1.0's
  RTL beside 1.1's over all twelve bench runs, 238,887 cycles in all, with
  no difference at any output port and the descriptor order held over
  3,603 descriptor writes. ``make lockstep-bad``, ``lockstep-order-bad``
  and ``lockstep-ports-bad`` each failed as they must.
* ``make equiv`` in the same CI run proved the placed netlist equal to the
  RTL (EQUIVALENT, exit 0), and ``make equiv-bad`` found the swapped gate
  (NOT-EQUIVALENT, exit 1).

4 Flow results
==============

The stage margins held. The figures below are in ps, over the worst 200
setup endpoints at SS and the worst 200 hold endpoints at FF.

=================== ========= ========= ========== ======== =========
Stage               Check     Against   Optimism   Margin   Verdict
=================== ========= ========= ========== ======== =========
Clock tree          setup     final     +56.3      90       covered
Routing             setup     final     +26.9      40       covered
Clock tree          setup     sign-off  +36.5      90       covered
Routing             setup     sign-off  +4.1       40       covered
ECO                 setup     sign-off  -13.3      0        covered
ECO                 hold      sign-off  +4.9       8        covered
Clock tree          hold      sign-off  +52.0      5        listed
Routing             hold      sign-off  +8.5       -0.1     listed
=================== ========= ========= ========== ======== =========

The wire RC correlation of R17's routed wires put the total capacitance
1.94% below OpenRCX, within its 5% target, and 86.22% of loads had their
wire delay within 10% of OpenRCX, against 90%.

5 Not run
=========

Not run in R17: the model check of the ordering protocol (``make model``),
any reading of the views by another tool than the router that wrote them,
and a hold margin measurement of the placement stage, whose clocks are
ideal. The hold slack at FF, 4.8 ps, is less than half of release 1.0's.
