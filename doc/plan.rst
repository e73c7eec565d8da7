..
   ============================================================================
   plan.rst
   Architecture, floorplan and clocking plan
   ============================================================================

=========================
Boxfish-MTE design plan
=========================

1 Design
========

Boxfish-MTE (``boxfish_mte``) is the remote-memory target engine of the
far-memory NIC. The NIC carries four engines, one for each DDR5-6400 channel.
An engine takes 4 KB page reads and page write-backs from up to 64 remote
clients, orders the requests that meet on one page, schedules them onto the
two subchannel controllers of its channel and returns completions with read
data.

The block is one flat ASAP7 design of about 50,000 instances and nine SRAM
macros, clocked at 800 MHz (1.25 ns). It moves one 256-bit beat per cycle on
ingress and one on egress, sustained, which is one page per 128 cycles in
each direction. Ports, packets, the link protocol, reset and the ordering
rules are given in the Boxfish-MTE interface specification. Where this plan
and the specification differ, the specification holds.

2 Units and data flow
=====================

2.1 Units
---------

The engine contains the units below, with one module and file for each.

===================== ====================== ===============================
Unit                  Module                 Contents
===================== ====================== ===============================
Ingress parser        ``mte_ingress``        skid buffer, checks, admission
Conflict table        ``mte_conflict_table`` page match, allocate and free
Descriptor queues     ``mte_desc_queues``    descriptor store, read queues
Scheduler (two)       ``mte_dwrr``           write-backs, then reads by DWRR
Staging buffer        ``mte_staging``        two banks of two page slots
Subchannel port (two) ``mte_sc_port``        credits, read skid FIFO
Egress merge          ``mte_egress``         completions, egress output
Wrappers              ``mte_sram_*``         SRAM macros
Wrapper               ``mte_clock_gate``     ``ICGx1`` clock gate
===================== ====================== ===============================

2.2 Data flow
-------------

A read header is registered at the port and decoded. In the next cycle it is
matched against the conflict table and given an entry. Its descriptor is
written to the descriptor store and linked to the read queue of its client on
its subchannel, which bit 0 of the page selects. The scheduler of that
subchannel picks it, the descriptor is read and registered, and the command
leaves on ``scN_cmd_*`` with the entry number as its tag. The 128 response
beats pass through the read skid FIFO to the egress merge, which sends them
as one completion. The last response beat finishes the request.

A write-back header also reserves a staging slot, and its 128 data beats
fill the slot at one beat per cycle. Its command is sent as soon as it is
not held and a command credit is free, which can be before the page is
complete. Once the page is complete, the data drains from the slot onto
``scN_wd_*`` in the order of write commands on that subchannel. The write
acknowledgement finishes the request, and a one-beat completion follows.

A new write-back takes a free slot in the bank that the drain will not need
next, so fill and drain alternate between the two single-port banks.

2.3 Entries and scheduling
--------------------------

An entry is freed when its request has finished and the egress merge has
taken its completion header, which is built from the entry. A finished entry
no longer takes part in matching.

Each scheduler sends unheld write-backs first, in admission order, and
keeps two of its eight command credits for them, because the four staging
slots must drain promptly. Write-backs are not charged to any deficit, since
ingress sets their order and rate. Reads are then served by weighted deficit
round-robin over the 64 clients (interface specification, section 6.3). The
deficit is loaded with the weight at each turn and nothing carries over a
skipped turn, so it fits in 8 bits.

2.4 Same-page ordering and retry
--------------------------------

Requests that meet on one page are ordered as the interface specification,
section 7, states. The conflict table compares the page of a new header with
every unfinished entry and writes the new entry in the same cycle, so the
next header sees it without a bypass. A lookup that hits an entry finishing
in that cycle treats it as finished. A held read waits in its client's
queue, and the scheduler skips that client and serves the others.

Admission follows section 5 of the specification. Each client has a reserve
of one table entry (section 5.2). At most one write-back is held at a time
(section 7.2). A request beyond either limit is answered with RETRY and has
no effect, and clients resend retried write-backs under the rule of
section 5.3. The table's message protocol and its pipeline are model-checked
in Murphi (Boxfish-MTE protocol models).

3 Clocks, resets and modes
==========================

3.1 Modes
---------

The block has one clock port (``clk``) and one clock domain. The subchannel
controllers run on the same 800 MHz clock (the DDR5-6400 controller clock at
1:4 gear), so no port crosses a domain. The timing modes are listed below.

============== ============= ======== ================ ========================
Mode           SDC clock     Period   Case analysis    Timed
============== ============= ======== ================ ========================
``func``       ``core_clk``  1.25 ns  ``scan_en`` = 0  operation, scan capture
``scan_shift`` ``scan_clk``  10.0 ns  none             shift and ``scan_en``
============== ============= ======== ================ ========================

``scan_en`` is left free in ``scan_shift`` so that the paths from it and the
shift paths are both timed at 10 ns. Setup is checked at the SS corner
(0.63 V, 100 C) with OCV, and hold at SS and FF. Setup uncertainty is 30 ps
and hold uncertainty 8 ps in both modes.

3.2 Clock tree
--------------

The clock enters at the centre of the west edge. One tree drives the flops,
the clock gates and the nine macros. The macros' clock pins are hung on the
register tree after it is built, rather than on a separate tree, to keep them
within the register skew and save hold cells on their inputs. Port registers
sit beside their pins and are clocked near the mean arrival, because the port
budgets count from it (section 6.2).

