Yacuiba-IOU
===========

Yacuiba-IOU is the ingress ordering unit of one host port of an AI accelerator's host memory aperture. It takes four PCIe ingress streams, splits posted writes at the interleave granule, hashes them to 16 L2 slice ports, stamps each piece with a per-slice sequence token and switches it through a 4x16 crossbar. A read or atomic waits in its stream's ordering queue until every earlier write of its stream has been acknowledged. The block is flat, in ASAP7 at 850 MHz, with nine SRAM macros, and a configuration ring on its own 100 MHz clock.

![Routed layout](runs/layout_corner_mend.png)

The design is **not signed off**. The flow runs from RTL to a routed GDS and the hand-off views. The table below gives the figures of the last `make signoff`, at commit d21a736 (runs: Corner mend at the clock trunks). That run ended SIGNOFF OPEN: 29 checks passed and only the goals were open, on the read release rate, which signoff/pending lists (see Status). The project's own checks in the same run passed.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained write intake, uniform hash, 256 B granule | at least 3.5 beats per cycle, over 8,000 cycles | 3.72 over the run's 1,400-cycle window, which is shorter than the interface's | testbench workload run, sign-off bench stage |
| Read releases per stream, snapshots reached | at least 0.5 per cycle | 0.498, missed (slowest stream of 40 rounds; a release held a cycle at its slice port is not always made up, see Status) | testbench release run, sign-off bench stage of the current testbench |
| Acknowledgment to released request | at most 7 cycles | 7 | testbench latency run, sign-off bench stage |
| Planned size | 85,880 cells at TOKEN_WIDTH 6, macros included | 85,815 standard cells and 9 macros, current RTL | runs: First synthesis and the token width; sign-off size check, current flow |
| TOKEN_WIDTH | 6 to 8 | 6 | runs: First synthesis and the token width |
| Core clock at SS, 0.63 V, 100 C with OCV | 1.176 ns | WNS +15.7 ps, worst from the atomic store's priority pointer into the operand memory's write data, extracted (an SRAM path on its typical-only view, so an estimate) | sign-off slack check, commit d21a736 |
| Hold at FF | met | WNS +3.8 ps, worst on a scan shift path in stream 3's write buffer, extracted | sign-off slack check, commit d21a736 |
| Outline and starting utilization | 1.5 to 1, 47% | 279.5 x 186.3 um die, 47.0% | runs: First placement |
| Clock insertion delay at SS | at most 350 ps | 348.7 ps (mean 300.4 ps), extracted | make clock-report in the sign-off of commit d21a736 |
| Port registers from the mean clock arrival | within 5% of the period | 41.6 ps at SS, extracted; sign-off's port skew items pass (37.8 ps at SS) | make clock-report and sign-off clocks check, commit d21a736 |
| SLVT share | at most 28% | 16.93% of standard cells | make floorplan-report in the sign-off of commit d21a736 |
| Scan shift, 16 chains | every chain shifts | 20,583 flops pass | make scan-shift in the sign-off of commit d21a736 |
| Clock trunks on M6 and M7 | every trunk | 0 shapes off M6 and M7 away from a pin, 280 trunks, double spacing kept | make rule-report in the sign-off of commit d21a736 |
| Global route overflow | none | 0 | global route of the build of commit c466c53, whose stages up to the ECO the build of commit d21a736 kept |
| Detailed route | no violation | 0 markers after the main route; sign-off's routing check passes once the corner mend stage has run 4 signal line ends past a trunk's edge | runs: Corner mend at the clock trunks; sign-off routing check, commit d21a736 |
| DRC and LVS | clean | LVS passes; DRC passes in its 107 sampled windows of 532 | sign-off drc and lvs checks, commit d21a736 |
| Slew at SS | at most 320 ps | 304.2 ps at worst, no pin over | sign-off electrical check, commit d21a736 |
| Clock pin slew at TT | at most 60 ps | 51.6 ps at worst, no pin over | sign-off clocks check, commit d21a736 |
| Static IR drop | at most 3% per rail | 0.90% on VDD, 1.30% on VSS (estimate: SRAM power from the specification) | sign-off ir check, commit d21a736 |

