..
   ============================================================================
   r18_r27_release_1_2.rst
   Record of runs R18 to R27, releases 1.2 and 1.2.1
   ============================================================================

===========================================================
Boxfish-MTE runs R18 to R27: releases 1.2 and 1.2.1
===========================================================

1 Runs
======

Release 1.2 puts spare cells into the base layers, and release 1.2.1 makes
the first metal-only change on them. The runs below led there. Run numbers
R20 to R23 are not used, because the review findings of the plan for these
releases carry them. Timing is sign-off's unless marked "fl." (the flow's
own on its final extraction). Every run was built with ``THREADS=8``.

===== ============ ================================= ========== ========== ========== ============
Run   Commit       What                              Setup (ps) Hold (ps)  Power (mW) VDD, VSS
===== ============ ================================= ========== ========== ========== ============
R18   bd4b8a1      spares on release 1.1's flow      +251.0     +3.4       60.18      0.82%, 1.07%
R19   edit         R18 with the rail dead ends kept  --         --         61.87      --, 0.90%
                   free through every stage
R24   edit         dead ends free in placement only  +231.9 fl. +7.9 fl.   --         0.82%, 0.90%
R25   18ea4d5      R24 with the tree margin at 60 ps +265.5     +2.3       60.11      0.82%, 0.898%
===== ============ ================================= ========== ========== ========== ============

R19 and R24 ran on edits of commit c01a883 that 18ea4d5 took up as
described below.

* **R18** was the whole sign-off run of the first layout with spares, 62
  groups of 11 cells, on release 1.1's flow. It passed 28 checks and failed
  only the record check, since it ran without ``--record`` and its figures
  had moved from R17's. The VSS drop rose from 6.286 mV to 7.50 mV (1.07%),
  and its worst point moved from the descriptor store's supply pins to the
  rail dead end west of the first staging column (x 61.9 um, y 114.48 um),
  where the rails run from the macro's halo at 61.94 um to the first VSS
  strap at 54.08 um. The cells on that stretch draw their current along a
  rail fed from one end. The spares drew 0.06 mW.
* **R19** kept placement blockages over the ten dead ends (from each rail
  end beside a macro to the nearer M9 strap of either supply) through
  every stage. VSS came back to 0.90%, but the tree builder split its
  clusters around the blockages: clock power rose by 1.6 mW and the tree
  stage read 127.9 ps of optimism. It was not kept.
* **R24** kept the blockages through placement and lifted them before the
  clock tree, whose buffers the block's clock script moves off the rail
  ends. ``signoff run --only slack,power,ir`` gave 0.82% on VDD and
  6.29 mV (0.90%) on VSS, with slack passing. The stage margins (``make
  stage-margins`` against the final extraction) were 35.1 ps of optimism
  with a spread of 10.0 ps for the tree stage and 13.8 ps with 8.4 ps for
  the routing stage, and the routing stage's re-timed slack was 224.4 ps
  against 224.5 ps in its report.