At 800 MHz the tree is built to a skew bound of 30 ps, and its leaves aim
at 40 ps of slew at the registers at SS; sign-off holds that slew to 60 ps.
The tree builder keeps back some 46 ps of its bound for what cells,
legalizing and routing add later. Held to 25 ps, it balanced R60's tree
with 2,974 buffers, 534 of them above the leaves, and the clock network
drew 7.45 mW of the workload run's 62.03 mW, over the 60.7 mW of section 8.
On the same placement, bounds of 30 to 55 ps gave one tree of 2,245
buffers and 28.2 ps of skew, and leaves aimed at 40 ps brought it to 1,808
buffers (run record of R62 and R63, section 2). Release 1.3's run R63
drew 59.80 mW with 5.03 mW in the clock network, and its port-register
skew is 47.2 ps of the 62.5 ps limit. The speed grade keeps a bound of
25 ps and leaves at the libraries' pace, because its port skew reads
41.9 ps of its 45 ps (section 10).

3.3 Reset
---------

``rst_n`` is active low and synchronous. It is captured by a register at the
port and spread through a pipelined register tree, so that no single net
reaches all flops. Only control state is reset. ASAP7 scan flops have no
asynchronous reset, which also calls for a synchronous one. The engine's
reset is the channel's reset, and the port behaviour around it is given in
the interface specification, section 9.

3.4 Clock gating
----------------

Every register bank with an enable is behind an ``ICGx1`` clock gate,
instantiated through ``mte_clock_gate`` with its test enable on ``scan_en``.
A bank that is reset and sits behind a gate must have the reset ORed into the
gate enable, or a bank whose enable is low in reset keeps an unknown value.

``egr_tready`` is the one input with logic before its register. It drives
the gate enable of the egress output register (about 320 flops) in the cycle
in which it is sampled. That stage is placed at the west pins, and its gate
is cloned so that each copy drives a small group, because a long gated
sub-tree would take its delay out of the enable path.

3.5 Scan
--------

Full scan uses eight balanced chains from ``scan_in[i]`` to ``scan_out[i]``.
At the estimate of section 5.6 a chain holds about 3,240 flops, so one load
takes about 32 us at the 100 MHz shift clock. The scan ports stand in the RTL
with ``scan_out`` tied low. Flops are swapped for ``SDFHx1`` after the
floorplan, and the chains are stitched by location after the first global
placement. ``scan_en`` is driven through a buffer tree.

4 Memories
==========

The nine macros below come from the ASAP7 platform.

================== ====================== ============== ======= ============
Use                Macro                  Size (um)      Count   Power (mW)
================== ====================== ============== ======= ============
Staging buffer     ``fakeram_256x64``     16.72 x 42.00  8       2.0 each
Descriptor store   ``fakeregfile_128x64`` 8.36 x 33.60   1       1.2
================== ====================== ============== ======= ============

The staging buffer has two banks, macros 0 to 3 (bank 0) and 4 to 7
(bank 1). Each macro holds 64 bits of each beat, and each bank holds two
page slots of 128 beats. The descriptor store holds one 64-bit word per
request.

Both macros have a typical-corner view only, so they are timed with a 10%
derate, and figures that rest on them are estimates. Their views give
218 ps from clock to read data (240 ps derated) and 50 ps of setup and hold
on each input (55 ps derated, at SS and FF alike, from releases 1.3 and 2.1
on). Read data is registered before any logic. The kit's model of
the register file has the wrong ports, so the project supplies a model.

5 Sizes and margins
===================

5.1 Conflict-table depth and outstanding bound
----------------------------------------------

At one page per 128 cycles in each direction, a request that lives a few
hundred cycles needs only a few entries for the rate. The depth (DEPTH) is
set by the requests that clients keep outstanding and by area. It is planned
at 128, with 96 to 160 acceptable. An entry costs about 150 instances, so at
the estimate of section 5.6 the block would reach 50,000 instances near
DEPTH = 104. DEPTH is set from the count of the first synthesis.

A request's descriptor is written to the word of its table entry in the
128-word descriptor store, so DEPTH can be at most 128. The word stays
unread at most until the scheduler takes the request, and the entry is freed
only after the controller has answered the command, so a word is never
written while it holds an unread descriptor. At DEPTH = 96, words 96 to 127
of the store are never used. The store keeps its 128 words, which the
requirements fix.

5.2 Client reserve
------------------

A client with no request outstanding is always admitted, so up to 64 entries
can be taken by the first requests of the 64 clients. The remaining
DEPTH - 64 entries form a common part. At DEPTH = 128 the table is split
into 64 reserved and 64 common entries, and one client can hold at most 65.
At the low end of the range (96) the common part is 32 entries.

5.3 Staging slots and held write-backs
--------------------------------------

Four slots in two banks serve one fill and one drain at full rate as long as
a free slot exists in the bank that the drain does not use. With one held
write-back, the three other slots leave a free slot in each bank whichever
bank the drain is in. With two held write-backs, one in each bank, a
released one drains from the bank whose only free slot is being filled, and
fill and drain meet in one single-port bank. The limit is therefore one held
write-back.

5.4 Read skid FIFO
-------------------

