..
   ============================================================================
   r04_r05_second_pass.rst
   Record of runs R04 and R05, the second full pass
   ============================================================================

==========================================
Boxfish-MTE runs R04 and R05: second pass
==========================================

1 Summary
=========

R03 left seven sign-off checks unable to read the final netlist, 1,407
supply-grid DRC markers, router markers at the staging macros, port skew
over its limit and two unbuffered scan outputs. R04 ran the layout with the
netlist and port fixes and timed it with sign-off's slack, electrical,
clocks and routing checks. R05 added the grid and clock tree fixes and was
signed off whole. Every check that R03 could not run passed in R05, and the
only failures left were one configuration entry and the mutants bar of the
bench of that time. Both are closed on main.

The table below gives the figures of the three runs. Timing is sign-off's,
at SS for setup and the worst corner for hold.

==================== ============= ============= =============
Figure               R03           R04           R05
==================== ============= ============= =============
Commit               3770d30       fa8bee7 (1)   568e3bf
Setup slack          +242 ps       +270 ps       +270 ps
Hold slack           +1.5 ps       -3.1 ps       +9.5 ps
Port skew (SS)       76 ps         106 ps        23 ps
DRC markers          1,407         not run       0
Router markers       6 (M4)        3 (M2)        0
Unbuffered ports     2             0             0
Checks not run       7             not run       0
Mutants caught       21 of 30      not run       22 of 30 (2)
Static IR drop       not run       not run       1.01%
Power (workload)     not run       not run       60.3 mW
==================== ============= ============= =============

(1) with the macro gap of 5a6bd35, and the supply grid of R03.
(2) the bench of R05's commit; the bench of c5a2762 catches 29 of 30.

2 Netlist names and scan ports (R04)
====================================

The scan_en tree gave each buffer and its output net one name
(``scan_en_tree_0_0``), which the netlist reader of sign-off refuses::

    ERROR: Cannot add cell `\scan_en_tree_0_0' because a signal with the
    same name was already created

The buffers now take the suffix ``_buffer``. The same stitch step now puts a
buffer between each ``scan_in`` port and the first flop of its chain, and
between the last flop and ``scan_out``, since chains 6 and 7 had met their
ports with a flop's output alone. In R04 the electrical check passed with
every port buffered.

3 Staging macro gap (R04)
=========================

Stacked staging macros abutted, and the router could not reach M4 pins at
their edges without breaking M4 spacing (6 markers in R03). A gap of two
rows between the macros of a column removed them. R04 left 3 markers of an
M2 end-of-line rule on one flop pin in the descriptor queues, and a layout
built with the later grid had 2 such markers at another flop. The ECO stage
now reads the router's markers, pads each cell named there by two sites on
each side and routes its nets again. The router then ended with none.

4 Supply grid (R05)
===================

The router's own check listed the grid faults of R03's deck markers::

    Violations left: 2440 Cut Spacing on V8, 1220 Min Step on M8

The M8 straps lay over rails of their own net, so at each crossing with an
M9 strap the M8 to M9 via array of the strap stood on top of the rail stack
and its two V8 cuts. The offset given to the strap generator places the
strap's centre, and the straps were moved to lie midway between two rails,
43 nm clear of the rail stacks' pads. The macro stacks from M4 to M9 had
nine columns, and their M7 pads were wider than the 0.64 um that M7.W.2
allows. Four columns keep them narrow. R05's DRC check found no marker
beyond those of stock blocks.

5 Port skew (R04, R05)
======================

R04 failed port skew at SS by 106 ps, against 62.5 ps::

    u_sc0_port.rsp_credit$_DFF_P_/CLK at 0.4163, mean 0.3107;
    8 of 1793 port registers over

The clock tree stage hangs the ten macro clock pins on upper nets of the
register tree. Four of them (25 fF each, as much as 50 flops) shared one
net, and the 283 subchannel response registers below that net were clocked
90 ps after the other port registers. Each macro pin now has a buffer of
its own on the chosen net. The port registers then lay within 52 ps in the
flow's timing, and sign-off measured 23 ps of port skew in R05. Setup at
SS improved by 32 ps in the flow.

6 Hold (R04, R05)
=================

R04 missed hold on one input, ``sc0_rsp_tag[6]`` to
``u_sc0_port.response_tag[6]``, by 3.1 ps at FF, where the flow's own
extraction had read +3.2 ps. The ECO stage now repairs hold with 8 ps in
hand. R05 met hold by 9.5 ps at FF.

7 What R05 left
===============

* The structure check listed ``ing_tuser[63:60]`` as unread inputs. The
  interface specification ignores these header bits (section 3.1, request
  header), and sign-off's configuration now allows them.
* Mutants: 22 of 30 were caught with the bench of that commit. The bench was
  sharpened afterwards from the interface specification. Sign-off's mutants
  check on commit c5a2762 caught 29 of 30 over all modules and 20 of 20 in
  control logic.
* The stage margins run (Boxfish-MTE flow results, section 4) found the
  clock tree stage 33 ps optimistic against its 15 ps margin, and the
  margin is now 35 ps.
* The wire RC correlation misses its delay target (27% of loads within 10%,
  against 90%). It stands in signoff/pending.
* R05 ran outside the project's root, so sign-off's lock check had no locked
  copy to compare and reported N/A. The record check had no row yet.
