# Boxfish-MTE

Boxfish-MTE (`boxfish_mte`) is the remote-memory target engine of a far-memory NIC. It takes 4 KB page reads and write-backs from up to 64 remote clients on a 256-bit AXI4-Stream port, orders requests that meet on one page, schedules them onto the two subchannel controllers of one DDR5-6400 channel by weighted deficit round-robin, and returns completions on a second 256-bit stream. It is one flat ASAP7 block at 800 MHz with nine SRAM macros (eight 256x64 staging macros and one 128x64 descriptor store).

<img src="doc/img/boxfish_mte_eco.png" width="200" alt="Layout of release 1.3, release run R63">

<img src="doc/img/boxfish_mte_g1100_eco.png" width="200" alt="Layout of release 2.1, release run R61">

The pictures are the layouts of release 1.3 at 800 MHz and release 2.1, the speed grade, drawn from the builds of their release runs R63 and R61 with `scripts/picture.tcl` (`make doc-picture`) and scaled down. Spare groups are outlined in yellow. The staging macros stand as two columns on the centre line under the M7 band kept free for the top level, the descriptor store lies east of them, the NIC ports are on the west edge and the subchannel ports on the east edge.

## Status

The block has two levels built from one RTL: `boxfish_mte` at 800 MHz, and the 1.1 GHz speed grade `boxfish_mte_g1100` for channels of DDR5-8800 (Boxfish-MTE design plan, section 10). **Release 1.3 (commit bb0c86b) is the current 800 MHz release and release 2.1 (commit 27ab087) the current speed grade** (releases table, `runs/releases.rst`). Their release runs, `make signoff SIGNOFF_FLAGS=--record` (R63) and `make DESIGN=boxfish_mte_g1100 signoff SIGNOFF_FLAGS=--record` (R61) from clean checkouts of their commits with the locked files beside them, each laid its level out from synthesis and ended **SIGNOFF PASS** with 28 checks passed each and `record` not judged (a run with `--record` writes the record that the check reads). At both levels every own check passed but the wire RC delay target, which stands open under its row in `signoff/pending`, and `make signoff` exited 0. `make views` passed 33 of 33 items at each level. CI (`make ci`) passed in 717 s on a clean clone of bb0c86b. R60, the first release run of 1.3 at 27ab087, is not a release: its stage-margin check failed, and it drew 62.03 mW against the 60.7 mW of the design plan, section 8.

Both releases are laid out anew from the RTL of `rtl/` with the patches of `eco/` applied (`rtl/` and `tb/` are locked as released). Against releases 1.2.2 and 2.0.2 they change three things, and release 1.3 a fourth:

* Every transfer at edges 0 to *r* + 2 of a reset is void on both sides of every port, and inputs count from edge *r* + 3. Earlier releases counted a credit or response beat that a subchannel port sampled at edge *r* + 2 (Boxfish-MTE interface specification, section 9.1; patch `eco/rtl_link_reset.patch`).
* The macros' setup and hold checks are derated by 10% in the pessimistic direction, as their delay arcs were, in every SDC file of both levels.
* The 800 MHz level's flow drives `egr_tvalid` and `ing_tready` through a buffer of their own and buffers `egr_tready` at its pin, so that the metal-only change of release 1.2.1 is part of the layout.
* The 800 MHz level's clock tree is built to a skew bound of 30 ps with leaves aimed at 40 ps of slew, which gives 1,808 tree buffers where a bound of 25 ps gave 2,974, and its ECO round repairs hold with 15 ps in hand (design plan, section 3.2; flow results, section 4.5). The speed grade keeps release 2.1's tree, and its layout is unchanged by these settings.

They keep the write-back status order of release 1.2.2 (a write-back with both a length error and an acknowledgement error completes with CTRL_ERROR, interface specification, section 4.3), and the ports, outline, pins, M7 band and supply straps of release 1.0's abstract. The metal-only changes of releases 1.2.1, 1.2.2 and 2.0.2 are part of these layouts, so their stages are no longer run. Their scripts, change files and configurations (`scripts/metal_eco.mk`, `scripts/change_slack.mk`, `scripts/base_check.py`, `flow/*/change_*.txt`, `signoff/*_eco.toml`) stay in the tree outside the build and CI, and run at commit 9df5d90. The releases before 1.3 and 2.1 stay signed off at their own commits and are rebuilt by `git checkout` of the commit and the commands of its README (releases table, section 2). The run records of R53 to R61 (`runs/r53_r61_releases_1_3_2_1.rst`) and of R62 and R63 (`runs/r62_r63_release_1_3.rst`) give the runs.

