..
   ============================================================================
   r01_sizing.rst
   First synthesis, cell count by unit, table depth
   ============================================================================

==============================================
R01 First synthesis and the table depth
==============================================

1 Run
=====

The full RTL of commit 6b19d31 (DEPTH = 128) was synthesized with the
units kept as modules (``make synth-units``, slow corner, LVT, 4 threads).
The count by unit is compared with the plan's estimate below.

==================== ======== ========= ===========
Unit                 Cells    Registers Plan
==================== ======== ========= ===========
Conflict table       22,719   7,434     19,000
Descriptor queues    25,922   5,242     7,000
Subchannel ports (2) 17,983   10,600    15,600
Ingress              9,273    3,295     7,000 (with
Egress               2,361    1,007     staging and
Staging              1,046    571       egress)
Schedulers (2)       2,969    134       5,000
Reset tree and top   107      25        --
Total                82,380   28,308    53,600
==================== ======== ========= ===========

The synthesis estimate met 1,250 ps with 4 ps to spare, on the path
``u_dwrr1/current[1]`` to ``u_dwrr1/deficit[7]``.

2 Decision
==========

Every depth from 96 to 160 gives more than 50,000 instances, so the depth
nearest that figure is the low end of the range. DEPTH was set to 96 (commit
1a16be1). The same count at DEPTH = 96 gave 17,121 cells for the conflict
table and 76,318 in all.

The descriptor queues are 3.7 times the plan's estimate. Each queued read
and each queue head keeps the index of the write-back that it waits for,
compared against both finish broadcasts, and each queue has its own decode
and head multiplexers. That logic, not the depth, keeps the block above
50,000 instances, and it is listed as open in the README.

3 Not checked
=============

The count is of synthesis only. Taps, repair buffers, the clock tree and
hold buffers come on top at layout.
