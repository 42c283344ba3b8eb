Yacuiba-IOU
===========

Yacuiba-IOU is the ingress ordering unit of one host port of an AI accelerator's host memory aperture. It takes four PCIe ingress streams, splits posted writes at the interleave granule, hashes them to 16 L2 slice ports, stamps each piece with a per-slice sequence token and switches it through a 4x16 crossbar. A read or atomic waits in its stream's ordering queue until every earlier write of its stream has been acknowledged. The block is flat, in ASAP7 at 850 MHz, with nine SRAM macros, and a configuration ring on its own 100 MHz clock.

![Routed layout](runs/layout_timing_eco.png)

The design is **not signed off**. The flow runs from RTL to a routed GDS and the hand-off views. The table below gives the layout figures of the last level whose `make signoff` ended with only pending items open (commit 58600c1, runs: Timing ECO on the leaf driver tree's routed level): SIGNOFF OPEN, 29 checks passed, with the rule report failing on clock trunk wires below M6. The flow has since changed its route chain: the trunks are routed ahead of the signal nets and held as special wires in every later route, and on that level the rule report passes, LVS passes, and sign-off's first run failed only on DRC corner spacing and hold at 2 endpoints among the checks it reached; the fixes for both are in the flow and their run had not been signed off when this was written (see Status).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained write intake, uniform hash, 256 B granule | at least 3.5 beats per cycle, over 8,000 cycles | 3.72 over the run's 1,400-cycle window, which is shorter than the interface's | testbench workload run, sign-off bench stage |
| Read releases per stream, snapshots reached | at least 0.5 per cycle | 0.498, missed (slowest stream of 40 rounds; a release held a cycle at its slice port is not always made up, see Status) | testbench release run, sign-off bench stage of the current testbench |
| Acknowledgment to released request | at most 7 cycles | 7 | testbench latency run, sign-off bench stage |
| Planned size | 85,880 cells at TOKEN_WIDTH 6, macros included | 85,815 standard cells and 9 macros, current RTL | runs: First synthesis and the token width; sign-off size check, current flow |
| TOKEN_WIDTH | 6 to 8 | 6 | runs: First synthesis and the token width |
| Core clock at SS, 0.63 V, 100 C with OCV | 1.176 ns | WNS +11.4 ps, worst from a stream 3 ingress slot into a write buffer clock gate copy's enable, extracted (SRAM paths are estimates) | sign-off slack check, current flow |
| Hold at FF | met | WNS +6.7 ps, worst from ingress1_data[92] into its pin slot, extracted | sign-off slack check, current flow |
| Outline and starting utilization | 1.5 to 1, 47% | 279.5 x 186.3 um die, 47.0% | runs: First placement |
| Clock insertion delay at SS | at most 350 ps | 348.3 ps (mean 309.5 ps), extracted | make clock-report on the routed final database |
| Port registers from the mean clock arrival | within 5% of the period | 46.9 ps at SS, extracted; sign-off's port skew items pass (42.8 ps at SS) | make clock-report on the routed final database; sign-off clocks check |
| SLVT share | at most 28% | 16.86% of standard cells | make floorplan-report on the routed final database |
| Scan shift, 16 chains | every chain shifts | 20,583 flops pass | make scan-shift on the final netlist |
| Clock trunks on M6 and M7 | every trunk | 3,098 shapes below M6 on 280 trunks (open) | make rule-report on the routed final database |
| Global route overflow | none | 0 | runs table, row 19 |
| Detailed route | no violation | 0 after 10 passes, and 0 after the ECO's reroute | runs: Clock leaf drivers; Timing ECO on the leaf driver tree's routed level |
| DRC and LVS | clean | both pass (DRC on sampled windows) | sign-off drc and lvs checks, current flow |
| Slew at SS | at most 320 ps | 311.8 ps at worst, no pin over | sign-off electrical check, current flow |
| Clock pin slew at TT | at most 60 ps | 53.5 ps at worst, no pin over | sign-off clocks check, current flow |
| Static IR drop | at most 3% per rail | 0.89% on VDD, 1.28% on VSS (estimate: SRAM power from the specification) | sign-off ir check, current flow |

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
| `make eco` | the timing ECO on the routed database's extracted wires (over-slew clock leaves share pins with copies of their gate, late leaf drivers sized up in place, slew, setup and hold repair) and the reroute of its route's last markers and of the signal nets at a trunk corner; the final database is its output |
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

signoff/pending lists one item, the read release rate. Its release run measures the slowest stream over 40 rounds of 160 reads per stream and reads 0.498 (119 reads in 239 cycles) on sign-off's seed, below the 0.5 per cycle of the requirements, and 0.498 or 0.496 on every one of seeds 1 to 100 (runs: Read release rate over many rounds). Once a stream's ordering queue has backed up, its single-ported memories have no spare cycle, so a release held a cycle at its slice port is made up only when the head FIFO already holds the next read (specification, Release rate). The rule report's rows are gone, since it passes on the current route chain's final database; the failures of that chain's first sign-off below are not pending items, and a sign-off of the current flow would report them as failures until a run shows them fixed. The table above comes from the flow's `make signoff` at commit 58600c1 (runs: Timing ECO on the leaf driver tree's routed level), whose route chain laid 3,098 clock trunk shapes below M6.

The current route chain (runs: Clock trunks routed ahead of the signal nets, section "Trunks held as special wires"): the trunk stage routes every clock trunk on M6 and M7 with a via stack to each pin; each later detailed route holds the trunks as special wires, with obstructions one spacing wider around their M6 and M7 shapes so that signal wires keep double spacing, and gives them their wires back after. The main route ended at 0 markers in 9 passes, and no signal shape on M6 or M7 lies within 64 nm of a trunk. The timing ECO changes leaf nets only: the two leaves over the clock pin slew threshold each hand 8 of their 24 pins to copies of their gate, and one leaf driver is sized up in place. On that level's final database the rule report passes (0 trunk shapes off M6 and M7, 280 trunks) and the clock report reads 348.7 ps at SS (mean 300.5 ps). Its `make signoff` (commit a0ca060, stopped after its rtl stage) passed lock, rebuilt, size, structure, design, bench, equivalence, coverage, crossings, mutants, LVS, gate-level simulation, grid, placement, power, parasitics, electrical, corners and RTL match, with setup +15.0 ps; it failed DRC on 10 corner-to-corner misses on M3 between trunk via metal and signal wires (sampled windows), and hold by 2.5 ps at 2 shift endpoints into a clock pin that the ECO moved. Sign-off's routing and clocks checks run alone on the same database: clocks passed (16 of 16, clock pin slew within 60 ps at TT), and routing failed on 40 corner-spacing pairs between trunks and signal nets (34 on M3, 5 on M4, 1 on M5). The ECO now gives moved clock pins 15 ps more hold uncertainty for its repair (not yet read by sign-off), and its reroute routes again the signal nets at a trunk corner (104 on that database); about half come back with a corner, so the corner spacing to the trunks stays open: both a rule of twice the spacing on those nets and obstructions around the trunks' M2 to M5 shapes made the route stop on pins without an access point. IR drop and the planted rule faults have not run on this route chain.

- Closed: the RTL at full size, the testbench (twelve runs), coverage, the ordering models, the reference model, the floorplan, power grid, scan, clock tree, routing and finishing scripts, the crossings listed for sign-off, and the project's own checks (scan shift, four-state reset, layout rules, clock, floorplan).
- Passed in that run: goals (its release run measured one window and read 0.500), lock, rebuilt, size, structure, design, bench, coverage, crossings, mutants, equivalence, RTL match, grid, placement, gate-level simulation (24 of 24, synthesized and final netlists), LVS, DRC (sampled windows), slack, electrical, clocks, power, IR drop, parasitics, macros, corners, routing and the constraint checks (sdc, constrained, exceptions); antenna has no rules in the kit. Its figures are recorded in runs/signoff.csv. The project's own checks in the same run: scan shift (16 chains, 20,583 flops), four-state reset and the floorplan report pass; the clock report passes (348.3 ps); the rule report fails on clock trunk wires below M6.
- Mutants: 30 of 30 caught over all modules and 20 of 20 in control logic (sign-off's mutants check, first on the testbench of commit 71260d8 and again in that run). The last survivor, the ring node's response synchronizer with its first stage on the inverted clock, is now caught by the testbench's check of the ring response time that the interface states.
- The testbench with the interface's notes on write lengths, `ERROR` events, the ring response time and credits passed sign-off's lock, design, bench, coverage and mutants stages (`--only`, 2 threads): 12 of 12 runs, 98.6% of lines and 97.7% of branches, and 30 of 30 and 20 of 20 mutants caught. Outside sign-off, the errors, ring, credits, mixed, core_reset and ring_reset runs passed from seeds 1 to 10, and credits from seeds 1 to 20. Gate-level simulation has not run on this testbench.
- Known testbench weaknesses:
  - An event at the edge at which its kind's clear takes effect is not placed by the testbench, because that edge moves with the phase of the two clocks. The interface's rules for it and for the edges of `STATUS` and `ingressK_ready` around an access (Registers, Ingress protocol) are read from the RTL and not checked.
  - The ring response time is checked in the ring run at 850 MHz and at three other clock ratios (`clk` at 4 and 12 ns with `ring_clk` at 10 ns, and `ring_clk` at 4 ns with `clk` at 1.176 ns), on every access and behind forwarded words in three traffic shapes. The clocks are ideal, so a synchronizer that resolves one edge late is not modelled. A request sooner than four `clk` periods after the previous response is left untimed, and none came so soon.
  - The credits run checks that each port runs dry with beats waiting within 800 cycles, a deadline and not a figure of the interface, which bounds nothing there. The slowest port took 192 cycles in the credits runs from seeds 1 to 20.
- Earlier open items, on the level of the table (commit 58600c1): 3,098 clock trunk shapes below M6 laid by the detailed router (the project's rule report), and so sign-off's fault check, which cannot plant the three rule faults while the rule report fails on the clean database; each fault was seen to fail the report with its own line when planted by hand (runs, Hand-off views and timing models). Two trunk routes ahead of the signal nets did not meet the rule: with the windows of all trunks open at once it stalled at 37 markers, and in groups whose pin windows do not touch the second group held at 483 markers. The third attempt, the trunk route stage (a pad on M6 in each pin's own window, stubs to the pads, then each trunk's pads joined on M6 and M7 in a session of its own), routed all 280 trunks of the globally routed database with 0 markers and 0 trunk shapes off M6 and M7 in the rule report (runs, Clock trunks routed ahead of the signal nets). The first detailed route around those trunks held at 26 markers and stopped on the router's connectivity check on three trunks whose wires it had taken up; with the trunks held as special nets the route reached 0 markers but the router crashed writing its result back (pin access points). A later run cleared the stored pin access catalog before each route and copied the trunks' wires back after it (the router's write-back drops a special net's wires): the level routed with 0 markers, its rule report passed and sign-off planted and saw all three rule faults, but the router had not kept its spacing to the held trunks, so sign-off's routing, DRC and LVS checks failed (10 shorts between trunks and signal nets). Its ECO could not cut the one clock leaf over the slew limit, whose copy would need a trunk routed again (clock pin slew 61.14 ps at TT), and its latest clock pin reads 365.6 ps at SS. That run ended SIGNOFF FAIL (commit f34c390; runs, Clock trunks routed ahead of the signal nets), so the trunk stage went out of the route chain until the trunks were held as special wires (see above). The global route ended at setup +13.7 ps and hold +8.4 ps, short of the +25 and +10 ps set for starting the detailed route; the timing ECO closed the rest on the extracted wires (runs, Clock leaf drivers; Timing ECO on the leaf driver tree's routed level). Release 1.0 is not declared.
