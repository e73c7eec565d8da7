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

This document describes release 1.3 of the block (commit bb0c86b) and
release 2.1 of its 1.1 GHz speed grade (commit 27ab087, section 12). The
figures of the 800 MHz level were measured in its release run R63, and
those of the speed grade in R61. Each release run is ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of the commit followed by
``make views``, and each figure names the check or make target of its run
that produced it. Both releases keep release 1.0's ports, outline, pins,
M7 band and supply straps, and section 11 lists what changed for
integration since releases 1.2.2 and 2.0.2. Earlier releases stay
signed off at their own commits (Boxfish-MTE releases, section 1).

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
measured by sign-off's clocks check in R63.

====== =============== ========================= ===========================
Corner Conditions      Mean register arrival     Port-register skew
====== =============== ========================= ===========================
SS     0.63 V, 100 C   300.2 ps                  47.2 ps
TT     0.70 V, 25 C    225.8 ps                  29.1 ps
FF     0.77 V, 0 C     183.3 ps                  23.4 ps
====== =============== ========================= ===========================

At SS the register arrivals lie between 286.0 and 348.1 ps
(``make layout-report``, R63). The port-register skew limit is 62.5 ps,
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
and holds ``rst_n`` low for exactly one edge, the shortest reset. In R63 it
passed 149 of 149 checks with no assertion fired, and reset ended in cycle
4. The bench never drives a shorter reset, since none exists.

4 Scan
======

The scan structure is given below. Chain lengths were traced on the routed
netlist by ``make scan-flush`` in R63, which also shifted each chain over
its full length in the simulator. Shift timing is from sign-off's slack
check in R63.

===================== =====================================================
Item                  Value
===================== =====================================================
Chains                8, from ``scan_in[i]`` to ``scan_out[i]``
Scan flops            25,817 ``SDFHx1_ASAP7_75t_L``, 62 of them spares
Chain length          3,227 flops (chains 0 to 6), 3,228 (chain 7)
SRAM macros           not on the chains
Shift clock           ``scan_clk`` on ``clk``, 10 ns (100 MHz)
``scan_en``           high in shift, low in operation and capture
Capture               functional clock (1.25 ns) with ``scan_en`` low
One load              3,228 shifts, 32.3 us
Shift setup slack     +5.36 ns at SS
Shift hold slack      +8.3 ps at FF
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

Sign-off's slack check in R63 found no failing path in either mode at the
three corners. The worst output had 278.2 ps of setup slack at SS
(``sc0_wd_data[239]``) and 44.2 ps of hold slack at FF
(``sc0_wd_valid``).

6 Pins
======

The signal pins lie on M4 and M6 on the west and east edges, as listed
below from south to north. The spans are measured from the south edge in
the abstract LEF (``make views``). Every pin keeps the shape that release
1.0's abstract gave it. The floorplan puts each pin back on that shape, and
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
``make views``, R63).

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

The block's supply pins are its M9 straps, as listed below from R63's
abstract LEF, which the views check found equal to release 1.0's. The grid
inside the block uses M8 and M9, with rails on M1 and M2. The top level
connects its grid to these pins and runs no wire over the block on M8 or
M9.

====== ======= ======= ======= ======== ================== ==================
Net    Layer   Straps  Width   Pitch    x of left edges    y span
====== ======= ======= ======= ======== ================== ==================
VDD    M9      16      1.0 um  10.0 um  8.08 to 158.08 um  1.07 to 257.05 um
VSS    M9      16      1.0 um  10.0 um  3.08 to 153.08 um  1.04 to 257.08 um
====== ======= ======= ======= ======== ================== ==================

8.2 Power in the workload run
-----------------------------

The power of the block is given below, from sign-off's power check in R63,
against the 60.7 mW of the Boxfish-MTE design plan, section 8.
It was computed at TT in the ``func`` mode at 1.25 ns, from the activity of
the bench's workload test over 39.4 us. The activity comes from a run
without cell delays, so glitch power is left out. The figures are
estimates, because the macros' power comes from their typical view.

============================== ============
Part                           Power
============================== ============
SRAM macros                    40.0 mW
Registers                      9.3 mW
Clock network                  5.0 mW
Other logic                    5.5 mW
Total                          59.8 mW
Of it, leakage                 1.3 mW
Of it, spare cells             0.06 mW
============================== ============

8.3 Static IR drop
------------------

