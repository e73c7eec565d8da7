..
   ============================================================================
   README.rst
   Table of runs and their records
   ============================================================================

=================
Boxfish-MTE runs
=================

1 Runs
======

Each run that decided something is listed below, with the stage it reached.
Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps of
setup uncertainty, and hold at the worst of the slow and fast corners.
Figures that rest on the SRAM macros' typical-only views are estimates.
The records of R01, R02, R04 (with R05), R07 and R08 stand in this folder
under those run names, and R03 and R06 are described below with excerpts of
their sign-off reports beside this table. R08 is the closing run, with the
fitted wire values and the new stage margins, and its excerpt is
signoff_r08.txt. R09 is the release run of release 1.0, described in
section 4, with its excerpt signoff_r09.txt. R17 is the release run of
release 1.1, with its record and its excerpt signoff_r17.txt. R18 to R27
led to releases 1.2 and 1.2.1 and have one record; the numbers R20 to R23
are not used, because review findings carry them. R28 to R43 are the runs of
release 2.0, the speed grade (g1100 in the table), with release 1.2.1
signed off again as R28; R39 is release 2.0's release run and R40 the 800
MHz level's run from the same commit, and R42 and R43 are those of release
2.0.1; R24, R25 and R28 also name review findings. R44 to R52 are the runs
of releases 1.2.2 and 2.0.2, the status change in the metal layers: R51 and
R52 are their release runs, from one commit, after R49 and R50 stopped in
an own check, and R50's and R52's figures are the speed grade's. R53 to R61
are the runs of releases 1.3 and 2.1, both levels laid out anew with the
link reset mend and the macros' check derate: R61 is release 2.1's release
run, after R56 and R57 failed own checks and R58 and R59 were stopped, and
R53's and R55's second rows and R57, R59 and R61 are the speed grade's.
R62 and R63 are the runs of release 1.3 laid out again at 800 MHz, with
the clock tree, ECO round and routing reports changed: R63 is its release
run, and R60 is not a release, since an own check failed and its power
missed the design plan's. "partial" is a sign-off run limited to some
checks, as the record says.