Figures that rest on the SRAM macros' typical-only views are estimates, and are marked "est." below: timing of paths that start or end at a macro (setup at SS, hold at FF, the macros' own checks), the power and static drop, which take the macros' power from that view, and the Liberty views.

**One of the two flow results holds.** The stage margins are covered at every stage, against the final extraction and against sign-off. The wire RC correlation meets its capacitance target but not its delay target (see below). The requirements count the block as done only when both flow results hold, so the delay target stays open.

Each level is one flat block, so flat timing across a hierarchy does not apply.

## Targets and results

The table gives each target of the specification with the release run that measured it: R63 for release 1.3 and R61 for release 2.1. Timing is sign-off's, at SS with 5% OCV for setup and at the worst corner for hold.

| Target | Specification (800 MHz; grade where it differs) | 1.3 (R63) | 2.1 (R61) |
|---|---|---|---|
| Core clock, setup at SS | 1.25 ns; 0.909 ns; 30 ps uncertainty | +203.4 ps | +59.6 ps |
| Hold at every corner | 8 ps uncertainty; at 800 MHz no worse than release 1.2.1's +2.3 ps | +8.3 ps (FF) | +3.7 ps (FF, into a staging macro, est.) |
| Hold into a macro, FF | met with the macros' checks derated by 10% | +12.0 ps (est.) | +3.7 ps (est.) |
| Scan shift clock | 10 ns | +5.36 ns setup | +5.20 ns setup |
| Ingress rate | at least 990 permille | 1000 | 1000 |
| Egress rate | at least 990 permille | 999 | 999 |
| Header to command | at most 12 cycles | 9 | 9 |
| Port skew at port registers | 62.5 ps; 45 ps | 47.2 ps at SS, 23.4 ps at FF | 41.9 ps at SS, 40.1 ps at FF |
| Static IR drop per rail | at most 2.5%, and the level's shares of 0.88% VDD and 0.90% VSS | 0.823% VDD, 0.898% VSS (est.) | 0.852% VDD, 0.818% VSS (est.) |
| Power in the workload run | at most 60.7 mW; 87 mW (design plan, section 8) | 59.80 mW, 40.0 mW of it in the macros (est.) | 82.70 mW, 54.7 mW of it in the macros (est.) |
| DRC and router markers | none beyond a stock block's | 0 and 0 | 0 and 0 |
| Coverage | 90% of lines and branches | 100% and 98.9% | 100% and 98.9% |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| Outline | die area at most 41,635 um2 | 161.298 x 258.120 um, 41,634 um2, 49.9% placed | same outline, 50.0% placed |
| Instances | planned 66,769 (about 50,000 in the requirements); placed at most 81,000; 95,000 | 66,723 at synthesis, 80,353 placed (79,671 without spares) | 68,140 at synthesis, 80,548 placed (79,646 without spares) |
| SLVT share | at most 32% of instances | 0.6% | 4.4% |
| Clock-gate coverage | reported | 23,402 of 25,817 registers, 854 gates | 23,402 of 25,837 registers, 854 gates |
| Scan | 8 balanced chains | 8 chains of 3,227 to 3,228 flops, 62 spare flops among them, each flushed | 8 chains of 3,229 to 3,230 flops, 82 spare flops among them, each flushed |
| Shortest reset from an unknown start | one edge, control outputs known, counters at reset values | 149 of 149 checks, no assertion fired | 149 of 149 checks, no assertion fired |
| Void link transfers at edge *r* + 2 | none counted (section 9.1) | link reset test passed in every bench run; `make bench-link-reset-bad` | as 1.3 |
| Free M7 tracks in the band | a third of the die's (840) | 864 in the layout, 870 in the abstract LEF | 864 in the layout, 870 in the abstract LEF |
| Liberty input checks | within 2 ps of the block's timing at every corner | every port figure within tolerance at SS, TT and FF (est.) | every port figure within tolerance at SS, TT and FF (est.) |
| Stage margins | each stage's optimism within its margin | setup: tree 35.0 ps (60), routing -6.7 ps (40), ECO -3.8 ps (0); hold: ECO 10.1 ps (15); every stage re-timed to its report | setup: tree 52.8 ps (95), routing 48.1 ps (80), ECO -3.4 ps (15); hold: ECO 8.6 ps (12) |
| Wire RC correlation | capacitance within 5%, 90% of wire delays within 10% | capacitance -1.45%, 87.43% of wire delays within 10% (open) | capacitance -2.23%, 87.47% of wire delays within 10% (open) |
| Equivalence, last netlist | proved | the ECO stage's netlist equal to the patched RTL (`make equiv`, sign-off's equiv and rtl) | as 1.3 |

