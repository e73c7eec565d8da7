..
   ============================================================================
   r28_r36_release_2_0.rst
   Runs R28 to R36: release 1.2.1 again and the speed grade
   ============================================================================

=====================================================
Runs R28 to R36: release 1.2.1 again and release 2.0
=====================================================

1 Design
========

Release 2.0 is the 1.1 GHz speed grade ``boxfish_mte_g1100`` of the
engine, a second level laid out from the same RTL in the same outline
(Boxfish-MTE design plan, section 10). These runs sign release 1.2.1 off
again with today's locked files, time release 1.2.1's layout at the
grade's period, lay the grade out, and sign both levels off from one
commit. Slack is sign-off's at SS (setup) and FF (hold) unless marked
"fl.", the flow's own on its final extraction. Run numbers R24, R25 and R28
also name findings of the design review, and a record calls a run a run.

2 Release 1.2.1 again (R28)
===========================

A clean clone at 2f8552e with today's six locked files copied in gave
SIGNOFF PASS with 30 checks and every figure equal to R27's (releases
table, section 5). The speed grade's limits were the only file added.

3 Release 1.2.1's layout at 0.909 ns (R29)
==========================================

``signoff run`` with ``--only slack,clocks`` on R27's layout, with the
grade's limits and constraints (excerpt ``signoff_r29.txt``), found setup missed at SS by 72.1 ps on
454 of 53,923 endpoints. ``scripts/path_families.py`` groups them by the
registers at both ends. The families and their worst paths are listed in
the design plan, section 10.2. The worst path ran from the conflict table's
``entry_valid[2]`` to ``u_dwrr1.list_descriptor[1][6]``. No output failed:
the worst, ``sc0_wd_data[204]``, kept 55.8 ps. Hold, scan shift, clock skew
(46.0 ps) and port skew (24.7 ps) passed.

4 First layout of the grade (R30)
=================================

The 800 MHz flow was run with the grade's constraints and nothing else
changed. Placement, before any setup repair and with ideal clocks, read
-169.3 ps, and the tree stage, the first that repairs setup, read +76.9
ps. A sign-off run limited to slack, clocks, electrical, power and IR gave
the figures below.

=========================== ====================================
Figure                      R30
=========================== ====================================
Setup at SS                 +77.7 ps
Hold at FF                  +3.3 ps
Port skew                   17.3 ps
Power, workload run         81.9 mW
Static drop, VDD            7.86 mV (1.12%), at the store
Static drop, VSS            8.58 mV (1.23%), at the store
SLVT share                  4.7%
=========================== ====================================

Every failing family of R29 closed by sizing and Vt alone, so the RTL is
unchanged. Five output nets (``ing_tready``, ``sc0_cmd_valid``,
``sc0_cmd_write``, ``sc1_cmd_valid``, ``sc1_cmd_write``) also fed logic
inside, and 64 outputs were driven by delay cells or ``INVxp33`` to
``INVx1`` cells. The drop missed both shares, which section 6 follows.

5 Output drivers and the clock tree (R31)
=========================================

R31 sized the output drivers in placement and added the straps over the
macros (design plan, sections 10.3 and 10.4). Its layout met setup by
55.7 ps and hold by 0.5 ps, and drew 86.4 mW. The tree builder made 3,254
buffers against 1,972 in R30. Three more placements told the cause apart:
without the macro straps the tree still had 3,254 buffers, and without the
drivers it had 1,972 again, so the drivers alone moved the tree. They are
now sized once the tree stands. Sign-off's DRC found 18 M7.W.2 markers at
the new stacks from M6 to M9, which are now held to four cuts a layer as
the other stacks are.

6 Static drop (R30 to R32)
==========================

The drop of R30 lay at the descriptor store, whose 44 stacks to the one
VSS strap over it carried 0.25 mA each through a single V5 cut (design
plan, section 10.4). Analysed on R30's layout, the straps over the macros
and the macro clock buffers moved off the rail ends took the worst drop to
0.74% on VDD and 0.70% on VSS. R31 read 0.80% and 0.96%: a repair buffer of
the routing stage (``load_slew51096``) stood on the rail dead end west of
the first staging column, at x 61.7 um. The dead ends are closed to cells
again once the tree stands. Before and after, in mV:

