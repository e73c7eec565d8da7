..
   ============================================================================
   r08_closing_run.rst
   Record of the closing run R08 and its trials
   ============================================================================

========================================
Boxfish-MTE run R08: closing run
========================================

1 Cause
=======

R06 signed off, but the wire RC correlation missed its delay target (27.6%
of loads within 10%), the planned size still read about 50,000 instances,
the equivalence check's bad case ended with no answer, and an RTL assertion
fired on a reset of one edge from an unknown start. This record covers the
runs that decided the fixes and the closing run R08 that followed them.

2 Wire RC, third attempt
========================

The first two attempts had judged the layer values through the global-route
estimate, which also measures route prediction. ``make wire-rc`` now applies
the flow's layer and via values to the routed segments of the DEF and
compares each net with sign-off's OpenRCX extraction, using the same Elmore
code and pin loads on both sides (Boxfish-MTE flow results, section 3.5).
On R06's layout it gave the lines below.

::

   Values               against     C error    loads  in 10%    nets  in 10%  median
   flow values          OpenRCX      +7.67%   281380  61.08%   93053  59.78%   1.071
   fitted to OpenRCX    OpenRCX      +1.08%   281380  88.75%   93053  86.97%   0.991

The first version of the comparison gave the platform's values 25%. The
cause was the SPEF reader, which added a coupling to the node named first,
and OpenRCX often names the other net first, so the net's Elmore delays left
it out. One net (``net6103``) had equal resistance and capacitance on both
sides and half the extracted delay. The reader now takes the node of the
net, wherever it stands.

The platform's values missed both targets and the fitted ones met the
capacitance target, so the flow now reads the fitted table
(``flow/boxfish_mte/wire_rc_table.tcl``) after the platform's values. The
fitted values leave each net's resistance within 0.8% of OpenRCX's, while
its capacitance spreads from 0.76 to 1.37 times over the 5th to 95th
percentiles, with the neighbours of each route. That spread holds the delay
share under 90%.

3 Stage margins on the fitted values
====================================

The fitted values made the routing stage's estimate faster, so it was no
longer 26 ps pessimistic, and the stage margins were measured again on the
flow build of each setting (``make stage-margins`` against the final
extraction). The table below gives the optimism of the two stages, with the
spread (standard deviation) over the 200 endpoints.

==================== ================= ================= =========== ===========
Setup margins (ps)   Tree optimism     Routing optimism  Tree        Routing
tree, routing        (spread)          (spread)          verdict     verdict
==================== ================= ================= =========== ===========
35, 5 (as in R06)    37.4 (5.1)        8.5 (6.7)         short       short
45, 20               45.3 (7.1)        14.9 (4.5)        short       covered
60, 30               41.3 (3.6)        14.7 (3.7)        covered     covered
==================== ================= ================= =========== ===========

No endpoint had setup slack under any of these margins, yet each setting
gave a different layout, and the tree stage's worst optimism moved by 8 ps
between them. Each margin was therefore set to the worst optimism measured
and two spreads, rounded up to 5 ps: 60 ps for the tree stage and 30 ps for
the routing stage. The routing stage's re-timed worst slack differed from
its own report by 0.2 ps (0.5 ps in R07), and the check now allows 0.5 ps.

The fitted values also moved hold. The routing stage read hold at FF about
7 ps better than the final extraction at its worst endpoint, and the ECO
stage, which repairs hold with 8 ps in hand, inserted 2,209 hold buffers
where R06 needed none.

4 Closing run
=============

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
671c3aa, with the locked limits beside it. Sign-off ended SIGNOFF PASS with
28 checks passed, and frozen, antenna, rebuilt, levels, faults and record
had nothing to judge. The record check wrote the main figures to
runs/signoff.csv, and the excerpt of the report is runs/signoff_r08.txt. The
flow took about 4 minutes, sign-off 43 and the own checks 9, and the run
55.6 minutes in all.

The table below sets R08 against R06.

============================ ====================== ============ ============
Figure                       Limit or target        R06          R08
============================ ====================== ============ ============
Setup slack, func at SS      0                      +226.2 ps    +247.7 ps
Hold slack, worst corner     0                      +7.8 ps      +10.2 ps
Setup slack, scan shift      0                      +5.39 ns     +5.34 ns
Port skew                    62.5 ps                16.6 ps      19.2 ps
Clock skew                   --                     30.2 ps      35.5 ps
Clock latency at SS          --                     287 ps       326 ps
Static IR drop, worst rail   2.5%                   1.08%        0.90%
Power, workload              --                     60.5 mW      60.7 mW
DRC and router markers       0                      0 and 0      0 and 0
Mutants, control             85%, 70%               96.7%, 100%  96.7%, 100%
Line and branch coverage     90%                    100%, 100%   100%, 100%
Placed cells                 --                     91,609       92,761
Wire C against OpenRCX       within 5%              --           -0.43%
Wire delays within 10%       90% of loads           27.6% (1)    86.51%
Tree stage optimism (final)  margin                 33.0 (35)    41.3 (60)
Routing optimism (final)     margin                 -2.2 (5)     14.7 (30)
============================ ====================== ============ ============

(1) Global route against the flow's own extraction, as judged before the
third attempt. On R08 that figure is 35.78%, with -4.25% capacitance.

The clock latency rose by 39 ps, because the tree stage now estimates its M5
wires with the fitted capacitance, 12% below the platform's, and built a
different tree. The placed cells grew by 1,152, most of them the hold
buffers of the ECO stage.

The own checks that followed passed, except two. ``layout-report`` and
``cell-kinds-bad`` failed on 358 cells named ``remap*``, which setup repair
gives to gates that it maps again and which the new table of cell kinds did
not know. The table now counts them as setup remapping, and both checks
passed on the same database afterwards (the database of R08 is that of the
main build, byte for byte). ``wire-rc`` stands open under
``wire_rc_correlation`` in signoff/pending, with 86.51% of loads within 10%.

5 Placed cells by kind
======================

The placed cells of R08 are listed below by kind (``make layout-report`` on
R08's ECO database). Synthesis gave 75,515 cells. The scan stitch removes
the 8 tie cells of the scan outputs, and repair removed or remapped 945
synthesized buffers, inverters and gates.

============================= ========== ===============================
Kind                          Cells      Added by
============================= ========== ===============================
Flops                         26,385     synthesis
Clock gates                   534        synthesis
Tie cells                     2          synthesis
Logic                         47,641     synthesis
Tie cells                     156        layout, repair
Macro clock buffers           10         clock tree stage
Clock tree buffers            2,574      clock tree stage
scan_en tree                  1,174      clock tree stage
Scan port buffers             13         scan stitch
Electrical repair             49         repair_design
Setup repair                  6,401      repair_timing
Setup remapping               358        repair_timing
Hold repair                   7,464      repair_timing, 2,209 in ECO
Placed cells                  92,761     without taps, fill and macros
Taps                          5,608      floorplan
Fill and decap                129,389    routing stage
Macros                        9          floorplan
All instances                 227,767
============================= ========== ===============================

6 Not run or not checked
========================

The views were built and checked inside the own checks of R08 (26 of 26
items), but ``make views`` as a step of its own was not run on R08. The
hold margins of the stages were not measured. The wire RC comparison with
the fitted values was made on layouts that those values had produced, so
the values were fitted and judged on different routes of the same block.
