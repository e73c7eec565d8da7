..
   ============================================================================
   flow_library.rst
   Flow library for the blocks after Boxfish-MTE
   ============================================================================

===========================
Boxfish-MTE flow library
===========================

1 Library
=========

The flow that built Boxfish-MTE becomes the production flow for the blocks
that follow. The library is made of the stage scripts in ``flow/lib``, the
checks, reports and scan steps in ``scripts``, the ``Makefile`` and the tool
commands in ``tools/``. It takes a block from RTL to GDS, hand-off views and
sign-off. The tools that run each step and their versions are listed in
``tools/README.rst``.

The library has been run on Boxfish-MTE alone. It has not yet built a second
block.

2 Block files
=============

A block supplies the files below. ``DESIGN`` names the block's folder under
``flow/`` and its build folder. The ``Makefile`` reads ``design.json`` from
the top folder, so each block is built from a checkout of its own.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``flow/<block>/setup.tcl``
     - settings in the ``block`` array: top, platform, macros, Vt of logic
       and of repair, layers, outline, pins, supply grid, M7 band, scan and
       placement
   * - ``flow/<block>/floorplan.tcl``
     - macro placement and pin regions, sourced by ``flow/lib/floorplan.tcl``
       once the outline exists
   * - ``flow/<block>/clock.tcl``
     - clock tree, sourced by ``flow/lib/cts.tcl``, which then repairs with
       ``cts_setup_margin`` and ``cts_hold_margin`` from this file
   * - ``flow/<block>/eco.tcl``
     - the whole ECO stage on the routed block, with its own margins
   * - ``constraints/<block>_func.sdc``
     - functional and capture mode
   * - ``constraints/<block>_scan_shift.sdc``
     - scan shift mode
   * - ``design.json``
     - RTL files, top, clocks, reset, bench, macros, platform, and the
       ``func`` constraints as the first entry of ``flow.sdc``
   * - ``signoff/<block>.toml``
     - sign-off configuration with the macros' models and both modes
   * - ``signoff/<block>.limits.toml``
     - locked limits and goals of the block

3 Technology set-up
===================

``make tech`` runs ``flow/lib/tech.tcl``, which reads the installed kit under
``$FLOW_HOME/platforms/<platform>`` and writes the technology set-up
(``build/<block>/tech/tech.tcl``). The set-up is written again whenever the
script, the block's settings, its fitted wire table or ``FLOW_HOME``
change. The items it derives
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Derived from
   * - Liberty by corner
     - the SS, TT and FF libraries of the logic and repair Vt, one file for
       each of the five cell groups, and the macros' single view at all
       three corners
   * - Synthesis libraries
     - the logic Vt at SS, with the macros' views last, because they are in
       ns and the first library sets the units
   * - LEFs
     - the technology LEF, one cell LEF for each Vt and one LEF for each
       macro
   * - Barred flops
     - flops with asynchronous controls, or with no scan flop of the same
       edge and outputs to replace them
   * - Cells barred from synthesis
     - in addition, the scan flops (inserted by the scan swap), latches,
       ``HB*`` delay cells and ``CKINVDC*`` clock inverters
   * - Vt patterns
     - the cell name suffixes of the logic and repair Vt
   * - Site and rows
     - the core site of the cell LEF
   * - Tap and fill cells
     - the smallest well-tap cell, and the ``FILLER*`` and ``DECAP*``
       cells
   * - Routing layers
     - name, direction, pitch and width of each routing layer of the
       technology LEF
   * - Tracks, RC and extraction
     - the platform's track script and extraction rules, named and not
       copied, and the RC script written into the build as the platform's
       values followed by the block's fitted table (``block(rc_table)``),
       whose sum the set-up records

The script stops with an error when a macro file is missing, when a cell
group has no library or more than one, or when it finds no usable scan flop,
core site or tap cell. The set-up only removes cells or tightens limits.

4 Settings measured on Boxfish-MTE
==================================

The settings below were set from the correlation and margin record of
Boxfish-MTE (Boxfish-MTE flow results) and hold for that block only. A new
block must measure the setup and hold margins again with
``make stage-margins`` and the wire values with ``make wire-rc``, on its own
layout after a whole sign-off run. A new block
starts without ``block(rc_table)``, on the platform's values, and adds its
own table once ``make wire-rc`` has run on its first signed-off layout.

