..
   ============================================================================
   r37_r43_release_2_0.rst
   Runs R37 to R43: the speed grade's closure and releases 2.0 and 2.0.1
   ============================================================================

==============================================================
Runs R37 to R43: the speed grade's closure, releases 2.0, 2.0.1
==============================================================

1 Design
========

The first release run of release 2.0 (R35, run record of R28 to R36) ended
SIGNOFF FAIL on port skew alone, with the M7 band of the abstract off
release 1.0's contract and the tree stage's margin short. These runs find
the causes, change the grid, the tree stage's margin and the ECO stage, and
sign both levels off from one commit. Slack is sign-off's at SS (setup) and
FF (hold) unless marked "fl.", the flow's own on its final extraction.

2 The cause of R35's port skew
==============================

R35's five late port registers, ``u_desc_queues.write_data[*]``, sit behind
the descriptor queues' write gate. The flow's timing of a rebuild of R35's
layout on its own extraction put the worst, ``write_data[38]``, 58.7 ps
after the mean arrival of the 1,795 registers that start or end the worst
path of each port, close to sign-off's 63.4 ps over its 1,800. The tree
stage's estimate had put the write gate's registers within 11 ps of each
other, and the 800 MHz level's layout has them within 12 ps. The
difference lay in one net: the gate, east of the staging columns, drives
six leaf buffers, two of them west of the columns, and the router drew that
net 215.6 um long over pins that span 122.7 um, 32.6 um of it on M7, where the 800 MHz level's net from the gate's buffer runs 192.4
um over 187.7 um. The wire to the far leaf took 23.9 ps against the
estimate's 7.6 ps.

M6 is the only layer on which a wire crosses the staging columns from east
to west: the macros block M1 to M4 and the signal layers end at M7. R35's
grid put M6 straps 0.544 um wide at a 2 um pitch for each supply over the
macros (Boxfish-MTE design plan, section 10.4). Three other causes were
tried and left: ``repair_clock_tree`` on the routed layout kept no change
(skew 92.1 ps before and after), and copying clock gates in the tree
(``-clone_clock_gates``, 762 copies) took the write gate's registers within
9 ps but left the link gate's 53.8 ps late through a leaf net of 55 um, so
neither touched the cause.

3 The new grid (R37)
====================

R37 is a layout of the grid of commit 631a3eb, with M6 straps at a 4 um
pitch and the stacks from the M6 straps to M9 taken off where no macro pin
of their supply crosses the strap in full or the next macro's halo clips it
(its layout through the final stage equals by digest the one that
fa2eaca builds). Sign-off ran with ``--only slack,power,ir,electrical`` on
its ECO stage as of 631a3eb.

=============================== ==================== =====================
Figure                          R35                  R37
=============================== ==================== =====================
Setup at SS                     +15.9 ps             +70.8 ps
Hold at FF                      +5.5 ps              +7.8 ps
Power, workload run             83.6 mW              83.0 mW
Static drop, VDD and VSS        0.75%, 0.76%         0.746%, 0.746%
SLVT share (flow, ECO stage)    --                   5.0%
Worst port register, fl.        58.7 ps              21.7 ps
Tree stage optimism, fl.        142.0 ps             72.4 ps
Views check                     32 of 33             33 of 33
=============================== ==================== =====================

