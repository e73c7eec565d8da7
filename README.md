# Boxfish-MTE

Boxfish-MTE (`boxfish_mte`) is the remote-memory target engine of a far-memory NIC. It takes 4 KB page reads and write-backs from up to 64 remote clients on a 256-bit AXI4-Stream port, orders requests that meet on one page, schedules them onto the two subchannel controllers of one DDR5-6400 channel by weighted deficit round-robin, and returns completions on a second 256-bit stream. It is one flat ASAP7 block at 800 MHz with nine SRAM macros (eight 256x64 staging macros and one 128x64 descriptor store).

<img src="doc/img/boxfish_mte_routed.png" width="200" alt="Routed layout, run R03">

The picture is the routed layout of run R03: the staging macros stand as two columns on the centre line under the M7 band kept free for the top level, the NIC ports are on the west edge and the subchannel ports on the east edge.

**Status: not signed off.** The first whole sign-off run (R03) ended SIGNOFF FAIL. Every miss stands in `signoff/pending` with its figure, and `runs/README.rst` gives the causes. RTL freeze is not declared yet.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.25 ns, 30 ps uncertainty | +242 ps slack | R03, 3770d30 |
| Hold at SS and FF | 8 ps uncertainty | +1.5 ps slack (FF) | R03, 3770d30 |
| Scan shift clock | 10 ns | +5.34 ns setup, +1.5 ps hold | R03, 3770d30 |
| Ingress rate | at least 990 permille | 1000 | R03 bench, 3770d30 |
| Egress rate | at least 990 permille | 999 | R03 bench, 3770d30 |
| Header to command | at most 12 cycles | 9 | R03 bench, 3770d30 |
| Port skew at port registers | 5% of the period | 76 ps, 14 registers over (open) | R03, 3770d30 |
| SLVT share | at most 32% of instances | 2.9% | back-end ECO round before R03 |
| Scan | 8 balanced chains | 8 chains of 3,298 to 3,299 flops | R02b |
| Outline | 1.6 to 1, 48% at start | 157.8 x 252.5 um (1.60), 51.7% routed | R03, 3770d30 |
| Free M7 tracks in the band | a third of the die's | 823 free where 822 are needed (abstract LEF) | back-end views run before R03 |
| Static IR drop per rail | at most 2.5% | not measured (open) | R03 |
| Instances | about 50,000 | 75,524 at synthesis (open); 66,601 in R03 | main; R03, 3770d30 |
| Coverage | 90% lines and branches | 100% and 100% | R03, 3770d30 |
| Mutants | 26 of 30, 14 of 20 control | 21 of 30 (open), 16 of 20 | R03, 3770d30 |
| DRC and routing | no marker beyond a stock block's | 1,407 grid markers, 6 router markers (open) | R03, 3770d30 |
| Wire RC correlation, stage margins | measured and recorded | not measured yet (open) | none |

## Building

The block builds from its own checkout with the installed tools. The tools used for each step, and their versions, are listed in [tools/README.rst](tools/README.rst). The machine's sign-off command `signoff` is required: it is the project's sign-off, and only SIGNOFF PASS from it counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutants checks, the flow through placement with its floorplan, scan and constraint checks, the equivalence proof of the placed netlist and the early sign-off |
| `make place` | synthesis, floorplan, scan insertion and placement |
| `make signoff` | the whole flow to GDS with its ECO stage, then the whole sign-off run |
| `make model` | the Murphi models of the ordering protocol (not in CI; needs the Debian package rumur) |

Build results go to `build/`, which is never committed.

## Documents

The specification is in `doc/`: the interface specification (`doc/interface.rst`), the design plan with its floorplan and clocking (`doc/plan.rst`), the review table (`doc/design_review.rst`), integration notes (`doc/integration.rst`) and the protocol models (`doc/protocol_model.rst`). Run records are in `runs/`.

## Open items

* Mutants: 21 of 30 caught; the survivors need sharper bench tests.
* The final netlist names a `scan_en` buffer and its net alike, which stops the netlist checks, power and IR in sign-off.
* Supply-grid DRC markers, M4 spacing between stacked staging macros, port skew and two unbuffered scan outputs.
* IR drop and power, the wire RC correlation and the stage margins are not measured yet.
* The instance count is 75,524 at synthesis on the current RTL against about 50,000, with the table depth at the low end of its range (96). A smaller descriptor-queue design (66,601 cells, used in R03) was taken back because the equivalence checker gave no answer on it within its budget; it returns once that proof closes.
* R03's layout was made from that smaller RTL, so its figures are not yet repeated on the RTL of main. The bench passes on both, and the placed netlist of main meets setup at placement with 143 ps to spare.