===== ======== ============== ======== ===== ======== ======== ===== ========= ============
Run   Commit   Stage          WNS (ps) TNS   Hold(ps) Overflow DRC   Cells     Record
===== ======== ============== ======== ===== ======== ======== ===== ========= ============
R01   6b19d31  synthesis      +4 est.  --    --       --       --    82,380    R01 record
R02a  ba8cb95  placement      0 (+92)  0     --       --       --    95,875    R02 record
R02b  RTL edit placement      0 (+131) 0     --       --       --    89,315    R02 record
R03   3770d30  sign-off       +242     0     +1.5     0        1,407 79,171    section 2
R04   fa8bee7  timing, clocks +270     0     -3.1     0        --    --        R04 record
R05   568e3bf  sign-off       +270     0     +9.5     0        0     91,558    R04 record
R06   4246001  sign-off, PASS +226     0     +7.8     0        0     91,609    section 3
R07   08312d5  sign-off, PASS +217     0     +9.0     0        0     80,121    R07 record
R08   671c3aa  sign-off, PASS +248     0     +10.2    0        0     92,761    R08 record
R09   f5cd651  release, PASS  +248     0     +10.2    0        0     92,761    section 4
R10   f9861c2  layout         +285 fl. 0     +11.1 fl --       --    81,031    R10-R15 record
R11   edit     layout         +231 fl. 0     +10.8 fl --       --    78,260    R10-R15 record
R12   edit     layout         +206 fl. 0     +8.1 fl. --       --    75,773    R10-R15 record
R13   edit     layout         +193 fl. 0     +8.1 fl. --       --    75,888    R10-R15 record
R14   d9d3e02  layout         +217 fl. 0     +7.6 fl. --       --    75,689    R10-R15 record
R15   edit     layout         +237 fl. 0     +7.9 fl. --       --    75,562    R10-R15 record
R16   8f1d559  sign-off, FAIL +240     0     +3.3     0        0     75,689    section 5
R17   c90fd95  release, PASS  +202     0     +4.8     0        0     76,491    R17 record
R18   bd4b8a1  sign-off, FAIL +251     0     +3.4     0        0     --        R18-R27 record
R19   edit     partial        --       --    --       --       --    --        R18-R27 record
R24   edit     partial        +232 fl. 0     +7.9 fl. --       --    77,243    R18-R27 record
R25   18ea4d5  partial        +265     0     +2.3     --       --    77,243    R18-R27 record
R26   18ea4d5  release, PASS  +266     0     +2.3     0        0     77,243    R18-R27 record
R27   2f8552e  release, PASS  +267     0     +2.3     0        0     77,243    R18-R27 record
R28   2f8552e  sign-off, PASS +267     0     +2.3     0        0     77,243    R28-R36 record
R29   2f8552e  partial g1100  -72      -11k  +2.3     --       --    77,243    R28-R36 record
R30   6554341  partial g1100  +78      0     +3.3     --       --    --        R28-R36 record
R31   b82b2a8  partial g1100  +56      0     +0.5     0        18    --        R28-R36 record
R32   6ef9a0e  partial g1100  +40      0     +1.3     0        --    --        R28-R36 record
R33   c450e89  partial g1100  +63      0     +2.9     0        --    --        R28-R36 record
R34   80f456c  partial g1100  +67      0     +2.4     0        0     --        R28-R36 record
R35   96ce4d0  release, FAIL  +16      0     +5.5     0        0     81,033    R28-R36 record
R36   0698d02  sign-off, PASS +267     0     +2.3     0        0     77,243    R28-R36 record
R37   631a3eb  partial g1100  +71      0     +7.8     --       --    --        R37-R43 record
R38   dab0444  ECO fl. g1100  +73 fl.  0     -3.8 fl. --       --    --        R37-R43 record
R39   50977d5  release, PASS  +95      0     +7.8     0        0     80,176    R37-R43 record
R40   50977d5  sign-off, PASS +267     0     +2.3     0        0     77,243    R37-R43 record
R41   5b4c17d  partial g1100  +117     0     +8.4     --       --    --        R37-R43 record
R42   5b4c17d  release, PASS  +117     0     +8.4     0        0     80,197    R37-R43 record
R43   5b4c17d  sign-off, PASS +267     0     +2.3     0        0     77,243    R37-R43 record
R44   a20459c  ECO fl. g1100  +100 fl. 0     --       --       --    80,197    R44-R52 record
R45   b7de73d  partial        +267     0     +2.3     --       --    77,243    R44-R52 record
R45   b7de73d  partial g1100  +117     0     +8.4     --       --    80,197    R44-R52 record
R46   9452496  sign-off, FAIL +219     0     +2.3     0        0     77,243    R44-R52 record
R46   9452496  FAIL g1100     +92      0     +4.3     0        0     80,197    R44-R52 record
R47   6ca24f6  partial        +239     0     +2.2     --       --    77,243    R44-R52 record
R47   6ca24f6  partial g1100  +115     0     +8.2     --       --    80,197    R44-R52 record
R48   5359210  partial        +231     0     +2.2     --       --    77,243    R44-R52 record
R48   5359210  partial g1100  +108     0     +8.0     --       --    80,197    R44-R52 record
R49   8d49f69  release, PASS  +231     0     +2.2     0        0     77,243    R44-R52 record
R50   8d49f69  release, PASS  +108     0     +8.0     0        0     80,197    R44-R52 record
R51   9df5d90  release, PASS  +231     0     +2.2     0        0     77,243    R44-R52 record
R52   9df5d90  release, PASS  +108     0     +8.0     0        0     80,197    R44-R52 record
R53   5d6a2c6  sign-off, stop +215     0     +3.9     --       --    --        R53-R61 record
R53   5d6a2c6  stop g1100     +106     0     +7.8     --       --    --        R53-R61 record
R54   3081b4a  partial, FAIL  +226     0     +3.7     --       --    --        R53-R61 record
R55   bd9b4b9  partial        +194     0     +2.9     --       --    78,549    R53-R61 record
R55   bd9b4b9  partial g1100  +78      0     +6.0     --       --    80,947    R53-R61 record
R56   346bee4  release, PASS  +194     0     +2.9     0        0     78,549    R53-R61 record
R57   346bee4  release, PASS  +78      0     +6.0     0        0     80,947    R53-R61 record
R58   1ec7269  stopped        +269     0     +4.9     --       --    --        R53-R61 record
R59   1ec7269  partial g1100  +60      0     +3.7     --       --    --        R53-R61 record
R60   27ab087  release, PASS  +249     0     +4.0     0        0     78,551    R53-R61 record
R61   27ab087  release, PASS  +60      0     +3.7     0        0     80,548    R53-R61 record
R62   d482489  partial        +203     0     +8.3     --       --    80,353    R62-R63 record
R63   bb0c86b  release, PASS  +203     0     +8.3     0        0     80,353    R62-R63 record
===== ======== ============== ======== ===== ======== ======== ===== ========= ============

