..
   ============================================================================
   integration.rst
   What chip integration needs to place the engine
   ============================================================================

===============================
Boxfish-MTE integration notes
===============================

1 Block
=======

Boxfish-MTE (``boxfish_mte``) is a hard block of the far-memory NIC, placed
once for each DDR5-6400 channel. It is one flat ASAP7 block of
161.298 um by 258.120 um, clocked at 800 MHz, with nine SRAM macros inside.
The protocols of its ports are given in the Boxfish-MTE interface
specification.

This document describes release 1.2.1 (commit 2f8552e), a metal-only
change on the base layers of release 1.2 (commit 18ea4d5). Its figures were
measured in the release run R27, which is ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of that commit followed by
``make views``, and each names the check or make target of that run that
produced it. Releases 1.2 and 1.2.1 keep release 1.0's function, ports,
outline, pins, M7 band and supply straps, and sections 11 and 12 list what
changed for integration. Section 14 describes releases 1.2.2 and 2.0.2,
which change one completion status and are not yet signed off.

1.1 Instantiation
-----------------

The block is instantiated as module ``boxfish_mte``. Its single parameter is
given below.

=========== ======= ==========================
Parameter   Value   Meaning
=========== ======= ==========================
``DEPTH``   96      conflict-table entries
=========== ======= ==========================

The views are built with ``DEPTH`` = 96, and the top level must not
override it.

1.2 Ports
---------

The ports are listed below by interface, with N = 0 or 1 for the two
subchannels. The block has 1,801 signal pins and the two supply nets.

.. list-table::
   :header-rows: 1
   :widths: 14 34 34 8 14

   * - Interface
     - Inputs
     - Outputs
     - Pins
     - Partner
   * - Clock, reset
     - ``clk``, ``rst_n``
     - --
     - 2
     - clock tree, channel reset
   * - Ingress stream
     - ``ing_tvalid``, ``ing_tdata[255:0]``, ``ing_tuser[63:0]``,
       ``ing_tlast``
     - ``ing_tready``
     - 323
     - transport block
   * - Egress stream
     - ``egr_tready``
     - ``egr_tvalid``, ``egr_tdata[255:0]``, ``egr_tuser[63:0]``,
       ``egr_tlast``
     - 323
     - transport block
   * - Subchannel N
     - ``scN_cmd_credit``, ``scN_wd_credit``, ``scN_rsp_valid``,
       ``scN_rsp_data[255:0]``, ``scN_rsp_tag[7:0]``, ``scN_rsp_last``,
       ``scN_rsp_write``, ``scN_rsp_error``
     - ``scN_cmd_valid``, ``scN_cmd_write``, ``scN_cmd_page[27:0]``,
       ``scN_cmd_tag[7:0]``, ``scN_wd_valid``, ``scN_wd_data[255:0]``,
       ``scN_wd_last``, ``scN_wd_poison``, ``scN_rsp_credit``
     - 568 each
     - subchannel controller N
   * - Scan
     - ``scan_en``, ``scan_in[7:0]``
     - ``scan_out[7:0]``
     - 17
     - test controller
   * - Supply
     - ``VDD``, ``VSS``
     - --
     - 32 straps
     - top-level grid

Each output is driven by a register, and each input other than
``egr_tready`` is captured by a register beside its pin (Boxfish-MTE interface
specification, section 2.1).

2 Clock
=======

The block has one clock port (``clk``) and one clock domain. The functional
clock ``core_clk`` has a period of 1.25 ns, and the scan shift clock
``scan_clk`` of 10 ns enters on the same port. The subchannel controllers
and the transport block run on the same clock, and no port crosses a domain.

The insertion delay from ``clk`` to the registers is given below, as
measured by sign-off's clocks check in R27.

====== =============== ========================= ===========================
Corner Conditions      Mean register arrival     Port-register skew
====== =============== ========================= ===========================
SS     0.63 V, 100 C   317.2 ps                  24.7 ps
TT     0.70 V, 25 C    235.6 ps                  19.5 ps
FF     0.77 V, 0 C     189.1 ps                  19.5 ps
====== =============== ========================= ===========================

At SS the register arrivals lie between 294.4 and 339.2 ps
(``make layout-report``, R27). The port-register skew limit is 62.5 ps,
which is 5% of the period.