====== ============== ============== ==============
Rail   R30            R31            R35
====== ============== ============== ==============
VDD    7.86 (1.12%)   5.63 (0.80%)   see section 9
VSS    8.58 (1.23%)   6.71 (0.96%)   see section 9
====== ============== ============== ==============

7 Egress ready path and spare reach (R32 to R34)
================================================

R32's layout met setup by 40.0 ps, and its worst path ran from
``egr_tready`` into the clock gate of the egress skid stage, which the tree
clocks some 170 ps early, behind a hold buffer on the input. That is the
path where the plan expects late fixes, and a fix through one spare needs
79 to 95 ps there. The layout's repairs now read a second constraints file
that gives ``egr_tready`` 60 ps more outside, which sign-off does not read.
R33 then kept 161.5 ps on that path and met setup by 63.3 ps, but
sign-off's port buffer check found ``sc1_rsp_tag[1]`` wired straight to
its register. Every data input now meets a buffer of its own once the tree
stands. The least slack on the ports and the egress ready path was 85.6 ps
in R33, and the grade's reach rule keeps 80 ps there, for a reach of 27 um
and 87 spare groups (design plan, section 10.5). R34 kept 95.1 ps with
them.

8 Scan reorder fault (R34)
==========================

R34 met setup by 66.7 ps and hold by 2.4 ps, but its power and IR checks
stopped: the workload failed on the final netlist, with egress beats that
differed from the model's from cycle 37. The equivalence proof of the tree
stage's netlist found ``egr_tdata[183]`` different, and its driver traced
to ``u_egress.skid_data[122]``, the new end of scan chain 0. The scan
reorder had walked back from ``scan_out[0]`` through a repair buffer that
the chain's old last flop (``u_egress.egr_tdata[183]``) shared with the
port's driver, and moved that buffer, port driver included, onto the new
end. The walk now stops at a net with other loads. The layout built again
(commit b3d1abf) was proved equivalent to the RTL, and release 1.2's base
was rebuilt equal by digest with the change. The 800 MHz level never had
such a shared buffer at a chain end, which its equivalence proofs show.

Only the tree stage moves scan inputs, and CI proves the placed netlist, so
CI does not see this kind of fault. The release run's own equivalence proof
of the final netlist and sign-off's equiv, rtl and gatesim checks do.

9 Release run of 2.0 (R35)
==========================

Three attempts at the release run stopped on faults that the partial runs
before them had not judged, and each was fixed and proved before the next:

* at b3d1abf, sign-off's structure check found six outputs with fighting
  drivers and six loops: the buffered outputs' old nets kept the port's
  name in the netlist, so a port buffer now drives the port's own net;
* at d3e4f3f, LVS found 70 n-wells with no tap in the rows of the rail
  dead ends, which stayed closed to fill; they are opened before the fill;
* at 0698d02, hold at FF missed by 0.25 ps on the scan input of chain 3,
  which sign-off read 8.4 ps worse than the flow; the ECO stage's hold
  margin is 12 ps.

R35, ``make DESIGN=boxfish_mte_g1100 signoff SIGNOFF_FLAGS=--record`` from
a clean checkout of 96ce4d0, ended SIGNOFF FAIL with 27 checks passed and
``clocks`` failed on port skew alone (excerpt ``signoff_r35.txt``).

=============================== ========================== ====================
Figure                          Target                     R35
=============================== ========================== ====================
Setup at SS                     met at 0.909 ns            +15.9 ps
Hold at FF                      met                        +5.5 ps
Scan shift, setup at SS         met at 10 ns               +5.32 ns
Port skew                       at most 45 ps              63.4 ps (fail)
Bench                           990, 990, 12 cycles        1000, 999, 9
Mutants                         29 of 30, 20 of 20         29 of 30, 20 of 20
Coverage, lines and branches    100%, 98.9%                100%, 98.9%
Cells at synthesis              reported                   67,627
Placed standard cells           at most 95,000             81,033 (80,076
                                                           without spares)