The drop inside the block was measured by sign-off's IR check in R63. The
check is static, with the workload power and ideal supplies at the 16 M9
straps of each net. The block's limit is 2.5% of the 0.7 V supply on each
rail, which is 17.5 mV.

The drops of the block and of the top level add. Of a 2.5% budget for each
rail, the block holds the share that release 1.0 set, and the top level
must hold its drop to the block's M9 pins within the rest. The shares and
release 1.3's drops are given below.

====== ======== ============ ====================== ========================
Rail   Share    Drop in R63  Left for the top level  Worst point (um)
====== ======== ============ ====================== ========================
VDD    0.88%    5.76 mV      11.32 mV, 1.62%         126.3, 129.3
VSS    0.90%    6.29 mV      11.21 mV, 1.60%         126.3, 128.9
====== ======== ============ ====================== ========================

Both worst points lie at the descriptor store's supply pins. The spare
cells' share of the drop there is about 0.01 mV (Boxfish-MTE design plan,
section 8). The drops are estimates, because the macros' power comes from
their typical-corner views.

9 Views
=======

``make views`` writes the views below from the signed-off layout of the
flow's ECO stage and its extracted parasitics. Each Liberty view was
written in a separate session, with the cell libraries of its corner alone
and the macros' single view.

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
with the insertion delay included, is given below as an estimate (views
check of ``make views``, R63).

====== ============ ============
View   Late         Early
====== ============ ============
SS     550.3 ps     535.0 ps
TT     398.8 ps     387.8 ps
FF     311.9 ps     305.0 ps
====== ============ ============

In R63 the views check passed 33 of 33 items, among them the abstract's
outline, pins, M7 band and supply straps against release 1.0's. Each view
was read back with all ports, and all 1,854 arcs of the FF view were faster
than in the SS view.

The views check times the block on its extracted parasitics at each corner,
in a session with that corner's libraries alone, with a propagated clock,
zero port delays and the table's first slew and load, inputs and outputs
alike. Each output net has its pin as its only load (section 11), so the
model's input checks, which the writer computes with the outputs at their
rated load, hold at the ports' own loads too. For 20 sampled ports (the
first, middle and last of each interface and direction) the setup, hold
and clock-to-output figures of each Liberty view agree with that timing
within the check's tolerance of 2 ps. In R63 the largest difference was
0.83 ps (``ing_tready``, late, SS view). The views carry no on-chip
variation derate, because the writer applied it to the checks but not to
clock-to-output. The top level applies its own derate to the block's arcs.
Each Liberty file is marked as an estimate in its second line, because the
macros have a typical view only.

10 Open items
=============

The items below are open on the released block.

* Wire RC correlation. The layer values used before routing are fitted to
  sign-off's OpenRCX extraction and put the total wire capacitance 1.45%
  below it at 800 MHz and 2.23% below it on the speed grade, within its 5%
  target. Of the loads, 87.43% (R63) and 87.47% (R61) have their wire delay
  within 10% of OpenRCX (``make wire-rc``), against a target of 90%,
  because each net's coupling to its neighbours varies more than any
  per-layer value can follow (Boxfish-MTE flow results, section 3.6). The
  views rest on extraction and not on the estimate.
* Hold slack. The worst hold slack at FF is 8.3 ps (R63), from the flags
  of the subchannel 0 port's FIFO into the conflict table
  (``u_sc0_port.g_fifo[14].flags_q[4]`` to
  ``u_conflict_table.g_entry[44].client_q[3]``). Hold repair mends only the
  ends under its margin of 15 ps on the flow's extraction, which reads hold
  up to 10.1 ps better than sign-off on the worst 200 endpoints (``make
  stage-margins``, R63).
* Hold into the macros. The macros' hold checks rest on their typical-only
  view, so the hold slack of every path into a macro is an estimate. The
  worst at FF is 12.0 ps (R63), from the ingress fill register
  ``u_ingress.fill_data[219]`` to ``wd_in[27]`` of staging macro
  ``u_staging.g_bank[0].g_macro[3]``. On the speed grade such a path is the
  block's worst hold path (section 12.2).
* Unused descriptor words. The descriptor store has the 128 words that the
  requirements give it, and each request's word is the one of its table
  entry, so words 96 to 127 are never used. They have no logic of their
  own.

11 Changes in releases 1.3 and 2.1
==================================

Releases 1.3 and 2.1 take the place at the top level of releases 1.2.2 and
2.0.2. For integration they differ in the points below.