The response credit round trip is about 8 cycles: the credit register (1),
the spine (1), the controller's turnaround (up to 4), the response register
(1) and the FIFO write (1). A FIFO of one round trip is just enough to
stream at one beat per cycle, and to restart without a gap when the egress
merge turns to a subchannel whose FIFO filled while it served the other. It
is doubled to 16 entries, because the turnaround lies outside the block and
one cycle over the estimate would leave a gap at each turn of the merge.
The two FIFOs hold about 8,500 flops, which are counted in section 5.6.

5.5 Write-data credit
---------------------

A refresh stops the controller's write buffer for about 236 cycles. The
write-data credit is 256 beats, two pages, so a drain that starts with the
buffer empty continues for 256 cycles at one beat per cycle and outlasts a
refresh. One page alone would stop the drain for about 108 cycles.

5.6 Cell and area estimate
--------------------------

5.6.1 First estimate
~~~~~~~~~~~~~~~~~~~~

The first estimate was made at DEPTH = 128, before the RTL was written. It
is kept because sections 3.5, 5.1 and 5.7 were derived from it. It is given
below.

================================================ ======== ===========
Unit                                             Flops    Instances
================================================ ======== ===========
Conflict table, 128 entries                      8,400    19,000
Subchannel ports (two, with 16-entry skid FIFOs) 9,700    15,600
Descriptor queues                                3,000    7,000
Schedulers and weights                           1,600    5,000
Ingress, staging and egress                      3,200    7,000
Total                                            25,900   53,600
================================================ ======== ===========

Scan flops (``SDFHx1``) take 0.36 um2 each, so the flops take about
9,400 um2 and the standard cells about 11,600 um2 in all. The macros take
8 x 16.72 x 42.0 + 8.36 x 33.6 = 5,900 um2.

5.6.2 Planned size of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The planned size is the count of release 1.1's RTL at DEPTH = 96. Each unit
instantiated in ``boxfish_mte`` was synthesized as its own top, with the
flow's synthesis script, constraints and library settings, and with the
parameter values that the top passes it. The counts below come from
``make unit-sizes`` at commit 3502609. Cells leave out the macros, and the
schedulers and subchannel ports count both copies.

================== ====== ====== =========== ====== ======
Module             Copies Flops  Clock gates Cells  Macros
================== ====== ====== =========== ====== ======
mte_ingress             1  3,236         138  8,721      0
mte_conflict_table      1  5,578          96 16,478      0
mte_desc_queues         1  4,602         579 16,255      1
mte_dwrr                2    134           0  2,548      0
mte_staging             1    571           2  1,045      8
mte_sc_port             2 10,600          36 17,978      0
mte_egress              1  1,007           3  2,374      0
mte_reset_tree          1     25           0     51      0
Sum of the units          25,753         854 65,450      9
Flat synthesis            25,753         854 66,769      9
Sum less flat                 +0          +0 -1,319     +0
================== ====== ====== =========== ====== ======

The flat synthesis of the block (``make synth`` at the same commit) has the
same flops and clock gates, and 1,319 cells (1.98%) more than the sum of the
units. The flow's constraints set delays on the block's ports only, so a
unit synthesized alone has untimed ports and builds the logic behind them
for area. In the block, the tightest paths cross units: the conflict match
starts at the ingress registers, and the schedulers' deficit logic starts at
the queue flags of the descriptor queues. Release 1.0's RTL gave 75,011
cells as units and 75,515 flat.

The count is set against the first estimate below, in the estimate's own
groups.

=============================== ========= ========= ========= =========
Group                           Estimate  Estimate  RTL       RTL
                                flops     instances flops     cells
=============================== ========= ========= ========= =========
Conflict table                  8,400     19,000    5,578     16,478
Subchannel ports (two)          9,700     15,600    10,600    17,978
Descriptor queues               3,000     7,000     4,602     16,255
Schedulers                      1,600     5,000     134       2,548
Ingress, staging and egress     3,200     7,000     4,814     12,140
Reset tree                      none      none      25        51
Total                           25,900    53,600    25,753    65,450
=============================== ========= ========= ========= =========

Synthesis keeps every register under its own name and polarity, including
registers that are constant or equal to another from reset, so that the
register checks of sign-off and the equivalence proof can pair each one with
the RTL. The 25 zero bits of the descriptor write register are kept in this
way. The reasons by unit are given below.

The conflict table holds 96 entries of 58 flops, which are the 51 bits of
page, request tag, client and write flag, six state bits and one held-wait
bit. It has fewer flops an entry than estimated, but about 170 cells an
entry against the estimate's 150. Each entry compares 28 page bits, is set
and cleared by four decoded events (two finishes, header taken and length
error) and is read by the completion lookups of both subchannels, 24 bits
each.

The descriptor queues are 2.3 times their estimate. There are 128 read
queues, one for each client on each subchannel, and each holds a head, a
tail and the entry that its head waits for (7 bits each) and two flags,
2,944 flops in all. A request's descriptor word is the one of its table
entry, so the link state covers the 96 entries only: a next pointer, a wait
entry and two flags each, 1,536 flops in all, with no free list. Each field
of a queue and of a word has its own clock gate (576 gates), so that no flop
needs a hold multiplexer. Every queue and every word compares its wait
entry with the finish broadcasts and has its own decoders, and the pop,
link and refresh reads are 128-to-1 and 96-to-1 multiplexers. A read past
entry 95 gives zero, because a queue head always names a held entry, and
this keeps the equivalence proof free of that invariant.

