Clock leaf drivers
==================

The tree of runs "Clock gates higher in the tree" missed the insertion limit on its routed level (419.1 ps at SS against 350) and sign-off's clock pin slew at TT (209.1 ps at 85 pins against 60). A gated register sat the clock gate and a subtree of three levels deeper than an ungated one, and moving the gates up the tree moved that gap up with them. Its worst setup path was that gap: a gated launch at 311.1 ps against an ungated capture at 235.2 ps. The gates were the synthesized ICGx1, which drove whole subtree nets, and their leaves gave the slew misses.

Structure
---------

Each register and SRAM clock pin now hangs exactly one stage below the trunk (flow/clock_leaf_drivers.tcl, before the tree is built). The clock pins of each of the 88 clock gates, and the ungated ones, are bisected by location into clusters of at most 24 pins within 25 um of width plus height. Each cluster gets its own driver at its centroid: a copy of its clock gate with the gate's enable and ``test_mode`` nets, or a buffer. The tree builder is then given only the two root nets (``-clk_nets {clk ring_clk}``), so it builds the H-tree down to the drivers' clock inputs and nothing below them. The specification, Clocks, gives the structure and its stage budget, and the design review (rows 21 to 27) the faults that a review of that section found before it was built.

Trials
------

All trials ran on the placed database of commit 24cbd4b outside the flow's folder, on two threads, and were judged at the clock tree with placement parasitics and clock wires at the M6 estimate (scratch scripts, not committed). Figures are the registers' and SRAMs' clock arrivals at SS, and the slowest clock pin's slew at SS with the drivers as placed, before timing repair.

=== ==========================================================  =======  =======  =======  ========
No. Trial                                                        Min      Mean     Max      Slew
=== ==========================================================  =======  =======  =======  ========
A   24 pins a cluster, no span limit                            289.0    335.1    378.2    176.0
B   24 pins within 25 um                                        238.9    \-       329.5    62.2
C   B, tree's sink clusters of 20 within 80 um                  286.0    \-       357.5    63.5
D   32 pins within 30 um, ICGx8DC and BUFx12 drivers            312.2    \-       386.4    57.1
E   B without ``-no_insertion_delay``                           256.4    299.6    329.5    62.2
F   E with ``-balance_levels`` and ``-no_insertion_delay``      256.4    \-       329.5    62.2
G   F, driver size by cluster size (ICGx1 to ICGx4)             235.1    \-       327.1    62.2
I   E, tree buffers BUFx12 to BUFx24, BUFx24 root               249.0    284.9    313.5    62.3
J   I, a buffer every 60 um on the H-tree's segments            259.1    \-       317.8    62.2
K   I, tree's sink clusters of 20 within 60 um                  260.2    \-       324.7    62.7
L   I, tree's sink clusters of 5 within 30 um                   293.5    \-       363.7    62.2
=== ==========================================================  =======  =======  =======  ========

Left free, the tree builder built a tree of its own below every cluster driver (a first attempt at A, stopped once its log showed it), so every trial gives it only the two root nets. A span limit on the clusters (B) took the largest cluster from 137.5 um to 24.9 um and the slowest leaf from 176.0 to 62.2 ps. The builder's own options for its latency and levels changed nothing once it built no tree below the drivers (E, F). Its sink clustering did worst when it made fewer, larger groups (C, D), since each group then spanned more wire, or many small ones (L), which added H-tree levels. The trunk stages took 65 to 70 ps each on BUFx12 with fan-outs of 11 to 16 (E), and BUFx16f and BUFx24 in the tree took about 15 ps off each (I). In I the latest pin was an SRAM's, at 313.5 ps behind a BUFx4 of 56 ps, and the slowest leaf was a cluster of 24 pins on an ICGx4.

The flow took trial I with two changes: a BUFx12 on each SRAM clock pin, and ICGx5 or BUFx12 on clusters of more than 12 pins. ICGx8DC was tried first for those clusters, and the detailed placer could not legalize any of them::

  [INFO DPL-0034] Detailed placement failed on the following 419 instances:
  [ERROR DPL-0036] Detailed placement failed.

With ICGx5 in their place the same database legalized with a largest move of 10.3 um.

The flow
--------

``make route-global NUM_CORES=12`` from the placed database of commit 24cbd4b, with the leaf drivers, slew and capacitance repaired with a margin of 20% at the clock tree and global route stages, and setup and hold margins of 20 and 10 ps after the tree and of 30 and 20 ps after the global route. The tree stage's log::

  clock leaf drivers: 1281 copies of 88 clock gates, 285 buffers
  [INFO CTS-0098] Clock net "clk"
  [INFO CTS-0099]  Sinks 1932
  [INFO CTS-0102]  Path depth 3 - 4
  port balance: 0 delay buffers; last round mean 283.5 ps at SS, 0 early leaves, 0 late arrivals (window 41.2 ps)