The port budgets of section 5 count from the mean register arrival. The top
level must therefore clock the neighbours' port registers at the arrival at
the block's ``clk`` pin plus this mean. The Liberty views carry the
insertion delay as minimum and maximum clock-tree-path arcs on ``clk``.

3 Reset
=======

``rst_n`` is active low and synchronous to ``clk``. Registers beside the pin
capture it, and the reset tree (``mte_reset_tree``) carries it to every unit
over three register stages.

The shortest reset is a single edge at which ``rst_n`` is sampled low. When
``rst_n`` is low at edge 0 alone, every unit takes its reset at edge 3. The
copies of the reset that hold the port outputs low are stretched over the
same three stages. The outputs are therefore held low in cycles 1 to 3 and
released in cycle 4, after all units have been reset. A longer reset
lengthens both by the same number of cycles.

The ports behave as below during reset (Boxfish-MTE interface specification,
section 9). Edge 0 is the first edge at which ``rst_n`` is sampled low, and
edge *r* the first at which it is sampled high again.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - During reset
   * - ``ing_tready``
     - Low from cycle 1 until reset ends. Its first high cycle ends reset,
       no later than cycle *r* + 8.
   * - ``egr_tvalid``, ``scN_cmd_valid``, ``scN_wd_valid``,
       ``scN_rsp_credit``
     - Low from cycle 1 up to and including the cycle in which reset ends.
   * - Other outputs
     - Not specified while their valid is low.
   * - All inputs
     - Every transfer at edges 0 to *r* + 2 is void on both sides of every
       port, and inputs count from edge *r* + 3 (releases 1.3 and 2.1 on,
       interface specification, section 9.1).
   * - ``scN_rsp_*``
     - From edge *r* on, the controllers may answer only commands sent
       after reset.
   * - Credits
     - The engine restarts with 8 command credits and 256 write-data
       credits on each subchannel, and each controller with 16 response
       credits.

The engine's reset is the channel's reset. The two subchannel controllers
and the transport block's ingress sender and egress receiver for this
engine must be reset by the same signal. A reset of the engine alone, with
its partners running, is not supported.

The reset check (``make reset-check``) starts the RTL from an unknown state
and holds ``rst_n`` low for exactly one edge, the shortest reset. In R27 it
passed 149 of 149 checks with no assertion fired, and reset ended in cycle
4. The bench never drives a shorter reset, since none exists.

4 Scan
======

The scan structure is given below. Chain lengths were traced on the routed
netlist by ``make scan-flush`` in R27, which also shifted each chain over
its full length in the simulator. Shift timing is from sign-off's slack
check in R27.

===================== =====================================================
Item                  Value
===================== =====================================================
Chains                8, from ``scan_in[i]`` to ``scan_out[i]``
Scan flops            25,811 ``SDFHx1_ASAP7_75t_L``, 58 of them spares
Chain length          3,226 flops (chains 0, 1, 3, 4, 6), 3,227 (2, 5, 7)
SRAM macros           not on the chains
Shift clock           ``scan_clk`` on ``clk``, 10 ns (100 MHz)
``scan_en``           high in shift, low in operation and capture
Capture               functional clock (1.25 ns) with ``scan_en`` low
One load              3,227 shifts, 32.3 us
Shift setup slack     +5.31 ns at SS
Shift hold slack      +2.3 ps at FF
===================== =====================================================

``scan_en`` drives a buffer tree and the test enables of the clock gates,
and it is timed as a signal in the ``scan_shift`` mode. The chains are
stitched by location and then reordered by clock arrival, so their order
is given by the netlist of each release.

5 Port budgets
==============

The budgets outside the block are listed below by interface, from the
constraints of the ``func`` mode. The inside budget is the period less the
outside one.

================ ========================= ========= ========= ==========
Interface        Ports                     Outside   Inside    Load
================ ========================= ========= ========= ==========
Ingress stream   ``ing_*``                 500 ps    750 ps    3.0 fF
Egress stream    ``egr_*``                 500 ps    750 ps    3.0 fF
Subchannel 0     ``sc0_*``                 650 ps    600 ps    6.0 fF
Subchannel 1     ``sc1_*``                 650 ps    600 ps    6.0 fF
Reset            ``rst_n``                 500 ps    750 ps    --
Scan, capture    ``scan_in``, ``scan_out`` 500 ps    750 ps    3.0 fF
================ ========================= ========= ========= ==========

