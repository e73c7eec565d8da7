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

===== ======== ============== ======== ===== ======== ======== ===== ========= ============
Run   Commit   Stage          WNS (ps) TNS   Hold(ps) Overflow DRC   Cells     Record
===== ======== ============== ======== ===== ======== ======== ===== ========= ============
R01   6b19d31  synthesis      +4 est.  --    --       --       --    82,380    r01_sizing
R02a  ba8cb95  placement      0 (+92)  0     --       --       --    95,875    r02
R02b  RTL edit placement      0 (+131) 0     --       --       --    89,315    r02
R03   3770d30  sign-off       +242     0     +1.5     0        1,407 79,171    signoff_first_pass.txt
===== ======== ============== ======== ===== ======== ======== ===== ========= ============

R02b ran on RTL edits that were committed later (8c36c5a and 939ee22 lead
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