The planned size is the netlist of the first synthesis, which replaced an estimate of about 53,000 cells made before the RTL was written. No unit was cut. Per unit it holds 25,106 cells in the order queues (estimate 8,000), 22,425 in the crossbar (17,000), 17,292 in the write buffers (15,000), 6,924 in the atomic store (3,000), 6,812 in the ingress units (6,000), 6,248 in the token stages (2,000) and 899 in the ring node and configuration (2,000). The order queues evaluate about a dozen W-bit compares and adders per slice in every cycle for the release rule, where one compare was estimated. The token stages pass 416 beat bits straight through to the write buffer and the atomic store, and each gets a buffer because synthesis keeps the hierarchy. In the crossbar, synthesis of the current RTL adds about 7,000 buffers and inverters to the output multiplexers and registers. The ingress units hold three pin slots per stream in place of one skid register, and the atomic store two beat registers and a gather register per stream in place of one staging register. The write buffers came out about 15% above the estimate, and the ring node and configuration below it. The specification, Units, gives the table and the reasons.

## RTL freeze

The RTL was frozen at commit 9fe5df5. One change has been made since, for a failing test: the order queue took the second beat of a compare-and-swap, held on the ingress through a core reset, as the start of a two-beat request and sent it with `req_last` low (sign-off's gate-level core_reset run from its first random start, and the RTL from seeds 13 and 30). It now counts a length-1 atomic as two beats only when its first beat does not end the request (commit b848432), and the testbench's core_reset run holds such a beat through a second reset. The scan netlist of that RTL holds 14,021 um2 of standard cells and the nine SRAM macros 9,983.0 um2, so 47% starting utilization at 1.5 to 1 keeps the die of 279.504 x 186.300 um and the core of 277.344 x 184.140 um, inset 1.08 um on every side (make floorplan-report on the floorplan database). After freeze an RTL change needs a reason from a report, a review or a failing test.

## Documents

The documents are in doc/, in reStructuredText:

- Yacuiba-IOU specification: the block, its floorplan and its clocking
- Yacuiba-IOU interface: pins, protocols and registers, enough to verify from
- Design review: the review of the plan and where each finding is covered
- Yacuiba-IOU integration notes: pin map, port budgets and clock latency, resets and bring-up, the configuration ring, scan, power, routing over the block and the hand-off views

runs/ holds the table of runs and a record of each run that decided something.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS counts), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform ($FLOW_HOME), Yosys with read_slang, KLayout with its Python module ($PYTHON_EXE), Icarus Verilog, Verilator, Python 3, and for `make model` the rumur package from Debian.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, testbench, coverage, mutants, the reference model's tests, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make synth floorplan place cts route eco final` | the flow stages, each saving a database under build/flow |
| `make trunk-route` | the clock trunks routed ahead of the signal nets on the globally routed database: a pad on M6 in each pin's own window, stubs from the pins to the pads, and each trunk's pads joined on M6 and M7; every later detailed route holds them as special wires, fenced on M6 and M7 for double spacing |
| `make estimate-gap GAP_GRT_DB=... GAP_ROUTE_DB=... GAP_SPEF=...` | slack, clock and data delay of the worst endpoints on the global route's estimate against the extracted wires, and each layer's extracted resistance and capacitance against the estimate; it judges nothing |
| `make eco` | the timing ECO on the routed database's extracted wires (over-slew clock leaves share pins with copies of their gate, late leaf drivers sized up in place, slew, setup and hold repair), the reroute of its route's last markers and of the signal nets at a trunk corner, with a fence at each such corner, and the corner mend, which runs each signal line end still at a trunk corner past the trunk's edge and checks every patch with the router's checker; the final database is the corner mend's output |
| `make corner-mend-faults` | the corner mend's check on two planted faults (no patch laid, one patch widened into its trunk), each in a folder of its own; it fails unless the check fails on both |
| `make timing-report TIMING_DB=...` | the flow's own setup, hold and slew report of a routed database on its extracted wires; it judges nothing |
| `make views` | the hand-off views of the final database: GDS and netlist in build/flow, and in build/flow/views the LEF abstract with the reserved M6 and M7 tracks open, SPEF at SS, TT and FF, the SDC of each mode and a Liberty timing model at SS, TT and FF, each written with its corner alone |
| `make views-commit` | copies the abstract and the timing models into views/, where sign-off's rebuilt check compares them with those just built |
| `make model-compare` | the SS and FF timing models against the block's own timing at the ports of `clk` on the final database; it judges nothing |
| `make signoff` | builds the level to its views from a clean checkout, runs the full `signoff run` and then the project's own checks (`RECORD=1` writes runs/signoff.csv) |
| `make scan-shift reset-x` | scan shift through all 16 chains of the final netlist; four-state reset simulation of the RTL in Icarus |
| `make rule-report clock-report floorplan-report` | the product's layout rules, insertion delay and port register spread, and utilization, outline, pin sides and SLVT share, each on a database (default the final one) |
| `make plant-rule-fault RULE_FAULT=... FAULT_DB=...` | writes a padding violation, a wire on a reserved track or a clock trunk wire on M4 into a database in place, for sign-off's fault runs on its copy |
| `make model` | the two Murphi models of the ordering protocol (outside CI) |
| `make function` | `signoff run` of lock, design, bench, coverage and mutants |