The own checks that measured the rows below the bench rows are `make layout-report` (cells, SLVT share, clock gates, M7 tracks), `make scan-flush`, `make reset-check`, `make views`, `make stage-margins` and `make wire-rc`, all run by `make signoff`. The instance row reads against the planned size of the Boxfish-MTE design plan, section 5.6.2. The figures of earlier releases are in their run records and in the releases table.

## Open items

* Wire RC correlation, delay target. The layer values used before routing are fitted to sign-off's OpenRCX extraction of this block's routed wires, and they meet the capacitance target. The delay target is missed: 87.43% of loads within 10% on R63's routes and 87.47% on R61's, and 88.75% at best on R06's, against 90%. Three attempts have been made: fitted resistances in the estimate (33.9%), the extraction rules in the estimator (35.2%), and layer values judged on the routed wires (88.75%). Each net's capacitance follows its neighbours, which no per-layer value follows (Boxfish-MTE flow results, sections 3.5 and 3.6). The row stands in `signoff/pending`.
* Mutant 13 (review finding M1) survives the bench. It changes no port: the fields of a free conflict-table entry are written again before they are read, which the bench's entry context assertion holds over every run.
* Hold at FF is +8.3 ps at 800 MHz and +3.7 ps on the grade (R63, R61). The ECO stage repairs hold to 15 and 12 ps on the flow's extraction, and sign-off reads the worst paths up to 10.1 and 8.6 ps worse. The macros' checks are derated in both, so the worst hold into a macro (+12.0 ps at 800 MHz and +3.7 ps on the grade, estimates) no longer rests on the typical check.
* The link reset test probes edge *r* + 2 (and edge 0 for the credit assertion) after a one-edge reset, with one-beat responses of tag 0. Its fifth case, a command credit at edge 0, is seen only through the RTL's assertion, which gate-level runs lack (run record of R53 to R61, section 5).
* Electrical repair places 2,646 buffers at 800 MHz (R63), mostly on the selects of wide multiplexers that one register drives (180 to 256 pins each). The cut is a duplicated select register in the RTL, which these releases do not change (run record of R18 to R27, section 4).
* The Liberty views are estimates, because the SRAM macros have a typical view only (integration notes, section 9).
* 2,603 hold buffers sit on port inputs at 800 MHz (repair-class report of R63), 882 of them from the ECO round's 15 ps margin. Input budgets count from the register nearest the mean clock arrival, and the derate on the unshared clock path takes most of the hold slack. Clocking the input registers one tree level early saved only 151 of them (run record of R10 to R15).
* Words 96 to 127 of the 128-word descriptor store are unused, because the requirements fix the store at 128 words and DEPTH is 96.

## Building

The block builds from its own checkout with the installed tools. The tools used for each step, and their versions, are listed in [tools/README.rst](tools/README.rst). The machine's sign-off command `signoff` is required: it is the project's sign-off, and only SIGNOFF PASS from it counts as signed off.

