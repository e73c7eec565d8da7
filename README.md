# Boxfish-MTE

Boxfish-MTE (`boxfish_mte`) is the remote-memory target engine of a far-memory NIC. It takes 4 KB page reads and write-backs from up to 64 remote clients on a 256-bit AXI4-Stream port, orders requests that meet on one page, schedules them onto the two subchannel controllers of one DDR5-6400 channel by weighted deficit round-robin, and returns completions on a second 256-bit stream. It is one flat ASAP7 block at 800 MHz with nine SRAM macros (eight 256x64 staging macros and one 128x64 descriptor store).

<img src="doc/img/boxfish_mte_change.png" width="200" alt="Layout of release 1.2.2, release run R51">

<img src="doc/img/boxfish_mte_g1100_change.png" width="200" alt="Layout of release 2.0.2, release run R52">

The pictures are the layouts of releases 1.2.2 at 800 MHz and 2.0.2, the speed grade, drawn from the builds of their first release runs R49 and R50 (the changed layouts' DEFs of R51 and R52 equal theirs by SHA-256) with `scripts/picture.tcl` and the marks of `make doc-picture`, both of main after the release commit, and scaled down. Spare groups are outlined in yellow, the spares that the change uses are circled in magenta, and its rerouted nets are drawn in cyan. The staging macros stand as two columns on the centre line under the M7 band kept free for the top level, the descriptor store lies east of them, the NIC ports are on the west edge and the subchannel ports on the east edge.

## Status

The block has two levels built from one RTL: `boxfish_mte` at 800 MHz, and the 1.1 GHz speed grade `boxfish_mte_g1100` for channels of DDR5-8800 (Boxfish-MTE design plan, section 10). **Release 1.2.2 is the current 800 MHz release and release 2.0.2 the current speed grade, both at commit 9df5d90**, as the releases table (`runs/releases.rst`) lists them. They change one rule of the function through the metal layers alone: a write-back with both a length error and an acknowledgement error completes with CTRL_ERROR, where every earlier release gives LENGTH_ERROR (Boxfish-MTE interface specification, section 4.3; integration notes, section 14). Their release runs, `make signoff SIGNOFF_FLAGS=--record` (R51) and `make DESIGN=boxfish_mte_g1100 signoff SIGNOFF_FLAGS=--record` (R52) from clean checkouts of that commit with the locked files beside them, each rebuilt its level's base, found it equal to the recorded digests (release 1.2's and 2.0.1's), laid the change out on it and ended SIGNOFF PASS with 29 checks passed and `record` not judged (a run with `--record` writes the record that the check reads). Sign-off's frozen check found no cell added, removed, resized or moved, and the rerouted nets exactly the change file's (24 and 17). The patched bench passed every run, the netlists are proved equal to the patched RTL, and every own check passed but two open under their rows in `signoff/pending`: the wire RC delay target, and the change's endpoint comparison, which found 577 (1.2.2) and 184 (2.0.2) endpoint checks outside the changed cone moved by more than 1 ps, by at most 7.4 ps and 5.5 ps with every limit met. The run record of R44 to R52 (`runs/r44_r52_releases_1_2_2_2_0_2.rst`) gives the runs.

The releases before them stay signed off at their own commits (releases table, section 2): release 1.2.1 (commit 2f8552e, R27) and release 2.0.1 (commit 5b4c17d, R42). Their configurations stay in main, selected by `make signoff SIGNED_STAGE=metal` and `make DESIGN=boxfish_mte_g1100 signoff SIGNED_STAGE=eco`; main rebuilds 1.2.1's layout to the same DEF, and R45 timed both layouts with sign-off from main (timing only, no whole run). Release 2.0.1's run R42 ended SIGNOFF PASS with 28 checks passed and `record` not judged, with setup met by 117.1 ps at SS, hold by 8.4 ps at FF, port skew 23.1 ps against 45 ps, power 83.2 mW against 87 mW and the static drop 0.72% on VDD and 0.76% on VSS. The tree stage's two hold cells that its repair-class report missed in R42 come from the setup repair's near-miss pass, which the report now counts (run record of R37 to R43, section 10). Release 2.0 (commit 50977d5, R39) was the first signed-off speed grade. The run records of R28 to R36 and R37 to R43 give the grade's runs.

Release 1.2.1 is **signed off**: the release run R27, `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of 2f8552e with the locked limits beside it, followed by `make views`, ended SIGNOFF PASS with 29 checks passed and `record` not judged (a run with `--record` writes the record that the check reads), among them sign-off's frozen check against release 1.2's base (no cell added, removed, resized or moved, 6 nets rerouted, the 6 that the change file names). The base was rebuilt in that run and found equal by content to release 1.2's recorded DEF and GDS before the change was made. Every own check passed but the wire delay target, and the views check passed 30 of 30 items, with the outline, every pin, the M7 band and the M9 straps equal to release 1.0's abstract. Run R28 signed release 1.2.1 off again from 2f8552e with today's locked files copied in, the speed grade's limits among them: SIGNOFF PASS with 30 checks, `record` included, and every figure equal to R27's (releases table, section 5). Release 1.2 (commit 18ea4d5, R26, 28 checks passed), the base, and releases 1.1 (c90fd95, R17) and 1.0 (f5cd651, R09) are rebuilt by `git checkout` of their commit and the commands of its README.

Release 1.2.1 changes the metal layers of release 1.2 alone: `egr_tvalid` and `ing_tready` are driven from a spare buffer each, so that each port net has its pin as its only load, and the Liberty input checks agree with the block's own timing at the ports' own loads. The change is proved equal to the RTL by `make equiv` and by sign-off's equiv and rtl checks (integration notes, section 12).

Release 1.2 has the function, RTL, clock, corners, port budgets, outline, pins, M7 band and supply straps of release 1.1, and adds 58 groups of 11 spare cells (638 cells, 0.83% of the placed cells) in its base layers, so that a later fix can go into the metal layers alone (Boxfish-MTE design plan, section 7.5). The spare flops sit in the scan chains. Placement keeps cells off the rail dead ends beside the macros, which held the VSS drop at 0.898% with the spares in, and the tree stage's setup margin was set again, to 60 ps, from the measured cause of its spread (Boxfish-MTE flow results, section 4.7). The bench gained directed tests that catch two mutants which survived release 1.1's bench.

**One of the two flow results holds.** The stage margins hold at every stage, against the final extraction and against sign-off, with the hold margins measured beside them. The wire RC correlation meets its capacitance target but not its delay target (see below). The requirements count the block as done only when both flow results hold, so the delay target stays open.

Each level is one flat block, so flat timing across a hierarchy does not apply.

## Targets and results

The table gives each target of the specification with the run that measured it. Timing is sign-off's, at SS with 5% OCV for setup and at the worst corner for hold.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.25 ns, 30 ps uncertainty | +266.8 ps slack | R27 |
| Hold at every corner | 8 ps uncertainty | +2.3 ps slack (FF) | R27 |
| Scan shift clock | 10 ns | +5.31 ns setup | R27 |
| Ingress rate | at least 990 permille | 1000 | R27 bench |
| Egress rate | at least 990 permille | 999 | R27 bench |
| Header to command | at most 12 cycles | 9 | R27 bench |
| Port skew at port registers | 5% of the period (62.5 ps) | 24.7 ps | R27 |
| Static IR drop per rail | at most 2.5% | 0.82% VDD, 0.898% VSS | R27 |
| Power in the workload run | reported | 60.1 mW, 40.0 mW of it in the macros, 0.06 mW in the spares | R27 |
| DRC and router markers | none beyond a stock block's | 0 and 0 | R27 |
| Coverage | 90% of lines and branches | 100% and 98.9% | R27 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | R27 |
| Outline | die area at most 41,635 um2 | 161.298 x 258.120 um, 41,634 um2, 49.5% placed | R27 |
| Instances | planned 66,769 (about 50,000 in the requirements) | 66,769 at synthesis, 77,243 placed (76,605 without spares) | R27 |
| SLVT share | at most 32% of instances | 1.5% (fill left out) | `make layout-report`, R27 |
| Clock-gate coverage | reported | 23,402 of 25,811 registers (58 spare flops ungated), 854 gates | `make layout-report`, R27 |
| Scan | 8 balanced chains | 8 chains of 3,226 to 3,227 flops, 58 spare flops among them, each flushed | `make scan-flush`, R27 |
| Shortest reset from an unknown start | one edge, control outputs known, counters at reset values | 149 of 149 checks, no assertion fired | `make reset-check`, R27 |
| Free M7 tracks in the band | a third of the die's (840) | 864 in the layout, 870 in the abstract LEF | `make layout-report`, `make views`, R27 |
| Stage margins | each stage's optimism within its margin | setup: tree 33.1 ps (60), routing 11.8 ps (40); hold: ECO 6.7 ps (8) | `make stage-margins`, R27 |
| Wire RC correlation | capacitance within 5%, 90% of wire delays within 10% | 87.08% of delays within 10% (open) | `make wire-rc`, R27 |
| Equivalence, last netlist | proved | the metal-only stage's netlist equal, and one changed gate found different | `make equiv equiv-bad`, R27; the placed netlist in CI |

The instance row reads against the planned size of the Boxfish-MTE design plan, section 5.6.2, counted unit by unit from release 1.1's RTL. The requirements gave about 50,000 instances.

Release 1.2's own targets are met as below, against release 1.1's release run R17.

| Figure | 1.1 (R17) | 1.2 target | 1.2 (R26) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS from a clean checkout with the locked limits | SIGNOFF PASS, 28 checks |
| Base identity | -- | base DEF and GDS digests in the releases table | recorded, equal in two checkouts |
| Cells at synthesis | 66,769 | 66,769 (no RTL change) | 66,769 |
| Placed standard cells | 76,491 | at most 81,000, with and without spares | 77,243 with, 76,605 without |
| Spare cells | none | about 1% of placed cells, kinds and reach as planned | 638 (0.83%), 11 kinds, every cell within 31.8 um of a group (reach 34 um) |
| Power, workload run | 60.2 mW | at most 60.7 mW, spares' share stated | 60.1 mW, spares 0.06 mW |
| Static drop, VDD and VSS | 0.82%, 0.90% | within 0.88% and 0.90% | 0.82%, 0.898%; spares about 0.01 mV |
| Setup, hold, scan shift, port skew, bench, coverage | as R17 | every locked limit met, hold at FF beside 1.1's +4.8 ps | every limit met; hold +2.3 ps at FF |
| Mutants | 28 of 30, 19 of 20 | M2 and M3 killed, both figures at least R17's | 29 of 30, 20 of 20; M2 and M3 killed |
| Abstract | equal to 1.0's contract | equal | equal (views check, 30 of 30) |
| Stage margins | met | met, tree margin set again | met, tree margin 60 ps (was 90) |
| Wire RC | C -1.94%, 86.22% of loads | measured and listed; the row stays pending while missed | 87.08% of loads (open) |

Release 1.2.1's own targets are met as below, against release 1.2's release run R26.

| Figure | 1.2 (R26) | 1.2.1 target | 1.2.1 (R27) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS from a clean checkout with the locked limits and the frozen check against 1.2's base | SIGNOFF PASS, 29 checks (record not judged), frozen 12 of 12 |
| Base identity | digests recorded | rebuilt base equal to them by content | DEF and GDS equal (`make base-check` in R27) |
| Cells at synthesis | 66,769 | 66,769 | 66,769 |
| Placed standard cells | 77,243 | equal to 1.2's | 77,243 |
| Spare cells | 638 | 1.2's less those that the change took | 636 unused, 2 `BUFx4` taken |
| Frozen figures | -- | no cell added, removed or moved; rerouted nets equal the change file's | 0 added, 0 removed, 0 resized, 0 moved; 6 rerouted, 6 named |
| Power, workload run | 60.11 mW | at most 1.2's plus 0.1 mW | 60.11 mW (+0.0005 mW) |
| Static drop, VDD and VSS | 0.82%, 0.898% | within 0.88% and 0.90% | 0.82%, 0.898% |
| Setup, hold, scan shift, port skew, bench, coverage | every limit met | every locked limit met on sign-off's extraction | every limit met; hold +2.3 ps at FF |
| Mutants | 29 of 30, 20 of 20 | as 1.2 | 29 of 30, 20 of 20 |
| Liberty input checks, NIC ports | `egr_tready` 7.6 ps pessimistic | within 2 ps at the ports' own loads | within 0.01 ps; every port figure within 0.86 ps |
| Abstract | equal to 1.0's contract | equal | equal |
| Stage margins | met | met | met, the same optimism as R26 at every stage |
| Wire RC | 87.08% of loads | measured and listed | 87.08% of loads on the metal layout (open) |

The speed grade's targets, from the release run R42 of release 2.0.1, are below against release 1.2.1's R27.

| Figure | 1.2.1 (R27, 800 MHz) | 2.0 target (`boxfish_mte_g1100`) | 2.0.1 (R42) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS from a clean checkout with the locked limits | SIGNOFF PASS, 28 checks passed, `record` not judged (run with `--record`) |
| Setup at SS, 5% OCV | +266.8 ps at 1.25 ns | met at 0.909 ns, 30 ps uncertainty | +117.1 ps |
| Hold, every corner | +2.3 ps at FF | met with 8 ps uncertainty, on sign-off's extraction | +8.4 ps at FF |
| Scan shift | +5.31 ns | met at 10 ns | +5.29 ns |
| Port budgets | 0.50 and 0.65 ns | 0.37 ns NIC, 0.52 ns subchannel, every port registered at its pin | met at every port (slack check); every port registered |
| Port skew | 24.7 ps | at most 45 ps | 23.1 ps at SS, 21.2 at TT, 20.4 at FF |
| Bench | 1000, 999, 9 cycles | at least 990 and 990, at most 12 cycles, locked bench | 1000, 999, 9 cycles |
| Mutants, coverage | 29 of 30, 20 of 20; 100%, 98.9% | at least these on the grade's RTL | 29 of 30, 20 of 20; 100%, 98.9% |
| Cells at synthesis | 66,769 | reported | 67,627 |
| Placed standard cells | 77,243 | at most 95,000, with and without spares | 80,197 with spares, 79,240 without |
| SLVT share | 1.5% | at most 32% of instances | 11.1% |
| Utilization | 49.5% placed | reported, in the same outline | 50.0% placed |
| Power, workload run | 60.11 mW | at most 87 mW | 83.2 mW |
| Static drop, VDD and VSS | 0.82%, 0.898% | within 0.88% and 0.90% | 0.72%, 0.76% |
| Abstract | equal to 1.0's contract | equal, cell name `boxfish_mte_g1100` | equal: outline, every pin, the M7 band (870 free tracks) and the M9 straps |
| Liberty checks | within 2 ps | within 2 ps at every corner | within 0.80 ps at SS, 0.43 at TT, 0.49 at FF; renamed GDS, netlist and SPEF equal the signed-off files |
| Stage margins | met | set by the rule and met | met: tree stage 95 ps (30.1 ps measured), routing stage 80 ps (8.5 ps), ECO hold 12 ps (5.5 ps against sign-off) |
| Wire RC | 87.08% of loads | measured and listed | 88.31% of loads (open, pending row) |
| 800 MHz level at 2.0's commit | -- | SIGNOFF PASS with every figure as R27's | SIGNOFF PASS, 30 checks, every figure as R27's (R43, same commit 5b4c17d; R40 at 2.0's 50977d5) |

The targets of releases 1.2.2 and 2.0.2, the status change in the metal layers, are met as below, against their base releases (R27 for 1.2.1, R42 for 2.0.1). Slack is sign-off's.

| Figure | 1.2.1 (R27), 2.0.1 (R42) | 1.2.2 and 2.0.2 target | 1.2.2 (R51) | 2.0.2 (R52) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS of each ECO configuration from a clean checkout with the locked files | SIGNOFF PASS, 29 checks (record not judged) | SIGNOFF PASS, 29 checks (record not judged) |
| Frozen check | 1.2.1: 0 added, removed, resized, moved; 6 rerouted | 0 added, removed, resized or moved; rerouted nets exactly the change file's | 0, 0, 0, 0; 24 rerouted, 24 named | 0, 0, 0, 0; 17 rerouted, 17 named |
| Base identity | 1.2's digests | 1.2's and 2.0.1's bases rebuilt equal to their digests | equal to 1.2's | equal to 2.0.1's (recorded from R44) |
| Function | LENGTH_ERROR for both errors | CTRL_ERROR for both errors on both subchannels, every other bench check as before | CTRL_ERROR on both subchannels; every bench run passes | as 1.2.2 |
| Bench | 1000, 999, 9 cycles | at least 990 and 990, at most 12 cycles, patched bench | 1000, 999, 9 cycles | 1000, 999, 9 cycles |
| Mutants, coverage | 29 of 30, 20 of 20; 100%, 98.9% | at least these on the patched RTL | 29 of 30, 20 of 20; 100%, 98.9% | 29 of 30, 20 of 20; 100%, 98.9% |
| Equivalence | proved against the released RTL | proved against the patched RTL; released RTL shown different | proved (`make equiv`, sign-off's equiv and rtl); released RTL different (`make equiv-change-bad`) | as 1.2.2 |
| Setup at SS | +266.8 ps, +117.1 ps | every locked limit met | +231.1 ps (status bit 0 of subchannel 1, was +347.0) | +107.7 ps (status bit 0 of subchannel 0, was +197.5) |
| Hold at FF, scan shift, port skew | +2.3 ps, +5.31 ns, 24.7 ps; +8.4 ps, +5.29 ns, 23.1 ps | every locked limit met | +2.2 ps, +5.31 ns, 24.7 ps | +8.0 ps, +5.29 ns, 26.7 ps |
| Paths outside the changed nets | -- | within 1 ps of the base release's slack | 577 endpoint checks moved by more than 1 ps, at most 7.4 ps (open, pending row) | 184 checks, at most 5.5 ps (open, pending row) |
| Power | 60.11 mW, 83.18 mW | at most the base release's plus 0.1 mW | 60.11 mW (+0.004) | 83.18 mW (+0.00) |
| Static drop, VDD and VSS | 0.82%, 0.898%; 0.72%, 0.76% | within 0.88% and 0.90% | 0.82%, 0.898% | 0.72%, 0.76% |
| Abstract, Liberty | equal to 1.0's contract; within 2 ps | equal; within 2 ps at every corner | equal (outline, 1801 pins, M7 band of 870 free tracks, supply straps); every port figure within 2 ps at SS, TT and FF; views check 33 of 33 (R51) | as 1.2.2, cell name `boxfish_mte_g1100`, views check 33 of 33 (R52) |
| Spares | 636 unused; 957 | used and left counted per level | 6 used (2 of them 1.2.1's), 632 left | 2 used, 955 left |
| Wire RC, stage margins | 87.08%, 88.31% (open); margins met | measured on the ECO layouts, the wire RC listed while it misses | 87.07% (open); margins met | 88.30% (open); margins met |

## Open items

* Wire RC correlation, delay target. The layer values used before routing are fitted to sign-off's OpenRCX extraction of this block's routed wires, and they meet the capacitance target. The delay target is missed: 87.08% of loads within 10% on R27's routes, as on R26's (86.22% on R17's, 88.31% on the speed grade's R42), and 88.75% at best on R06's, against 90%. Three attempts have been made: fitted resistances in the estimate (33.9%), the extraction rules in the estimator (35.2%), and layer values judged on the routed wires (88.75%). Each net's capacitance follows its neighbours, which no per-layer value follows (Boxfish-MTE flow results, sections 3.5 and 3.6). The row stands in `signoff/pending`.
* Timing of paths outside the functional change. The change's wires are routed at five times each layer's spacing, and its rerouted nets lose their old wires, so the neighbours of those wires move: 577 endpoint checks of 1.2.2 and 184 of 2.0.2 by more than 1 ps, by at most 7.4 ps and 5.5 ps, every limit met (R51, R52). Three attempts (the router's default spacing, three times and five times) are in the run record of R44 to R52, section 5. The row `change_slack` stands in `signoff/pending`.
* Mutant 13 (review finding M1) survives the bench. It changes no port: the fields of a free conflict-table entry are written again before they are read, which the bench's entry context assertion holds over every run.
* The hold slack at FF is 2.3 ps (R26, R27), against 4.8 ps in release 1.1 and 10.2 ps in release 1.0. The ECO stage repairs hold to 8 ps on the flow's extraction, and sign-off reads the worst path (an ingress fill register into a staging macro) up to 6.7 ps worse.
* Electrical repair places 2,649 buffers, mostly on the selects of wide multiplexers that one register drives (180 to 256 pins each). The cut is a duplicated select register in the RTL, which this release does not change (run record of R18 to R27, section 4).
* The Liberty views are estimates, because the SRAM macros have a typical view only (integration notes, section 9).
* The 1,719 hold buffers on port inputs remain. Input budgets count from the register nearest the mean clock arrival, and the derate on the unshared clock path takes most of the hold slack. Clocking the input registers one tree level early saved only 151 of them (run record of R10 to R15).
* Words 96 to 127 of the 128-word descriptor store are unused, because the requirements fix the store at 128 words and DEPTH is 96.

## Building

The block builds from its own checkout with the installed tools. The tools used for each step, and their versions, are listed in [tools/README.rst](tools/README.rst). The machine's sign-off command `signoff` is required: it is the project's sign-off, and only SIGNOFF PASS from it counts as signed off.

Every command below builds the 800 MHz level `boxfish_mte`. With `DESIGN=boxfish_mte_g1100` it builds the speed grade instead, in `build/boxfish_mte_g1100/`: for example `make DESIGN=boxfish_mte_g1100 signoff` and `make DESIGN=boxfish_mte_g1100 views`. The layout signed off is the functional change's (`SIGNED_STAGE=change`, the default) with the patched copies of `eco/`. `SIGNED_STAGE=metal` selects release 1.2.1's layout and configuration, and `SIGNED_STAGE=eco` release 2.0.1's; release 1.2.1's metal stage (`make metal`) belongs to the 800 MHz level alone.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutants checks, the reset check, the lockstep against release 1.0 with its bad cases, the flow through placement with its floorplan, scan and constraint checks, the equivalence proof of the placed netlist with its bad case, and the early sign-off; then, for the speed grade, sign-off's lock, design and bench checks and its flow through placement with the floorplan, scan and constraint checks (`make ci-grade`); last, with the patches of `eco/` applied, sign-off's lock, design and bench checks of both ECO configurations, the patched RTL's reset check, `make bench-eco-locked-bad` and `make lockstep-eco` with its bad cases (`make ci-change`) |
| `make place` | synthesis, floorplan, scan insertion and placement |
| `make eco` | the whole flow to GDS: clock tree, routing, final extraction and the ECO round on the routed database (the speed grade's signed-off layout) |
| `make metal` | the base, checked against release 1.2's digests (`make base-check`), then release 1.2.1's metal-only change of `flow/boxfish_mte/change_1_2_1.txt` on it |
| `make eco-sources` | the patched copies of `rtl/` and `tb/` in `build/eco_src`, with every patch of `eco/` applied (the RTL change and the bench and model change) |
| `make change` | the base, checked against its recorded digests (release 1.2's, or 2.0.1's for the speed grade), then the functional change of `flow/boxfish_mte/change_1_2_2.txt` (`flow/boxfish_mte_g1100/change_2_0_2.txt`) on it, its nets routed at five times each layer's spacing |
| `make synth-change` | synthesis of the patched RTL, registers kept and never merged, the netlist that sign-off compares the changed layout with |
| `make signoff` | the whole flow with the functional change, then the whole sign-off run of `signoff/$(DESIGN)_eco.toml`, with the frozen check against the base, and the project's own checks (`make own-checks`); with `SIGNED_STAGE=metal` or `eco`, the released level before it and `signoff/$(DESIGN).toml` |
| `make change-slack` | sign-off's timing of the base release's layout in a run of its own, and every endpoint's slack against the change's sign-off run: only endpoints behind a changed net may move by more than 1 ps. Its bad case `change-slack-bad` takes no endpoint as changed and must fail on the FIFO status bits |
| `make bench-eco-locked-bad` | the locked bench on the patched RTL, which must fail on its case of a write-back with both errors on subchannel 1 and on no other line |
| `make own-checks`, `make own-checks-bad` | the project's own checks with their bad cases. A check is shown as open only when its script ended on a measured miss (a line starting `MISS`) and its key has a row in `signoff/pending`. Any other failure, a crash or a missing input included, fails the run. The bad case plants crashes and misses under pending rows of a copy of that file |
| `make views` | the hand-off views of the signed-off layout: GDS, abstract LEF, Liberty at SS, TT and FF (one session each), netlist, SPEF and SDCs, read back by the views check. Every view carries the cell name `VIEWS_CELL` (`boxfish_mte`, and `boxfish_mte_g1100` for the speed grade), and the check finds the GDS, netlist and SPEF equal to the signed-off files but for that name |
| `make equiv`, `make equiv-bad` | the equivalence proof of the last netlist (the signed-off stage's, else the placed one) against the RTL of that layout (the patched copies for the functional change), and its bad case |
| `make equiv-change-bad` | the changed layout's netlist against the released RTL, which must end as a difference |
| `make wire-rc`, `make stage-margins` | the two flow results, after a whole sign-off run |
| `make unit-sizes` | synthesis of each unit alone, for the planned size |
| `make lockstep` | release 1.0's RTL (from f5cd651) beside the current RTL over all twelve bench runs, every output port compared every cycle |
| `make lockstep-eco` | release 1.0's RTL beside the patched copies of `make eco-sources`, under the patched bench, over all twelve bench runs of `design_eco.json`. A difference passes only in the status of a write-back completion that had both a length error and an acknowledgement error (LENGTH_ERROR in release 1.0, CTRL_ERROR in the patched RTL), and every such completion must change. The summary lists each one with its run, cycle, subchannel, client, tag, page and both statuses |
| `make lockstep-eco-bad`, `lockstep-eco-status-bad`, `lockstep-eco-kept-bad` | the bad cases of `make lockstep-eco`, each passing only when the lockstep fails on its planted fault: the egress fault of `lockstep-bad` in the patched copy, CTRL_ERROR on every write-back with a length error, and the released RTL, which keeps LENGTH_ERROR |
| `make repair-classes` | the repair cells of a layout by stage, check, hold scene and path class, with its bad cases `repair-classes-bad` (a buffer of no known kind) and `repair-classes-hold-bad` (a hold buffer in the tree stage that no log counts) |
| `make model` | the Murphi models of the ordering protocol (not in CI; needs the Debian package rumur) |

Each stage saves its database and is redone only when the content of its inputs changes. Build results go to `build/`, which is never committed. In R27 the flow to GDS with the metal-only change, the sign-off run and the own checks took 54.5 minutes on this machine, and `make views` 36 s. CI took 899 s on a clean clone of 4e75185.

## Documents

The specification is in `doc/`: the interface specification, the design plan with its floorplan and clocking, the review table, the integration notes, the flow library notes, the protocol models and the flow results (wire RC correlation and stage margins). Run records, the table of runs, the releases table and the recorded sign-off figures (`runs/signoff.csv`) are in `runs/`.
