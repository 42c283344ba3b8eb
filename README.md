Yacuiba-IOU
===========

Yacuiba-IOU is the ingress ordering unit of one host port of an AI accelerator's host memory aperture. It takes four PCIe ingress streams, splits posted writes at the interleave granule, hashes them to 16 L2 slice ports, stamps each piece with a per-slice sequence token and switches it through a 4x16 crossbar. A read or atomic waits in its stream's ordering queue until every earlier write of its stream has been acknowledged. The block is flat, in ASAP7 at 850 MHz, with nine SRAM macros, and a configuration ring on its own 100 MHz clock.

![Routed layout](runs/layout_routed.png)

The design is **not signed off**. The flow runs from RTL to a routed GDS and the hand-off views, and the routed level has been through the full sign-off once. The table below says what has been measured so far and where.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained write intake, uniform hash, 256 B granule | at least 3.5 beats per cycle | 3.72 | testbench workload run, sign-off bench stage |
| Read releases per stream, snapshots reached | at least 0.5 per cycle | 0.498 (open) | testbench release run, sign-off bench stage |
| Acknowledgment to released request | at most 7 cycles | 7 | testbench latency run, sign-off bench stage |
| Planned size | about 50,000 cells (ceiling 100,000) | 85,880 synthesized | runs: First synthesis and the token width |
| TOKEN_WIDTH | 6 to 8 | 6 | runs: First synthesis and the token width |
| Core clock at SS, 0.63 V, 100 C with OCV | 1.176 ns | WNS -18.9 ps, 9 endpoints, extracted (open) | runs: First sign-off of the routed level |
| Hold at FF | met | WNS -13.8 ps, 188 endpoints, extracted (open) | runs: First sign-off of the routed level |
| Outline and starting utilization | 1.5 to 1, 47% | 279.5 x 186.3 um die, 47.0% | runs: First placement |
| Clock insertion delay at SS | at most 350 ps | 498.1 ps, extracted (open) | make clock-report on the routed final database |
| Port registers from the mean clock arrival | within 5% of the period | 66.7 ps at SS, extracted (open) | make clock-report on the routed final database |
| SLVT share | at most 28% | 19.5% of standard cells | make floorplan-report on the routed final database |
| Scan shift, 16 chains | every chain shifts | 20,583 flops pass | make scan-shift on the final netlist |
| Clock trunks on M6 and M7 | every trunk | 14,987 shapes below M6 (open) | make rule-report on the routed final database |
| Global route overflow | none | 0 | runs table, row 7 |
| Detailed route | no violation | 4 after 64 passes, M4 spacing at the header SRAMs (open) | runs: Routing |
| DRC and LVS | clean | both pass (DRC on 107 of 532 windows) | runs: First sign-off of the routed level |
| Static IR drop | at most 3% per rail | not reported yet | |

## RTL freeze

The RTL is frozen as it stands since commit 9fe5df5, its last change. The scan netlist holds 14,013.7 um2 of standard cells and the nine SRAM macros 9,983.0 um2, so 47% starting utilization at 1.5 to 1 gives a die of 279.504 x 186.300 um and a core of 277.344 x 184.140 um, inset 1.08 um on every side. After freeze an RTL change needs a reason from a report, a review or a failing test.

## Documents

The documents are in doc/, in reStructuredText:

- Yacuiba-IOU specification: the block, its floorplan and its clocking
- Yacuiba-IOU interface: pins, protocols and registers, enough to verify from
- Design review: the review of the plan and where each finding is covered

runs/ holds the table of runs and a record of each run that decided something.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS counts), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform ($FLOW_HOME), Yosys with read_slang, KLayout with its Python module ($PYTHON_EXE), Icarus Verilog, Verilator, Python 3, and for `make model` the rumur package from Debian.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, testbench, coverage, mutants, the reference model's tests, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make synth floorplan place cts route final` | the flow stages, each saving a database under build/flow |
| `make views` | the hand-off views: GDS, LEF abstract, per-corner Liberty timing models, netlist, SPEF and SDC |
| `make signoff` | builds the level to its views from a clean checkout, runs the full `signoff run` and then the project's own checks (`RECORD=1` writes runs/signoff.csv) |
| `make scan-shift reset-x` | scan shift through all 16 chains of the final netlist; four-state reset simulation of the RTL in Icarus |
| `make rule-report clock-report floorplan-report` | the product's layout rules, insertion delay and port register spread, and utilization, outline, pin sides and SLVT share, each on a database (default the final one) |
| `make model` | the two Murphi models of the ordering protocol (outside CI) |
| `make function` | `signoff run` of lock, design, bench, coverage and mutants |

Each flow stage reruns when the content of its inputs changes. build/ is kept out of the repository.

## Status

Open items are listed in signoff/pending. The figures above come from the flow of the commit that names them in runs/, on the frozen RTL.

- Closed: the RTL at full size, the testbench (twelve runs, all passing), coverage, the ordering models, the reference model, the floorplan, power grid, scan, clock tree, routing and finishing scripts, the crossings listed for sign-off, and the project's own checks (scan shift, four-state reset, layout rules, clock, floorplan).
- Mutants: 30 of 30 caught over all modules and 20 of 20 in control logic. The ring run catches the last one only when the core samples STATUS in one particular cycle, which the run sweeps across the two clocks' phase, so a change of the ring test's timing could lose it again.
- Passed on the routed level in the first sign-off run: lock, size, design, bench, coverage, mutants, structure, equivalence, RTL match, crossings, antenna, placement, macros, grid, LVS, DRC (sampled windows), corners, parasitics, power, and the constraint checks (sdc, constrained, exceptions).
- Open: gate-level simulation from random and all-ones starts, slew at the clock gates' scan enables and at 167 register clock pins, setup and hold on the extracted layout, the four M4 spacing violations of the detailed route, port register arrivals (63.0 ps from the mean at SS in sign-off, against 58.8), clock trunks routed below M6, clock insertion delay (498 ps against 350) and the read release rate, which sits exactly at its limit. The timing ECO stage does not route its changes correctly yet and stays out of the final database. Routing, IR drop and the goals had not reported when the first sign-off run was written up, and no run is recorded in runs/signoff.csv. Each open check stands in signoff/pending.