R10 to R15 are the repair cuts of release 1.1, each one fix ahead of the
run before it. Their slacks are the flow's own on its final extraction
("fl."), and R11 to R13 and R15 ran on edits of the commit before them,
which R14 (d9d3e02) took up or left as its record says. R07 ran on a side
branch that is not part of main's history. R02b ran on
RTL edits that were committed later (8c36c5a and 939ee22 lead
to the same unit sizes). The R03 cell count is placed cells without fill,
decap and taps, from the sign-off report. Its DRC count is the KLayout
deck's markers beyond those of stock blocks, all in the supply grid, and it
had 6 router markers at the staging macros.

2 R03 first whole sign-off
==========================

The layout of commit 3770d30 (clock tree, routing, fill, one ECO round) was
signed off whole. Setup met by 242 ps at SS and hold by 1.5 ps at FF in
both modes, line and branch coverage reached 100%, lvs, placement, macros,
grid, corners, sdc, constrained and exceptions passed, and the three bench
goals were met (1000, 999 and 9). The failures and their causes are below.

* The final netlist names one ``scan_en`` buffer and its net alike
  (``scan_en_tree_0_0``), which the netlist reader refuses, so gatesim,
  equiv, rtl, structure, crossings, power and ir could not run and 1,173
  nets had no parasitics. The fix is to rename such nets in the clock tree
  stage.
* 1,407 DRC markers (V8.S, M8.L, M7.W) lie where the rail stacks and the
  M8 to M9 via arrays of the supply grid meet. The fix is a cut pitch for
  those connections and one via array per crossing.
* 6 M4 spacing markers lie where stacked staging macros abut and hem in
  their pins. One M4 track between the macros is needed.
* Port skew was 76 ps against 62.5 ps on 14 subchannel 0 credit registers.
* ``scan_out[6]`` and ``scan_out[7]`` have no output buffer.
* Mutants: 21 of 30 caught (26 needed); the control draw passed.

Each stands in signoff/pending. Static IR drop and power were not measured,
because the netlist could not be read.

3 R06 release run
=================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
4246001, with the locked limits beside it, and ended SIGNOFF PASS: 28 checks
passed, and frozen, antenna, rebuilt, levels, faults and record had nothing
to judge. The record check wrote the main figures to runs/signoff.csv. The
project's own checks that follow passed, except the wire RC correlation,
which stands in signoff/pending. The table below gives the main figures.

============================ ====================== ==============
Figure                       Limit or target        R06
============================ ====================== ==============
Setup slack, func at SS      0                      +226.2 ps
Hold slack, worst corner     0                      +7.8 ps (FF)
Setup slack, scan shift      0                      +5.39 ns
Port skew                    62.5 ps                16.6 ps
Clock skew                   --                     30.2 ps
Clock latency                --                     287 ps
Static IR drop, worst rail   2.5%                   1.08%
Power, workload              --                     60.5 mW
DRC and router markers       0                      0 and 0
Mutants                      85%, control 70%       96.7%, 100%
Line and branch coverage     90%                    100%, 100%
Placed cells                 --                     91,609
============================ ====================== ==============

