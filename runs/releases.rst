..
   ============================================================================
   releases.rst
   Releases of the block by commit
   ============================================================================

=====================
Boxfish-MTE releases
=====================

1 Releases
==========

A release is named by the commit that its release run checked out. The
repository carries no tags, so a release is rebuilt with ``git checkout``
of its commit followed by the commands of the README at that commit
(``make signoff`` and ``make views``). The table below lists each release
with its run and verdict.

======= ======== ========== ================ ================================
Release Commit   Run        Verdict          Record
======= ======== ========== ================ ================================
1.0     f5cd651  R09        SIGNOFF PASS     runs README, section 4
1.1     c90fd95  R17        SIGNOFF PASS     R17 record
======= ======== ========== ================ ================================

2 Rebuilding a release
======================

The commands below rebuild a release from a clean clone, with its commit
from the table (c90fd95 for release 1.1, f5cd651 for release 1.0). The
locked sign-off limits must stand beside the checkout, as for every sign-off
run.

.. code-block:: sh

   git checkout c90fd95
   make signoff SIGNOFF_FLAGS=--record
   make views

Release 1.1 is current. It keeps release 1.0's function, clock, corners,
port budgets, outline, pins, M7 band and supply straps, and takes 1.0's
place at the top level.
