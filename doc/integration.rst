..
   ============================================================================
   integration.rst
   Notes for placing the engine at chip level
   ============================================================================

===================================
Boxfish-MTE integration notes
===================================

1 Block
=======

Boxfish-MTE (``boxfish_mte``) is a hard block of the far-memory NIC, placed
four times, once for each DDR5-6400 channel. It is a rectangle 1.6 times as
tall as it is wide, planned at about 151 um by 242 um. The outline is fixed
at RTL freeze, and the LEF gives the final size. The ports and their
protocols are given in the Boxfish-MTE interface specification.

2 Abutment
==========

The NIC ports face west and the subchannel ports face east. The pin groups
and their neighbours are listed below, with planned pin counts.

============== ================ ============== ====== ======================
Ports          Edge             Neighbour      Pins   Outside budget (ns)
============== ================ ============== ====== ======================
``ing_*``      west             transport      323    0.50
``egr_*``      west             transport      323    0.50
``sc0_*``      east, north half controller 0   568    0.65
``sc1_*``      east, south half controller 1   568    0.65
``clk``        west, centre     clock tree     1      none
``rst_n``      west, centre     channel reset  1      none
``scan_*``     west, both ends  test access    17     4.00 (shift)
============== ================ ============== ====== ======================

The transport block abuts the west edge. The two subchannel controllers sit
across the memory spine on the east. Every port except ``egr_tready`` is
registered beside its pin, and ``egr_tready`` acts in the cycle in which it is
sampled. The minimum input and output delay is 0 ps, so a neighbour may
launch at the mean clock arrival. Hold at the block's inputs is met inside
the block.

3 Clock
=======

The block has one clock domain at 800 MHz (1.25 ns), with its clock pin at
the centre of the west edge. The controllers and the transport block run on
the same clock, so no port crosses a domain. The outside budgets count from
the mean clock arrival at the block's registers. The top level must therefore
balance the neighbours' port registers to that mean arrival, which the
block's Liberty views give as the clock latency.

4 Reset
=======

``rst_n`` is active low and synchronous to ``clk``, and it is captured by a
register at the pin. The engine's reset is the channel's reset. The two
subchannel controllers and the transport block's ingress sender and egress
receiver for this engine must be reset by the same signal, so that both ends
of each link drop their partial packets and restart from the initial credit
counts. The cycles around reset are given in the interface specification,
section 9. A reset of the engine alone, with its partners running, is not
supported.

5 Routing over the block
========================

A third of the block's M7 tracks are kept free for the top level, which
routes the other engines' subchannel buses through them. They lie in one
vertical band over the two macro columns at the centre of the block. The
block's supply stacks reach its macros through the band at fixed positions
under the M9 straps, and their M7 pads are obstructions in the LEF. The top
level may route M7 anywhere in the band outside those pads, and on no other
layer over the block.

6 Power and IR drop
===================

The block's supply pins (``VDD`` and ``VSS``) are its M9 straps, and the
block uses M8 and M9 for its grid. The top level connects its grid to the
M9 pins and runs no wire over the block on M8 or M9.

The static drop inside the block is held within 2.5% of the supply on each
rail (17.5 mV at 0.7 V), fed at its M9 pins and with 2.0 mW for each
staging macro and 1.2 mW for the descriptor store. The top level's drop to
the M9 pins adds to the block's, so the chip's budget for each rail must hold
the sum of the two. The block's measured drop and power are not yet
available and will be given in its run record.

7 Scan
======

Full scan uses eight chains from ``scan_in[i]`` to ``scan_out[i]``, about
3,240 flops each (planned). Shift runs at 100 MHz with ``scan_en`` high, and
the scan ports have 4.0 ns of the 10 ns period outside the block.
``scan_en`` must be low in functional operation, and capture runs at the
functional clock. The chains are stitched by location, so their order is
given by the netlist of each release.

8 Hand-off views
================

``make views`` builds the views below from the final routed layout.

=============== ================================================
View            Contents
=============== ================================================
GDS             layout of the block, merged with the cells
LEF             outline, pins, obstructions and the M7 band
Liberty         one timing model for each corner (SS, TT, FF)
Netlist         routed Verilog netlist with scan chains
SPEF            extracted parasitics of the routed block
SDC             constraints of the ``func`` and ``scan_shift`` modes
=============== ================================================

The ASAP7 platform supplies the SRAM macros as abstracts without layout, so
their areas in the GDS are empty. The macros have typical-corner views only,
so they are timed with a 10% derate at all corners, and paths through them
are estimates. No port arc of the Liberty models passes through a macro.
