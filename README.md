# Boxfish-MTE

Boxfish-MTE (`boxfish_mte`) is the remote-memory target engine of a far-memory NIC. It takes 4 KB page reads and write-backs from up to 64 remote clients on a 256-bit AXI4-Stream port, orders requests that meet on one page, schedules them onto the two subchannel controllers of one DDR5-6400 channel by weighted deficit round-robin, and returns completions on a second 256-bit stream. It is one flat ASAP7 block at 800 MHz with nine SRAM macros (eight 256x64 staging macros and one 128x64 descriptor store).

<img src="doc/img/boxfish_mte_routed.png" width="200" alt="Final layout, release run R17">

The picture is the final layout of the release run R17 of release 1.1, drawn by `make doc-picture`. The staging macros stand as two columns on the centre line under the M7 band kept free for the top level, the descriptor store lies east of them, the NIC ports are on the west edge and the subchannel ports on the east edge.

## Status

**Release 1.1 is current: commit c90fd95**, as the releases table (`runs/releases.rst`) lists it. It is **signed off**: the release run R17, `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of c90fd95 with the locked limits beside it, followed by `make views`, ended SIGNOFF PASS with 28 checks passed, and the views check passed 30 of 30 items, with the outline, every pin, the M7 band and the M9 straps equal to release 1.0's abstract. Later commits put spare cells into the layout for release 1.2, which is not yet signed off, so a build of main is not release 1.1. Release 1.0 (commit f5cd651, release run R09) is rebuilt by `git checkout f5cd651` and the commands of its README.

Release 1.1 has the function, clock, corners, port budgets, outline, pins, M7 band and supply straps of release 1.0, so it takes the place that chip integration holds for 1.0. Its RTL addresses each descriptor word by the conflict-table entry of its request, so the free list of descriptor words is gone and the link state covers the 96 entries only. The function at the ports was shown unchanged three ways: the locked bench with coverage and mutants (sign-off's checks in R17), `make lockstep`, which runs release 1.0's RTL (taken from f5cd651 at build time) beside 1.1's over all twelve bench runs with no difference at any output port in any cycle, and the equivalence proof of the placed netlist with its bad case. Layout places 76,491 cells against 66,769 at synthesis, where release 1.0 placed 92,761 against 75,515, because the repair cells were cut at their causes (run records of R10 to R15 and of R17).

**One of the two flow results holds.** The stage margins hold at every stage, against the final extraction and against sign-off, with the hold margins measured beside them. The wire RC correlation meets its capacitance target but not its delay target (see below). The requirements count the block as done only when both flow results hold, so the delay target stays open.

The block has one level, so flat timing across a hierarchy does not apply.

## Targets and results

The table gives each target of the specification with the run that measured it. Timing is sign-off's, at SS with 5% OCV for setup and at the worst corner for hold.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.25 ns, 30 ps uncertainty | +201.5 ps slack | R17 |
| Hold at every corner | 8 ps uncertainty | +4.8 ps slack (FF) | R17 |
| Scan shift clock | 10 ns | +5.34 ns setup | R17 |
| Ingress rate | at least 990 permille | 1000 | R17 bench |
| Egress rate | at least 990 permille | 999 | R17 bench |
| Header to command | at most 12 cycles | 9 | R17 bench |
| Port skew at port registers | 5% of the period (62.5 ps) | 20.5 ps | R17 |
| Static IR drop per rail | at most 2.5% | 0.82% VDD, 0.90% VSS | R17 |
| Power in the workload run | reported | 60.2 mW, 40.0 mW of it in the macros | R17 |
| DRC and router markers | none beyond a stock block's | 0 and 0 | R17 |
| Coverage | 90% of lines and branches | 100% and 98.9% | R17 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | R17 |
| Outline | die area at most 41,635 um2 | 161.298 x 258.120 um, 41,634 um2, 49.3% placed | R17 |
| Instances | planned 66,769 (about 50,000 in the requirements) | 66,769 at synthesis, 76,491 placed | R17 |
| SLVT share | at most 32% of instances | 0.8% (fill left out) | `make layout-report`, R17 |
| Clock-gate coverage | reported | 23,402 of 25,753 registers, 854 gates | `make layout-report`, R17 |
| Scan | 8 balanced chains | 8 chains of 3,219 to 3,220 flops, each flushed | `make scan-flush`, R17 |
| Shortest reset from an unknown start | one edge, control outputs known, counters at reset values | 149 of 149 checks, no assertion fired | `make reset-check`, R17 |
| Free M7 tracks in the band | a third of the die's (840) | 864 in the layout, 870 in the abstract LEF | `make layout-report`, `make views`, R17 |
| Stage margins | each stage's optimism within its margin | setup: tree 56.3 ps (90), routing 26.9 ps (40); hold: ECO 4.9 ps (8) | `make stage-margins`, R17 |
| Wire RC correlation | capacitance within 5%, 90% of wire delays within 10% | -1.94%, 86.22% (open) | `make wire-rc`, R17 |
| Equivalence, placed netlist | proved | equal, and one changed gate found different | `make equiv equiv-bad`, CI on a clean checkout of c90fd95 |

The instance row reads against the planned size of the Boxfish-MTE design plan, section 5.6.2, counted unit by unit from release 1.1's RTL. The requirements gave about 50,000 instances.

Release 1.1's own targets are met as below, against release 1.0's release run R09.

| Figure | 1.0 (R09) | 1.1 target | 1.1 (R17) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS from a clean checkout with the locked limits | SIGNOFF PASS, 28 checks |
| Cells at synthesis | 75,515 | at most 67,000 | 66,769 |
| Placed standard cells | 92,761 | at most 81,000 | 76,491 |
| Power, workload run | 60.7 mW | below 60.7 mW | 60.2 mW |
| Static drop, VDD and VSS | 0.88%, 0.90% | within the same shares | 0.82%, 0.90% |
| Setup, hold, scan shift, port skew, bench, coverage, mutants | as R09 | every locked limit met | every limit met (table above) |
| Stage margins | met | met, measured again, hold beside | met, margins set from R16, hold measured |
| Wire RC | C -0.43%, 86.51% of loads | measured and listed | C -1.94%, 86.22% of loads (open) |

## Open items

* Wire RC correlation, delay target. The layer values used before routing are fitted to sign-off's OpenRCX extraction of this block's routed wires, and they meet the capacitance target. The delay target is missed: 86.22% of loads within 10% on R17's routes, and 88.75% at best on R06's, against 90%. Three attempts have been made: fitted resistances in the estimate (33.9%), the extraction rules in the estimator (35.2%), and layer values judged on the routed wires (88.75%). Each net's capacitance follows its neighbours, which no per-layer value follows (Boxfish-MTE flow results, sections 3.5 and 3.6). The row stands in `signoff/pending`.
* Two mutants of release 1.1's RTL survive the locked bench and need better tests (review findings M2 and M3): a refresh of one client's subchannel-1 queue while its subchannel-0 queue holds reads, and a held read linked last behind another read with no later link. The tests come once the bench is unlocked. A third survivor (M1) changes no port.
* The hold slack at FF is 4.8 ps, against 10.2 ps in release 1.0, because hold repair now mends only the ends under its margin.
* The Liberty views are estimates, because the SRAM macros have a typical view only (integration notes, section 9).
* The 1,719 hold buffers on port inputs remain. Input budgets count from the register nearest the mean clock arrival, and the derate on the unshared clock path takes most of the hold slack. Clocking the input registers one tree level early saved only 151 of them (run record of R10 to R15).
* Words 96 to 127 of the 128-word descriptor store are unused, because the requirements fix the store at 128 words and DEPTH is 96.

## Building

The block builds from its own checkout with the installed tools. The tools used for each step, and their versions, are listed in [tools/README.rst](tools/README.rst). The machine's sign-off command `signoff` is required: it is the project's sign-off, and only SIGNOFF PASS from it counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutants checks, the reset check, the lockstep against release 1.0 with its bad cases, the flow through placement with its floorplan, scan and constraint checks, the equivalence proof of the placed netlist with its bad case, and the early sign-off |
| `make place` | synthesis, floorplan, scan insertion and placement |
| `make eco` | the whole flow to GDS: clock tree, routing, final extraction and the ECO round on the routed database |
| `make signoff` | the whole flow, then the whole sign-off run and the project's own checks (`make own-checks`) |
| `make views` | the hand-off views: GDS, abstract LEF, Liberty at SS, TT and FF (one session each), netlist, SPEF and SDCs, read back by the views check |
| `make equiv`, `make equiv-bad` | the equivalence proof of the placed netlist against the RTL, and its bad case |
| `make wire-rc`, `make stage-margins` | the two flow results, after a whole sign-off run |
| `make unit-sizes` | synthesis of each unit alone, for the planned size |
| `make lockstep` | release 1.0's RTL (from f5cd651) beside the current RTL over all twelve bench runs, every output port compared every cycle |
| `make repair-classes` | the repair cells of a layout by stage, check, hold scene and path class |
| `make model` | the Murphi models of the ordering protocol (not in CI; needs the Debian package rumur) |

Each stage saves its database and is redone only when the content of its inputs changes. Build results go to `build/`, which is never committed. In R17 the flow to GDS, the sign-off run and the own checks took 50.6 minutes on this machine, and `make views` 38 s. CI takes about 9 minutes.

## Documents

The specification is in `doc/`: the interface specification, the design plan with its floorplan and clocking, the review table, the integration notes, the flow library notes, the protocol models and the flow results (wire RC correlation and stage margins). Run records, the table of runs, the releases table and the recorded sign-off figures (`runs/signoff.csv`) are in `runs/`.