The budgets count from the mean register arrival of section 2. The minimum
delay is 0 ps on all ports. A neighbour may therefore launch at the mean
arrival, and hold at the block's inputs is met inside the block. In the
``scan_shift`` mode every port has 4,000 ps of the 10,000 ps period outside.
The constraints drive each input, ``clk`` included, with a
``BUFx4_ASAP7_75t_L``. Setup uncertainty is 30 ps and hold uncertainty 8 ps
in both modes, with 5% on-chip variation, and ``scan_en`` is held low in
the ``func`` mode.

``egr_tready`` is the one input with logic before its register. It enables
the clock gates of the egress output stage in the cycle in which it is
sampled, within the same 500 ps budget.

Sign-off's slack check in R27 found no failing path in either mode at the
three corners. The worst output had 266.8 ps of setup slack at SS
(``sc0_wd_data[204]``) and 44.6 ps of hold slack at FF (``egr_tuser[5]``).

6 Pins
======

The signal pins lie on M4 and M6 on the west and east edges, as listed
below from south to north. The spans are measured from the south edge in
the abstract LEF (``make views``). Every pin keeps the shape that release
1.0's abstract gave it: the floorplan puts each pin back on that shape, and
the views check compares each release's abstract with 1.0's, pin by pin,
together with the outline, the M7 band and the M9 straps.

============================= ====== ==================== ====== ======
Ports                         Edge   Span (um)            M4     M6
============================= ====== ==================== ====== ======
``scan_en``, ``scan_in[7:0]`` west   3.1 to 15.0          5      4
``egr_*``                     west   15.1 to 125.0        184    139
``rst_n``                     west   125.5                --     1
``clk``                       west   130.3                1      --
``ing_*``                     west   133.1 to 243.1       195    128
``scan_out[7:0]``             west   243.2 to 243.7       6      2
``sc1_*``                     east   49.8 to 129.0        320    248
``sc0_*``                     east   129.1 to 249.6       332    236
============================= ====== ==================== ====== ======

The transport block abuts the west edge. The two subchannel controllers lie
east of the block, across the memory spine.

7 M7 band
=========

A vertical band of M7 over the two staging-macro columns is kept free for
the top level, which routes the other engines' subchannel buses through it.
Its position and free tracks are given below (``make layout-report`` and
``make views``, R27).

============================== ============================================
Item                           Value
============================== ============================================
Position                       x = 50.820 to 110.532 um, full height
Width                          59.712 um
M7 tracks in the block         2,520 (64 nm pitch)
M7 tracks in the band          933
Free tracks needed             840, a third of the block's
Free tracks, routed layout     864
Free tracks, abstract LEF      870
============================== ============================================

The tracks that are not free are taken by the M7 pads of the supply stacks
that reach the macros under the M9 straps. These pads are obstructions in
the LEF. The top level may route M7 inside the band, clear of those
obstructions, and may route no other layer over the block.

8 Power
=======

8.1 Supply pins
---------------

The block's supply pins are its M9 straps, as listed below from R27's
abstract LEF, which the views check found equal to release 1.0's. The grid inside the block uses M8 and M9, with rails on M1
and M2. The top level connects its grid to these pins and runs no wire over
the block on M8 or M9.

====== ======= ======= ======= ======== ================== ==================
Net    Layer   Straps  Width   Pitch    x of left edges    y span
====== ======= ======= ======= ======== ================== ==================
VDD    M9      16      1.0 um  10.0 um  8.08 to 158.08 um  1.07 to 257.05 um
VSS    M9      16      1.0 um  10.0 um  3.08 to 153.08 um  1.04 to 257.08 um
====== ======= ======= ======= ======== ================== ==================

8.2 Power in the workload run
-----------------------------

The power of the block is given below, from sign-off's power check in R27.
It was computed at TT in the ``func`` mode at 1.25 ns, from the activity of
the bench's workload test over 39.4 us. The activity comes from a run
without cell delays, so glitch power is left out.

============================== ============
Part                           Power
============================== ============
SRAM macros                    40.0 mW
Registers                      9.2 mW
Clock network                  5.7 mW
Other logic                    5.1 mW
Total                          60.1 mW
Of it, leakage                 1.3 mW
Of it, spare cells             0.06 mW
============================== ============

8.3 Static IR drop
------------------

