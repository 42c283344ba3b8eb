Detailed route and sign-off of the changed RTL
==============================================

The flow of the previous record (commit b848432, ``make route NUM_CORES=12``) was in the fourth pass of its detailed route when its working session ended, and that run was lost with it. The detailed route was started again from the same globally routed database, on the same 12 threads, and repeated the lost passes' counts exactly.

Detailed route
--------------

=====  ==========  ==========
Pass   Violations  Time (min)
=====  ==========  ==========
0      67,012      43
1      17,430      52
2      15,006      39
3      1,730       23
4      319         5
5      52          1.4
6      15          1.7
7      11          0.6
8      10          0.8
9      10          0.6
10     7           0.6
11     7           0.6
12     0           1.5
=====  ==========  ==========

The route ended clean after 13 of its 24 allowed passes, in 2 hours 51 minutes, with a peak of 23.3 GB. It laid 1.378 m of wire (M2 238,782 um, M3 395,336, M4 340,434, M5 210,244, M6 152,346, M7 41,036) and 1,420,039 vias. The two tracks between each header and snapshot SRAM (runs, Fixes after the first sign-off) removed the four M4 markers that the first route kept.

Timing on the extracted wires
-----------------------------

The ECO stage extracts the routed wires with the platform's rules before it repairs anything. Its first line read:

::

  routed: setup worst_slack -40.5 ps tns -695.0 ps, hold worst_slack -28.5 ps tns -10051.0 ps

The global route had shown 0.0 ps and +0.3 ps on its own parasitics. The misses come from the difference between the global route's estimate and the extracted wires.

Timing ECO
----------

The ECO stage ran twice on this routed database, in a copy of the build folder beside the flow.

- **First try (commit 6c1882a).** It stopped at its clock leaf split with ``invalid command name "NULL"``. The leaf split and the port balance name their buffers by round, and the ECO's first round asked for names that the clock tree stage had already given, so ``dbInst_create`` returned NULL. Both scripts now take a tag for a later stage's names, and the leaf split stops with a message if a name is taken (commit 6bdf3cd). The clock tree stage sets no tag, so its names and its database are unchanged.
- **Second try (commit 6bdf3cd).** ``repair_design`` mended 26 slew violations with 26 buffers. The port balance put in 355 delay buffers in three rounds (199 early leaves, then 36), with a mean arrival of 459.6 ps at SS and 2,431 port registers later than its window. Setup repair swapped the threshold voltage of 8 cells and reached +1.1 ps. Hold repair found 1,238 endpoints and put in 1,215 hold buffers, to +5.0 ps; new nets are timed on wire load models there, since they have no extracted wires. Legalization moved 1,624 cells, at most 19.3 um.
- **Its detailed route did not converge.** The stage keeps guides only on the nets it routes again, so that the router takes up those alone. Even so, its first pass reported no violation at 10% and 20%, and 2,551,693 at 30%, about 16 minutes in. That is the same failure as the first ECO attempt in runs, First sign-off of the routed level (2,444,192 at 30%), when every net kept its guides. Clearing the guides is therefore not the cure, and the cause has not been found. The run was stopped. The retry that the stage makes when the router stops on a pin without an access point never ran, since the router did not stop that way.

The final database therefore still comes from the detailed route, without the ECO. The ECO session held 33.6 GB during its detailed route. With the sign-off run beside it, the machine had 0.6 GB left, so the sign-off run was stopped and started again once the ECO had been stopped.

GDS
---

The first ``make signoff`` to reach the GDS step stopped there: ``Cannot determine format from filename in Layout.write``. KLayout takes the stream format from the file name, and the step wrote to ``6_final.gds.tmp``. The file in progress is now ``6_final.partial.gds`` (commit 04e78bb). The first sign-off had written its GDS by hand, outside the flow.

Sign-off
--------

``make signoff RECORD=1 NUM_CORES=12`` ran in the flow's own folder on the final database above (commit 6c1882a with the GDS fix of 04e78bb picked onto it), after its first start had been stopped for the ECO. Its checks as they reported:

