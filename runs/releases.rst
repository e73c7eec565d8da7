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
(``make signoff`` and ``make views``). The block has two levels from one
RTL: ``boxfish_mte`` at 800 MHz and the 1.1 GHz speed grade
``boxfish_mte_g1100``. The table below lists each release with its level,
run and verdict.

======= ============ ======== ========== ================ ================================
Release Level        Commit   Run        Verdict          Record
======= ============ ======== ========== ================ ================================
1.0     boxfish_mte  f5cd651  R09        SIGNOFF PASS     runs README, section 4
1.1     boxfish_mte  c90fd95  R17        SIGNOFF PASS     R17 record
1.2     boxfish_mte  18ea4d5  R26        SIGNOFF PASS     R18 to R27 record, section 5
1.2.1   boxfish_mte  2f8552e  R27        SIGNOFF PASS     R18 to R27 record, section 6
1.2.1   boxfish_mte  2f8552e  R28        SIGNOFF PASS     section 5 below
2.0     g1100        96ce4d0  R35        SIGNOFF FAIL     R28 to R36 record, section 9
--      boxfish_mte  0698d02  R36        SIGNOFF PASS     R28 to R36 record, section 10
2.0     g1100        50977d5  R39        SIGNOFF PASS     R37 to R43 record, section 5
--      boxfish_mte  50977d5  R40        SIGNOFF PASS     R37 to R43 record, section 6
2.0.1   g1100        5b4c17d  R42        SIGNOFF PASS     R37 to R43 record, section 9
--      boxfish_mte  5b4c17d  R43        SIGNOFF PASS     R37 to R43 record, section 9
--      boxfish_mte  8d49f69  R49        SIGNOFF PASS     R44 to R52 record, section 6
--      g1100        8d49f69  R50        SIGNOFF PASS     R44 to R52 record, section 6
1.2.2   boxfish_mte  9df5d90  R51        SIGNOFF PASS     R44 to R52 record, section 6
2.0.2   g1100        9df5d90  R52        SIGNOFF PASS     R44 to R52 record, section 6
--      boxfish_mte  346bee4  R56        SIGNOFF PASS     R53 to R61 record, section 5
--      g1100        346bee4  R57        SIGNOFF PASS     R53 to R61 record, section 5
--      boxfish_mte  1ec7269  R58        stopped          R53 to R61 record, section 6
--      g1100        1ec7269  R59        stopped          R53 to R61 record, section 6
--      boxfish_mte  27ab087  R60        SIGNOFF PASS     R53 to R61 record, section 7
2.1     g1100        27ab087  R61        SIGNOFF PASS     R53 to R61 record, section 7
1.3     boxfish_mte  bb0c86b  R63        SIGNOFF PASS     R62 and R63 record, section 5
======= ============ ======== ========== ================ ================================

Release 2.0 is the speed grade (level ``boxfish_mte_g1100``, g1100 in the
table), signed off at commit 50977d5 by R39. Its first release run, R35 at
96ce4d0, failed on port skew and is not the release. Release 2.0.1, at
5b4c17d, was the speed grade before 2.0.2: the same RTL with the routing stage's
setup margin at 80 ps by the stage-margin rule, which R39's routing stage
missed, signed off by R42 with every own check passing but the wire RC
(open under its row) and one count of the repair-class report. R40 and R43
are the 800 MHz level's ``make signoff`` from 2.0's and 2.0.1's commits:
SIGNOFF PASS with every figure equal to release 1.2.1's R27, so each commit
builds both levels.

Releases 1.3 (bb0c86b) and 2.1 (27ab087) are the current releases of the
two levels. Both are laid out anew from the RTL of ``rtl/`` with the
patches of ``eco/``: they void every link transfer at edges 0 to *r* + 2
of a reset (Boxfish-MTE interface specification, section 9.1), derate the
macros' setup and hold checks by 10%, and keep release 1.2.2's status
order. Their first release runs, R56 and R57 at 346bee4, ended SIGNOFF
PASS, but own checks failed (the repair-class report at both levels and the
stage margins of the speed grade), so they are not the releases. R58 and
R59, at 1ec7269, were stopped once the speed grade's static drop was found
over its share. R60, at 27ab087, ended SIGNOFF PASS, but the stage-margin
check failed its re-timing item and the workload run drew 62.03 mW against
the design plan's 60.7 mW, so it is not the release. Release 1.3 at
bb0c86b changes the 800 MHz level's clock tree, ECO round and routing
reports; with those changes the speed grade's layout equals 2.1's by
digest at every stage (R62).

