# Boxfish-MTE

Boxfish-MTE (`boxfish_mte`) is the remote-memory target engine of a far-memory NIC. It takes 4 KB page reads and write-backs from up to 64 remote clients on a 256-bit AXI4-Stream port, orders requests that meet on one page, schedules them onto the two subchannel controllers of one DDR5-6400 channel by weighted deficit round-robin, and returns completions on a second 256-bit stream. It is one flat ASAP7 block at 800 MHz with nine SRAM macros (eight 256x64 staging macros and one 128x64 descriptor store).

<img src="doc/img/boxfish_mte_routed.png" width="200" alt="Final layout, run R06">

The picture is the final layout of run R06, drawn by `make doc-picture`. The staging macros stand as two columns on the centre line under the M7 band kept free for the top level, the descriptor store lies east of them, the NIC ports are on the west edge and the subchannel ports on the east edge.

**Status: signed off.** The whole sign-off run R06, `make signoff` from a clean checkout of commit 4246001, ended SIGNOFF PASS with 28 checks passed. Two of the project's own targets are still missed and stand in `signoff/pending`: the wire RC correlation and the instance count (see below).

**RTL freeze** is declared at commit b8a9236. The RTL is that of commit 3561118, and the outline is fixed at 161.298 x 258.120 um. The runs R04 to R06 called for no RTL change, since every fault that they found lay in the flow, the sign-off configuration or the bench. After freeze an RTL change needs a reason from a report, a review finding or a failing test.

The block has one level, so flat timing across a hierarchy does not apply.

## Targets and results

The table gives each target with the run and commit that measured it. Timing is sign-off's, at SS with 5% OCV for setup and at the worst corner for hold.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS | 1.25 ns, 30 ps uncertainty | +226 ps slack | R06, 4246001 |
| Hold at every corner | 8 ps uncertainty | +7.8 ps slack (FF) | R06, 4246001 |
| Scan shift clock | 10 ns | +5.39 ns setup | R06, 4246001 |
| Ingress rate | at least 990 permille | 1000 | R06 bench, 4246001 |
| Egress rate | at least 990 permille | 999 | R06 bench, 4246001 |
| Header to command | at most 12 cycles | 9 | R06 bench, 4246001 |
| Port skew at port registers | 5% of the period (62.5 ps) | 16.6 ps | R06, 4246001 |
| Static IR drop per rail | at most 2.5% | 1.08% | R06, 4246001 |
| Power in the workload run | reported | 60.5 mW, 40.0 mW of it in the macros | R06, 4246001 |
| DRC and router markers | none beyond a stock block's | 0 and 0 | R06, 4246001 |
| Coverage | 90% of lines and branches | 100% and 100% | R06, 4246001 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | R06, 4246001 |
| SLVT share | at most 32% of instances | 0.9% (fill left out) | `make layout-report`, R06 |
| Clock-gate coverage | reported | 23,850 of 26,385 registers, 534 gates | `make layout-report`, R06 |
| Scan | 8 balanced chains | 8 chains of 3,298 to 3,299 flops, each flushed | `make scan-flush`, R06 |
| Reset from an unknown start | control outputs known, counters at reset values | 148 of 148 checks | `make reset-check`, R06 |
| Outline | 1.6 to 1, 48% at start | 161.3 x 258.1 um, 52.4% placed | R06, 4246001 |
| Free M7 tracks in the band | a third of the die's (840) | 864 in the layout, 870 in the abstract LEF | `make layout-report`, `make views`, R06 |
| Stage margins | each stage's optimism within its margin | tree +33.0 ps (35), routing -2.2 ps (5) | `make stage-margins`, R06 |
| Wire RC correlation | capacitance within 5%, 90% of wire delays within 10% | +2.4%, 27.6% (open) | `make wire-rc`, R06 |
| Instances | about 50,000 | 75,515 at synthesis, 91,609 placed (open) | R06, 4246001 |

## Building

The block builds from its own checkout with the installed tools. The tools used for each step, and their versions, are listed in [tools/README.rst](tools/README.rst). The machine's sign-off command `signoff` is required: it is the project's sign-off, and only SIGNOFF PASS from it counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutants checks, the reset check, the flow through placement with its floorplan, scan and constraint checks, the equivalence proof of the placed netlist and the early sign-off |
| `make place` | synthesis, floorplan, scan insertion and placement |
| `make eco` | the whole flow to GDS: clock tree, routing, final extraction and the ECO round on the routed database |
| `make signoff` | the whole flow, then the whole sign-off run and the project's own checks (`make own-checks`) |
| `make views` | the hand-off views: GDS, abstract LEF, Liberty at SS, TT and FF (one session each), netlist, SPEF and SDCs |
| `make model` | the Murphi models of the ordering protocol (not in CI; needs the Debian package rumur) |

Each stage saves its database and is redone only when the content of its inputs changes. Build results go to `build/`, which is never committed. In R06 the flow to GDS took about 5 minutes on this machine, the sign-off run about 41 minutes and the own checks about 10.

## Documents

The specification is in `doc/`: the interface specification, the design plan with its floorplan and clocking, the review table, the integration notes, the protocol models and the flow results (wire RC correlation and stage margins). Run records, the table of runs and the recorded sign-off figures (`runs/signoff.csv`) are in `runs/`.

## Open items

* Wire RC correlation: the estimate before routing gives the total wire capacitance within 2.4%, but only 27.6% of loads have their wire delay within 10% of extraction, against 90%. Layer resistances fitted to the extraction raised this to 33.9%, and the kit's extraction rules read by the estimator to 35.2% with the capacitance 5.3% low, so the spread lies in single routes rather than in the layer values. The flow keeps the platform's values. Two attempts have been made (Boxfish-MTE flow results, section 3.4).
* Instances: 75,515 cells at synthesis against about 50,000. The conflict depth is at the low end (96) of its range, and the descriptor queues and subchannel ports are above their estimates. A smaller descriptor-queue design (66,634 cells, branch `rtl-cut`) now proves equal, since four array reads past its depth were given a value, and signed off in run R07, but its layout missed the stage margins of the clock tree and routing stages (39.7 ps against 35, 16.0 ps against 5), so main keeps the frozen RTL until those margins are raised.
* The reset check passes with reset held for 10 edges. Held for a single edge from an unknown start, the counters and outputs are right, but an RTL assertion in the subchannel port (`command_credits <= 8`) fires once, because its disable condition sees the unit reset fall in the same step that samples the still unknown counter. The assertion is not in the netlist.
* Stage margins hold with 2 ps to spare at the clock tree stage against the final extraction.
* The equivalence check's bad case (`make eqcheck-bad`, one gate swapped) ends with no answer (exit 2) within 1,200 s rather than with a difference, also with the reset named in the job. `make eqcheck` fails on that netlist, but the checker gives no counterexample.
