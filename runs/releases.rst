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
1.2     18ea4d5  R26        SIGNOFF PASS     R18 to R27 record, section 5
1.2.1   2f8552e  R27        SIGNOFF PASS     R18 to R27 record, section 6
======= ======== ========== ================ ================================

2 Rebuilding a release
======================

The commands below rebuild a release from a clean clone, with its commit
from the table (2f8552e for release 1.2.1, 18ea4d5 for release 1.2, c90fd95 for release 1.1, f5cd651
for release 1.0). The
locked sign-off limits must stand beside the checkout, as for every sign-off
run.

.. code-block:: sh

   git checkout 2f8552e
   make signoff SIGNOFF_FLAGS=--record
   make views

Release 1.2.1 is current. It is a metal-only change on release 1.2's base
layers, and its build rebuilds that base and stops unless it equals the
record of section 3. Releases 1.2 and 1.2.1 keep release 1.0's function,
clock, corners, port budgets, outline, pins, M7 band and supply straps,
take 1.0's and 1.1's place at the top level, and carry 58 groups of spare
cells in their base layers for metal-only changes (636 unused in 1.2.1).

3 Base identity
===============

A release whose base layers a metal-only change reuses records the content
of its base below: the SHA-256 digests of the ECO stage's DEF and of its
GDS, which the GDS writer writes without time stamps, the thread count of
the build and the versions of the synthesis and layout steps. ``make
base-identity`` wrote them in the release run, and ``make base-check``
compares a rebuilt base with them. The block below is read by that check,
one ``field value`` line each after the ``release`` line.

Release 1.2, from its release run R26 (clean checkout of 18ea4d5, the same
figures as a second build of that commit in another checkout):

::

   release 1.2
   def       152a3e18f012c9cc3028cf431144c9fb7d1fc414dc663a762ff3396c56beb540
   gds       60e6f5041d6c4c1ce0edee597282070a4f2337a089fdd67d88dbfb1550cf8962
   threads   8
   versions  synthesis 0.19.0 source=058d8684d804 build=rules, layout 0.25.0 source=a6fef608b6be hooks abdd5738a737ba94ef9a3d2ac50bf8b1f460857568612dc2171425c20b0a5a19
