..
   ============================================================================
   r53_r61_releases_1_3_2_1.rst
   Runs R53 to R61: link reset mend and macro check derate
   ============================================================================

=====================================================
Runs R53 to R61: releases 1.3 and 2.1, laid out anew
=====================================================

1 Design
========

Releases 1.3 and 2.1 mend two faults of every earlier release and lay each
level out once from synthesis:

* A credit or a response beat that a subchannel port samples at edge
  *r* + 2 of a reset was counted. The registers that capture
  ``scN_cmd_credit``, ``scN_wd_credit`` and ``scN_rsp_valid`` have no reset,
  and the credit counters and the read skid FIFO are held only by the unit
  reset, which is sampled high from edge 3 to edge *r* + 2. A capture of
  edge *r* + 2 therefore reached them at edge *r* + 3, the first edge at
  which the unit runs: 9 command credits or 257 write-data credits after
  reset, or a one-beat completion built from unreset table fields with a
  response credit for a beat never spent. A command credit sampled at edge
  0 was counted at edge 1 and fired the port's credit-count assertion at
  edge 2. Every transfer at edges 0 to *r* + 2 is now void, and inputs count
  from edge *r* + 3 (Boxfish-MTE interface specification, section 9.1).
* The functional and scan-shift SDC files derated the macros' delay arcs
  alone, so their 50 ps setup and hold checks were timed at the typical
  value at SS and FF. Both checks are now derated by 10% in the pessimistic
  direction, to 55 ps.

The RTL and bench changes are patches under ``eco/`` on the locked
``rtl/`` and ``tb/`` (``eco/rtl_link_reset.patch`` and
``eco/bench_link_reset.patch``), applied after release 1.2.2's, so both
releases also carry 1.2.2's write-back status order. Both levels are laid
out whole from the patched RTL, and the 800 MHz level's flow now drives
``egr_tvalid`` and ``ing_tready`` through a buffer of their own, which
release 1.2.1 did with spare cells. The metal-only change stages, their
change files and configurations stay in the tree and run at commit
9df5d90. Slack is sign-off's at SS (setup) and FF (hold) unless marked
"fl.", the flow's own on its extraction of the same layout.

========= ========= ================================================================
Run       Commit    What
========= ========= ================================================================
R53       5d6a2c6   both levels from the first form of the mend, sign-off stopped
R54       3081b4a   mend behind the capture registers, 800 MHz port drivers
R55       bd9b4b9   egr_tready input buffer at 800 MHz, slack and electrical
R56       346bee4   first release run of 1.3, clean checkout, ``--record``
R57       346bee4   first release run of 2.1, clean checkout, ``--record``
R58       1ec7269   second release run of 1.3, stopped; clock tree trials
R59       1ec7269   second release run of 2.1, stopped; input buffer trial
R60       27ab087   release run of 1.3, clean checkout, ``--record``
R61       27ab087   release run of 2.1, clean checkout, ``--record``
========= ========= ================================================================

R53 and R54 ran in main's checkout with the bench and flow changes of the
next commits in the work tree; the commit named is the last one under them.

2 First form of the mend (R53)
==============================

The first form gated the three inputs with the port reset ahead of their
capture registers, cleared while the port reset is high (edges 1 to
*r* + 2), and qualified the counter update and the FIFO push with it. The
synthesized netlist had 67,143 cells at 800 MHz. Both levels were laid out
and signed off whole, and the two runs were stopped once the first form
was seen to fail:

============================== ================ ================
Figure                         800 MHz          g1100
============================== ================ ================
ECO stage setup, hold (fl.)    +190.9, +8.0 ps  +83.6, +12.1 ps
Setup at SS                    +214.7 ps        +105.8 ps
Hold at FF                     +3.9 ps          +7.8 ps
Electrical                     FAIL             PASS
============================== ================ ================