In release 1.0 the free list took the lowest free word, so words 96 to 127
and their 544 flops of link state were never used (review finding S4).
Words 96 to 127 of the descriptor store remain unused in release 1.1,
because the requirements fix the store at 128 words.

The subchannel ports are above their estimate because the read skid FIFOs
are built of flops and each entry holds 294 bits (256 data bits, 30 bits of
header and flags and the 8-bit entry). The two FIFOs of 16 entries take
9,408 flops against the 8,500 of section 5.4. With the command, write-data
and response port registers, each port holds 5,300 flops. Most of its
logic is the 16-to-1 read multiplexer over the 294 bits.

The schedulers are below their estimate. The deficit is one 8-bit counter
for each scheduler, loaded at each turn (section 2.3), and the 64 weights
are held in the ingress parser, which writes them. A scheduler holds its
write-back list of four descriptors and its turn state, 67 flops. Its logic
is the 64-to-1 weight multiplexer and two searches for the next ready queue.

The ingress parser holds the port register, a skid buffer of four entries
of 317 bits (1,268 flops), the header and fill data stages and, for each of
the 64 clients, an admission count and a weight behind two clock gates of
their own (896 flops and 128 gates). Staging holds the two 256-bit capture
registers of the macros' read data and its slot and order state. The egress
merge holds three stages of about 330 bits, which are the merge register,
the output register and its skid register. These three units are 1.7 times
their estimate together, and the weights account for 512 of their flops.

The reset tree of 25 flops and 51 cells was not in the estimate.

5.6.3 Area
~~~~~~~~~~

With every flop swapped for ``SDFHx1``, the standard cells of the flat
synthesis take 13,646 um2 and the macros 5,899 um2. These figures come from
the floorplan stage's outline report (``make floorplan``) on a netlist
identical to that of ``make synth`` at commit c263722. Taps, the clock
tree and repair cells are added at layout, and the layout report
(``make layout-report``) counts them by kind.

5.7 Outline
-----------

At the starting utilization of 48%, the core is (11,600 + 5,900) / 0.48 =
36,500 um2. A rectangle 1.6 times as tall as it is wide then measures
sqrt(36,500 / 1.6) = 151 um by 242 um. The margin to full is left for the
cells that timing repair and hold fixing add, and a growth of 24% in cell
area would bring utilization to 56%. The outline is computed the same way
from the first synthesis and is fixed at RTL freeze. The figure used is kept
in the run record of that synthesis.

6 Budgets
=========

6.1 Latency
-----------

Without contention, a read or write-back header must reach its command at the
subchannel port within 12 cycles. The planned stages are listed below.

============================================ ========
Stage                                        Cycles
============================================ ========
Ingress register and skid buffer             1
Header decode                                1
Conflict match and allocate                  1
Descriptor write and queue link              1
Scheduler request and pick                   2
Descriptor read and register                 2
Command register at the port                 1
Total, against 12                            9
============================================ ========

6.2 Ports
---------

Port delays count from the mean clock arrival at the registers, so the
insertion delay cancels between the block and its neighbours. The budgets
are listed below.

============ ============ ============= =============== =================
Ports        Edge         Outside (ns)  Inside (ns)     Neighbour
============ ============ ============= =============== =================
``ing_*``    west         0.50          0.75            transport block
``egr_*``    west         0.50          0.75            transport block
``sc0_*``    east, north  0.65          0.60            controller 0
``sc1_*``    east, south  0.65          0.60            controller 1
``scan_*``   west, ends   4.00          6.00            test controller
============ ============ ============= =============== =================

Every port except ``egr_tready`` is registered next to its pin with no logic
between. The ``egr_tready`` path to its clock gates has 0.75 ns less the
setup uncertainty (30 ps) and the gate's setup.

6.3 Hold
--------

The minimum input and output delay is 0 ps, because a neighbour's register
can launch at the mean arrival. A port register clocked after the mean then
needs one or two delay cells on its input at the fast corner. With about 870
inputs, about 1,600 cells are counted in the instance budget. The macros'
50 ps hold on their 672 driven inputs can take several delay cells each, and
room is left for them beside the macro pins.

7 Floorplan
===========

7.1 Placement
-------------

The floorplan follows the data flow from west to east. The eight staging
macros stand in two columns of four, back to back on the vertical centre
line. The table below gives their placement.

========== =========== ============= ===================== ===================
Column     Macros      Orientation   Pins face             Serves
========== =========== ============= ===================== ===================
West       bank 0      R0            west                  fill path
East       bank 1      MY            east                  drain path
========== =========== ============= ===================== ===================

The columns are 33.4 um wide and 168 um tall, which leaves channels of about
37 um above and below them at the planned height. The ingress parser, the
conflict table and the egress output stage lie west of the columns. The
descriptor store, the queues, the schedulers and the two subchannel ports lie
east of them, subchannel 0 in the north-east and subchannel 1 in the
south-east. The west side holds about 26,000 instances and the east side
about 27,600.

7.2 Pins
--------

The NIC ports take about 670 pins on the west edge and the subchannel ports
about 1,140 on the east edge, subchannel 0 in the north half and subchannel 1
in the south half. Over 242 um, the east edge gives 0.21 um a pin, which is
more than four M4 tracks (48 nm pitch). Pins are placed on M4 and M6. ``clk``
and ``rst_n`` are at the centre of the west edge, and the scan ports at its
two ends.