Each flow stage reruns when the content of its inputs changes. build/ is kept out of the repository.

## Status

signoff/pending lists one item, the read release rate. Its release run measures the slowest stream over 40 rounds of 160 reads per stream and reads 0.498 (119 reads in 239 cycles) on sign-off's seed, below the 0.5 per cycle of the requirements, and 0.498 or 0.496 on every one of seeds 1 to 100 (runs: Read release rate over many rounds). Once a stream's ordering queue has backed up, its single-ported memories have no spare cycle, so a release held a cycle at its slice port is made up only when the head FIFO already holds the next read (specification, Release rate).

The clock trunks run on M6 and M7 with a via stack to each pin. The kit's corner-to-corner spacing on M2 to M5 is wider than the gap between adjacent tracks, and the router leaves signal line ends at the trunks' via metal closer than that: its own patch for such a corner stops level with the trunk. The reroute stage after the timing ECO routes the nets at such a corner again with a fence at each, and the corner mend stage after it runs each line end still left at a trunk corner past the trunk's edge, then checks every patch with the router's checker in a session of its own (runs: Corner mend at the clock trunks). On the current level it laid 4 patches, and sign-off's routing and DRC checks passed.

- Closed: the RTL at full size, the testbench (twelve runs), coverage, the ordering models, the reference model, the floorplan, power grid, scan, clock tree, routing and finishing scripts, the crossings listed for sign-off, and the project's own checks (scan shift, four-state reset, layout rules, clock, floorplan).
- Passed in the sign-off of commit d21a736: lock, rebuilt, size, structure, design, bench, equivalence, coverage, crossings, mutants, RTL match, grid, placement, gate-level simulation (24 of 24, synthesized and final netlists), LVS, DRC, routing, slack, electrical, clocks, power, IR drop, parasitics, macros, corners, the constraint checks (sdc, constrained, exceptions) and faults (the three planted rule faults). Goals were open on the read release rate. Antenna has no rules in the kit. Its figures are recorded in runs/signoff.csv. The project's own checks in the same run passed: scan shift (16 chains, 20,583 flops), four-state reset, the rule report, the clock report (348.7 ps) and the floorplan report.
- Mutants: 30 of 30 caught over all modules and 20 of 20 in control logic (sign-off's mutants check, first on the testbench of commit 71260d8 and again in that run). The last survivor, the ring node's response synchronizer with its first stage on the inverted clock, is now caught by the testbench's check of the ring response time that the interface states.
- The testbench with the interface's notes on write lengths, `ERROR` events, the ring response time and credits passed sign-off's lock, design, bench, coverage and mutants stages (`--only`, 2 threads): 12 of 12 runs, 98.6% of lines and 97.7% of branches, and 30 of 30 and 20 of 20 mutants caught. Outside sign-off, the errors, ring, credits, mixed, core_reset and ring_reset runs passed from seeds 1 to 10, and credits from seeds 1 to 20. Gate-level simulation ran on this testbench in the sign-off of commit d21a736 and passed, 24 of 24.
- Known testbench weaknesses:
  - An event at the edge at which its kind's clear takes effect is not placed by the testbench, because that edge moves with the phase of the two clocks. The interface's rules for it and for the edges of `STATUS` and `ingressK_ready` around an access (Registers, Ingress protocol) are read from the RTL and not checked.
  - The ring response time is checked in the ring run at 850 MHz and at three other clock ratios (`clk` at 4 and 12 ns with `ring_clk` at 10 ns, and `ring_clk` at 4 ns with `clk` at 1.176 ns), on every access and behind forwarded words in three traffic shapes. The clocks are ideal, so a synchronizer that resolves one edge late is not modelled. A request sooner than four `clk` periods after the previous response is left untimed, and none came so soon.
  - The credits run checks that each port runs dry with beats waiting within 800 cycles, a deadline and not a figure of the interface, which bounds nothing there. The slowest port took 192 cycles in the credits runs from seeds 1 to 20.
- Open on the current level besides the pending item: the main route, the timing ECO's route and the reroute each leave signal line ends at a trunk corner (41 markers of the router's checker at a trunk on the main route's database, 2 after the reroute), and only the corner mend stage after the last route takes them past the trunk. Sign-off's DRC reads 107 of the die's 532 windows. The global route ended at setup +13.7 ps and hold +8.4 ps, short of the +25 and +10 ps set for starting the detailed route, and the timing ECO closes the rest on the extracted wires. Release 1.0 is not declared.