``make clock-report CLOCK_DB=build/flow/4_cts.odb`` on the repaired clock tree database::

  PASS  SS: 20492 pins (9 SRAM), min 252.2 ps, mean 285.0 ps, max 308.6 ps, skew 56.4 ps
  info  FF: 20492 pins (9 SRAM), min 177.8 ps, mean 201.9 ps, max 223.0 ps, skew 45.2 ps
        SRAM clock pins at SS: 269.8, 270.4, 283.4, 284.4, 284.6, 288.5, 288.7, 289.8, 289.8 ps

The clock pins' slew at TT on the same database, with TT Liberty and the flow's estimate, was at most 38.4 ps (median 24.0 ps). No clock pin was over 50 ps, so the leaf split added no buffer and every port register group stayed within 27.2 ps of its mean at SS.

============================  ============  ============  =================
Clock tree stage, SS          Gates up      Leaf          Target
                              the tree      drivers
============================  ============  ============  =================
Latest register or SRAM       420.3 ps      308.6 ps      320 ps
Skew over the registers       152.5 ps      56.4 ps       80 ps
Mean arrival                  349.1 ps      285.0 ps      \-
Setup before repair           -9.7 ps       -57.9 ps      \-
Hold buffers after the tree   5,965         5,725         \-
============================  ============  ============  =================

Setup before repair is worse. Its worst path runs from an ingress read slot through the token stage into the enable of a write buffer entry gate's copy, which is clocked at 215.5 ps against the launch at 289.8 ps, and the copy's own setup takes 40.9 ps more::

  g_stream[3].u_ingress/read_slot[2]$_SDFFE_PN0P_/CLK          289.8
  ...
  g_stream[3].u_write_buffer/g_entry[1].u_entry_gate/u_cell_leaf3/ENA (ICGx5_ASAP7_75t_SL)   1394.4
  clock network delay (propagated)     215.5
  library setup time                   -40.9
  slack (VIOLATED)                     -58.5

Repair after the tree reached +20.3 ps of setup and +10.0 ps of hold.

Global route
------------

The first global route of this tree repaired setup with a margin of 30 ps and then hold with a margin of 20 ps. Setup reached +30.6 ps, and the hold repair then found 17,624 endpoints under its margin on the routed parasitics and had not finished after 27 minutes, so it was stopped. A hold margin of 25 ps after the tree instead, on placement parasitics, stopped at the buffer limit::

  final |       1 |   19653 |            0 |    +5.7% | -12.615 | -185.148 | u_crossbar/ack_token[19]$_DFF_P_/D
  [ERROR RSZ-0060] Max buffer count reached.

With 10 ps after the tree and 10 ps at the global route, the hold buffers of the global route took setup from +30.6 to +1.3 ps (hold +7.8 ps). The hold repair now keeps the setup margin (``-setup_margin``). That global route ended at setup +22.7 ps and hold +6.8 ps, and its detailed route was stopped for the fault below. The run of the flow with that fault mended ended at::

  [INFO GRT-0018] Total wirelength: 1548960 um
  [INFO RSZ-0032] Inserted 820 hold buffers.
  setup worst_slack 13.7 ps tns 0.0 ps
  hold worst_slack 8.4 ps tns 0.0 ps

There was no overflow on any layer (M6 at 29.4% and M7 at 7.7% of their capacity). The worst setup paths run from the atomic store's priority pointer into the operand SRAM (+13.7 to +23.1 ps, typical-only SRAM view). Both figures fall short of the +25 ps of setup and +10 ps of hold that we set for starting the detailed route. The detailed route was started on this database all the same, since a stronger hold repair at this stage did not finish in the time it was given, and the timing ECO on the extracted wires exists for the rest.

The floorplan report on the globally routed database: 99,189 standard cells (15,692 um2, 50.3% of the core with the macros), SLVT 16.96% of instances.

A clock gate copy without a clock
---------------------------------

Before the detailed route of this database had finished, sign-off's equivalence check was run on a copy of the globally routed database in place of the final one (``signoff run --only equiv``, outside the flow's folder)::

  FAIL  equiv        5 of 6 items passed, 86 s
        fail clocks: 24 of 20593 registers' clocks and edges differ from the synthesised netlist: g_stream[2].u_ingress.g_slot[0].data[0], ...