7.3 Crossing buses
------------------

Three 256-bit buses cross the macro columns: the fill data of bank 1, the
drain data of bank 0 and the read data from the skid FIFOs to the egress
merge. The macros block M1 to M4 only, so the 768 wires cross on M6 over the
columns and through the channels above and below them. Over the columns
alone, M6 has 168 / 0.064 = 2,625 tracks, of which the buses use 29%. Their
congestion is judged at global route.

7.4 M7 band
-----------

A third of the die's M7 tracks are kept for the top level to route the
other engines' subchannel buses. At the planned width of 151 um the die has
2,359 vertical M7 tracks (64 nm pitch), so at least 787 must stay free. They
form one band over the macro columns, which need no vertical signal routing,
and the band is kept by a routing blockage on M7.

The block's supply stacks must pass through the band to reach the macros'
M4 supply pins. The M9 straps over the band therefore stand at fixed
positions, and their M7 pads are written into the LEF as obstructions. The
band is 787 x 0.064 = 50.4 um wide plus 0.064 um for each M7 track that a
pad blocks, so it reaches at least 8.5 um past each side of the columns. The
free tracks are counted on the routed layout and in the LEF by a check of the
project.

7.5 Spare cells
---------------

Spare cells in the base layers let a fix found after the base layers are
made go into the metal layers alone. They stand in groups, each with the
cells below, all of the LVT flavour. A group's gates and its flop are the
kinds that late fixes most often need: a repeater or an inversion, a gate of
two inputs, a complex gate, and a register. The group's own tie cells give
the constants that a fix may need and hold the spare inputs.

========= ================== ===== ===========================================
Kind      Cell               Count Connections in the base
========= ================== ===== ===========================================
inv1      ``INVx1``          1     input low, output open
inv2      ``INVx2``          1     input low, output open
buf2      ``BUFx2``          1     input low, output open
buf4      ``BUFx4``          1     input low, output open
nand2     ``NAND2x1``        1     inputs high, output open
nor2      ``NOR2x1``         1     inputs low, output open
aoi22     ``AOI22x1``        1     inputs high, output open
oai22     ``OAI22x1``        1     inputs low, output open
flop      ``SDFHx1``         1     D low, on a scan chain, ungated clock
tiehi     ``TIEHIx1``        1     drives the group's high net
tielo     ``TIELOx1``        1     drives the group's low net
========= ================== ===== ===========================================

Group ``spare_NN`` holds the cells ``spare_NN_KIND`` and the tie nets
``spare_NN_low`` and ``spare_NN_high``, so that a query by name finds every
spare and its group. Gates and ties are marked untouchable, so that no
repair uses, resizes or removes them. The flop is left free, because the
tree builder stops on an untouchable sink.

The reach of one ECO net sets the group pitch. An x1 spare gate drives 5.1
ps/fF at SS (``INVx1`` and ``NAND2x1`` at 20 ps input slew, between 5.8 and
11.5 fF), and a signal wire on M2 and M3 has about 0.165 fF and 31 ohm per um
with the fitted layer values of the flow. A wire of length L um from such a
gate then adds 0.84 L + 0.0025 L^2 ps, which is 31.5 ps, or 2.5% of the
period, at L = 34 um. A fix that puts one spare gate into a path adds two
such nets and the gate (about 30 ps), some 95 ps at SS, which is less than
half of release 1.1's worst setup slack of 201.5 ps (R17). The reach is
therefore 34 um of Manhattan distance. Over the 159.1 by 256.0 um core, a
grid of 5 by 8 cells of 31.8 by 32.0 um puts no point farther than (31.8 +
32.0) / 2 = 31.9 um from the centre of its cell, and a group stands at each
of the 40 centres.

Groups are twice as dense where late fixes are likeliest, with a further
group at each grid corner inside these zones:

* along the west and east pin edges, a quarter pitch deep over the span of
  each edge's pins (port registers, the egress ready path),
* around the conflict table and the two schedulers, over the middle half of
  each unit's named cells after the first global placement, grown by a
  quarter pitch,
* around the descriptor store, grown by half a pitch.

The zones add 18 groups on release 1.2's first placement, for 58 groups of
11 cells, or 638 cells. That is 0.83% of the 77,243 cells that release
1.2's layout places (76,605 without the spares, run R25), which is the
about 1% asked. The count follows from the reach and the dense zones, and
no placed cell lies farther than 31.8 um from a group (R25).

A group on a macro moves out to the nearer side of it. A group beside a
staging macro, the descriptor store or a core edge then stands past the
first M9 strap of each supply, as the tree buffers do, because the worst
static drop of release 1.1 is at the descriptor store's supply pins
(6.286 mV on VSS against a share of 6.300 mV, R17). The cells are fixed on
free sites in two rows, the flop and ties in the lower one, within a quarter
of the reach of the group's point.

The spares are created after the first global placement and before the
scan chains are stitched. The spare flops then sit in the eight chains,
which hold 25,753 + 58 = 25,811 flops, or 3,226 to 3,227 each. Their scan
enable is on the ``scan_en`` tree and their clock on the clock port's net,
so that the tree builder hangs them on ungated leaves. A used spare flop is
then scanned and clocked with no change to the tree, and only its D input
is reconnected.

8 Power
=======

