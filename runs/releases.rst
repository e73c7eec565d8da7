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
======= ======== ========== ================ ================================

2 Rebuilding a release
======================

The commands below rebuild release 1.0 from a clean clone. The locked
sign-off limits must stand beside the checkout, as for every sign-off run.

.. code-block:: sh

   git checkout f5cd651
   make signoff SIGNOFF_FLAGS=--record
   make views