====================  =========  ===========================================================================
Check                 Verdict    Figure or failure
====================  =========  ===========================================================================
lock, size            pass
structure, design     pass
bench, coverage       pass       twelve runs; figures as in the README
crossings             pass
mutants               pass       30 of 30 and 20 of 20 caught
equiv, rtl            pass       compared with ``scan_en`` at 0, scan outputs left out
grid, placement       pass
gatesim               pass       24 of 24, the synthesized and the final netlist
lvs                   pass       SRAMs taken as their LEF pins; metal traced to cell pins
drc                   pass       107 of the die's 532 windows; 65,605 markers in 18 rules that stock blocks also break, not judged
power, parasitics     pass       SRAM power from the specification, so power and IR drop are estimates
ir                    pass       0.93% on VDD and 0.81% on VSS, static, fed over the M9 pin shapes
macros, corners       pass
sdc, constrained      pass
exceptions            pass
clocks                open       port registers up to 84.1 ps from the mean at SS (1,160 of 6,160 over 58.8 ps); clock pin slew 181.6 ps at TT at 101 pins (limit 60)
electrical            open       slew at 129 pins at SS, worst 401.3 ps at ``leaf_split_1_90935_1/A`` (limit 320 ps)
slack                 open       setup -40.5 ps at SS (56 endpoints, -695 ps); hold -28.5 ps at FF (1,076), -5.9 ps at TT (4); output hold -6.2 ps at FF (100)
frozen, rebuilt       N/A        nothing frozen; no committed view listed
antenna               N/A        the kit has no antenna rules
====================  =========  ===========================================================================

The rest reported after 104 minutes:

====================  =========  ===========================================================================
Check                 Verdict    Figure or failure
====================  =========  ===========================================================================
routing               fail (1)   every item but the pending rule passes
goals                 pass
record                fail (1)   20 figures written to runs/signoff.csv
levels, faults        N/A        no hardened block; no planted fault listed
====================  =========  ===========================================================================

(1) Each failed only on the rule that a pending row under which nothing fails must be removed; both rows were written before the run and are now gone. The verdict was ``SIGNOFF FAIL`` (24 passed; failed: routing, record; open: slack, clocks, electrical). Without those two rows the same results leave slack, clocks and electrical open, each on the pending list.

The worst setup path runs from ``u_atomic_store/priority_pointer[0]`` into the operand SRAM's write data ``wd_in[202]``, and five of its last cells are hold buffers from the flow's hold repair (0.21 ns together); the SRAM views are typical only, so the figure is an estimate. The worst hold path at FF runs from an ingress slot register to a write buffer entry (``g_stream[3].u_ingress/g_slot[1].data[9]`` to ``g_stream[3].u_write_buffer/g_entry[4].data[9]``). Of the slew misses at SS in the functional mode, the worst two are the inputs of two clock leaf split buffers, which the split hangs on the leaf buffer's input net wherever their groups lie; about 100 are on the crossbar's data logic (up to 388 ps), and a few on clock leaf buffers' inputs and write buffer and order queue nets. The ECO's ``repair_design`` had found 26 slew violations on the extracted wires, so the two figures come from different timers and have not been compared.

The project's own checks ran on the same final database (``make -k own-checks``, with the SPEF of the hand-off views):

- scan-shift: PASS, 16 chains, 20,583 flops.
- reset-x: PASS, 37 control outputs known at every checked edge.
- rule-report: padding, reserved tracks (0 shapes of 4,742,846), trunk spacing (0 of 828 trunks), signal layers and supply shapes pass; 15,803 trunk shapes lie on M2 to M5 away from a pin (FAIL), for example short M4 and M5 jogs of ``clknet_leaf_21_clk``, a net that feeds clock gates.
- clock-report: FAIL on insertion delay, 555.6 ps at SS at the latest pin (mean 457.1 ps, earliest 327.1 ps), all ten latest on the entry 6 clock of stream 3's write buffer; SRAM clock pins 434.7 to 470.7 ps. Port registers at SS lie up to 80.6 ps from their group's mean (slice requests; ingress inputs 57.3 ps).
- floorplan-report: PASS; die 279.504 x 186.300 um, pins on their planned sides, SLVT 18.35% of 108,710 cells, 16,315 um2 of standard cells and 9,983 um2 of macros (51.49% of the core).

The layout, drawn from the final database with ``make picture PICTURE_ROUTES=1``:

.. image:: layout_signoff.png


Next steps
----------

- Timing ECO: find why the detailed router counts millions of violations in an ECO on the routed database with the guides on the touched nets only. Where the cause cannot be found, route the ECO in a scratch session from the DEF, with the untouched nets held as special wiring.
- Leaf split: hang each new leaf buffer on its own branch, not on the leaf buffer's input net, so that the split moves no slew upstream.
- Insertion delay: clone the clock gates so that each drives one leaf cluster, which removes most of the gated trees' depth (runs, Fixes after the first sign-off).
- Hold: the write data of the operand SRAM gets its hold buffers at the expense of setup; the ingress ports carry most of the remaining hold misses at FF.
- Clock trunks: the detailed router's jogs below M6 on nets that feed clock gates.