Power uses M8 (horizontal) and M9 (vertical) straps, fed from the block's
M9 pins. The M1 and M2 rails reach the straps through stacked vias. Any strap
below M8 is added only where the drop analysis shows the need.

The static drop must stay within 2.5% of the supply on each rail, which is
17.5 mV at the typical 0.7 V, with 2.0 mW for each staging macro and 1.2 mW
for the descriptor store. The macros alone draw 17.2 mW (about 25 mA). The
workload run may draw at most 60.7 mW at 800 MHz and at most 87 mW on the
speed grade. The standard cells' part comes from the workload run on the
final netlist, and the strap pitch is set from that figure. The top level's
drop to the M9 pins adds to the block's drop.

Beside a macro the M1 and M2 rails end at its halo, and the stretch from
the rail end to the nearer M9 strap is fed from one side only. Cells on
such a dead end draw their current along it. With release 1.2's spares
placed and nothing else changed, the worst VSS drop moved to the dead end
west of the first staging column, at x 61.9 um, and rose to 7.50 mV, or
1.07% (R18). Placement therefore keeps these stretches free of cells, all
but the end caps: ten zones, from each rail end beside the staging columns
and the descriptor store to the nearer strap (x 59.08 to 61.83 um west of
the first column, 99.52 to 103.08 um east of the second, and 119.08 to
119.93 and 132.57 to 133.08 um beside the store). The zones are lifted
before the clock tree, since the tree builder splits its clusters around a
blockage; kept through the tree they cost 1.6 mW of clock power and 128 ps
of tree-stage optimism (R19). The tree buffers are moved off the rail ends
instead (section 3.2).

On release 1.2's layout (R25) the worst drop is 5.76 mV (0.82%) on VDD and
6.29 mV (0.898%) on VSS, both at the descriptor store's supply pins, as in
release 1.1. The 58 groups of spare cells draw 0.059 mW in the workload run,
0.1% of the block's 60.11 mW, nearly all of it (0.058 mW) in the clock pins
of the spare flops. Within the reach of 34 um of the worst point they draw
0.17% of the power of the cells there, so their share of the drop is about
0.01 mV on each rail. The nearest spare cell lies 13 um from that point. No
layout without spares was signed off to measure the share apart.

9 Technology set-up and layers
==============================

The flow's technology set-up is generated from the installed kit at build
time and only removes cells or tightens limits. Its dont-use list keeps
``SDFHx1`` and ``ICGx1`` usable, unlike the stock flow's list, which bars
scan flops and clock gates because that flow inserts neither.

The layer and threshold-voltage rules are listed below.

===================== ==================================================
Item                  Rule
===================== ==================================================
Signal layers         M1 to M7, M7 outside the band of section 7.4
Supply layers         M8 and M9, rails on M1 and M2
Pin layers            M4 and M6
LVT                   unrestricted
SLVT                  at most 32% of instances
===================== ==================================================

SLVT goes first to the conflict match of section 2.4, where the page number
fans out to every entry and folds back to a hit within one period.

10 Speed grade boxfish_mte_g1100
================================

10.1 Clock and budgets
----------------------

The speed grade ``boxfish_mte_g1100`` serves channels of DDR5-8800, whose
controllers run at 1,100 MHz at 1:4 gear. It is laid out from the same RTL
top ``boxfish_mte`` in the same outline, with the same macros, pins, M7 band
and M9 straps, and it keeps every function, credit and bench goal of the
800 MHz level. Its clock and port budgets are listed below.

================== ==================== ===========================================
Item               Value                Reason
================== ==================== ===========================================
``core_clk``       0.909 ns             DDR5-8800 controller clock at 1:4 gear
Uncertainty        30 ps setup, 8 hold  source jitter does not scale with the period
``scan_clk``       10 ns                shift stays at 100 MHz
NIC ports          0.37 ns outside      40% of the period, rounded up
Subchannel ports   0.52 ns outside      the NIC's share plus 150 ps for the spine
Port skew          at most 45 ps        5% of the period
================== ==================== ===========================================

Port delays count from the mean register arrival, as at 800 MHz. The
grade's constraints are ``constraints/boxfish_mte_g1100_func.sdc``, and the
shift mode uses the 800 MHz level's shift constraints unchanged.

The runs that led to the values of this section are described in the run
records of R28 to R36 and of R37 to R43.

10.2 Timing at the grade's period
---------------------------------

The grade is laid out from the RTL of the 800 MHz level, unchanged. Timed
with the grade's limits, release 1.2.1's layout misses setup at SS by
72.1 ps on 454 of 53,923 endpoints (R29), in the families below.

==================================================== ========== ====
Family (start to end)                                Worst (ps) Ends
==================================================== ========== ====
``entry_valid`` to the schedulers' lists             -72.1      31
``queue_nonempty`` to a scheduler's turn and deficit -69.8      7
scheduler ``pop_client`` to the queue heads          -68.4      106
scheduler ``current`` to its turn and deficit        -67.7      9
ingress ``late_client`` to the entry field gates     -53.0      91
``refresh_descriptor`` to ``queue_held``             -46.3      119
the other 27 families                                -43.7      91
==================================================== ========== ====

That layout was repaired against 1.25 ns and mapped to LVT alone. Laid out
for the grade, the same RTL meets setup by sizing, threshold voltage,
placement and buffering, so no family needs an RTL change. With the 800 MHz
flow unchanged it met setup at SS by 77.7 ps with SLVT in 4.7% of the
instances (R30), and as released in 2.1 by 59.6 ps with 4.4% (R61), against
the limit of 32%. Placement, before any setup repair and with ideal clocks,
reads about -169 ps (R30), because the repair behind the clock tree is the
first that sizes for setup (section 3.2).