Compared with R05, the clock tree stage kept 35 ps of setup margin in place
of 15 ps and the M7 band was widened by 24 tracks. Setup at SS came out
44 ps lower, still 226 ps above the limit.

4 R09 release run
=================

Release 1.0 is commit f5cd651 (Boxfish-MTE releases, section 1). ``make signoff
SIGNOFF_FLAGS=--record`` ran from a clean checkout of it, with the locked
limits beside it, and was followed by ``make views``. Sign-off ended
SIGNOFF PASS with 28 checks passed, and frozen, antenna, rebuilt, levels,
faults and record had nothing to judge. The run took 56.4 minutes in all,
and ``make views`` 44 s.

The commits between 671c3aa (R08) and f5cd651 changed the layout report's
cell kinds and documents only, and R09's ECO DEF is the same as R08's byte
for byte. Every figure of sign-off's report equals R08's, except the time of
the RTL simulation, and the record check wrote the same runs/signoff.csv.
The table of R08's record therefore holds for R09 (run record of R08,
section 4).

Every own check passed, with its bad case, except ``wire-rc``, which stands
open under ``wire_rc_correlation`` in signoff/pending at 86.51% of loads
within 10% of OpenRCX (capacitance -0.43%). ``layout-report`` and
``cell-kinds-bad``, which had failed in R08 on the cells that setup repair
remaps, passed. ``stage-margins`` passed with the tree stage 41.3 ps and the
routing stage 14.7 ps optimistic against their margins of 60 and 30 ps.

The views check of ``make views`` passed 26 of 26 items. The abstract LEF
has the die's outline, every pin on its edge on M4 or M6, the supplies on
M9 and 870 free M7 tracks in the band (840 needed). The Liberty views at SS,
TT and FF carry every port with its capacitance, setup and hold at 868
inputs and clock-to-output at 927 outputs, and the 40 sampled figures of
each corner lie within 2 ps of the block timed on its extracted parasitics.

Not run in R09: the model check of the ordering protocol (``make model``),
a hold margin measurement of the stages, and any reading of the views by
another tool than the router that wrote them.

5 R16 candidate sign-off of release 1.1
=======================================

``make signoff`` ran on the layout of commit 8f1d559 (R14's flow), without
``--record``. Sign-off passed 28 checks and failed one, ``record``, whose
figures still held release 1.0's (75,515 cells at synthesis, 60.7 mW), as
expected before a release run records its own. Setup met by 239.8 ps at SS,
hold by 3.3 ps at FF, port skew was 19.3 ps and power 59.5 mW, with 75,689
placed cells and 66,769 at synthesis.

Three findings changed the flow before the release run.

* Static drop was 1.28% on VDD and 0.92% on VSS, above the shares of
  release 1.0 (0.88% and 0.90%). The worst VDD node lay under a tree buffer
  (``clkbuf_1_0__f_clk``, the largest steady load of the block at 22 uW)
  placed where the rails start beside the staging macros, 9 um from the
  first VDD strap that reaches them. Tree buffers are now moved past the
  first strap of each supply at every macro side and at both core edges.
* The views check failed on 1,728 of the 1,801 pins, because the pin
  placer ordered them by the changed netlist. The floorplan now puts every
  pin on the shape of release 1.0's abstract.
* The stage margins check passed every margin but failed the re-timing of
  the routing stage by 1.2 ps, and the margins were set again from R16's
  figures (Boxfish-MTE flow results, section 4.6).

Not run after the sign-off: the bad cases of the own checks from
``cell-kinds-bad`` on, which were stopped because the flow changes above
had begun to rebuild the layout under them.