The drop inside the block was measured by sign-off's IR check in R27. The
check is static, with the workload power and ideal supplies at the 16 M9
straps of each net. The block's limit is 2.5% of the 0.7 V supply on each
rail, which is 17.5 mV.

The drops of the block and of the top level add. Of a 2.5% budget for each
rail, the block holds the share that release 1.0 set, and the top level
must hold its drop to the block's M9 pins within the rest. The shares and
release 1.2.1's drops are given below.

====== ======== ============ ====================== ========================
Rail   Share    Drop in R27  Left for the top level  Worst point (um)
====== ======== ============ ====================== ========================
VDD    0.88%    5.76 mV      11.32 mV, 1.62%         126.3, 129.3
VSS    0.90%    6.29 mV      11.21 mV, 1.60%         126.3, 128.9
====== ======== ============ ====================== ========================

Both worst points lie at the descriptor store's supply pins. The spare
cells' share of the drop there is about 0.01 mV (Boxfish-MTE design plan,
section 8). The macro
power and the drop are estimates, because the macros have typical-corner
views only.

9 Views
=======

``make views`` writes the views below from the metal-only stage's layout
and its extracted parasitics. Each Liberty view was written in a separate session,
with the cell libraries of its corner alone and the macros' single view.

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 40

   * - View
     - File
     - Corner
     - Rests on
   * - GDS
     - ``boxfish_mte.gds``
     - --
     - routed DEF merged with the kit's cell layouts
   * - Abstract
     - ``boxfish_mte.lef``
     - --
     - routed database with the block's M7 band blockage removed
   * - Liberty
     - ``boxfish_mte_slow.lib``
     - SS, 0.63 V, 100 C
     - ``func`` constraints, routed netlist and SPEF
   * - Liberty
     - ``boxfish_mte_typical.lib``
     - TT, 0.70 V, 25 C
     - as for SS
   * - Liberty
     - ``boxfish_mte_fast.lib``
     - FF, 0.77 V, 0 C
     - as for SS
   * - Netlist
     - ``boxfish_mte.v``
     - --
     - routed netlist with the scan chains stitched, taps and fill left
       out
   * - Parasitics
     - ``boxfish_mte.spef``
     - all
     - the kit's single set of extraction rules
   * - Constraints
     - ``boxfish_mte_func.sdc``, ``boxfish_mte_scan_shift.sdc``
     - --
     - both modes as timed, with the library name taken out of each
       ``set_driving_cell``

The kit has no layout for the SRAM macros, and their areas in the GDS are
empty. The macros also have a typical-corner view only, which serves all
three corners with a 10% derate. Any figure that rests on a path through a
macro is therefore an estimate.

The worst clock-to-output time of each Liberty view, measured from ``clk``
with the insertion delay included, is given below (views check of
``make views``, R27).

====== ============ ============
View   Late         Early
====== ============ ============
SS     563.4 ps     547.6 ps
TT     411.6 ps     400.2 ps
FF     323.4 ps     314.7 ps
====== ============ ============

In R27 the views check passed 30 of 30 items, among them the abstract's
outline, pins, M7 band and supply straps against release 1.0's. Each view was read back with
all ports, and all 1,854 arcs of the FF view were faster than in the SS
view.

The views check times the block on its extracted parasitics at each corner,
in a session with that corner's libraries alone, with a propagated clock,
zero port delays and the table's first slew and load, inputs and outputs
alike. Since release 1.2.1 each output net has its pin as its only load, so
the model's input checks, which the writer computes with the outputs at
their rated load, hold at the ports' own loads too (section 12). For 20
sampled ports
(the first, middle and last of each interface and direction) the setup,
hold and clock-to-output figures of each Liberty view agree with that timing
within 2 ps. The views carry no on-chip variation derate, because the
writer applied it to the checks but not to clock-to-output. The top level
applies its own derate to the block's arcs. Each Liberty file is marked as
an estimate in its second line, because the macros have a typical view
only.

10 Open items
=============

The items below are open on the released block.

* Wire RC correlation. The layer values used before routing are fitted to
  sign-off's OpenRCX extraction and put the total wire capacitance 1.94%
  below it, within its 5% target. 86.22% of loads have their wire delay
  within 10% of OpenRCX, against a target of 90% (87.08% in ``make
  wire-rc``, R27; 86.22% in R17),
  because each net's coupling to its neighbours varies more than any
  per-layer value can follow (Boxfish-MTE flow results, section 3.6). The
  views rest on extraction and not on the estimate.
