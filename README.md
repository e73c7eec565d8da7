# Boxfish-MTE

Boxfish-MTE (`boxfish_mte`) is the remote-memory target engine of a far-memory NIC. It takes 4 KB page reads and write-backs from up to 64 remote clients on a 256-bit AXI4-Stream port, orders requests that meet on one page, schedules them onto the two subchannel controllers of one DDR5-6400 channel by weighted deficit round-robin, and returns completions on a second 256-bit stream. It is one flat ASAP7 block at 800 MHz with nine SRAM macros (eight 256x64 staging macros and one 128x64 descriptor store).

<img src="doc/img/boxfish_mte_routed.png" width="200" alt="Final layout, release run R09">

The picture is the final layout of the release run R09, drawn by `make doc-picture`. The staging macros stand as two columns on the centre line under the M7 band kept free for the top level, the descriptor store lies east of them, the NIC ports are on the west edge and the subchannel ports on the east edge.

## Status

**Release 1.0 is commit f5cd651**, as the releases table (`runs/releases.rst`) lists it, and `git checkout f5cd651` with the commands below rebuilds it. It is **signed off**: the release run R09, `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of f5cd651 with the locked limits beside it, followed by `make views`, ended SIGNOFF PASS with 28 checks passed, and the views check passed 26 of 26 items. The closing run R08 (commit 671c3aa) gave the same layout and the same figures. Later commits hold records and documents only.

**One of the two flow results holds.** The stage margins hold at every stage, against the final extraction and against sign-off. The wire RC correlation meets its capacitance target (-0.43% against OpenRCX) but not its delay target: 86.51% of loads have their wire delay within 10% of OpenRCX, against 90%. The requirements count the block as done only when both flow results hold, so the delay target stays open (see below).

**Release 1.1 is in progress on main.** Its RTL addresses each descriptor word by the conflict-table entry of its request, so the free list of descriptor words is gone and the link state covers the 96 table entries only. The function at the ports is unchanged: the locked bench passes, and `make lockstep` runs release 1.0's RTL (taken from f5cd651 at build time) beside it over all twelve bench runs with no difference at any output port. Until the release run of 1.1 passes, release 1.0 (f5cd651) remains the released block, and the figures below are 1.0's.

The block has one level, so flat timing across a hierarchy does not apply.

## Targets and results

The table gives each target with the run that measured it. R09 repeated R08 exactly, so each figure holds for both. Timing is sign-off's, at SS with 5% OCV for setup and at the worst corner for hold.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.25 ns, 30 ps uncertainty | +247.7 ps slack | R09 |
| Hold at every corner | 8 ps uncertainty | +10.2 ps slack (FF) | R09 |
| Scan shift clock | 10 ns | +5.34 ns setup | R09 |
| Ingress rate | at least 990 permille | 1000 | R09 bench |
| Egress rate | at least 990 permille | 999 | R09 bench |
| Header to command | at most 12 cycles | 9 | R09 bench |
| Port skew at port registers | 5% of the period (62.5 ps) | 19.2 ps | R09 |
| Static IR drop per rail | at most 2.5% | 0.90% | R09 |
| Power in the workload run | reported | 60.7 mW, 40.0 mW of it in the macros | R09 |
| DRC and router markers | none beyond a stock block's | 0 and 0 | R09 |
| Coverage | 90% of lines and branches | 100% and 100% | R09 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | R09 |
| Outline | die area at most 41,635 um2 | 161.298 x 258.120 um, 41,634 um2, 52.7% placed | R09 |
| Instances | planned 75,515 (about 50,000 in the requirements) | 75,515 at synthesis, 92,761 placed | R09 |
| SLVT share | at most 32% of instances | 1.3% (fill left out) | `make layout-report`, R09 |
| Clock-gate coverage | reported | 23,850 of 26,385 registers, 534 gates | `make layout-report`, R09 |
| Scan | 8 balanced chains | 8 chains of 3,298 to 3,299 flops, each flushed | `make scan-flush`, R09 |
| Shortest reset from an unknown start | one edge, control outputs known, counters at reset values | 148 of 148 checks, no assertion fired | `make reset-check`, R09 |
| Free M7 tracks in the band | a third of the die's (840) | 864 in the layout, 870 in the abstract LEF | `make layout-report`, `make views`, R09 |
| Stage margins | each stage's optimism within its margin | tree 41.3 ps (60), routing 14.7 ps (30) | `make stage-margins`, R09 |
| Wire RC correlation | capacitance within 5%, 90% of wire delays within 10% | -0.43%, 86.51% (open) | `make wire-rc`, R09 |
| Equivalence, placed netlist | proved | equal, and one changed gate found different | `make equiv equiv-bad`, CI on a clean checkout of f5cd651 |

The instance row reads against the planned size of the Boxfish-MTE design plan, section 5.6, which was corrected unit by unit from the frozen RTL's count. The requirements gave about 50,000 instances. Layout adds the clock tree, the `scan_en` tree, setup and hold repair and tie cells (run record of R08, section 5).

## Open items

* Wire RC correlation, delay target. The layer values used before routing are now fitted to sign-off's OpenRCX extraction of this block's routed wires, and they meet the capacitance target. The delay target is missed: 86.51% of loads within 10% on R09's routes, and 88.75% at best on R06's, against 90%. Three attempts have been made: fitted resistances in the estimate (33.9%), the extraction rules in the estimator (35.2%), and layer values judged on the routed wires (88.75%). With the fitted values, on a sample of 20,000 of R06's nets, each net's resistance lies within 0.8% of OpenRCX's for 90% of them, but its capacitance ranges from 0.76 to 1.37 times OpenRCX's over the same share, set by the neighbours of each route, which no per-layer value follows (Boxfish-MTE flow results, sections 3.5 and 3.6). The row stands in `signoff/pending`.
* Descriptor words 96 to 127, with their free-list and link state, are never used in release 1.0 at DEPTH = 96 (design plan, section 5.6.2, and review finding S4). Release 1.1, in progress on main, addresses each word by its table entry and drops that state.
* The Liberty views are estimates, because the SRAM macros have a typical view only (integration notes, section 9).
* The ECO stage adds 2,209 hold buffers, because the routing stage reads hold at FF about 7 ps better than its final extraction with the fitted wire values. The hold margins of the stages are not measured.

## Building

The block builds from its own checkout with the installed tools. The tools used for each step, and their versions, are listed in [tools/README.rst](tools/README.rst). The machine's sign-off command `signoff` is required: it is the project's sign-off, and only SIGNOFF PASS from it counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutants checks, the reset check, the flow through placement with its floorplan, scan and constraint checks, the equivalence proof of the placed netlist with its bad case, and the early sign-off |
| `make place` | synthesis, floorplan, scan insertion and placement |
| `make eco` | the whole flow to GDS: clock tree, routing, final extraction and the ECO round on the routed database |
| `make signoff` | the whole flow, then the whole sign-off run and the project's own checks (`make own-checks`) |
| `make views` | the hand-off views: GDS, abstract LEF, Liberty at SS, TT and FF (one session each), netlist, SPEF and SDCs, read back by the views check |
| `make equiv`, `make equiv-bad` | the equivalence proof of the placed netlist against the RTL, and its bad case |
| `make wire-rc`, `make stage-margins` | the two flow results, after a whole sign-off run |
| `make unit-sizes` | synthesis of each unit alone, for the planned size |
| `make model` | the Murphi models of the ordering protocol (not in CI; needs the Debian package rumur) |

Each stage saves its database and is redone only when the content of its inputs changes. Build results go to `build/`, which is never committed. In R09 the flow to GDS took about 4 minutes on this machine, the sign-off run about 43, the own checks about 9 and `make views` under a minute.

## Documents

The specification is in `doc/`: the interface specification, the design plan with its floorplan and clocking, the review table, the integration notes, the flow library notes, the protocol models and the flow results (wire RC correlation and stage margins). Run records, the table of runs and the recorded sign-off figures (`runs/signoff.csv`) are in `runs/`.