.. list-table::
   :header-rows: 1
   :widths: 22 26 10 42

   * - Setting
     - File
     - Value
     - Record
   * - ``cts_setup_margin``
     - ``flow/boxfish_mte/clock.tcl``
     - 60 ps
     - clock tree stage up to 35.1 ps optimistic with a spread of 10.0 ps
       in run R24, with the rail dead ends kept free (flow results,
       section 4.7)
   * - ``route_setup_margin``
     - ``flow/lib/route.tcl``
     - 40 ps
     - routing stage up to 15.5 ps optimistic with a spread of 11.0 ps in
       run R16 (section 4.6), and 13.8 ps with 8.4 ps in R24 (section 4.7)
   * - ``eco_setup_margin``
     - ``flow/boxfish_mte/eco.tcl``
     - 0 ps
     - ECO stage pessimistic against sign-off by at least 4.3 ps in R06
       (section 4.3)
   * - ``cts_hold_margin``
     - ``flow/boxfish_mte/clock.tcl``
     - 5 ps
     - measured, not judged: up to 44.3 ps optimistic against sign-off in
       R16, and repaired again by later stages (section 4.6)
   * - ``route_hold_margin``
     - ``flow/lib/route.tcl``
     - -0.1 ps
     - repairs true misses only; measured, not judged (section 4.6)
   * - ``eco_hold_margin``
     - ``flow/boxfish_mte/eco.tcl``
     - 15 ps
     - judged: the ECO stage's 8.6 ps of hold optimism against sign-off's
       fast-corner extraction and two spreads of 1.2 ps in R62, rounded up
       to 5 ps (section 4.5)
   * - ``clock_wire_layer``
     - ``flow/boxfish_mte/clock.tcl``
     - M5
     - tree routed on M5, estimated with the fitted M5 values
   * - Per-layer wire RC
     - ``flow/boxfish_mte/wire_rc_table.tcl``
     - fitted
     - written by ``make wire-rc`` from sign-off's OpenRCX extraction of
       this block's routed wires, read after the platform's values
       (sections 3.5 and 3.6)

``make stage-margins`` reads the three setup and three hold margins from
these files, so each must stay on a line of its own in the form
``set NAME VALUE``.