* Hold slack. The worst hold slack at FF is 2.3 ps (R27), against 4.8 ps
  in release 1.1 and 10.2 ps in release 1.0, on an ingress fill register
  into a staging macro. Hold repair mends only the ends under its margin of
  8 ps on the flow's extraction, which reads that path up to 6.7 ps better
  than sign-off.
* Unused descriptor words. The descriptor store has the 128 words that the
  requirements give it, and each request's word is the one of its table
  entry, so words 96 to 127 are never used. In release 1.1 they have no
  logic of their own.

11 Changes from release 1.1
===========================

Releases 1.2 and 1.2.1 drop into the place that chip integration holds for
releases 1.0 and 1.1. Their function, clock, corners, port budgets,
outline, pins, M7 band and supply straps are unchanged, and the views check
compares each abstract with 1.0's item by item. Release 1.2 adds spare
cells to the base layers, and release 1.2.1 changes the metal layers alone.
The figures that changed are listed below, from the release runs R17, R26
and R27.

=============================== ============== ============== ==============
Figure                          1.1 (R17)      1.2 (R26)      1.2.1 (R27)
=============================== ============== ============== ==============
Cells at synthesis              66,769         66,769         66,769
Placed standard cells           76,491         77,243         77,243
Spare cells, unused             --             638            636
Clock tree buffers              2,021          2,064          2,064
Hold repair                     3,301          3,511          3,511
Electrical repair               2,624          2,649          2,649
Placed utilization              49.3%          49.5%          49.5%
Power, workload run             60.2 mW        60.1 mW        60.1 mW
Static drop, VDD and VSS        0.82%, 0.90%   0.82%, 0.898%  0.82%, 0.898%
Mean clock latency, SS          308 ps         317 ps         317 ps
Setup slack, func at SS         +201.5 ps      +265.5 ps      +266.8 ps
Hold slack, FF                  +4.8 ps        +2.3 ps        +2.3 ps
Scan flops, chain length        25,753, 3,220  25,811, 3,227  25,811, 3,227
=============================== ============== ============== ==============

Release 1.0's figures are in the integration notes of release 1.1 (commit
c90fd95), section 11.

12 Spare cells and the change of release 1.2.1
==============================================

Release 1.2's base layers hold 58 groups of 11 spare cells (Boxfish-MTE
design plan, section 7.5): an ``INVx1``, ``INVx2``, ``BUFx2``, ``BUFx4``,
``NAND2x1``, ``NOR2x1``, ``AOI22x1``, ``OAI22x1``, a scan flop and two tie
cells each, named ``spare_NN_KIND``. Every placed cell lies within 31.8 um
of a group. The spare flops are on the scan chains, so a top-level test
program sees 58 more flops than the RTL has. Spare gates draw leakage only,
and the spare flops' clock pins 0.058 mW.