Releases 1.2.2 and 2.0.2, at one commit, were the releases before them.
They change one completion status through the metal layers alone, on release 1.2's base (with release 1.2.1's change in the same
change file) and on release 2.0.1's layout, with the RTL, bench and model
patched from ``eco/``. A write-back with both a length error and an
acknowledgement error completes with CTRL_ERROR in them and with
LENGTH_ERROR in every earlier release (Boxfish-MTE interface
specification, section 4.3). Their first release runs, R49 and R50 at
8d49f69, ended SIGNOFF PASS, but one own check stopped on a fault of its
own script, so they are not the releases.

2 Rebuilding a release
======================

The commands below rebuild a release from a clean clone, with its commit
from the table (bb0c86b for release 1.3, 27ab087 for release 2.1, 9df5d90 for releases 1.2.2 and 2.0.2, 5b4c17d for release 2.0.1, 50977d5 for release 2.0, 2f8552e for release 1.2.1, 18ea4d5
for release 1.2, c90fd95 for release 1.1, f5cd651 for release 1.0). The
locked sign-off limits must stand beside the checkout, as for every sign-off
run.

.. code-block:: sh

   git checkout 2f8552e
   make signoff SIGNOFF_FLAGS=--record
   make views

Releases 1.3 and 2.1 are each built from synthesis, in the level's own
build folder:

.. code-block:: sh

   git checkout bb0c86b
   make signoff SIGNOFF_FLAGS=--record
   make views
   git checkout 27ab087
   make DESIGN=boxfish_mte_g1100 signoff SIGNOFF_FLAGS=--record
   make DESIGN=boxfish_mte_g1100 views

Releases 1.2.2 and 2.0.2 are built from one commit, each level in its own
build folder, and each run rebuilds its base and checks it against
section 3 before the change is laid out:

.. code-block:: sh

   git checkout 9df5d90
   make signoff SIGNOFF_FLAGS=--record
   make views
   make DESIGN=boxfish_mte_g1100 signoff SIGNOFF_FLAGS=--record
   make DESIGN=boxfish_mte_g1100 views

Releases 2.0.1 and 2.0 are the speed grade's level, built in
``build/boxfish_mte_g1100`` (5b4c17d for 2.0.1 below, 50977d5 for 2.0):

.. code-block:: sh

   git checkout 5b4c17d
   make DESIGN=boxfish_mte_g1100 signoff SIGNOFF_FLAGS=--record
   make DESIGN=boxfish_mte_g1100 views

Release 1.2.1 is a metal-only change on release 1.2's base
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

Release 2.0.1, from run R44: a rebuild of the speed grade at 8 threads,
from synthesis to the ECO stage, in main's checkout at a20459c, whose
RTL, constraints and flow scripts equal 5b4c17d's. Its ECO-stage DEF digest begins with
``c34bbc0d45d2``, the twelve digits that R42 kept of its own, so the
rebuild is taken as 2.0.1's base and its full digests are recorded here.

::

   release 2.0.1
   def       c34bbc0d45d21a4d8f0890be6aacd869bcd6fab020c42a4bf8f18f123aee6fff
   gds       12fd70dbfd3a0642d03e419e28389e8213af996d3782be000b35dddcd4220a39
   threads   8
   versions  synthesis 0.19.0 source=058d8684d804 build=rules, layout 0.25.0 source=a6fef608b6be hooks abdd5738a737ba94ef9a3d2ac50bf8b1f460857568612dc2171425c20b0a5a19

4 Locked files
==============

Sign-off's lock check compares the files that the specification locks with
their copies in the checkout. The table below lists, by the first twelve
digits of their SHA-256, the locked files that each release was signed off
with. Release 1.0 was signed off with the limits alone, release 1.1 with
the limits and the bench (its lock check held the bench's pending list
too), and releases 1.2 and 1.2.1 with the limits alone (R27's lock check
compared one file). The speed grade's limits were locked after release
1.2.1, the thirteen RTL files for releases 1.2.2 and 2.0.2, equal to the
RTL of every release since 1.1, and the limits of a derivative with two
256x256 staging macros, which neither level reads, for releases 1.3 and
2.1. A dash marks a file that was not locked then.

=========================================== ============ ============ ============ ============ ============ ============ ============
File                                        1.0 (R09)    1.1 (R17)    1.2 (R26),   2.0 (R39),   1.2.2 (R51), 1.3 (R63),    today's lock
                                                                      1.2.1 (R27)  2.0.1 (R42)  2.0.2 (R50)  2.1 (R61)
