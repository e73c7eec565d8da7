..
   ============================================================================
   r02_first_placement.rst
   First floorplan and placement at 1.25 ns
   ============================================================================

==============================================
R02 First floorplan and placement
==============================================

1 Run
=====

The first full synthesis (DEPTH = 128, 81,881 cells, 28,308 registers) was
taken through the floorplan, the scan swap, the first global placement, the
chain stitch and timing-driven placement with repair (``make place``, 8
threads). Timing is at the slow corner with ideal clocks, 5% OCV, 30 ps of
uncertainty and the macros' 10% derate.

2 Failures on the way
=====================

The power grid generator stopped with PDN-0179 when the M8 and M9 straps
were one grid, because the M8 straps were the lowest straps and the rails
between them counted as unconnected. The M8 straps were moved into a grid of
their own over rails of their own net, which cleared it without shorts.

Swapping ``DFFHQNx1`` for ``SDFHx1`` in place was refused (ODB-0045, the pin
counts differ). The scan swap remakes each flop under its own name instead.

In a later run with a smaller netlist, the descriptor store moved so that an
M9 VSS strap only grazed its edge:

::

    [WARNING PDN-0110] No via inserted between M4 and M9 at (133.0800, 112.5900) - (133.1060, 112.6860) on VSS

The store (8.36 um) is narrower than the strap pitch (10 um), so its place
decides whether a strap of each net crosses it. The floorplan now puts it
where a strap of each net crosses it whole, and stops when
``check_power_grid`` fails.

3 Results
=========

The figures of the first placement and of the same flow on the smaller
netlist of the next RTL are given below.

====================== ==================== ====================
Figure                 First netlist        Next netlist
====================== ==================== ====================
Synthesis cells        81,881               76,475
Die (um)               165.672 x 265.140    161.568 x 258.660
Utilization at place   49.8%                49.8%
Instances at place     95,875               89,315
Scan chains            8 x 3,538 to 3,539   8 x 3,298 to 3,299
Free M7 tracks in band 863 of 2,589         843 of 2,525
Setup WNS, TNS (ps)    0, 0                 0, 0
Worst slack (ps)       +91.8                +131.4
====================== ==================== ====================

The worst paths of the second run all met::

    u_desc_queues.link_queue[5] -> u_desc_queues.queue_held[7]        +131.4 ps
    u_ingress.g_client[21].count_q[2] -> u_ingress.shared_count[5]     +141.0 ps
    u_dwrr1.current[4] -> u_dwrr1.deficit[7]                           +154.2 ps

Placed timing is within the 5% target (-62 ps) with margin, so no RTL change
was needed for timing at this stage.

4 Not checked
=============

Congestion of the crossing buses, DRC of the stacked supply vias and IR
drop were not judged at placement.
