..
   ============================================================================
   r44_r52_releases_1_2_2_2_0_2.rst
   Runs R44 to R52: the status change in the metal layers
   ============================================================================

=========================================================
Runs R44 to R52: releases 1.2.2 and 2.0.2 in metal alone
=========================================================

1 Design
========

Releases 1.2.2 and 2.0.2 change one rule of the function on bases that are
handed off: a write-back with both a length error and an acknowledgement
error completes with CTRL_ERROR (Boxfish-MTE interface specification,
section 4.3). The RTL, bench and model changes are the patches of
``eco/``, applied to copies in the build folder. The gates come from the
spare cells of each base, and only the nets that the change files name are
rerouted. Slack is sign-off's at SS (setup) and FF (hold) unless marked
"fl.", the flow's own on its extraction of the same layout.

========= ========= ================================================================
Run       Commit    What
========= ========= ================================================================
R44       a20459c   speed grade rebuilt from synthesis at 8 threads, base identity
R45       b7de73d   sign-off timing of the released layouts 1.2.1 and 2.0.1
R46       9452496   trial sign-off of both changed layouts, default wire spacing
R47       6ca24f6   sign-off timing of both changed layouts, three times the spacing
R48       5359210   sign-off timing of both changed layouts, five times the spacing
R49       8d49f69   first release run of 1.2.2, clean checkout, ``--record``
R50       8d49f69   first release run of 2.0.2, clean checkout, ``--record``
R51       9df5d90   release run of 1.2.2, clean checkout, ``--record``
R52       9df5d90   release run of 2.0.2, clean checkout, ``--record``
========= ========= ================================================================

2 The bases (R44)
=================

Release 1.2's base is rebuilt by every run of the 800 MHz level and checked
against its recorded digests. Release 2.0.1 had only the first twelve
digits of its ECO stage's DEF digest (R42). R44 rebuilt the speed grade
from synthesis to the ECO stage at 8 threads in main's checkout. Its DEF
digest is ``c34bbc0d45d21a4d...``, whose first twelve digits are R42's, so
the full DEF and GDS digests are recorded as 2.0.1's base in the releases
table, section 3, and ``make DESIGN=boxfish_mte_g1100 base-check`` compares
every later rebuild with them.

3 The changed paths before the change (R45)
===========================================

The status of a write acknowledgement is built in each subchannel port from
the registered response error and from the write and length-error bits of
the conflict table's completion lookup, indexed by the port's tag register.
The cone therefore runs from the tag register west across the staging
columns to the lookup, and back east to the status bits of all 16 read
skid FIFO entries. R45 timed the released layouts with sign-off
(``--only timing``, each with its own ``--out``). The worst setup slack at
SS into the FIFO entries' flag bits was:

======================== ============ ============ =====================
FIFO flag bit            1.2.1        2.0.1        source
======================== ============ ============ =====================
0 (write)                +419.5 ps    +232.4 ps    lookup
2 (status bit 0)         +347.0 ps    +197.5 ps    lookup and response
3 (status bit 1)         +353.4 ps    +188.4 ps    lookup and response
4 (status bit 2)         +338.8 ps    +204.6 ps    lookup and response
29 (response error)      +842.7 ps    +517.2 ps    response register
======================== ============ ============ =====================