=========================================== ============ ============ ============ ============ ============ ============ ============
``signoff/boxfish_mte.limits.toml``         814cdae7c538 814cdae7c538 814cdae7c538 814cdae7c538 814cdae7c538 814cdae7c538 814cdae7c538
``signoff/boxfish_mte_g1100.limits.toml``   --           --           --           4579271038ae 4579271038ae 4579271038ae 4579271038ae
``signoff/boxfish_mte_s256.limits.toml``    --           --           --           --           --           b3c5552d003e b3c5552d003e
``tb/boxfish_mte_tb.sv``                    --           a945d7d49289 --           9e312d9a992c 9e312d9a992c 9e312d9a992c 9e312d9a992c
``tb/mte_ref_model.sv``                     --           d0ed9dc86784 --           deb07bbfa2d4 deb07bbfa2d4 deb07bbfa2d4 deb07bbfa2d4
``tb/mte_tb_controller.sv``                 --           30b72fced14d --           30b72fced14d 30b72fced14d 30b72fced14d 30b72fced14d
``tb/mte_tb_pkg.sv``                        --           1d0bd51979a9 --           1d0bd51979a9 1d0bd51979a9 1d0bd51979a9 1d0bd51979a9
``rtl/boxfish_mte.sv``                      --           --           --           --           62066a9a3e7d 62066a9a3e7d 62066a9a3e7d
``rtl/mte_clock_gate.sv``                   --           --           --           --           34180900cc94 34180900cc94 34180900cc94
``rtl/mte_conflict_table.sv``               --           --           --           --           c9252793e95c c9252793e95c c9252793e95c
``rtl/mte_desc_queues.sv``                  --           --           --           --           be92cf591cec be92cf591cec be92cf591cec
``rtl/mte_dwrr.sv``                         --           --           --           --           9cecff011afb 9cecff011afb 9cecff011afb
``rtl/mte_egress.sv``                       --           --           --           --           e341da854193 e341da854193 e341da854193
``rtl/mte_ingress.sv``                      --           --           --           --           ea846c2175ef ea846c2175ef ea846c2175ef
``rtl/mte_lowest_set.sv``                   --           --           --           --           003273468e7d 003273468e7d 003273468e7d
``rtl/mte_reset_tree.sv``                   --           --           --           --           0529f80115d4 0529f80115d4 0529f80115d4
``rtl/mte_sc_port.sv``                      --           --           --           --           36e265478d0e 36e265478d0e 36e265478d0e
``rtl/mte_sram_128x64_1r1w.sv``             --           --           --           --           c16b081dd9ef c16b081dd9ef c16b081dd9ef
``rtl/mte_sram_256x64.sv``                  --           --           --           --           f938690ed17b f938690ed17b f938690ed17b
``rtl/mte_staging.sv``                      --           --           --           --           7a18a7151408 7a18a7151408 7a18a7151408
=========================================== ============ ============ ============ ============ ============ ============ ============

Every file under the lock must stand in a checkout that is signed off, and
a checkout of an older release lacks the files locked after it. An older
release is therefore signed off again from its commit with today's locked
files copied in (``rsync -rl --exclude pending`` of the lock into the
checkout), and its own files are left as they are. Releases 1.2 and 1.2.1
carry the bench that is locked today. Releases 1.0 and 1.1 carry the
bench of release 1.1, which differs from today's locked bench, so their
lock check fails with today's lock: they stand as signed off with the
locked files of their own release runs above.

5 Release 1.2.1 signed off again
================================

Run R28 signed release 1.2.1 off again with today's locked files: a clean
clone checked out at 2f8552e, today's six locked files copied in (the
speed grade's limits added, every other file equal to the commit's),
``make signoff`` without ``--record``, in 48 minutes. It ended SIGNOFF
PASS with 30 checks, ``record`` among them, the lock check comparing six
files. The base was rebuilt and ``make base-check`` found it equal to
section 3, and every own check passed but the wire delay target, which
stays open under its pending row. The excerpt is ``runs/signoff_r28.txt``.

=========================== ============ ============
Figure                      R27          R28
=========================== ============ ============
Setup slack at SS           +266.8 ps    +266.8 ps
Hold slack at FF            +2.26 ps     +2.26 ps
Power, workload run         60.11 mW     60.11 mW
Static drop, VSS            0.898%       0.898%
Placed cells                77,243       77,243
Port skew                   24.7 ps      24.7 ps
Checks passed               29, record   30
                            not judged
=========================== ============ ============