* Reset. Every transfer at edges 0 to *r* + 2 of a reset is void, and
  inputs count from edge *r* + 3 (section 3). Releases 1.2.2 and 2.0.2
  counted a credit or a response beat that a subchannel port sampled at
  edge *r* + 2. Each subchannel port keeps a one-cycle copy of its port
  reset and counts or pushes a captured input only when neither is high.
  The mend lies behind the capture registers, and every input still meets
  a plain register at its pin.
* Macro checks. The macros' setup and hold checks are derated by 10% in the
  pessimistic direction, to 55 ps in place of 50 ps at SS and FF, as their
  delay arcs were, in every SDC of both levels and in the constraints
  views. Hold is repaired against the derated checks.
* Layout. Both levels are laid out anew from synthesis. At 800 MHz
  ``egr_tvalid`` and ``ing_tready`` are each driven through a ``BUFx4`` of
  their own, placed once the clock tree stands, so that each output net has
  its pin as its only load, and ``egr_tready`` meets an input buffer
  (``BUFx2``) of its own. The speed grade's port cells are given in
  section 12.1.
* Unchanged. Both releases keep release 1.2.2's write-back status order
  (interface specification, section 4.3) and release 1.0's outline, pins,
  M7 band and supply straps (section 6).
* Clock. Release 1.3's tree is built to a 30 ps skew bound with its leaves
  aimed at 40 ps of slew (Boxfish-MTE design plan, section 3.2). The mean
  register arrival at SS is 300.2 ps against 317.2 ps in release 1.2.2,
  and the port-register skew 47.2 ps against 24.7 ps, within the 62.5 ps
  limit (section 2). The top level clocks the neighbours' port registers
  from the new mean.
* Spare cells. Both levels carry spare cells in their base layers, and
  none is used (section 11.2).

11.1 Figures
------------

The figures that changed are listed below, each from the release run named
in its column.

=============================== =============== =============== =============== ===============
Figure                          1.2.2 (R51)     1.3 (R63)       2.0.2 (R52)     2.1 (R61)
=============================== =============== =============== =============== ===============
Cells at synthesis              66,962          66,723          67,508          68,140
Placed standard cells           77,243          80,353          80,197          80,548
Spare cells, unused             632             682             955             902
Power, workload run (est.)      60.11 mW        59.80 mW        83.18 mW        82.70 mW
Static drop, VDD, VSS (est.)    0.82%, 0.898%   0.82%, 0.898%   0.72%, 0.76%    0.85%, 0.82%
Mean clock latency, SS          317.2 ps        300.2 ps        --              296.3 ps
Setup slack, func at SS         +231.1 ps       +203.4 ps       +107.7 ps       +59.6 ps
Hold slack, FF                  +2.2 ps         +8.3 ps         +8.0 ps         +3.7 ps (est.)
Port skew, worst case           24.7 ps         47.2 ps         26.7 ps         41.9 ps
Scan chain length               3,226 to 3,227  3,227 to 3,228  --              3,229 to 3,230
=============================== =============== =============== =============== ===============

Release 1.2.2 changed the metal layers of release 1.2's base alone, so its
clock latency and chain lengths are those measured on that base in R27.
The records of R52 hold no clock latency or chain length.

11.2 Spare cells
----------------

Both levels carry groups of 11 spare cells in their base layers
(Boxfish-MTE design plan, sections 7.5 and 10.5): an ``INVx1``, ``INVx2``,
``BUFx2``, ``BUFx4``, ``NAND2x1``, ``NOR2x1``, ``AOI22x1``, ``OAI22x1``, a
scan flop and two tie cells each, named ``spare_NN_KIND``. The spare flops
are on the scan chains, so a top-level test program sees one more flop
than the RTL has for each group. Spare gates draw leakage only, and nearly
all of the spares' power (sections 8.2 and 12.3) is drawn by the clock pins
of the spare flops. The counts are given below, from ``make layout-report``
of each release run.

============================== ================ ================
Item                           1.3 (R63)        2.1 (R61)
============================== ================ ================
Groups                         62               82
Cells, all unused              682              902
Reach                          34.0 um          27.0 um
Farthest cell from a group     31.7 um          25.8 um
Spare flops on the chains      62 of 62         82 of 82
============================== ================ ================

12 Speed grade boxfish_mte_g1100
================================