All 24 registers hang on one copy of the clock gate of stream 2's first ingress slot, ``u_slot_gate/u_cell_leaf7``, whose clock pin was on no net. It was already unconnected on the clock tree stage's database and on the databases of trials B, E and I, right after ``clock_tree_synthesis``, so the tree builder left that one sink out. The copy stands at the same location as another leaf driver. The clock tree stage now joins any leaf driver left without a clock to the tree net of the nearest connected leaf driver (here 0.0 um away), and it stops when any register, SRAM or leaf driver clock pin is on no net. That check failed on trial I's database, naming the copy, and passed once the copy was joined. The detailed route of the database above was stopped in its fourth pass, and the flow was run again from the clock tree stage; the figures of the global route above are from that run.

Detailed route
--------------

``make route NUM_CORES=12`` (commit 87371eb) routed the globally routed database in 42 minutes with a peak of 22.1 GB. The router's counts after its ten passes were 58,208, 15,683, 13,532, 1,468, 231, 72, 20, 6, 6 and 0.

Sign-off
--------

``make signoff NUM_CORES=14 RECORD=1`` on that route (commit 87371eb; the views were built and committed first with ``make views-commit``)::

  FAIL  rebuilt      1 of 2 items passed, 0 s
        fail views/yacuiba_iou_*.lib: 3 files are committed and 5 built: yacuiba_iou_fast.lib, yacuiba_iou_slow.lib
  OPEN  electrical   11 of 13 items passed, 969 s
        fail slew/func/SS: 8 pins over; worst u_crossbar/_25843_/B2 0.3246 ns (at most 0.32), u_crossbar/place17266/A 0.3245 ns (at most 0.32)
  OPEN  slack        39 of 42 items passed, 971 s
        fail setup/func/SS: -0.008553 ns (at least 0), u_atomic_store/priority_pointer[1]$_SDFFE_PN0P_/QN to u_atomic_store/u_operand_ram/u_macro/wd_in[192]; 8 of 43481 endpoints miss, by 0.03689 ns in all
        fail hold/func/FF: -0.00561 ns (at least 0), slice00_ack_stream[1] to u_crossbar/ack_stream[1]$_DFF_P_/D; 75 of 43476 endpoints miss, by 0.1089 ns in all
  OPEN  clocks       14 of 16 items passed, 2372 s
        fail slew/func/TT: 60.107 ps (at most 60), g_stream[3].u_write_buffer/g_entry[4].data[104]$_DFF_P_/CLK; 1 of 20593 pins over
  OPEN  faults       0 of 3 items passed, 88 s
  SIGNOFF FAIL yacuiba_iou (not signed off): 25 passed; failed: rebuilt; open: slack, clocks, electrical, faults

The two timing models that the rebuilt check counted were left in the build folder by the views of an earlier naming, and a clean checkout has none. Once they were removed, ``signoff run --only rebuilt`` passed 4 of 4. Equivalence passed (6 of 6), and so did gate-level simulation (24 of 24). The project's own checks in the same run::

  scan-shift: PASS, 16 chains, 20583 flops
  reset-x: PASS, 37 control outputs known at every checked edge
  FAIL  trunk shapes off M6 and M7 away from a pin: 3035           (M2 49, M3 263, M4 744, M5 1979; 280 trunks)
  FAIL  SS: 20516 pins (9 SRAM), min 256.8 ps, mean 308.5 ps, max 352.0 ps, skew 95.2 ps
        SRAM clock pins at SS: 274.4, 274.9, 288.5, 290.5, 299.0, 299.4, 302.0, 309.1, 326.2 ps
  PASS  SLVT 16.96% of 99189 instances (limit 28%)

================================  ==================  ==============  ==========
Routed level, extracted           Gates up the tree   Leaf drivers    Limit
================================  ==================  ==============  ==========
Insertion delay at SS, latest     419.1 ps            352.0 ps        350 ps
Skew over the clock pins at SS    158 ps              95.2 ps         \-
Clock pin slew at TT              209.1 ps, 85        60.1 ps, 1      60 ps
Slew at SS                        391.3 ps, 140       324.6 ps, 8     320 ps
Setup at SS                       -21.7 ps, 13        -8.6 ps, 8      0
Hold at FF                        -9.8 ps, 11         -5.6 ps, 75     0
Trunk shapes below M6             15,383              3,035           0
Static IR drop, VDD and VSS       0.68, 0.48%         0.89, 1.28%     3%
================================  ==================  ==============  ==========

Figures after a comma are the number of pins or endpoints.

The latest pins moved from the gated subtrees to stream 1's order queue registers, 43.5 ps above the clock tree stage's estimate of 308.6 ps. The worst hold misses are input port paths (slice acknowledgments, ingress data and headers) into their registers; the other endpoints of the 75 were not read one by one. Not run on this level: the timing ECO, the flow's own timing report, and a route with the trunks held.