* **R25** is the candidate of release 1.2: R24 with the tree margin set to
  60 ps by the rule of the flow results, section 4.4. It is the layout of
  commit 18ea4d5, and a rebuild gives the same DEF. ``signoff run --only
  slack,power,ir`` passed all three checks: setup +265.5 ps at SS, hold
  +2.3 ps at FF in both modes (an ingress fill register into staging macro
  2 of bank 0, the path family of release 1.1's worst hold), power
  60.11 mW, and drop 5.76 mV (0.82%) on VDD and 6.286 mV (0.898%) on VSS,
  both at the descriptor store's supply pins. ``make layout-report``,
  ``make repair-classes`` and ``make scan-flush`` passed on it.

2 Spares in the layout
======================

R25's layout report gives the figures below.

============================== ===============================================
Item                           R25
============================== ===============================================
Groups                         58 (40 on the 5 by 8 grid, 18 in dense zones)
Spare cells                    638, 58 of each of the 11 kinds, all unused
Placed cells, with spares      77,243
Placed cells, without spares   76,605
Farthest cell from a group     31.8 um, against a reach of 34.0 um
Scan chains                    3,226 to 3,227 flops, 58 of 58 spare flops
Spare groups moved off ends    22
============================== ===============================================

The spares drew 0.059 mW of R25's 60.11 mW, 0.058 mW of it in the clock
pins of the spare flops, which sit on ungated leaves. Within 34 um of the
worst point of either rail they draw 0.17% of the cells' power, so their
share of the drop there is about 0.01 mV. The nearest spare cell lies 13 um
from it. A layout without spares was not signed off.

3 Tree stage spread
===================

The tree stage's spread had grown from 3.6 ps (R08) to 17.5 ps (R16) with
release 1.1. Trial builds, each measured with ``make stage-margins``
against its own final extraction, separated the causes.

=============================================== ========== ========== ===========
Build                                           Spread     Optimism   Tree repair
                                                (ps)       (ps)       cells
=============================================== ========== ========== ===========
R17, release 1.1                                17.5       56.3       3,561
1.1 with placement's timing-driven buffers kept 17.6       --         --
1.1's RTL on release 1.0's flow                 20.3       --         --
R17's layout timed with fitted values           11.9       --         --
Fitted values in the tree stage's estimate      16.3       98.4       3,295
Fitted values in placement and the tree stage   29.1       104.2      3,308
R24, dead ends free in placement                10.0       35.1       --
R25, R24 with the tree margin at 60 ps          --         --         3,475
=============================================== ========== ========== ===========

Neither the placement change of 1.1 nor its flow caused the spread: both
trial builds on 1.0's placement style kept it. It follows the paths among
the worst 200 endpoints, which fell into 6 families of start and end in
release 1.0 (mostly the descriptor queue heads, whose paths 1.1's RTL took
out) and into 21 in R17. The placement estimate errs by net length: nets
under 50 um have 15 to 26% less capacitance than extracted, and long nets
on M5 to M7 are given the platform's 32.3 ohm/um against about 12 extracted.
The fitted values (horizontal 18.14 ohm/um and 0.1698 fF/um, vertical
24.04 ohm/um and 0.1522 fF/um) narrowed the spread on a fixed layout only.
The flow keeps the platform's value, and the margin was set again on R24.

4 Electrical repair
===================

Electrical repair rose from 49 cells in release 1.0 to 2,624 in release 1.1
(R17's layout report). R17's placement log inserted 2,664 buffers on 1,638
nets. By the limit that each net broke before repair they were:

=============================== ========
Limit broken                    Buffers
=============================== ========
Slew                            1,241
Slew and capacitance            872
Capacitance                     17
None left after removal          534
Fanout                          0
=============================== ========

The last row holds buffers on nets whose limit was no longer broken once
the buffers of timing-driven placement were removed. By net kind, 1,211
buffers are on gate outputs of high fanout, mostly the selects of the wide
multiplexers, each driving 180 to 256 pins of OAI22 gates. The rise is the
other side of R11's cut: release 1.0 kept 5,482 setup buffers from
timing-driven placement, which also served these nets (137 electrical
cells on that flow), and release 1.1 removes them.

Synthesis should not buffer these nets. It would buffer them without
placement and add cells that layout then sizes or removes, and the
electrical repair after placement buffers them by their placed loads. A
trial that used the fitted values in placement's electrical repair cut it
from 2,624 to 2,450 cells and all repair from 6,814 to 6,252, with setup at
+187.5 ps, but hold at FF fell from +4.8 to +3.1 ps, so it was not kept.
The cause itself, one register driving the selects of a whole data path,
would be cut by duplicating the select registers in the RTL, which these
releases do not change.

5 R26: release run of 1.2
=========================

Release 1.2 is commit 18ea4d5. ``make signoff SIGNOFF_FLAGS=--record`` ran
from a clean checkout of it with the locked limits beside it, followed by
``make views``, ``make base-identity`` and ``make doc-picture``. Sign-off
ended SIGNOFF PASS with 28 checks passed, and frozen, antenna, rebuilt,
levels, faults and record had nothing to judge. The record check wrote the
main figures to runs/signoff.csv, and the excerpt of the report is
signoff_r26.txt. The flow, sign-off and the own checks took 48.1 minutes,
and ``make views`` 36 s. The figures equal R25's, since the layout is the
same: the base DEF and GDS digests of R26 equal those of the build of R25
in another checkout.

Every own check passed with its bad case, except ``wire-rc``, which stands
open under ``wire_rc_correlation`` in signoff/pending (87.08% of loads
within 10%). The views check passed 30 of 30 items, among them the
comparison of the abstract with release 1.0's outline, pins, M7 band and M9
straps. ``make doc-picture`` failed in the run, because the viewer wrote
the drawing under another name; the picture was drawn from R26's layout
once the picture rule was mended (commit cf67dd2), and it outlines the 58
spare groups in yellow.

=================================== ============== ==============
Figure                              R17 (1.1)      R26 (1.2)
=================================== ============== ==============
Sign-off                            PASS, 28       PASS, 28
Cells at synthesis                  66,769         66,769
Placed standard cells               76,491         77,243
Placed cells without spares         76,491         76,605
Spare cells                         --             638 (58 groups)
Placed utilization                  49.3%          49.5%
Power, workload run                 60.2 mW        60.1 mW
Static drop, VDD                    0.82%          0.82% (5.76 mV)
Static drop, VSS                    0.90%          0.898% (6.29 mV)
Setup slack, func at SS             +201.5 ps      +265.5 ps
Hold slack, worst corner            +4.8 ps (FF)   +2.3 ps (FF)
Setup slack, scan shift             +5.34 ns       +5.31 ns
Port skew                           20.5 ps        24.7 ps
Clock skew                          34.2 ps        46.0 ps
Mean clock latency, SS              308 ps         317 ps
Mutants, control mutants            93.3%, 95%     96.7%, 100%
Line and branch coverage            100%, 98.9%    100%, 98.9%
Wire length                         807.5 mm       815.2 mm
Scan chain length                   3,219 to 3,220 3,226 to 3,227
=================================== ============== ==============

The mutants check caught 29 of 30 mutants and 20 of 20 control mutants.
Mutants 27 and 106 (review findings M2 and M3) were caught by the
``queue_refresh`` and ``held_link`` tests. Mutant 13 (M1) survives, as the
review table gives its reason.

The stage margins held, in ps over the worst 200 setup endpoints at SS and
the worst 200 hold endpoints at FF:

=================== ========= ========= ========== ========== ======== =========
Stage               Check     Against   Spread     Optimism   Margin   Verdict
=================== ========= ========= ========== ========== ======== =========
Clock tree          setup     final     14.1       +33.1      60       covered
Routing             setup     final     9.1        +11.8      40       covered
Clock tree          setup     sign-off  13.3       +4.8       60       covered
Routing             setup     sign-off  10.0       -8.3       40       covered
ECO                 setup     sign-off  5.0        -10.9      0        covered
ECO                 hold      sign-off  2.0        +6.7       8        covered
=================== ========= ========= ========== ========== ======== =========

The hold slack at FF is 2.3 ps, on an ingress fill register into staging
macro 2 of bank 0, the path family of release 1.1's worst. The ECO stage
repairs hold to 8 ps on the flow's extraction, and sign-off reads this path
6.7 ps worse at most, so 2.3 ps is what the margin leaves. It meets the
limit and is listed as thin.

The layout report, the repair-class report and the scan flush gave the
figures of sections 2 and 3 (58 groups, reach 31.8 um of 34.0 um, 58 of
58 spare flops on the chains, tree stage repair 3,475 cells). The repair
cells of layout are 10,228 against R17's 10,024: 2,649 electrical, 354
setup, 305 remapping, 3,511 hold, 2,054 tree buffers, 1,173 ``scan_en``
buffers and the rest ties, port and macro clock buffers.

Not run in R26: the model check of the ordering protocol (``make model``),
the lockstep against release 1.0 and the equivalence proof of the placed
netlist (both in CI), and any reading of the views by another tool than the
router that wrote them.

6 R27: release run of 1.2.1
===========================

Release 1.2.1 is commit 2f8552e. ``make signoff SIGNOFF_FLAGS=--record``
ran from a clean checkout of it with the locked limits beside it, followed
by ``make views`` and ``make doc-picture``. The build made release 1.2's
base again at 8 threads, and ``make base-check`` found its DEF and GDS
equal by content to the digests that the releases table records for 1.2
before the metal-only stage ran. The stage took ``spare_03_buf4`` for
``egr_tvalid`` and ``spare_43_buf4`` for ``ing_tready``, routed the 6 nets
of the change file alone, and passed its splice, wiring and router-marker
checks. A candidate run of the same layout on the working tree of
2f8552e, before that commit, had also passed all 30 checks.

Sign-off ended SIGNOFF PASS with 29 checks passed; antenna, rebuilt,
levels, faults and record had nothing to judge. The frozen check passed 12
of 12 items against the base DEF, with these figures:

=================== ======= ==========================================
Figure              R27     Against
=================== ======= ==========================================
cells_added         0       none allowed
cells_removed       0       none allowed
cells_resized       0       none allowed
cells_moved         0       none allowed
nets_rerouted       6       6 nets named by the change file's route
                            lines (``egr_tvalid``, ``egr_tvalid_core``,
                            ``ing_tready``, ``ing_tready_core`` and the
                            tie nets ``spare_03_low``, ``spare_43_low``)
=================== ======= ==========================================

=================================== ============== ==============
Figure                              R26 (1.2)      R27 (1.2.1)
=================================== ============== ==============
Placed standard cells               77,243         77,243
Spare cells unused                  638            636
Power, workload run                 60.1124 mW     60.1129 mW
Static drop, VDD and VSS            0.82%, 0.898%  0.82%, 0.898%
Setup slack, func at SS             +265.5 ps      +266.8 ps
Hold slack, FF, both modes          +2.27 ps       +2.26 ps
Setup slack, scan shift             +5.31 ns       +5.31 ns
Port skew                           24.7 ps        24.7 ps
Mutants, control mutants            96.7%, 100%    96.7%, 100%
Line and branch coverage            100%, 98.9%    100%, 98.9%
Wire length                         815.2 mm       815.3 mm
=================================== ============== ==============

Hold was judged on sign-off's extraction: the worst path is the one of
R26, away from the change, and lost 0.01 ps.

Every own check passed with its bad case, except ``wire-rc``, which stands
open under ``wire_rc_correlation`` in signoff/pending. The own checks now
include ``base-check`` with ``base-check-bad`` (one changed digit of the
GDS digest stops it), ``equiv`` on the metal-only stage's netlist
(EQUIVALENT) with ``equiv-bad`` (NOT-EQUIVALENT on one changed gate), and
the stage's bad cases ``metal-bad``, ``metal-routes-bad`` and
``metal-checks-bad``. The views were written from the metal-only layout,
and the views check passed 30 of 30 items, timing the inputs at the ports'
own loads: every sampled input check agreed with the block within 0.01 ps
and every port figure within 0.86 ps at the three corners (integration
notes, section 12). The excerpt of the report is signoff_r27.txt.

Not run in R27: the model check of the ordering protocol, the lockstep
against release 1.0 (in CI), and any reading of the views by another tool
than the router that wrote them.