Release 1.2.1 drives ``egr_tvalid`` and ``ing_tready`` from a spare
``BUFx4`` each (``spare_03_buf4`` and ``spare_43_buf4``), so that each port
net has its pin as its only load, and the logic inside keeps the old net.
No cell was added, removed or moved, and 6 nets were routed again
(sign-off's frozen check in R27). 636 spare cells remain unused: 58 of
each kind but the ``BUFx4``, of which 56 remain.

For integration, the clock-to-output of the two ports grew by the buffer,
and the Liberty input check of ``egr_tready`` lost the rated load of those
outputs' internal wires. The figures below are from the views check of
R26 (release 1.2) and R27 (release 1.2.1), in ps.

====== ============== ======= ======= ======= =======
Corner Port           Figure  1.2     1.2.1   Change
====== ============== ======= ======= ======= =======
SS     ``egr_tvalid`` late    432.6   480.9   +48.3
SS     ``ing_tready`` late    411.7   461.5   +49.9
SS     ``egr_tready`` setup   33.9    26.2    -7.7
TT     ``egr_tvalid`` late    314.2   347.4   +33.3
TT     ``ing_tready`` late    301.9   335.7   +33.8
TT     ``egr_tready`` setup   9.4     5.1     -4.3
FF     ``egr_tvalid`` late    246.0   271.5   +25.5
FF     ``ing_tready`` late    237.9   263.7   +25.8
FF     ``egr_tready`` setup   -3.1    -5.7    -2.6
====== ============== ======= ======= ======= =======

Both outputs keep more than 260 ps of their 750 ps inside budget at SS. In
release 1.2 the ``egr_tready`` setup check of the SS view was 7.6 ps
pessimistic at the ports' own loads, because the writer puts every output
at its rated load and the ``egr_tvalid`` wire also fed the take logic; in
release 1.2.1 the views check finds every sampled input check within
0.01 ps of the block's own timing at the ports' own loads, and every figure
within 0.86 ps.

13 Speed grade boxfish_mte_g1100
================================

Release 2.0.1 (commit 5b4c17d) is the 1.1 GHz speed grade of the block, for
channels of DDR5-8800. It is the cell ``boxfish_mte_g1100``, built from
the same RTL in the same outline, with every pin, the M7 band and the M9
straps of release 1.0's abstract, so it drops into any engine's place in
the NIC floorplan. Its figures come from its release run R42, ``make
DESIGN=boxfish_mte_g1100 signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of that commit, which ended SIGNOFF PASS, and from the views that
the same run wrote and checked (Boxfish-MTE design plan, section 10).
Release 2.0 (commit 50977d5, R39) has the same RTL, pins and abstract and a
layout routed with a smaller margin; its views serve alike, with the
figures of the run record of R37 to R43, section 5.

13.1 Clock and port budgets
---------------------------

``clk`` runs at 1,100 MHz (0.909 ns) in the ``func`` mode, with 30 ps of
setup and 8 ps of hold uncertainty, and at 100 MHz in the ``scan_shift``
mode, as at 800 MHz. The budgets outside the block are listed below. The
transport block abuts, so the NIC ports keep 40% of the period, rounded up.
The subchannel controllers sit across the memory spine, whose crossing
does not get faster, so those ports keep the 150 ps that the requirements
add for it over the NIC's share.

================ ========================= ========= ========= ==========
Interface        Ports                     Outside   Inside    Load
================ ========================= ========= ========= ==========
Ingress stream   ``ing_*``                 370 ps    539 ps    3.0 fF
Egress stream    ``egr_*``                 370 ps    539 ps    3.0 fF
Subchannel 0     ``sc0_*``                 520 ps    389 ps    6.0 fF
Subchannel 1     ``sc1_*``                 520 ps    389 ps    6.0 fF
Reset            ``rst_n``                 370 ps    539 ps    --
Scan, capture    ``scan_in``, ``scan_out`` 370 ps    539 ps    3.0 fF
================ ========================= ========= ========= ==========

Budgets count from the mean register arrival, and every port is
registered at its pin. Port skew at the port registers is 23.1 ps at SS,
21.2 ps at TT and 20.4 ps at FF, against 45 ps (5% of the period). Each output register drives its pin
through one ``INVx3`` (NIC) or ``INVx4`` (subchannel), or a buffer of that
size where the register also feeds logic, and every output net has its
pin as its only load. Every data input meets a ``BUFx2`` first.

13.2 Timing and clock-to-output
-------------------------------

Setup is met at SS by 117.1 ps, hold at FF by 8.4 ps and scan shift
by 5.29 ns. The worst clock-to-output time of each Liberty view, from
``clk`` with the insertion delay included, is given below (views check of
R42). Every sampled port figure of each view lies within 0.80 ps of the
block's own timing.

====== ============ ============
View   Late         Early
====== ============ ============
SS     587.0 ps     569.6 ps
TT     435.4 ps     423.2 ps
FF     349.9 ps     340.2 ps
====== ============ ============

13.3 Power, drop and threshold voltages
---------------------------------------

The workload run at 0.909 ns drew 83.2 mW, 54.7 mW of it in the
macros, 7.7 mW in the clock tree and 1.4 mW as leakage, against the grade's
87 mW. The static drop is 5.07 mV (0.72%) on VDD and 5.32 mV (0.76%) on
VSS, against the block's shares of 0.88% and 0.90%, which the grade keeps
so that the top level's share does not shrink; the worst nodes are port
buffers at the die's edges. M5 straps at a 2 um pitch and M6 straps at a 4
um pitch over each macro, below the fixed M9 straps, hold the drop at the
macros (design plan, section 10.4). Of the placed cells, 11.1% are SLVT
(limit 32%) and the rest LVT.

13.4 Spare cells
----------------

The grade carries 87 groups of 11 spare cells, 957 cells, of the kinds of
section 12, on a 6 by 10 grid with denser zones, so that every placed cell
lies within 25.9 um of a group against the reach of 27 um that the grade's
80 ps of kept slack allows (design plan, section 10.5). The spare flops are
on the scan chains.

13.5 What differs from the 800 MHz views
----------------------------------------

The outline, pins, M7 band and supply straps are equal to the 800 MHz
level's, and the function, ports and protocols are the same. The views
differ in the cell name, ``boxfish_mte_g1100`` in the GDS, LEF, Liberty,
netlist and SPEF, so that a library that holds both grades cannot pair one
grade's layout with the other's timing. The views check shows that the
renamed GDS, netlist and SPEF equal the signed-off files but for that
name. The Liberty views are timed at 0.909 ns constraints and have shorter
clock-to-output times, and the grade carries more cells (80,197 placed
standard cells against 77,243, 79,240 without spares), 87 spare groups
against 58, and the straps over the macros, which stand below M7 and
leave the M7 pads where release 1.0's stand. The macro power and the drop rest on the macros'
typical-only views, as at 800 MHz.

14 Releases 1.2.2 and 2.0.2
===========================

Releases 1.2.2 and 2.0.2 change one completion status through the metal
layers alone. Release 1.2.2 is built on release 1.2's base layers, with
release 1.2.1's change and the new one in a single change file, and release
2.0.2 on release 2.0.1's layout. Both are signed off (release runs R51 and R52).

14.1 Status of a write-back with two errors
-------------------------------------------

A write-back that has a length error and whose write acknowledgement
carries an error completes with CTRL_ERROR (status 6) in releases 1.2.2 and
2.0.2. Every earlier release completes it with LENGTH_ERROR (status 1). The
status by release is given in the Boxfish-MTE interface specification,
section 4.3.

The rule was changed for the NIC's error handler, which counts controller
faults from completion statuses. Under the old rule a controller fault on a
malformed write-back was never counted.

Every other status is unchanged, as are the poisoned beats of a write-back
with a length error, the page left unchanged in memory, the one-beat
completion after the acknowledgement, admission, ordering and credits. The
change adds, removes, resizes and moves no cell, and it keeps the placement,
the clock tree, the ports, the pins and the outline of its base, which
sign-off's frozen check holds each release to.

14.2 Timing of the changed paths
--------------------------------

The changed cone runs from each subchannel port's tag register, through the
conflict table's completion lookup west of the staging columns, back to
the status bits of the port's 16 read skid FIFO entries. The table gives
the worst setup slack at SS into those bits, on sign-off's extraction, in
the released layouts (run R45) and in the release runs of 1.2.2 (R51) and
2.0.2 (R52). The worse subchannel is given for each bit.

============================ ========= ========= ========= =========
FIFO entry bit               1.2.1     1.2.2     2.0.1     2.0.2
============================ ========= ========= ========= =========
0 (write)                    +419.5    +393.0    +232.4    +216.1
2 (status bit 0)             +347.0    +231.1    +197.5    +107.7
3 (status bit 1)             +353.4    +410.3    +188.4    +145.7
4 (status bit 2)             +338.8    +342.6    +204.6    +159.7
============================ ========= ========= ========= =========

Figures are in ps. Status bit 0 carries the added gates (two spares after
the old bit at 800 MHz, one spare OAI22 in place of the old gate on the
grade), and the other bits keep their old gates with one input moved. Every
other endpoint keeps its timing within 1 ps but for 577 endpoint checks of
1.2.2 and 184 of 2.0.2 beside rerouted wires, which move by at most 7.4 ps
and 5.5 ps with every limit met (run record of R44 to R52, section 5).

14.3 Spare cells
----------------

The spare cells used and left at each level are listed below. Every used
spare keeps its name, master and place.

========= ================================================== ====== ======
Release   Spares used                                        Used   Left
========= ================================================== ====== ======
1.2.1     two ``BUFx4`` (port drivers)                       2      636
1.2.2     two ``BUFx4``, two ``INVx1``, two ``AOI22x1``      6      632
2.0.1     none                                               0      957
2.0.2     two ``OAI22x1``                                    2      955
========= ================================================== ====== ======