At 800 MHz the electrical check failed ``port_buffers``:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 1040 s
           fail port_buffers: 5 ports meet logic with no buffer or pad between:
           sc0_rsp_valid, sc0_wd_credit, sc1_cmd_credit, sc1_rsp_valid, sc1_wd_credit

Those inputs met the new AND gate, and hold repair had put its buffers
between the gate and the register. The interface also promises a register
at every input pin but ``egr_tready`` (Boxfish-MTE interface specification,
section 2.1). The mend was moved behind the capture registers: each port
keeps a one-cycle copy of its port reset, and a capture is counted or
pushed only where neither the port reset nor that copy is high, which
covers the captures of edges 0 to *r* + 2.

3 Mend behind the captures (R54, R55)
=====================================

The 800 MHz layout of R54 also took the port drivers of release 1.2.1
into the flow (2 ports buffered at the tree stage). Sign-off's slack and
electrical checks then found one bare input:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 444 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: egr_tready

``egr_tready`` is the one input that meets logic rather than a capture
register, and hold repair had left it bare, where every earlier layout had
buffered it. The port driver script's input buffers, which the speed grade
puts on every input, now take a list of ports, and the 800 MHz level lists
``egr_tready``. R55 passed both checks at both levels:

============================== ================ ================
Figure                         1.3 (R55)        2.1 (R55)
============================== ================ ================
ECO stage setup, hold (fl.)    +170.3, +7.6 ps  +69.8, +12.1 ps
Setup at SS                    +193.6 ps        +77.7 ps
Hold at FF                     +2.9 ps          +6.0 ps
Worst hold into a macro, FF    +4.7 ps          +6.0 ps
Electrical                     PASS, 13 of 13   PASS, 13 of 13
============================== ================ ================