10.3 Port cells
---------------

Each output register drives its pin through one driver sized for the rated
load, and each data input meets a buffer before any other cell. The cells
are listed below.

====================== ============ ========== =================================
Ports                  Cell         Rated load Where the register feeds logic
====================== ============ ========== =================================
``ing_*`` outputs      ``INVx3``    3 fF       ``BUFx3`` of its own for the pin
``egr_*`` outputs      ``INVx3``    3 fF       ``BUFx3`` of its own for the pin
``sc0_*``, ``sc1_*``   ``INVx4``    6 fF       ``BUFx4`` of its own for the pin
outputs
Data inputs            a buffer     --         --
====================== ============ ========== =================================

A register whose net also feeds logic inside the block, as ``ing_tready``,
``egr_tvalid`` and the subchannel command valid and write bits do, keeps
that logic, and its buffer drives the pin. Every output port net then has
the pin as its only load, as release 1.2.1's change gave the 800 MHz level.
Sign-off's port buffer check asks for a buffer on every data input. Repair
buffers most of them, and an input that it leaves wired straight to a cell
other than a buffer gets a ``BUFx2`` of its own, since one input of the
grade reached its register directly (R33).

The drivers are sized once the clock tree stands and are then untouchable,
so hold repair at an output goes between the register and the driver.
Sized in placement, the same drivers took the tree builder from 1,972 to
3,254 buffers and 3.7 mW more clock power, with the sinks unchanged (R31).

10.4 Power grid
---------------

The grade keeps the block's 800 MHz shares of the static drop, 0.88% on VDD
(6.16 mV) and 0.90% on VSS (6.30 mV), since the top level's grid carries
the faster engines' current too. The macros draw 1.375 times their 800 MHz
power, which is 2.75 mW for each staging macro and 1.65 mW for the store in
the limits.

The core grid is the 800 MHz level's (section 8): rails on M1 and M2, M8
straps, and the 16 fixed M9 straps of each supply at a 10 um pitch. Over
each macro the grade adds the straps below. The pitch is that of a pair of
one VDD and one VSS strap.

===== ======== ======== ======== ===============================================
Layer Width    Pitch    Offset   Placement and connections
===== ======== ======== ======== ===============================================
M5    0.504 um 2 um     1.5 um   seven pairs over a staging macro and three over
                                 the store, each across the M4 supply pins and
                                 clear of the pin edge on either side, joined
                                 to the M4 pins and to M6
M6    0.544 um 4 um     0.5 um   across the whole width of each macro, joined
                                 to M5, and to M9 only at the M9 straps that a
                                 macro pin of its supply crosses in full
===== ======== ======== ======== ===============================================

Every stack from a macro's pins or straps to M9 has at most four cuts a
layer, since an M7 pad wider than 0.64 um breaks M7.W.2.

Sign-off feeds each supply over the whole length of its M9 straps, so the
drop is what lies between a strap and the cells. On the 800 MHz grid the
grade's first layout (R30, 81.9 mW) dropped 7.86 mV (1.12%) on VDD and
8.58 mV (1.23%) on VSS, both at the descriptor store. The store drew
7.69 mW there, 11.0 mA, and it reached VSS through the one M9 strap that
crosses it, by 44 stacks from its M4 pins, 0.25 mA in each. A stack from a
0.096 um pin passes V5 by a single cut (11.8 ohm), and 8.58 mV over 0.25 mA
is 34 ohm a stack. The current leaves the macro below M8, so more M8 straps
or a finer M8 pitch change nothing there, and the grid is strengthened over
the macros alone, below M8.

The M6 pitch is set by the routing over the staging columns. There the
macros block M1 to M4 and the signal layers end at M7, so M6 is the only
layer on which a wire crosses the columns from east to west. A pair of
straps 0.544 um wide covers 54% of M6 over the macros at a 2 um pitch and
27% at 4 um, beside the 29% of the M6 tracks over the columns that the
crossing buses take (section 7.3). At 2 um the router drew the clock net of
the descriptor queues' write gate 215.6 um long over pins that span
122.7 um, and five port registers came up to 63.4 ps after the mean
arrival, against the limit of 45 ps (R35). At 4 um the worst port register
came 21.7 ps from the mean in the flow's timing, and the drop stayed at
0.746% on each supply (R37).

The M6 straps reach M9 only where a macro pin of their supply crosses the
M9 strap in full, so that every M7 pad stands where a pin stack of the
800 MHz level stands. Stacks at the west edge of the first column, where
the pins stop short of the strap, and east of it, where the next macro's
halo clips the strap, put M7 pads 0.396 um wide into the band and moved its
edges out by 0.288 um on each side (R35). Without them the abstract's M7
band has release 1.0's edges, 50.820 to 110.532 um, and 870 free tracks
(R42).

Each macro's clock buffer starts at the macro's clock pin, inside the halo,
and legalization would put it on the first site beyond, at a rail dead end.
It is moved past the first M9 strap of each supply, as the tree buffers
are. The rail dead ends are closed to cells again once the tree stands and
opened for the fill alone, because a repair buffer of the routing stage on
the dead end west of the first column drew the VSS drop to 0.96% (R31).

