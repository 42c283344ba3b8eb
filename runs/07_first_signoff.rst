First sign-off of the routed level
==================================

The detailed route of the flow's ``make signoff`` run (commit 17ce049, runs, Routing) was finished without the timing ECO and taken through the whole sign-off once. The flow's own finishing script and GDS command ran on the routed and filled database in a folder beside the flow, and ``signoff run`` read those files through a copy of the configuration that names them (8 jobs, every check). The run read the pending list as it stood at commit e656b46.

Results
-------

====================  =========  ===========================================================================
Check                 Verdict    Figure or failure
====================  =========  ===========================================================================
lock, size            pass
design, bench         pass       twelve runs
coverage, mutants     pass       30 of 30 and 20 of 20 mutants caught
structure, equiv      pass (1)   equiv compared with ``scan_en`` at 0, scan outputs left out
rtl, crossings        pass (1)
antenna               pass (1)   the kit has no antenna rules
placement, grid       pass (1)
lvs                   pass (1)   SRAMs taken as their LEF pins; metal traced to cell pins, no device extracted
drc                   pass (1)   107 of the die's 532 windows; 66,433 markers in 16 rules that stock blocks also break, not judged
corners, parasitics   pass (1)   one set of RC rules serves both corners
power                 pass (1)   SRAM power from the specification's 2 mW per macro, so power and IR are estimates
gatesim               fail       6 of 24 items: synthesized and final netlists from random and all-ones starts
electrical            fail       slew at 190 pins at SS, worst 6.26 ns at the clock gates' SE pins; one output 23.46 fF over 23.04
slack                 fail       setup -18.9 ps at SS (9 endpoints); hold -13.8 ps at FF (188 endpoints), -1.5 ps at TT (5)
macros, sdc           pass (1)
constrained           pass (1)   ``rst_n`` and ``ring_rst_n`` timed by their maximum delay alone
exceptions            pass (1)
clocks                fail       port registers 63.0 ps from the mean at SS (333 of 6,159 over 58.8 ps); clock pin slew 204.6 ps at TT at 167 pins (limit 60)
====================  =========  ===========================================================================

(1) Each of these failed only on the rule that a pending row under which nothing fails must be removed, since the rows were written before this run. The remaining checks (routing, ir, goals, levels, faults, record) had not reported when this record was written, 89 minutes into the run.

Findings
--------

- **Gate-level simulation.** The mixed, granule, errors and core_reset runs fail on the synthesized netlist from some random or all-ones starts, and mixed and granule on the final netlist, for example ``write beat slice 9 stream 3 token 3 ..., expect file has ... token 0`` (granule, all ones) and ``22 snapshots of stream 0 were never used`` (mixed). Every run passes on the RTL and from the other starts. Sign-off's starts fill the registers and the SRAM models alike, so either state that reset does not set or an SRAM word read before it is written reaches the outputs. The cause has not been found.
- **Slew.** The scan enable pins of the clock gates see a slew of about 6 ns: the net that drives them is held at 0 by case analysis in the flow's constraints, so no repair step buffered it.
- **Clock pin slew.** 167 register clock pins see up to 204.6 ps at TT, for example ``g_stream[2].u_order_queue/head_hdr[44]``, against the kit's 60 ps; the leaf nets concerned have not been read yet.
- **Slack.** The worst setup path is a clock gate enable, from ``g_stream[3].u_ingress/read_slot[0]`` into ``g_stream[3].u_write_buffer/g_entry[7].u_entry_gate``. The hold misses are mostly ports into the crossbar's acknowledgment registers at FF (``slice08_ack_token[5]`` to ``u_crossbar/ack_token[53]``). Global-route parasitics had shown +0.7 ps and +5.0 ps.

Own checks
----------

The project's own checks ran on the same finished database and netlist:

================  =========  ==========================================================================
Check             Verdict    Figure
================  =========  ==========================================================================
scan-shift        pass       16 chains, 20,583 flops, in the restitched order, 1,559 cycles in 232 s
floorplan-report  pass       outline 1.5003, pins on their sides, SLVT 19.5% of 101,103 cells
rule-report       fail       14,987 clock trunk shapes on M2 to M5 away from a pin; padding, reserved tracks, trunk spacing, signal and supply layers pass
clock-report      fail       insertion delay 498.1 ps at SS (limit 350); 2,351 drivers without parasitics
================  =========  ==========================================================================

The router was given M6 and M7 as clock layers, but routed the trunks' branches below them as well, so the trunk rule of the product fails. The clock report's unannotated drivers are the tree's dummy loads (``clkload*``), whose outputs drive no net; the report counts them as a failure of its parasitics, and should leave such drivers out. With extracted wires the port registers lie up to 66.7 ps (ingress inputs) and 64.9 ps (slice requests) from the mean arrival at SS, against 58.8 ps.

Timing ECO
----------

The flow's own run went on into its timing ECO stage. On the extracted wires it read setup -18.9 ps and hold -12.1 ps, close to the sign-off figures, put 182 delay buffers ahead of early port registers and 303 hold buffers in, and legalized them. Its global route, started with ``global_route -start_incremental`` on the database read from disk, reported a global adjustment of 0% and ran the extra passes of a full route, so every net got new guides. The detailed route that followed had 2,444,192 violations at 30% of its first pass, after 15 minutes. The ECO was stopped. The stage needs a way to route only the touched nets against the existing wires before it can be used.

The routed layout, drawn from the finished database with ``make picture PICTURE_ROUTES=1``:

.. image:: layout_routed.png
