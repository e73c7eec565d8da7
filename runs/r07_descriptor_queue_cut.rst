..
   ============================================================================
   r07_descriptor_queue_cut.rst
   Record of run R07, the smaller descriptor queues
   ============================================================================

===============================================
Boxfish-MTE run R07: smaller descriptor queues
===============================================

1 Cause
=======

The instance count stands open at 75,515 cells against about 50,000. A
smaller descriptor-queue design, in which each descriptor word is addressed
by the table entry of its request, had been taken back because the
equivalence checker gave no answer on it within 1,200 s. Its cause was
found: four array reads (next pointer, link flag, wait entry and held flag)
take a 7-bit index into arrays of DEPTH (96) words. The reference then holds
free values at indices 96 to 127, which the design never reaches because a
queue head always names a held table entry. The proof needed that
invariant, and the checker gave up.

2 Fix and run
=============

Each of the four reads was given a value (zero) outside the array. The
placed netlist then proved equal to the RTL in under a minute, with the
project's job unchanged. The bench, coverage and mutants checks passed on
it, and the outline was derived again at 48% and 1.6 to 1. The commit stands
on the branch ``rtl-cut`` (08312d5). ``make signoff SIGNOFF_FLAGS=--record``
from a clean checkout of it ended SIGNOFF PASS with 28 checks passed.

The table below compares R07 with the release run R06 of main.

========================== ============ ============
Figure                     R06 (main)   R07 (cut)
========================== ============ ============
Cells at synthesis         75,515       66,634
Placed cells               91,609       80,121
Setup slack at SS          +226.2 ps    +217.5 ps
Hold slack at FF           +7.8 ps      +9.0 ps
Port skew                  16.6 ps      16.7 ps
Static IR drop             1.08%        0.90%
Power, workload            60.5 mW      59.6 mW
Mutants, control           96.7%, 100%  93.3%, 95%
Stage margins              met          missed
========================== ============ ============

3 What failed
=============

The stage margins check failed on R07. Against the final extraction, the
clock tree stage was 39.7 ps optimistic against its 35 ps margin and the
routing stage 16.0 ps against its 5 ps. Against sign-off both were covered.
The routing stage's re-timed worst slack also differed from its own report
by 0.5 ps, where 0.1 ps is allowed. Main therefore stays on the frozen RTL,
whose flow results hold, and the cut returns once the margins of the two
stages are raised and measured again (about 45 and 20 ps). The equivalence
check's bad case, a netlist with one gate swapped, gave no answer rather
than a difference on both RTLs, also with the reset named in the job.