Three more measures of this block are library behaviour. Hold repair mends
only the ends under the margin that a stage gives, which the tool hooks in
``tools/`` hold the router to. Timing-driven placement keeps none of its
buffers, and the electrical repair after it buffers the nets that synthesis
leaves to layout. A block whose pins a top level already holds names its
held abstract items in ``block(held_pins)`` (Boxfish-MTE holds release
1.0's), and the floorplan puts each pin on its held shape. The block's
``clock.tcl`` also moves tree buffers off the rail ends beside its macros
and at the core edges, and the library's floorplan keeps placement off the
rail dead ends beside every macro, from the rail end to the nearer M9
strap, until the tree stage lifts those blockages (Boxfish-MTE design
plan, section 8). Spare cells come from the ``block(spare_*)`` settings:
their kinds and masters, the reach that sets the group pitch, the units
around which groups are denser, and the kinds whose inputs are tied high
(Boxfish-MTE design plan, section 7.5). The
routing stage's margins stand in the library's ``flow/lib/route.tcl``, and
a new value there applies to every block.

5 First placement of a new block
================================

A new block reaches its first placement in the steps below. Each stage saves
its database, and make redoes a stage only when the content of its inputs
changes.

1. Write the block files of section 2. Leave ``block(die_size)`` empty, so
   that the floorplan derives the outline from ``block(utilization)`` and
   ``block(aspect)`` until the RTL is frozen.
2. ``make DESIGN=<block> tech`` writes the technology set-up.
3. ``make DESIGN=<block> synth`` writes the netlist.
   ``make DESIGN=<block> synth-units`` counts cells by unit from
   ``block(units)``.
4. ``make DESIGN=<block> floorplan`` sets the outline, macros, taps, pins,
   supply grid and M7 band, and swaps the flops for the scan flop.
5. ``make DESIGN=<block> place`` places the cells, stitches the scan chains
   and legalizes.
6. ``make DESIGN=<block> check-constraints check-constraints-bad`` checks
   both modes against the placed block.
7. ``make early`` with ``EARLY_CONFIG`` and ``EARLY_DEF`` set to the block's
   files runs sign-off's early checks on the placed DEF.

``make place`` alone runs steps 2 to 5 in order.

6 Parts tied to Boxfish-MTE
===========================

The parts below still hold Boxfish-MTE or ASAP7 names and must be changed
or given other values before they serve another block.

* ``flow/lib/tech.tcl`` reads the ASAP7 file names, and
  ``flow/lib/floorplan.tcl`` and ``scripts/scan_swap.tcl`` take ``DFFHQN*``
  as the flop to swap.
* ``flow/lib/floorplan.tcl`` centres the M7 band on the macros named by
  ``block(staging_macro)``.
* ``scripts/check_floorplan.tcl`` and ``scripts/report_layout.tcl`` check
  the staging and descriptor macros and the ``sc0_`` pin side of this block.
* ``scripts/early.mk``, ``scripts/sim_checks.mk`` and the equivalence make
  include in ``tools/`` default to the paths of ``boxfish_mte``.
* The reset check's testbench is written for this block's ports.

7 Spare cells and metal-only changes
====================================

A block that may need a fix after its base layers are made carries spare
cells from ``block(spare_kinds)``, ``block(spare_reach)``,
``block(spare_dense_units)`` and ``block(spare_high_inputs)``. The
placement stage creates them after the first global placement, as groups
``spare_NN`` of cells ``spare_NN_KIND`` with tie nets ``spare_NN_low`` and
``spare_NN_high``, fixes them on free sites and puts the spare flops on the
scan chains before stitching. ``make layout-report`` counts them by kind
and use, and checks the groups, the reach and the flops.

A metal-only change on a signed-off base is made in the steps below. The
change is Boxfish-MTE's release 1.2.1 on release 1.2's base. The make
includes and targets named in this section (``scripts/metal_eco.mk``,
``scripts/change_slack.mk`` and the base identity targets) run at commit
9df5d90, where Boxfish-MTE last signed off such a change. Main lays both
levels out whole from the patched RTL, and the scripts, change files and
configurations stay in the tree for the next change of this kind.

1. Release the base: ``make signoff SIGNOFF_FLAGS=--record`` from a clean
   checkout, then ``make base-identity``, which writes the digests of the
   base DEF and of its GDS (written without time stamps), the thread count
   and the step versions to ``build/<block>/eco/base_identity.txt``. They
   go into the releases table (``runs/releases.rst``) as a literal block
   that starts with ``release NAME`` and holds one ``def``, ``gds``,
   ``threads`` and ``versions`` line each.
2. Write the change file ``flow/<block>/change_<release>.txt``. Its
   statements, one a line, are ``cell LABEL KIND ANCHOR`` (the nearest
   unused spare of KIND to a port, cell or pin, within the reach),
   ``net NAME``, ``rename NET NAME``, ``port PORT NET``, ``pin CELL/PIN
   NET`` and ``route NET ...``, which names every net whose pins change,
   with ``ties(LABEL)`` for the tie nets that a taken spare leaves. Name
   the file in ``CHANGE`` and the base release in ``BASE_RELEASE``.
3. ``make metal`` rebuilds the base from the same committed inputs at the
   recorded thread count and runs ``make base-check``, which stops unless
   both digests equal the recorded ones. The stage then takes the spares,
   reconnects them, removes the wires of the named nets, routes those nets
   alone with every other net held as special wiring, splices the routes
   into the base, checks the splice, the wiring and the router's markers,
   and extracts. It stops on a missing spare, on route lines that differ
   from the nets whose pins change, and on a bad splice. Its results are
   in ``build/<block>/metal/``.
4. Point the sign-off configuration's ``files.def`` and ``files.gds`` at
   the stage's DEF and GDS, and give it a ``[frozen]`` section whose start
   is the base DEF, keeping logic, placement, base layers, clock tree,
   ports, pins, pin order and outline, and the layers above the change's
   wires. Sign-off's frozen figures must show no cell added, removed,
   resized or moved, and ``nets_rerouted`` equal to the route lines' nets.
5. Judge hold on sign-off's extraction: the stage adds no cell and cannot
   mend hold, and the flow's extraction reads the ECO layout's hold about
   5 ps better than sign-off.
6. ``make views`` then writes the hand-off views from the stage's layout,
   and ``make equiv`` proves the stage's netlist against the RTL.

Each base-layer input of the flow (the set-up, the library's stage scripts,
the hooks, the constraints, the RTL and the GDS writer) must stay as the
base release had it, or the base check stops the build.

A change of the function takes the same steps, with the differences below
(Boxfish-MTE's releases 1.2.2 and 2.0.2).

* The RTL, bench and model changes are patches in ``eco/``, which ``make
  eco-sources`` applies to copies in ``build/eco_src``. A second design
  file lists the copies (``ECO_DESIGN_JSON``), and ``make synth-change``
  synthesizes them, registers kept, for the configuration's
  ``files.synth``.
* The change file is named in ``ECO_CHANGE`` and laid out by ``make
  change`` into ``build/<block>/change/``. Its nets are routed at
  ``CHANGE_SPACING`` times each layer's spacing (five by default), so that
  their coupling leaves the held nets' timing, the tree's among them.
* The sign-off configuration ``signoff/<block>_eco.toml`` leaves ``logic``
  out of ``[frozen]``, since the equivalence with the patched RTL stands in
  for it, and ``make signoff`` signs it off with ``SIGNED_STAGE=change``.
* ``make change-slack`` times the base release's layout with sign-off and
  compares every endpoint's slack with the change's run, and ``make
  equiv-change-bad`` proves that the released RTL differs from the changed
  netlist.

8 A second level of a block
===========================

A speed grade or another variant of a block is a second block of the
library, built from the same RTL top into its own build folder. Boxfish-MTE
has two: ``boxfish_mte`` at 800 MHz and ``boxfish_mte_g1100`` at 1.1 GHz.
``make DESIGN=<level> <target>`` builds a level, and the layout files keep
the RTL top's name in every level.

The level's folder ``flow/<level>/`` holds its block files. They may read
the first level's files and set only what differs, as
``boxfish_mte_g1100``'s do. Its ``level.mk`` gives make what differs: the
design JSON, the block files that its own files read (so that the stage
stamps follow them), the signed-off stage, the views' cell name, the own
checks, and constraints that only the layout's repairs read
(``KEEP_SDC``). Its sign-off configuration ``signoff/<level>.toml`` names
its own design JSON and includes its own locked limits.

Every option that a second level needs from the library defaults to the
first level's flow, so the first level's results stay equal by content.
For Boxfish-MTE, ``make base-check`` rebuilt release 1.2's base equal by
digest after each change below. The options are listed below.

=============================== ============== ==========================================
Setting                         File           Effect when set
=============================== ============== ==========================================
``block(macro_straps)``         pdn.tcl        M5 and M6 straps over the named macros
                                               (``macro_m6_pitch`` spaces the M6
                                               straps), joined to M9 only at the
                                               straps that a macro pin of their
                                               supply crosses in full
``block(port_drivers)``         port_drivers   output drivers sized by port pattern, and
                                               a buffer on every data input
``KEEP_SDC``                    scenes, common constraints read after the functional ones
                                               by the layout alone
``rail_end_blockages``          cts.tcl        the rail dead ends, for a block's clock
                                               file to close them again after the tree
``block(route_setup_margin)``   route.tcl      the routing stage's setup margin, set by
                                               the stage-margin rule on the block's own
                                               layouts (default the library's 40 ps)
``ECO_ROUNDS``                  Makefile       repair rounds of the ECO stage, each on
                                               the routing and extraction of the round
                                               before (default 1)
=============================== ============== ==========================================

A second round serves where the first round's repairs change nets whose
extracted wires it keeps: the round times such a net on its old wire until
it is routed again. In the speed grade a hold cell took one of a net's two
staging macro pins, and the pin left on the net, timed on the old wire to
both, missed hold at FF by 3.8 ps once routed; the second round repaired it
with 7 cells. A round ends with the layout written before its extraction,
since the extraction drops the router's patches, so each round is a session
of its own. A block's ECO file that opens the rail dead ends for the fill
closes them again behind it where another round follows (``FLOW_ECO_NEXT``
is 1), and never in the last round: blockages left over the fill made 5,020
fill cells illegal placements in sign-off's placement check.

A block's clock file must set its own ``cts_setup_margin`` and
``cts_hold_margin``, and its ECO file ``eco_setup_margin`` and
``eco_hold_margin``, since ``make stage-margins`` reads them from those
files by name. The tree stage moves scan inputs by clock leaf, and only an
equivalence proof of a later netlist than the placed one sees a fault
there, so a new level's first layouts are proved with ``make equiv`` on the
ECO stage's netlist.