The table gives the worse subchannel. The lookup bits arrive between 900
and 1,100 ps after the clock edge at SS, the registered error near 430 ps,
and the entries' gated clocks arrive 35 to 60 ps before the launching
register's clock. At the grade's 188 ps, two x1 gates and their wires of 15 to 25
um (about 110 ps, the plan's estimate) after the lookup would leave about
80 ps, and more gates than that would not fit. The change is therefore
built before the FIFO, where the status is written, with at most one added
gate after a lookup bit. Placing it after the FIFO was not needed.

4 The change files
==================

The status bits of the patched RTL are, for a write (``w``), the
acknowledgement error (``e``) and the length error (``l``):
bit 2 = ``e``, bit 1 = ``w & e``, bit 0 = ``w ? (l & ~e) : e``, which is
the old bit 0 with ``w & e`` cleared. They were written from these
next-state functions, on nets found by a query of the base that walks back
from each entry's D pin through its buffers to the gate that makes the bit
(``flow/boxfish_mte/change_1_2_2.txt``,
``flow/boxfish_mte_g1100/change_2_0_2.txt``). The first versions were
judged by the change stage's own timing (fl.) before any sign-off run:

=============================================== ============ ============
Version of the change                           1.2.2 fl.    2.0.2 fl.
=============================================== ============ ============
before the change (status bits)                 +318.3 ps    +172.9 ps
four spares a port after the write bit          +173.4 ps    +31.9 ps
old bit 1 gate reused, NOR of bit 0             +81.7 ps     +36.1 ps
AOI22 of bit 0 on the write and error bits      +183.8 ps    +14.2 ps
grade: OAI22 in place of bit 0's old gate       --           +65.2 ps
bits 1 and 2 from nets already at the gates     +195.1 ps    +69.6 ps
the same at five times the spacing (section 5)  +202.1 ps    +89.7 ps
=============================================== ============ ============

Each step read the worst path. Spares lie 10 to 26 um from the gates, and
the old gates are weak (xp33 to xp5), so every wire that a weak gate or a
spare drives across that distance costs 40 to 90 ps at SS. The registered
error leaves the response register east of the staging columns and the
lookup bits arrive west of them, so a new load on the error net drew a
wire of 70 um. The final files move one input of the old bit 1 and bit 2
gates to a net that reaches them already (the inverted error or the
inverted write bit), and make bit 0 from two spares at 800 MHz (an inverter
of the old bit and an AOI22 of the write bit, bit 2's net and the inverted
old bit) and from one spare OAI22 on the grade, which takes the old gate's
inputs and bit 2's net. 1.2.2 takes 6 spares (release 1.2.1's two buffers
among them) and reroutes 24 nets, 2.0.2 takes 2 spares and reroutes 17.
Both netlists are proved equal to the patched RTL by ``make equiv``, and
the changed netlist is found different from the released RTL
(``make equiv-change-bad``).

5 Spacing of the changed nets (R46 to R48)
==========================================

R46 signed both changed layouts off at the router's default spacing. The
frozen, equivalence, rtl, timing, power and drop checks passed, and the
function checks failed because the run's patched copies had been made
before the bench patch existed (its copies held the RTL patch alone). The
endpoint comparison of ``make change-slack`` found endpoints outside the
change's cone moved by up to 9.9 ps: the new wires ran beside held nets
and gated clock nets, and extraction put up to 2.9 fF more on them. The
change stage then routes its nets with a non-default rule of wider spacing
(``CHANGE_SPACING``):

================================= ============== ============== ==============
Figure                            R46 (default)  R47 (x3)       R48 (x5)
================================= ============== ============== ==============
1.2.2 checks moved > 1 ps         62,336         60,598         577
1.2.2 largest shift               -8.8 ps        -7.0 ps        -7.4 ps
2.0.2 checks moved > 1 ps         6,840          60,616         184
2.0.2 largest shift               -9.9 ps        +5.3 ps        +5.5 ps
2.0.2 worst changed path          +91.9 ps       +115.3 ps      +107.7 ps
================================= ============== ============== ==============

