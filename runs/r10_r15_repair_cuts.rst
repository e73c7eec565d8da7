..
   ============================================================================
   r10_r15_repair_cuts.rst
   Record of runs R10 to R15, repair cells cut
   ============================================================================

==================================================
Boxfish-MTE runs R10 to R15: repair cells cut
==================================================

1 Repair cells of release 1.0
=============================

Release 1.0 placed 92,761 standard cells against 75,515 at synthesis. The
repair cells of its layout (release run R09) were classified by
``make repair-classes``, which compares the instance names of consecutive
stage databases, checks each stage's count against its log and traces each
cell to the start and end points of its paths. The table below gives the
cells added by each stage and check.

============ ====== ========= ====== ========== ==== ======
Stage        Setup  Remapping Hold   Electrical Ties Total
============ ====== ========= ====== ========== ==== ======
placement    6,543  0         0      29         156  6,728
clock tree   0      358       4,358  22         0    4,738
routing      0      0         897    0          0    897
ECO          0      0         2,209  0          0    2,209
============ ====== ========= ====== ========== ==== ======

The clock tree stage removed 142 of the setup cells, so 6,401 stayed. None
of them came from a setup repair. They are the buffers that timing-driven
global placement inserted against its own estimate (ideal clocks, slow
corner, placement wires) and kept, at worst slacks of -246.7 to +133.3 ps.
The repair behind the clock tree inserted no buffer, and the routing stage's
setup repair was taken back. Every hold cell served the fast corner, where
both modes time alike. By path class the hold cells were 3,205 on scan-shift
links, 2,603 on port inputs, 642 on macro paths and 1,014 between registers.

2 Fixes, one at a time
======================

Each run below is ``make eco`` with one more fix than the run before it, on
release 1.1's RTL (commit f9861c2), in a build folder of its own. Placed
cells leave out taps, fill, decaps and macros, and the slacks are the flow's
own, on its final extraction after the ECO round.

===== ============================================ ====== ====== ====== ========
Run   Change                                       Placed Repair Setup  Hold FF
                                                                 SS(ps) (ps)
===== ============================================ ====== ====== ====== ========
R10   1.1 RTL on release 1.0's flow                81,031 11,955 +285.4 +11.1
R11   placement keeps no timing-driven buffers     78,260 8,970  +231.3 +10.8
R12   hold repair mends only ends under its margin 75,773 6,483  +205.7 +8.1
R13   scan leaves by clock arrival, 5 ps bands     75,888 6,330  +193.1 +8.1
R14   scan leaves by clock arrival, 0.5 ps bands   75,689 5,929  +216.9 +7.6
R15   input port registers one tree level early    75,562 5,786  +236.8 +7.9
===== ============================================ ====== ====== ====== ========

R11 gives ``global_placement`` a resize share of zero, so that timing-driven
placement keeps none of its buffers. The setup class fell from 5,324 to 0.
The nets that synthesis leaves to layout (660 high-fanout nets) were then
buffered by the electrical repair of placement instead, 2,529 cells, and the
repair behind the clock tree met setup by sizing alone.

R12 holds hold repair to the ends under its margin. The router otherwise
pads every end that meets the margin narrowly, against coupling that
sign-off does not time: in R11 the ECO round found 193 ends under its 8 ps
margin and inserted 2,256 buffers, and the clock tree stage found 1,778 and
inserted 3,448.
The option that stops the padding is the router's own, so it stands in the
tool hooks (``tools/layout_hooks.tcl``). Hold cells fell from 5,768 to
3,281.

R13 and R14 reorder each scan chain by clock arrival. Chains were already
grouped by clock-tree leaf, but consecutive leaves could be clocked in any
order, so a shift path whose capturing leaf is later than its launching one
lost that skew from a hold slack of about 7 ps (clock to output 32 ps less
hold time 7 ps, hold uncertainty 8 ps and the derate on the unshared clock
path, up to 10 ps). Taken from the latest leaf to the earliest, a shift
path is never clocked later at its end. With 5 ps bands the scan-shift hold
cells stayed at 1,148 of 1,184, because most leaf changes fell within a
band. With 0.5 ps bands they fell to 844, at 2.8% more wire (783,490 um
against 762,112 um) and 56 more electrical buffers on the longer scan nets.
R14 is kept. Its placed count is 84 below R12's, because the clock tree
stage's setup repair rebuilt 459 cells in R12 and none in R14.

R15 hung the 854 registers that take an input port straight to their D pin
on buffers two levels above their leaves, one level early, as the macros
are. Port-input hold cells fell only from 1,919 to 1,768. Input budgets are
taken from the register nearest the mean clock arrival, and that reference
path and the capturing register's path share only the root of the tree, so
the 5% derate on some 180 ps of unshared path still takes most of the hold
slack. The change was not kept, because it saves 127 cells for surgery on
the tree and a wider port skew.

3 Remaining classes and what was left alone
===========================================

In R14 the repair cells are 3,093 hold (1,919 port inputs, 844 scan-shift
links, 327 macro paths, 3 between registers), 2,680 electrical and 156 ties.
The port-input class is set by the input budgets' reference register and
the clock derate, as R15 showed, and the electrical class by the fanout
that synthesis leaves to layout.

The placement estimate still uses the platform's single signal value. It
was left, because after R11 no stage inserts setup buffers: the margins of
the clock tree and routing stages now cost cell sizes, not cells. The hold
margins of the stages are measured in each sign-off run by
``make stage-margins`` (Boxfish-MTE flow results, section 4.5).

Not run on R10 to R15: sign-off, the equivalence proof of each placed
netlist, and the wire RC and stage margin checks, which need a sign-off run.