The drop's worst nodes moved from the macros to port buffers at the die's
edges (``port_buffer_ing_tdata_235_`` on VDD, ``port_buffer_sc0_rsp_data_116_``
on VSS). The abstract's M7 band has release 1.0's edges, 50.820 to 110.532
um, and its 870 free tracks. Sign-off's electrical check failed on one pin:
a hold cell of the ECO round drove two staging macros' data pins 33 um
apart at 329 ps against 320 ps (fixed in fa2eaca: the round keeps a tenth
of each slew limit in hand and repairs the limits again after hold). The
stage margins (``make stage-margins`` on the ECO stage as of fa2eaca, which
only resized two cells, with R37's partial sign-off) passed every item but the tree stage's, 72.4 ps optimistic against its 60
ps, which sets the margin at 95 ps (Boxfish-MTE flow results, section 4.8).

4 The tree stage's margin and the ECO rounds (R38)
==================================================

R38 is the layout of commit dab0444, with the tree stage's margin at 95 ps,
in the flow alone. The final extraction read setup +72.7 ps at SS (R37:
+56.7 ps) with the SLVT share at 13.8%. The ECO round repaired 1,257 hold
ends with 1,284 cells and left one missed at FF by 3.8 ps (fl.): the data
pin ``wd_in[13]`` of the first staging macro of bank 1, on a net whose other
staging macro pin a hold cell took. The round had timed that net on its old
wire to both macros and read 12.8 ps. The old ECO file, without the second
electrical repair, gave the same miss, and timing the round's changed nets
on global route estimates did not change its cells. A hold margin of 20 ps
asked for 19,161 cells. A second round on the first round's routing and
extraction (commit b9e4dbc) added 7 cells and read hold +12.1 ps at FF
(fl.), with setup unchanged.

5 Release run of 2.0 (R39)
==========================

An attempt at b9e4dbc stopped at sign-off's placement check: the ECO stage's
last round had closed the rail dead ends again behind its fill, and the
blockages made 5,020 fill cells illegal placements. Commit 50977d5 closes
them only where another round follows; its final DEF holds the M7 band
alone, as the 800 MHz level's does, and the rest of that attempt's layout is
unchanged.

R39, ``make DESIGN=boxfish_mte_g1100 signoff SIGNOFF_FLAGS=--record`` from
a clean checkout of 50977d5 with the locked files beside it, ended
**SIGNOFF PASS** with 28 checks passed and ``record`` not judged, since a
run with ``--record`` writes the figures that the check reads (excerpt
``signoff_r39.txt``; the recorded figures are the ``boxfish_mte_g1100``
rows of ``signoff.csv``). Its ECO layout equals by digest the one that main
builds at that commit (DEF ``5e8ad765f460``).

=============================== ========================== ====================
Figure                          Target                     R39
=============================== ========================== ====================
Setup at SS                     met at 0.909 ns            +94.8 ps
Hold, every corner              met                        +7.8 ps at FF
Scan shift, setup at SS         met at 10 ns               +5.30 ns
Port skew, func                 at most 45 ps              23.8 ps at SS, 22.0
                                                           at TT, 21.1 at FF
Clock skew                      reported                   39.3 ps
Bench                           990, 990, 12 cycles        1000, 999, 9
Mutants                         29 of 30, 20 of 20         29 of 30, 20 of 20
Coverage, lines and branches    100%, 98.9%                100%, 98.9%
Cells at synthesis              reported                   67,627
Placed standard cells           at most 95,000             80,176 (79,219
                                                           without spares)
SLVT share                      at most 32%                7.9%
Utilization, placed             reported                   49.9%
Power, workload run             at most 87 mW              83.1 mW
Static drop, VDD and VSS        0.88%, 0.90%               0.72%, 0.765%
Kept slack, ports and ready     80 ps (reach rule)         142.3 ps
Spare groups                    reach 27 um                87 groups, farthest
                                                           cell 25.9 um
=============================== ========================== ====================

The worst port register is still ``u_desc_queues.write_data[38]``, now
23.8 ps after the mean arrival at SS. Over both modes the port skew figure
is 26.1 ps, on ``u_egress.skid_data[71]`` in ``scan_shift``, against 500 ps
there. The kept slack is sign-off's worst setup slack at SS over the paths
from input ports (142.3 ps, into ``u_sc0_port.response_data[155]``), to
output ports (180.7 ps, from ``sc1_wd_data[250]``'s register) and from
``egr_tready`` (163.4 ps, into the egress skid gate). The drop's worst
nodes are port buffers at the die's edges.

The own checks, run by the same ``make signoff``:

=========================== ===============================================
Check                       Result
=========================== ===============================================
reset-check, scan-flush     passed
layout-report               failed on one item: ``spare_23_flop``'s scan
                            enable sits behind a pair of inverters that
                            setup repair put around a tree buffer, which
                            the report did not follow (fixed in 323bcf9;
                            the report then passed 11 of 11 on R39's layout)
views                       passed 33 of 33: the M7 band has release 1.0's
                            edges and 870 free tracks, the Liberty checks
                            lie within 0.79 ps at SS, 0.43 ps at TT and
                            0.47 ps at FF
wire-rc                     open under its pending row: 88.12% of loads
                            within 10% of OpenRCX's wire delay, against 90%
stage-margins               missed: the routing stage 43.1 ps optimistic
                            against the final extraction, beyond its 40 ps
                            (23.3 ps against sign-off, covered); the tree
                            stage 56.5 ps against its 95 ps, covered; the
                            ECO stage's hold 4.4 ps against its 12 ps,
                            covered; every stage re-timed within 0.2 ps of
                            its report
repair-classes              failed on the port cells' kind and the ECO
                            rounds' logs (fixed in 323bcf9) and on the tree
                            stage's hold count; with the fix it passed 4 of
                            5 items, the miss being that the tree stage's
                            hold repair put in 2,545 cells, numbered in one
                            run, and logged 2,543
equiv                       passed
bad cases                   passed, each failing on its planted fault, but
                            ``repair-classes-bad``, which found the good
                            layout's cells of no kind before its planted
                            one; with 323bcf9's fix it passed on R39's
                            layout
=========================== ===============================================

The worst clock-to-output times of the views are 590.7 ps late at SS,
431.4 ps at TT and 347.1 ps at FF.

6 The 800 MHz level at 2.0's commit (R40)
=========================================

``make signoff`` for the 800 MHz level from a second clean checkout of
50977d5, beside R39, ended **SIGNOFF PASS** with 30 checks, ``record``
among them with 17 of 17 items (excerpt ``signoff_r40.txt``). Every figure
equals R27's: setup +266.8 ps at SS, hold +2.26 ps at FF, 60.11 mW, drop
0.898% on VSS, 77,243 placed cells, 66,769 cells at synthesis, port skew
24.7 ps. Its reset check, scan flush, layout report, views, stage margins,
repair classes, base check and equivalence passed, and the wire RC stayed
open under its row. Every bad case failed its planted fault, as it must,
the metal-only change's among them.

7 What R39 left open
====================

* The routing stage's setup margin on the speed grade: 43.1 ps optimistic
  against the final extraction with a spread of 17.7 ps, beyond its 40 ps.
  The rule of the flow results, section 4.4, asks for 80 ps there, which
  R41 and R42 took (sections 8 and 9).
* The repair-class report's count of the tree stage's hold cells, 2 more
  in the database than the router's log states, on the grade.
* The wire RC correlation, 88.12% of loads on the grade, under its row.

8 The routing stage's margin (R41)
==================================

R41 is a layout of the speed grade with the routing stage's setup margin
at 80 ps, the rule's figure from R39 (library option
``block(route_setup_margin)``, commit 5b4c17d; the trial build set the same
value before the commit's comments were written). Its tree stage is R39's.
In the flow's own timing the routing stage read the worst 200 endpoints of
the final extraction up to 8.5 ps better than that extraction (spread 4.7
ps) and the tree stage 30.1 ps (spread 10.5 ps), both within their
margins, and every stage re-timed within 0.2 ps of its report. The final
extraction read setup +99.7 ps at SS, the SLVT share rose to 18.0%, and
the ECO stage's two rounds added 11 cells. Sign-off ran with ``--only
slack,power,ir,electrical``: setup +117.1 ps at SS, hold +8.4 ps at FF,
83.18 mW (1.35 mW leakage, against 1.33 mW in R39), drop 0.76%, and every
electrical item passed. The stage margins against sign-off were not
measured on R41, since sign-off's extraction of its own layout was not
written by those checks.

9 Release run of 2.0.1 (R42) and the 800 MHz level (R43)
========================================================

R42, ``make DESIGN=boxfish_mte_g1100 signoff SIGNOFF_FLAGS=--record`` from
a clean checkout of 5b4c17d with the locked files beside it, ended
**SIGNOFF PASS** with 28 checks passed and ``record`` not judged (excerpt
``signoff_r42.txt``; the grade's rows of ``signoff.csv`` now hold R42's
figures). Its ECO layout equals R41's by digest (DEF ``c34bbc0d45d2``).
R43, the 800 MHz level's ``make signoff`` from a second clean checkout of
the same commit, beside R42, ended **SIGNOFF PASS** with 30 checks,
``record`` among them, and every figure equal to R27's, R40's and R36's
(excerpt ``signoff_r43.txt``); its route stage reads the library's 40 ps as
before.

=============================== ========================== ====================
Figure                          Target                     R42
=============================== ========================== ====================
Setup at SS                     met at 0.909 ns            +117.1 ps
Hold, every corner              met                        +8.4 ps at FF
Scan shift, setup at SS         met at 10 ns               +5.29 ns
Port skew, func                 at most 45 ps              23.1 ps at SS, 21.2
                                                           at TT, 20.4 at FF
Clock skew                      reported                   39.8 ps
Bench                           990, 990, 12 cycles        1000, 999, 9
Mutants                         29 of 30, 20 of 20         29 of 30, 20 of 20
Coverage, lines and branches    100%, 98.9%                100%, 98.9%
Cells at synthesis              reported                   67,627
Placed standard cells           at most 95,000             80,197 (79,240
                                                           without spares)
SLVT share                      at most 32%                11.1%
Utilization, placed             reported                   50.0%
Power, workload run             at most 87 mW              83.2 mW
Static drop, VDD and VSS        0.88%, 0.90%               0.72%, 0.76%
Kept slack, ports and ready     80 ps (reach rule)         141.5 ps
Spare groups                    reach 27 um                87 groups, farthest
                                                           cell 25.9 um
=============================== ========================== ====================

The kept slack is 141.5 ps from the input ports (into
``u_sc0_port.response_data[155]``), 188.8 ps to the output ports and
164.2 ps from ``egr_tready``.

Of R42's own checks, the reset check, the scan flush, the layout report
(11 of 11), the views (33 of 33: the M7 band with release 1.0's edges and
870 free tracks, the Liberty checks within 0.80 ps at SS, 0.43 ps at TT
and 0.49 ps at FF, clock-to-output 587.0, 435.4 and 349.9 ps late) and
the equivalence passed. The stage margins passed: against the final
extraction the tree stage read 30.1 ps of optimism and the routing stage
8.5 ps, against sign-off 17.9, 3.7 and, for the ECO stage, -4.3 ps, and the
ECO stage's hold 5.5 ps against its 12 ps. The wire RC stayed open under
its row at 88.31% of loads. The repair-class report missed one of 5 items,
the tree stage's hold count as in R39 (the tree stage is R39's). Every bad
case failed its planted fault, as it must. R43's own checks all passed but
the wire RC, open under its row, with the base check and the metal-only
change's bad cases among them.

Release 2.0.1 therefore closes every target of release 2.0 but the wire
delay correlation, which stays under its pending row, and leaves the
repair-class report's count of two hold cells open.

10 The tree stage's two hold cells
==================================

The repair-class report's miss on the grade (sections 5 and 9) does not
come from hold repair. Setup repair in the tree stage ends with an endpoint
just short of its 95 ps margin, so the router runs a second, near-miss pass
on it after the first pass's counts are printed. That pass put in 2 hold
buffers, 76 setup buffers and 105 rebuilt cones and took out 293 buffers,
but it prints its table and counts only when repair is run verbose. The
built log shows only its closing line. The hold repair that follows put in
exactly the 2,543 cells that its log states. The 800 MHz level's tree stage
ends its setup repair at 222.6 ps and runs no such pass.

The stage was run again by hand at 4 threads with verbose repair, from the
placed database of a build whose ECO DEF equals R42's (``c34bbc0d45d2``).
Its DEF equals the built one (``3cb8ecc7316d``), and its log states the
pass's count. The router's lines of both runs are kept with the tools. The
cells of the stage's database split as follows.

=========================== ============ ============ ========================
Step                        Built log    Verbose log  Cells in the database
=========================== ============ ============ ========================
Setup repair, first pass    73           73           ``hold50391`` to
                                                      ``hold50463``
Setup repair, near-miss     not stated   2            ``hold51023``
pass                                                  (``HB3xp67``),
                                                      ``hold51024``
                                                      (``HB2xp67``)
Hold repair                 2,543        2,543        ``hold51025`` to
                                                      ``hold53567``
=========================== ============ ============ ========================

``hold51023`` sits between ``port_buffer_sc0_rsp_last`` and
``u_sc0_port.response_last``, and ``hold51024`` before
``u_ingress.fill_slot[1]``. Both registers are SLVT flops (``SDFHx2``).

The report now reads the pass's closing line. Where a log shows the pass
and no count of its own, the hold cells beyond the counted steps are given
to the pass, but only if they are numbered after a setup cell that the pass
added and in one unbroken run with the next hold repair's cells. A planted
hold cell numbered below the stage's others must still fail the row
(``make repair-classes-hold-bad``, on both levels). The report's results
on R42's layout and on the 800 MHz level's are given below.

=============================== ======================= ====================
Target                          Before                  After
=============================== ======================= ====================
Grade, ``repair-classes``       4 of 5, tree stage hold 5 of 5, tree stage
                                2,618 against 2,616     hold with 2 near-miss
                                                        cells
Grade, ``repair-classes-bad``   failed its planted      failed its planted
                                fault (R42)             fault
Grade,                          --                      failed its planted
``repair-classes-hold-bad``                             fault, 2,619 against
                                                        2,616
800 MHz, ``repair-classes``     5 of 5                  5 of 5, the same rows
800 MHz,                        --                      failed its planted
``repair-classes-hold-bad``                             fault, 2,687 against
                                                        2,686
=============================== ======================= ====================

The pass's count is inferred from the numbering and not read. A hold cell
numbered in one run with the hold repair's cells could still be taken for
the pass's. The pass's 76 setup buffers and 293 removals are not in the
built log either, and the tree stage's setup row passes only within its
allowance for removed buffers and rebuilt cones. A verbose setup repair in
the stage scripts would make the log exact. It was left out because it
would restamp every layout stage of both released levels, and only the
grade's tree stage was shown to stay equal with it.
