..
   ============================================================================
   r62_r63_release_1_3.rst
   Runs R62 and R63: the 800 MHz level's tree, routing reports and hold
   ============================================================================

======================================================
Runs R62 and R63: release 1.3 laid out and signed off
======================================================

1 Design
========

Release 1.3's first release run, R60 at 27ab087, ended SIGNOFF PASS, but
the stage-margin check failed its re-timing item, so ``make signoff``
ended in an error, and the workload run drew 62.03 mW against the 60.7 mW
of the Boxfish-MTE design plan, section 8. Both are matters of the 800 MHz
level's flow. The RTL, the bench, the constraints and the speed grade's
layout are unchanged. One change mends both, and the level is laid out once
from synthesis:

* The routing stage writes its reports in a session of its own on the
  saved database (section 3).
* The tree is built to a skew bound of 30 ps, with leaves that aim at
  40 ps of slew at the registers (section 2).
* The ECO round repairs hold with 15 ps in hand, and slew with a tenth of
  each limit, then repairs hold once more (section 4).

The speed grade keeps release 2.1's tree bound of 25 ps and the libraries'
pace. Slack is sign-off's at SS (setup) and FF (hold) unless marked "fl.",
the flow's own on its extraction of the same layout.

========= ========= ================================================================
Run       Commit    What
========= ========= ================================================================
R62       d482489   tree trials on R60's placement, probes of the routing stage,
                    and a layout with the change, judged by sign-off's power, IR,
                    slack and electrical checks
R63       bb0c86b   release run of 1.3, clean checkout, ``--record``
========= ========= ================================================================

R62 ran in a work tree of d482489 with the changes that b788f2c and
bb0c86b commit; beyond what R62 ran, those commits differ in comments and
documents only.

2 Clock tree (R62)
==================

R60's tree stage made 2,974 buffers, 534 of them above its 2,440 leaves,
with 16.8 ps of skew. Its log says why:

.. code-block:: text

   [INFO CTS-0911] The tree is balanced: 46 ps are kept back for what cells,
   legalizing and routing may add to a tree with skew on purpose (they mostly
   add less), which takes up the limit of 25 ps. A limit of about 55 ps
   leaves room.

The trials below each rebuilt the tree on R60's placement, with its clock
file and one setting changed, and stopped after the tree, the port drivers
and the scan reorder, before repair. The clock power is the router's power
report of the clock network at TT with the placement estimate, which reads
higher than sign-off's figure for the same tree (26.6 mW against 7.45 mW
for R60's), so only the ratio to R60's tree is given.

========================================= ======== ======= ====== ========== ===========
Tree                                      Buffers  Leaves  Skew   Leaf slew  Clock power
========================================= ======== ======= ====== ========== ===========
R60: bound 25 ps, libraries' pace          2,974   2,440   16.8   33.4       1.00
leaves at 50 ps                            2,621   2,125   18.7   49.9       0.92
``BUFx2`` added to the tree cells          3,000   2,446   15.9   33.3       0.99
inverters ``INVx4`` to ``INVx13`` only     4,033   2,352   14.3   40.4       0.94
bound 30, 35, 40 or 55 ps                  2,245   1,954   28.2   33.6       0.85
bound 40 or 55 ps, leaves at 45 ps         2,133   1,792   19.5   45.0       0.79
bound 25 ps, leaves at 45 ps by ``BUFx4``  4,476   3,638   18.2   44.2       1.02
bound 30, 40 or 55 ps, leaves at 40 ps     1,808   1,552   26.8   40.5       0.78
========================================= ======== ======= ====== ========== ===========

Skew and slew are the tree builder's own, in ps at SS. Every bound from 30
to 55 ps gave the same tree, so the bound is set at 30 ps, the least of
them. With leaves aimed at 40 ps, the slew of R53's first layout, the tree
has 1,808 buffers and 0.78 of R60's clock power. Sign-off reads the clock
slew at TT and holds it to 60 ps.

3 Routing stage re-timing (R62)
===============================