Every command below builds the 800 MHz level `boxfish_mte`. With `DESIGN=boxfish_mte_g1100` it builds the speed grade instead, in `build/boxfish_mte_g1100/`: for example `make DESIGN=boxfish_mte_g1100 signoff` and `make DESIGN=boxfish_mte_g1100 views`. Synthesis reads the patched copies of `make eco-sources`, the files of `design_eco.json` (`design_g1100_eco.json` for the grade).

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutants checks, the reset check, the lockstep of the released RTL against release 1.0 with its bad cases, the flow through placement with its floorplan, scan and constraint checks, the equivalence proof of the placed netlist with its bad case, and the early sign-off; then, for the speed grade, sign-off's lock, design and bench checks and its flow through placement with the floorplan, scan and constraint checks (`make ci-grade`); last `make bench-eco-locked-bad`, `make bench-link-reset-bad` and `make lockstep-eco` with its bad cases (`make ci-patched`) |
| `make eco-sources` | the patched copies of `rtl/` and `tb/` in `build/eco_src`, with every patch of `eco/` applied in name order: release 1.2.2's status order and the link reset mend, with their bench and model changes |
| `make place` | synthesis, floorplan, scan insertion and placement |
| `make eco` | the whole flow to GDS: clock tree, routing, final extraction and the ECO round on the routed database, the layout signed off |
| `make signoff` | the whole flow, then the whole sign-off run of `signoff/$(DESIGN).toml` and the project's own checks (`make own-checks`) |
| `make own-checks`, `make own-checks-bad` | the project's own checks with their bad cases. A check is shown as open only when its script ended on a measured miss (a line starting `MISS`) and its key has a row in `signoff/pending`. Any other failure, a crash or a missing input included, fails the run. The bad case plants crashes and misses under pending rows of a copy of that file |
| `make views` | the hand-off views of the signed-off layout: GDS, abstract LEF, Liberty at SS, TT and FF (one session each), netlist, SPEF and SDCs, read back by the views check. Every view carries the cell name `VIEWS_CELL` (`boxfish_mte`, and `boxfish_mte_g1100` for the speed grade), and the check finds the GDS, netlist and SPEF equal to the signed-off files but for that name |
| `make equiv`, `make equiv-bad` | the equivalence proof of the last netlist (the ECO stage's, else the placed one) against the patched RTL, and its bad case |
| `make bench-eco-locked-bad` | the locked bench on the patched RTL, which must fail on its case of a write-back with both errors on subchannel 1 and on no other line |
| `make bench-link-reset-bad` | the link reset test on the RTL with every patch but the mend, where each of its five cases must fail on both subchannels with its own line, and on the patched RTL, where it must pass |
| `make wire-rc`, `make stage-margins` | the two flow results, after a whole sign-off run |
| `make unit-sizes` | synthesis of each unit alone, for the planned size |
| `make lockstep` | release 1.0's RTL (from f5cd651) beside the released RTL of `rtl/` over all twelve bench runs, every output port compared every cycle |
| `make lockstep-eco` | release 1.0's RTL beside the patched copies under the patched bench, over the bench runs of `design_eco.json` without the link reset test. A difference passes only in the status of a write-back completion that had both a length error and an acknowledgement error (LENGTH_ERROR in release 1.0, CTRL_ERROR in the patched RTL), and the egress payload is compared only while `egr_tvalid` is high. The summary lists each changed completion with its run, cycle, subchannel, client, tag, page and both statuses |
| `make lockstep-eco-bad`, `lockstep-eco-status-bad`, `lockstep-eco-kept-bad` | the bad cases of `make lockstep-eco`, each passing only when the lockstep fails on its planted fault: the egress fault of `lockstep-bad` in the patched copy, CTRL_ERROR on every write-back with a length error, and the released RTL, which keeps LENGTH_ERROR |
| `make repair-classes` | the repair cells of a layout by stage, check, hold scene and path class, with its bad cases `repair-classes-bad` (a buffer of no known kind) and `repair-classes-hold-bad` (a hold buffer in the tree stage that no log counts) |
| `make model` | the Murphi models of the ordering protocol (not in CI; needs the Debian package rumur) |

Each stage saves its database and is redone only when the content of its inputs changes. Build results go to `build/`, which is never committed. In R63 the flow to GDS, the sign-off run and the own checks took 68.1 minutes on this machine, and `make views` 61 s.

## Documents

The specification is in `doc/`: the interface specification, the design plan with its floorplan and clocking, the review table, the integration notes, the flow library notes, the protocol models and the flow results (wire RC correlation and stage margins). Run records, the table of runs, the releases table and the recorded sign-off figures (`runs/signoff.csv`) are in `runs/`.