The worst hold into a macro was read with a report of the hold checks at
the macros' input pins on sign-off's FF extraction of R55, with the
derated 55 ps check (``u_staging.g_bank[1].g_macro[3]``, ``wd_in[22]``,
from an ingress fill register at 800 MHz, and ``u_staging.g_bank[0].g_macro[0]``,
``wd_in[47]``, on the grade, where it is the block's worst hold path). The
block's worst hold path at 800 MHz is between two registers
(``u_sc0_port.response_data[202]`` to ``u_sc0_port.wd_data[104]``).

4 Tests of the mend
===================

The link reset test (``+test=reset +then=link_reset``, since sign-off takes
at most 12 bench runs) places, one at a time on each subchannel after a
one-edge reset, a command credit, a write-data credit, a read beat and a
write acknowledgement at edge *r* + 2, and checks that with credits held
exactly 6 reads and 256 write beats leave, and that no completion and no
response credit appears. A fifth case returns a command credit at edge 0 of
a reset while the engine holds all 8 credits, which only the port's
credit-count assertion can see. ``make bench-link-reset-bad`` builds the RTL
with every patch but the mend: each case failed there on both subchannels,
with its own line (case 5 as the assertion), and the whole test passed on
the patched RTL. The lockstep of the patched RTL against release 1.0 now
compares the egress payload only while ``egr_tvalid`` is high, because the
mend leaves the read skid FIFO's data registers unloaded by a void beat of
edge 0, so the idle egress register showed other stale data in the reset
run (1,229 cycles, every one with ``egr_tvalid`` low in both copies). It
passed 12 of 12 runs with the two status changes of release 1.2.2.

5 First release runs (R56, R57)
===============================

R56 and R57 ran ``make signoff SIGNOFF_FLAGS=--record`` and ``make
views`` for each level from clean checkouts of 346bee4 with the locked
files beside them. Both laid their level out from synthesis and ended
SIGNOFF PASS with 28 checks passed and ``record`` not judged (setup
+193.6 ps and hold +2.9 ps at 800 MHz, +77.7 ps and +6.0 ps on the grade,
the figures of R55). CI passed in 1004 s on a clean clone of 346bee4. Own
checks failed at both levels, so ``make signoff`` ended in an error:

* The repair-class report found a buffer without load at 800 MHz
  (``load_slew54044``, ``starts ['register'], ends none``). Placement had
  put two slew buffers in series on a scan path, and the tree stage's scan
  reorder moved the scan input that the second drove. Its sweep of buffers
  without load removed the second and, having visited the first before
  it, left the first in place. The sweep now repeats until it removes
  nothing (dd71878).
* On the grade the same report failed the routing stage's setup row: the
  stage took its setup repair back (RSZ-9930 in the router's log) and its
  near-miss pass then added 27 setup cells and one hold cell, whose counts
  only a verbose log prints. The report now gives the setup cells beyond
  the log's count to the pass when they are the stage's last setup cells
  and are numbered before the hold cells counted after it
  (``rebuffer54348`` to ``rebuffer54374``, then ``hold54375``), with a new
  bad case, ``make repair-classes-setup-bad`` (585203e).
* The grade's stage-margin check found the ECO round's setup reading
  0.4 ps better than sign-off's on the worst 200 endpoints, with a spread
  of 6.0 ps, against a margin of 0 ps. By the rule of the tree and routing
  stages the margin is 15 ps (1ec7269). The round's worst setup slack is
  69.8 ps (fl.), so the margin repairs nothing, and the grade's ECO-stage
  DEF of 1ec7269 is byte-equal to R57's.

6 Power and drop against the levels' targets (R58, R59)
========================================================

R58 and R59 repeated the release runs from clean checkouts of 1ec7269.
They were stopped once R56 and R57 had been read against the targets that
the design plan holds each level to besides the locked limits: at 800 MHz
at most 60.7 mW in the workload run and hold at FF no worse than release
1.2.1's +2.3 ps; on both levels a static drop within 0.88% on VDD and 0.90%
on VSS, the shares that the top level leaves the block.

================================ ============ ============ ============
Figure                           Target       1.3 (R56)    2.1 (R57)
================================ ============ ============ ============
Power, workload run (est.)       60.7; 87 mW  62.05 mW     82.70 mW
Static drop VDD (est.)           0.88%        0.829%       0.979%
Static drop VSS (est.)           0.90%        0.898%       0.894%
Hold at FF                       +2.3 ps      +2.9 ps      +6.0 ps
================================ ============ ============ ============

The grade's VDD drop sat at ``port_buffer_ing_tdata_176_`` on the west
edge (6.85 mV), in a row of input port buffers that stood at their pins,
west of the first M9 straps (x = 3.58 and 8.58 um), where the rail is fed
from one side only. R59 ran the grade's layout with each input buffer
started past those straps, as the tree buffers are, and sign-off's power,
IR, slack and electrical checks then read 0.852% on VDD and 0.818% on VSS,
setup +59.6 ps, hold +3.7 ps and 82.70 mW. The change went into 27ab087;
at 800 MHz it moves the ``egr_tready`` buffer alone.

At 800 MHz the clock network drew 7.45 mW against release 1.2.1's 5.7 mW
(registers 9.28 mW, other logic 5.29 mW and macros 40.04 mW as before),
because the tree builder made 2,974 buffers where release 1.2's base had
2,064. Its leaf clusters hold mostly 6 to 11 registers, since the leaves
aim at the libraries' slew of 33.1 ps wherever the rows leave room for a
buffer. Where rows lack room the aim is eased, and R53's first layout,
whose synthesis gave 420 cells more, had 2,000 buffers at 40.1 ps. Three
trials on R58's placement changed the tree
at the tree stage and were judged by its buffer count, which the clock
power follows:

================================================ ======== ======= ==========
Tree of the clock stage                          Buffers  Leaves  Slew (ps)
================================================ ======== ======= ==========
as built (R56, R58)                              2,974    2,440   33.4
leaf slew aimed at 40 ps                         2,787    2,293   39.3
leaf slew aimed at 50 ps                         2,621    2,125   49.9
tree cells ``BUFx8`` and ``BUFx12`` only          3,179    2,544   34.2
================================================ ======== ======= ==========

Clusters of up to 16 sinks, a cluster span of 40 um and a tree built without
data-path timing gave 3,083, 3,090 and 3,043 buffers. The best trial would
take some 0.6 mW off, short of the 1.35 mW needed, and it raises the slew
at the registers from 33 to 50 ps of the 60 ps limit, so the tree is left as built and the power
target stays open (section 7 and the pending list).

7 Release runs (R60, R61)
=========================

R60 and R61 ran ``make signoff SIGNOFF_FLAGS=--record`` and ``make
views`` for each level from clean checkouts of 27ab087 with the locked
files beside them. Both laid their level out from synthesis and ended
SIGNOFF PASS with 28 checks passed and ``record`` not judged, and the views
check passed 33 of 33 items at each level. CI passed in 826 s on a clean
clone of 27ab087. The figures are given below against releases 1.2.2 and
2.0.2; power, drop and every path through a macro are estimates.

================================ ============ ============ ============ ============
Figure                           1.2.2 (R51)  1.3 (R60)    2.0.2 (R52)  2.1 (R61)
================================ ============ ============ ============ ============
Setup at SS                      +231.1 ps    +248.6 ps    +107.7 ps    +59.6 ps
Hold at FF                       +2.2 ps      +4.0 ps      +8.0 ps      +3.7 ps
Hold into a macro at FF          --           +5.2 ps      --           +3.7 ps
Scan shift setup                 +5.31 ns     +5.32 ns     +5.29 ns     +5.20 ns
Port skew at SS                  24.7 ps      15.9 ps      26.7 ps      41.9 ps
Power                            60.11 mW     62.03 mW     83.18 mW     82.70 mW
Drop VDD, VSS (%)                0.82, 0.898  0.823, 0.898 0.72, 0.76   0.852, 0.818
Cells at synthesis               66,962       66,723       67,508       68,140
Placed standard cells            77,243       78,551       80,197       80,548
Spare cells                      638          682          957          902
SLVT share                       1.5%         1.0%         11.1%        4.4%
Bench                            1000, 999, 9 1000, 999, 9 1000, 999, 9 1000, 999, 9
Mutants                          29/30, 20/20 29/30, 20/20 29/30, 20/20 29/30, 20/20
Coverage                         100, 98.9%   100, 98.9%   100, 98.9%   100, 98.9%
Wire delays within 10%           87.07%       87.35%       88.30%       87.47%
================================ ============ ============ ============ ============

The setup limit of the grade is now a register path of the second
scheduler (``u_dwrr1.list_held[2]``), and its hold limit the derated check
of a staging macro. Every own check of R61 passed, with every bad case
failing on its planted fault, but the wire RC, which stands open under its
row. At 800 MHz the repair-class report passed with the fixed sweep, and
the stage-margin check covered every margin but failed its re-timing item:

.. code-block:: text

   FAIL route re-timed to 220.1 ps, its report says 222.8 ps

The routing stage's database, timed in a fresh session on global-route
wires, read the worst endpoint (``u_dwrr0.in_turn``) 2.7 ps below the
report that the stage wrote from the session that routed it, where earlier
runs stayed within 0.2 to 1.2 ps and the check allows 1.5 ps. The cause
was not found, so ``make signoff`` of R60 ended in an error and the item is
listed as a miss. Release 1.3 also misses the design plan's 60.7 mW
(section 6), which stands under its row in the pending list.

What was not run: the mend was checked by the bench, the lockstep, the
reset check, the proofs and sign-off's gate simulations, and no gate-level
run with timing. The link reset test probes edge *r* + 2 (and edge 0 for
the assertion) after a one-edge reset only, with one-beat responses of tag
0, so a mend that voided exactly those edges but miscounted at edge *r* + 1
or after a longer reset would pass it; the reset check covers a one-edge
reset from an unknown state. Case 5 is seen only through the RTL
assertion, which gate-level runs do not have.