The routing stage reported 222.8 ps of setup slack at ``u_dwrr0.in_turn``,
and every session on its saved database read 220.1 ps. The stage's script
was run again on R60's tree database with the worst setup slack printed
after each step from the global routes onward:

============================================================= ==========
Point in the routing session                                  Worst (ps)
============================================================= ==========
after the incremental global route of the repair               222.83
the same estimate again                                        222.83
after the filler placement                                     220.08
after detailed routing (the stage's report in R60: 222.8)     220.08
a fresh session on the database saved after the global route   220.08
============================================================= ==========

The estimate in the session that routed reads the global routes that the
router still holds. The database keeps them only as guides, and a session
that reads the database, or the same session once the filler placement has
changed the block, estimates from the guides. On the worst path the two
differ by up to 0.1 fF a net. R60's stage wrote its report from the routes
it held, and every later session times the guides.

The routing stage now writes its reports in a second session, on the
database it saved (``flow/lib/route_reports.tcl``). The stage-margin check
holds every stage's re-timing to 0.1 ps, the rounding of the reports. On
R60's databases it fails R60's routing report and passes the report that
the new session writes from the same database:

.. code-block:: text

   R60's report:        FAIL route re-timed to 220.1 ps, its report says 222.8 ps
   the new session's:   route  220.1  220.1;  PASS stage margins

4 Layout with the change (R62)
==============================

The layout was made from synthesis with the tree of section 2 and the
routing reports of section 3, and judged by sign-off's power, IR, slack
and electrical checks (``--only``). Three ECO rounds were tried on it:

================================ ============= ============= =============
Figure                           hold 8 ps     hold 15 ps    hold 15 ps,
                                                             slew margin
================================ ============= ============= =============
ECO stage setup, hold (fl.)      +171.9, +8.0  +171.9, +14.7 +171.9, +14.7
Setup at SS                      +203.5 ps     +203.4 ps     +203.4 ps
Hold at FF                       -0.35 ps      +8.3 ps       +8.3 ps
Electrical                       PASS          FAIL (slew)   PASS
Power, workload run (est.)       59.62 mW      59.80 mW      59.80 mW
Static drop VDD, VSS (est.)      --            --            0.823%, 0.898%
Placed standard cells            77,092        80,353        80,353
================================ ============= ============= =============

At the ECO stage's earlier hold margin of 8 ps, sign-off's hold at FF
missed by 0.35 ps from ``u_egress.merge_data[228]`` to
``u_egress.skid_data[228]``, whose registers hang on two gated branches of
the tree, 48 ps apart at FF. The flow's extraction read that path 8.26 ps
at FF, and ``make stage-margins`` found the ECO stage 8.6 ps optimistic
against sign-off's fast-corner extraction, with a spread of 1.2 ps over the
worst 200 hold endpoints. By the rule of the flow results, section 4.4,
8.6 + 2 x 1.2 ps rounds up to 15 ps. Setting the platform's via
resistances on the cut layers before the flow's extraction did not move
that path (+8.32 ps), so the difference lies in the extraction itself.

At 15 ps a hold cell of the round, ``hold60267``, drove two staging
macros' address pins at 322.7 ps against the 320 ps limit once routed. The
ECO round now keeps a tenth of each slew limit in hand and repairs slew and
hold once more after its hold repair, as the speed grade's round does.

Against R60, the tree buffers draw 4.70 mW in sign-off's power table
against 6.95 mW. The 15 ps margin added 3,261 hold cells and 0.18 mW. The
static drop reads as R60's, 5.76 mV on VDD and 6.29 mV on VSS.

The speed grade was laid out from synthesis in the same work tree. Its
DEF files of the tree, routing, final and ECO stages equal R61's by SHA-256
(``4abf1dc8f169``, ``8fcb87ada43b``, ``8fcb87ada43b`` and ``f2ee7b932471``),
and only its routing report moved: 42.7 ps of setup slack against the
42.8 ps that R61's report took from the routes its session held.

5 Release run (R63)
===================

R63 ran ``make signoff SIGNOFF_FLAGS=--record`` and ``make views`` from a
clean checkout of bb0c86b with the locked files beside it. It laid the
level out from synthesis, ended SIGNOFF PASS with 28 checks passed and
``record`` not judged, and every own check passed but the wire RC, which
stands open under its row; every bad case failed on its planted fault.
``make signoff`` exited 0 after 68.1 minutes, and ``make views`` passed 33
of 33 items in 61 s. Its ECO-stage DEF equals that of R62's last ECO round
by content. CI (``make ci``) passed in 717 s on a clean clone of bb0c86b.
The excerpts are ``runs/signoff_r63.txt`` and ``runs/own_checks_r63.txt``.

================================ ============ ============ ===================
Figure                           1.2.2 (R51)  R60          1.3 (R63)
================================ ============ ============ ===================
Setup at SS                      +231.1 ps    +248.6 ps    +203.4 ps
Hold at FF                       +2.2 ps      +4.0 ps      +8.3 ps
Hold into a macro at FF (est.)   --           +5.2 ps      +12.0 ps
Scan shift setup                 +5.31 ns     +5.32 ns     +5.36 ns
Port skew at SS, TT, FF          24.7 ps      15.9, 17.8,  47.2, 29.1, 23.4 ps
                                              18.4 ps
Mean register arrival at SS      --           331.8 ps     300.2 ps
Clock slew at registers, TT      --           25.9 ps      31.0 ps
Power, workload run (est.)       60.11 mW     62.03 mW     59.80 mW
Clock network power (est.)       --           7.45 mW      5.03 mW
Drop VDD, VSS (est.)             0.82, 0.898% 0.823,       0.823, 0.898%
                                              0.898%
Cells at synthesis               66,962       66,723       66,723
Placed standard cells            77,243       78,551       80,353
Hold cells                       --           3,686        6,513
Wire delays within 10%           87.07%       87.35%       87.43%
================================ ============ ============ ===================

The setup limit is now a register path of the second scheduler
(``u_dwrr1.current[0]`` to ``u_dwrr1.deficit[5]``), and the hold limit at
FF a path from the subchannel 0 port's FIFO flags into the conflict table
(``u_sc0_port.g_fifo[14].flags_q[4]`` to
``u_conflict_table.g_entry[44].client_q[3]``). The worst hold into a macro
is ``u_ingress.fill_data[219]`` to ``wd_in[27]`` of staging macro
``u_staging.g_bank[0].g_macro[3]`` (the query of the macros' input pins on
sign-off's FF SPEF and layout, with the func SDC).

The stage-margin check passed. Every stage re-timed to its report: the
routing stage to 188.9 ps of 188.9 ps. Against sign-off the tree stage was
at most 35.0 ps optimistic (margin 60 ps), the routing stage -6.7 ps (40 ps)
and the ECO stage -3.8 ps (0 ps) in setup, and the ECO stage 10.1 ps in
hold, with a spread of 1.7 ps, within its 15 ps.

The port skew at SS rose from 15.9 to 47.2 ps of the 62.5 ps limit, with
the tree's skew, and the mean register arrival fell by 31.6 ps, so the
views' clock-to-output fell too (550.3 ps late at SS against 631.8 ps).
Of the hold cells, 2,603 sit on port inputs (1,715 from the tree stage,
882 from the ECO round) and 2,413 of the ECO round's on scan-shift links.

6 What was not run
==================

The tree trials of section 2 were judged at the tree stage, before repair,
by buffer count and by the router's power report, and only the chosen
setting was laid out to the end and judged by sign-off. The 15 ps hold
margin was measured on one layout, R62's, and R63's ECO round read 10.1 ps
of hold optimism with it, so the rule would keep 15 ps. The difference
between the flow's extraction and sign-off's on the hold path of section 4
was not traced beyond the via resistances, which it is not. The speed
grade was not signed off again: its layout with these changes equals
R61's by digest, and only its routing report differs.