Input port buffers start past the first M9 strap of each supply at the core
edge, as the tree buffers do, because a row of them at their pins drew the
VDD drop to 0.98% (R57). The drop of the grade as released in 2.1 is given
below, from the release run R61 at 82.7 mW, an estimate like every figure
that rests on the macros' power. The worst nodes of both rails lie inside
the core.

====== ======= =================
Rail   Share   Drop (R61)
====== ======= =================
VDD    0.88%   5.96 mV (0.852%)
VSS    0.90%   5.73 mV (0.818%)
====== ======= =================

10.5 Spare cells
----------------

The grade carries spare groups of the kinds of section 7.5. The 800 MHz
rule of that section, which holds a fix within half the worst setup slack,
gives no reach when the grade signs off with a few picoseconds of slack
(review finding R27). The reach therefore comes from the slack that the
grade keeps where late fixes are likeliest: the port paths and the egress
ready path. The grade keeps at least 80 ps there, below the 85.6 ps that
its layout kept on those paths before the reach was set (R33).

A fix that puts one spare gate into such a path adds two nets of length L
and the gate, 2 (0.84 L + 0.0025 L^2) + 30 ps at SS (section 7.5). The
largest whole reach within 80 ps is 27 um, at 79.0 ps, since 28 um would
take 81.0 ps.

The egress ready path runs from ``egr_tready`` into the clock gate of the
egress skid stage, which the tree clocks some 170 ps early, and on the
first layouts it was the block's worst path (40.0 ps in R32). The layout's
repairs therefore time ``egr_tready`` with 60 ps more outside, 430 ps
against 370 ps (``constraints/boxfish_mte_g1100_keep.sdc``), which sign-off
does not read.

A 27 um reach takes a grid of 6 by 10 cells of 26.5 by 25.6 um over the
159.1 by 256.0 um core, whose farthest point is (26.5 + 25.6) / 2 =
26.1 um from its centre. The dense zones of section 7.5 add 27 groups, for
87 groups of 11 cells, or 957 cells. Before layout they were counted
against the grade's limits. The 957 cells are 1.0% of the 95,000 placed
cells allowed, and at the 800 MHz groups' 0.001 mW a group in the workload
run, scaled by the clock, they draw about 0.1 mW of the 87 mW and add
about 0.01 mV to the drop, as at 800 MHz.

The dense zones follow the placement of their units, and on release 2.1's
placement they took 22 groups, for 82 groups or 902 cells, with every
placed cell within 25.8 um of a group (R61).

The kept slack of the release run R42 is given below against the 80 ps of
the rule. Every placed cell lies within 25.9 um of a group.

============================================ ============
Paths                                        Setup at SS
============================================ ============
From the input ports                         141.5 ps
From ``egr_tready``                          164.2 ps
To the output ports                          188.8 ps
The block's worst path, for comparison       117.1 ps
============================================ ============

10.6 Stage margins
------------------

The repairs of the grade keep the margins below, where they differ from the
800 MHz level's. The rule of the Boxfish-MTE flow results, section 4.4,
takes the worst optimism of a stage over the worst 200 endpoints and adds
two spreads, rounded up to 5 ps. Setup is measured against the final
extraction, and the ECO stage's hold against sign-off's fast-corner
extraction.

============ ====== ======= ============================== =================
Stage        Check  Margin  Optimism and spread            Rule
============ ====== ======= ============================== =================
Clock tree   setup  95 ps   72.4 ps, 11.1 ps (R37)         94.6 ps, to 95
Routing      setup  80 ps   43.1 ps, 17.7 ps (R39)         78.5 ps, to 80
ECO          hold   12 ps   4.8 ps, 0.9 ps (R37)           6.6 ps, to 10
============ ====== ======= ============================== =================

The tree stage's figures come from the layout of the grid with the M6
straps at 4 um, where the 800 MHz level's 60 ps fell short. The routing
stage's figures come from R39's routing stage, whose 40 ps they exceeded.
That margin is a block setting (``block(route_setup_margin)``), because
the library's 40 ps is shared with the 800 MHz level, whose base must stay
equal.

The ECO stage's hold margin of 12 ps stands above the 10 ps of the rule.
Sign-off's extraction read hold 8.4 ps worse than the flow's at the scan
input of chain 3 in an attempt at R35's release run (commit 0698d02), where
hold at FF missed by 0.25 ps, and the margin keeps those 8.4 ps with a
spread of 3.6 ps in hand. A margin of 20 ps asked for 19,161 hold cells
against 1,284 at 12 ps (R38), since 18,892 ends met hold by less than 20 ps
there.

The other margins are the 800 MHz level's: 5 ps of hold at the tree stage
and -0.1 ps of hold at the routing stage. The ECO stage keeps 15 ps of
setup, by the rule of the tree and routing stages, since it read setup
0.4 ps better than sign-off with a spread of 6.0 ps in release run R57.
Every margin was covered in the release run R61 (Boxfish-MTE flow results,
section 4.8).

The ECO stage runs two repair rounds, the second on the routing and
extraction of the first, because a round times the nets that it changes on
their old wires (Boxfish-MTE flow library notes, section 8). Each round
keeps a tenth of each slew limit in hand, since a hold cell of the round
drove two staging macros' data pins 33 um apart at 329 ps against the
320 ps limit once routed (R37).