SLVT share                      at most 32%                7.7%
Utilization, placed             reported                   50.0%
Power, workload run             at most 87 mW              83.6 mW
Static drop, VDD and VSS        0.88%, 0.90%               0.75%, 0.76%
Kept slack, ports and ready     80 ps (reach rule)         88.3 ps
Spare groups                    reach 27 um                87 groups, farthest
                                                           cell 25.9 um
=============================== ========================== ====================

Port skew failed at all three corners on five registers of the descriptor
queues, ``u_desc_queues.write_data[*]``, which take an ingress input
straight to a register and so count as port registers. The worst,
``write_data[38]``, is clocked 63.4 ps after the mean arrival at SS. In R30
the port skew was 17.3 ps, so the cause lies in the later tree or in the
input buffers, and it was not traced in this job.

Of the own checks, the reset check and the scan flush passed, and the
layout report missed two items: 855 cells of no kind (the port drivers and
input buffers, which the report does not yet count as a kind), and the
spare flop ``spare_27_flop``, whose scan enable is not on the ``scan_en``
tree. The input buffer step does not yet leave the test inputs alone. The
other own checks and the views are given in section 11 as far as they ran.

10 The 800 MHz level (R36)
==========================

The 800 MHz level's ``make signoff`` ran from a second clean clone at
0698d02, whose 800 MHz inputs equal those of 96ce4d0 (the commit between
them changed the speed grade's ECO file alone), while R35 ran. It ended
SIGNOFF PASS with 30 checks, ``record`` among them, and every figure equal
to R27's: setup +266.8 ps, hold +2.26 ps at FF, 60.11 mW, drop 0.898% on
VSS, 77,243 placed cells, port skew 24.7 ps (excerpt ``signoff_r36.txt``).
Of its own checks, the reset check, the scan flush, the layout report and
the views passed and the wire RC stayed open under its row. The rest were
stopped unrun when the job ended, and main's ``make base-check`` had passed
on the same inputs.

11 Own checks, views and what stays open
========================================

The grade's views were written from R35's layout by the own checks' views
step, with the cell name ``boxfish_mte_g1100``. The views check passed 32
of 33 items: the renamed GDS (289 child cells and all geometry), netlist
and SPEF equal the signed-off files but for the name, every sampled port
figure of the three Liberty views lies within 2 ps of the block's own
timing, and the outline, pins and supply straps equal release 1.0's
contract. The M7 band failed the contract: the abstract gives the band from
x 50.532 to 110.820 um with 871 free tracks, where release 1.0 held 50.820
to 110.532 um with 870. The new stacks from the macros' M6 straps to M9 move
the band's edges. The worst clock-to-output times of the views are 644.7 ps
late at SS, 495.0 ps at TT and 406.5 ps at FF.

Open on release 2.0, each with its cause as far as it is known:

* port skew of five descriptor-queue port registers, 63.4 ps against 45 ps
  (section 9);
* the M7 band's edges in the abstract, moved by 0.288 um on each side;
* the layout report's cell kinds, which do not yet name the port drivers
  and input buffers, and the input buffer on ``scan_en``'s net, which took
  one spare flop's scan enable off the ``scan_en`` tree;
* the stage margins: the tree stage read 142.0 ps more setup slack than
  the final extraction and 127.6 ps more than sign-off, beyond its 60 ps
  margin, and the routing stage re-timed to -22.9 ps where its report gave
  -19.8 ps (the layout's repairs read the egress ready path with 60 ps
  more outside, which the re-timing and the optimism have not been
  checked against);
* the wire RC correlation of the grade, 86.79% of loads within 10% against
  90% (open under its pending row);
* the repair-class report, which missed 2 of 5 items, and the bad cases
  ``cell-kinds-bad``, ``repair-classes-bad`` and ``views-identity-bad``,
  which fail because the good layout already misses the items that they
  plant (the unknown cell kinds and the M7 band);
* the 800 MHz level's own checks after the base check, stopped unrun in
  R36 (section 10).