The counts are endpoint checks in the four views (both modes at SS and
FF). At three times the spacing a gated clock net of the FIFO entries still
gained 0.3 fF, which moved its register clock pins, and every port path
whose delays reference such a pin moved by 1.0 to 1.5 ps. At five times the
clock nets are left alone. The shifts left come from the old wires of the
rerouted nets, which are removed, so their neighbours lose coupling
(``egr_tdata[219]`` at 800 MHz beside the port nets of release 1.2.1, a
staging macro's ``wd_in[56]`` on the grade). That part of the target is
open under the pending row ``change_slack``.

6 Release runs (R49 to R52)
===========================

R49 and R50 ran ``make signoff SIGNOFF_FLAGS=--record`` and ``make
views`` for each level from clean checkouts of 8d49f69 with the locked
files beside them. Each rebuilt its base, which the base check found equal
to release 1.2's and 2.0.1's digests, laid the change out and ended
SIGNOFF PASS with 29 checks passed and ``record`` not judged. The views
passed 33 of 33 items at both levels. Every own check passed or stood open
under its row but one: ``change-slack`` stopped before its comparison,
because its cone sessions lacked the output folder that the flow's common
set-up reads, so ``make signoff`` ended in an error. The fix (9df5d90)
touches that check's make include alone, and R51 and R52 ran the same
commands from clean checkouts of 9df5d90. Their sign-off figures equal
R49's and R50's.

================================= ================ ================ ================ ================
Figure                            1.2.1 (R27)      1.2.2 (R51)      2.0.1 (R42)      2.0.2 (R52)
================================= ================ ================ ================ ================
Verdict                           PASS, 29 checks  PASS, 29 checks  PASS, 28 checks  PASS, 29 checks
Frozen: added, removed, resized   0, 0, 0, 0       0, 0, 0, 0       --               0, 0, 0, 0
and moved cells
Nets rerouted                     6                24               --               17
Setup at SS                       +266.8 ps        +231.1 ps        +117.1 ps        +107.7 ps
Hold at FF                        +2.3 ps          +2.2 ps          +8.4 ps          +8.0 ps
Scan shift setup                  +5.31 ns         +5.31 ns         +5.29 ns         +5.29 ns
Port skew (figure)                24.7 ps          24.7 ps          26.7 ps          26.7 ps
Power                             60.11 mW         60.114 mW        83.18 mW         83.181 mW
Drop VDD, VSS                     0.82%, 0.898%    0.82%, 0.898%    0.72%, 0.76%     0.72%, 0.76%
Bench                             1000, 999, 9     1000, 999, 9     1000, 999, 9     1000, 999, 9
Mutants                           29/30, 20/20     29/30, 20/20     29/30, 20/20     29/30, 20/20
Coverage                          100%, 98.9%      100%, 98.9%      100%, 98.9%      100%, 98.9%
Spares used, left                 2, 636           6, 632           0, 957           2, 955
================================= ================ ================ ================ ================

The worst setup path of each release is its changed cone's status bit 0
(section 3 and the integration notes, section 14.2). Hold at FF moved by
less than 0.4 ps at both levels, and power by 0.004 mW and 0.003 mW.
Every own check of R51 and R52 passed, with every bad case failing on its
planted fault, but two that stand open under their rows: the wire RC
(87.07% and 88.30% of wire delays within 10%, against 90%) and
``change-slack``. The latter found the changed cone's worst slack at
+10.9 ps (hold, 1.2.2) and +66.5 ps (hold, 2.0.2) and 577 and 184 endpoint
checks outside the cone moved by more than 1 ps, by at most 7.44 ps
(``egr_tdata[219]``, output hold, 156.9 to 149.4 ps) and 5.51 ps (a
staging macro's ``wd_in[56]``, setup, 561.4 to 567.0 ps), the figures of
R48 (section 5). The repair-class report passed at both levels, with the
speed grade's tree stage counting the two hold cells of its near-miss pass
(run record of R37 to R43, section 10), and the base check found both
bases equal to their recorded digests.

What was not run: the change's function was checked by the bench, the
lockstep, the proofs and sign-off's gate simulations, and no gate-level
run with timing. The random bench runs reached a write-back with both
errors (``+test=random +seed=3`` failed on it before the bench patch
existed), and the directed cases carry the check on each subchannel.