Release 2.1 (commit 27ab087) is the 1.1 GHz speed grade of the block, for
channels of DDR5-8800. It is the cell ``boxfish_mte_g1100``, built from
the same RTL in the same outline, with every pin, the M7 band and the M9
straps of release 1.0's abstract, so it drops into any engine's place in
the NIC floorplan. Its figures come from its release run R61, ``make
DESIGN=boxfish_mte_g1100 signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of that commit, which ended SIGNOFF PASS, and from the views that
``make DESIGN=boxfish_mte_g1100 views`` wrote and checked in the same run
(Boxfish-MTE design plan, section 10).

12.1 Clock and port budgets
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

Budgets count from the mean register arrival, which is 296.3 ps at SS,
219.3 ps at TT and 175.8 ps at FF, and every port is registered at its pin.
Port skew at the port registers is 41.9 ps at SS, 41.0 ps at TT and
40.1 ps at FF, against 45 ps (5% of the period), as measured by sign-off's
clocks check in R61. Each output register drives its pin through one
``INVx3`` (NIC) or ``INVx4`` (subchannel), or a buffer of that size where
the register also feeds logic, and every output net has its pin as its
only load. Every data input meets a ``BUFx2`` first, but for three at which
repair put a hold buffer (``ing_tdata[185]``, ``ing_tdata[253]``) or an
inverter (``sc1_rsp_tag[7]``) at the pin. Each input buffer stands past the
first M9 strap of each supply, off the rails' dead ends at the core edge.

12.2 Timing and clock-to-output
-------------------------------

Setup is met at SS by 59.6 ps, hold at FF by 3.7 ps and scan shift by
5.20 ns (sign-off's slack check in R61). The worst hold path runs from the
ingress fill register ``u_ingress.fill_data[5]`` to ``wd_in[5]`` of staging
macro ``u_staging.g_bank[0].g_macro[0]``, so its slack is an estimate.
``make stage-margins`` found every stage's margin covered. The worst
clock-to-output time of each Liberty view, from ``clk`` with the insertion
delay included, is given below as an estimate (views check of R61). Every
sampled port figure of each view lies within 0.55 ps of the block's own
timing.

====== ============ ============
View   Late         Early
====== ============ ============
SS     569.9 ps     555.5 ps
TT     427.1 ps     416.2 ps
FF     343.1 ps     334.3 ps
====== ============ ============

12.3 Power, drop and threshold voltages
---------------------------------------

The workload run at 0.909 ns drew 82.7 mW, 54.7 mW of it in the macros,
7.5 mW in the clock tree, 1.3 mW as leakage and 0.11 mW in the spare
cells, against the grade's 87 mW (Boxfish-MTE design plan, section 8;
sign-off's power check in R61). The static drop is 5.96 mV (0.85%) on
VDD and 5.73 mV (0.82%) on VSS (IR check in R61), against the block's
shares of 0.88% and 0.90%, which the grade keeps so that the top level's
share does not shrink. On VDD the worst node
is the output inverter of ``egr_tdata[215]`` just south of the second
staging column, at (82.0, 41.9) um, and on VSS a cell just west of the
first column, at (59.0, 104.8) um. M5 straps at a 2 um pitch and M6
straps at a 4 um pitch over each macro, below the fixed M9 straps, hold the
drop at the macros (design plan, section 10.4). The power and the drop are
estimates, as at 800 MHz. Of the placed cells, 4.4% are SLVT (limit 32%)
and the rest LVT (``make layout-report``, R61).

12.4 Spare cells
----------------

The grade's 82 groups are counted in section 11.2. They stand on a 6 by 10
grid with denser zones. The reach of 27 um comes from the 80 ps of setup
slack that the grade keeps on the port paths and the egress ready path,
where a fix is likeliest (design plan, section 10.5). In R61 those paths
keep at least 117.8 ps at SS (sign-off's timing).

12.5 What differs from the 800 MHz views
----------------------------------------

The outline, pins, M7 band and supply straps are equal to the 800 MHz
level's, and the function, ports and protocols are the same. The views
differ in the cell name, ``boxfish_mte_g1100`` in the GDS, LEF, Liberty,
netlist and SPEF, so that a library that holds both grades cannot pair one
grade's layout with the other's timing. The views check shows that the
renamed GDS, netlist and SPEF equal the signed-off files but for that
name. The Liberty views are timed at 0.909 ns constraints, and their
clock-to-output times differ (569.9 ps late at SS against 550.3 ps). The
grade carries 80,548 placed standard cells in R61 against 80,353 in R63
(79,646 against 79,671 without spares), 82 spare groups against 62, and
the straps over the macros, which stand below M7 and leave the M7 pads
where release 1.0's stand.
