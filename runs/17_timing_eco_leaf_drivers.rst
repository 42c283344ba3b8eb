Timing ECO on the leaf driver tree's routed level
=================================================

The routed level of the leaf driver tree (runs, Clock leaf drivers) was signed off without the timing ECO and left setup -8.6 ps at 8 endpoints, hold -5.6 ps at 75 endpoints, slew over 320 ps at 8 pins, one clock pin at 60.1 ps at TT and the latest clock pin at 352.0 ps at SS. The ECO stages (``make eco``) ran on that routed database (commits cd24dbb to 283e5e8, 12 threads), and the final database is now the ECO reroute's.

Causes
------

- Clock pin slew: the one pin over 60 ps at TT (60.1 ps, 70.9 ps at SS) hangs on ``g_stream[3].u_write_buffer/g_entry[4].u_entry_gate/u_cell``, an ICGx5 that drives 24 pins, the most that a leaf cluster may hold. Its 15 slowest pins at SS are all on that leaf (65.8 to 70.9 ps); the next leaf is below 66 ps.
- Insertion delay: the latest pins (352.0 ps) sit under the trunk buffer ``clkbuf_leaf_153_clk``, whose branch from ``clkbuf_5_25__f_clk`` takes 67.4 and 60.3 ps at SS for 34.5 and 14.0 fF: most of it is the trunk wires' resistance, which the clock tree stage estimates at M6 and which the detailed route laid partly on M2 to M5 (runs, Clock trunks routed ahead of the signal nets). The ECO cannot move the trunk wires, so it speeds up the leaf stage under the late branches.
- Setup, hold and slew: the residue of the global route's repair on estimated wires (runs, Global route estimate against extracted wires).

Fix
---

``flow/eco_clock.tcl``, run by the ECO before its repairs, on the extracted wires at SS:

- A leaf whose slowest clock pin is over 66 ps at SS (about 56 ps at TT, at the 15 to 18% by which this level's SS slews lie above TT) is cut in two along the longer side of its pins' box; the far half gets a copy of the leaf driver with every input on the same net, so a clock gate's copy keeps its enable and test enable and the registers keep their stage count.
- A leaf driver with a pin later than 340 ps at SS is sized up one step (BUFx8 to BUFx12, BUFx12 to BUFx16f, ICGx4 to ICGx5). A second and third step were tried on a copy of the session first: they made the latest pin later (352.5 ps), since the larger inputs of all leaf drivers on one trunk net load that net and the whole branch arrives later. One step read 347.1 ps with thresholds of 340 and 344 ps alike.

The ECO then repairs slew with a 5% margin, and setup and hold to 8 ps. The clock leaf split and the port register balance of earlier ECOs are no longer run. The detailed route of the ECO stopped three times on a scan flop's SE pin without an access point (DRT-1231), on scan enable nets that the ECO had not touched. The router's error names no pin, so the stage now reads the pins from the router's output, and their nets are routed again (commits 1a9bb59 and 283e5e8).

ECO
---

From ``reports/5_3_eco.rpt`` (slack from the ECO's own session on the extracted wires, SS and FF)::

  routed: setup worst_slack -8.6 ps tns -36.9 ps, hold worst_slack -7.8 ps tns -388.6 ps
  clock leaves: clock_leaf_buffer82 352.0 ps at SS, BUFx12_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL
  clock leaves: g_stream\[3\].u_write_buffer/g_entry\[4\].u_entry_gate/u_cell (ICGx5_ASAP7_75t_SL) 70.9 ps slew at SS, 12 pins cut in two, copy eco_leaf_copy_1
  clock leaves: after: worst clock pin slew 65.0 ps at SS, latest clock pin 347.1 ps at SS (the cut nets without parasitics)
  repaired, extracted parasitics on the nets that kept their pins: setup worst_slack 10.4 ps tns 0.0 ps, hold worst_slack 8.0 ps tns 0.0 ps
  cells new, resized or moved: 671; removed: 808768; nets routed again: 1330 (688 had wires)

Twenty-two leaf drivers were sized up; one, already an ICGx5, had no larger size. The split line counts the pins left on the old driver (12 of 24), and "removed" counts the fillers taken out before the repair. The electrical repair put in 5 buffers, the setup repair resized 8 cells (7 threshold voltage swaps), and the hold repair found 1,305 endpoints within 8 ps and put in 636 hold buffers.

==============================  ===========  ===========  ==========  ============
Route                           Passes       Markers      Time (min)  Peak memory
==============================  ===========  ===========  ==========  ============
ECO route (after 3 stops)       9            2,016        15.4        28.4 GB
ECO reroute, round 1            9            0            20.0        22.5 GB
==============================  ===========  ===========  ==========  ============

The ECO route went from 3,849 markers to 2,134 in its first two passes (6.5 and 6.8 minutes) and then held at about 2,020, since in its later passes the wires of untouched nets are fixed. Its markers were 1,038 shorts, 604 end-of-line keep-outs, 137 metal spacing, 115 end-of-line spacing, 102 cut spacing and 20 cut shorts, on M2 (645) to M6 (143), and named 923 nets, most of them new repair nets in the crossbar. The reroute took all 923 afresh (649 with the main route's guides) and went 9,958, 910, 543, 110, 17, 6, 5, 5 and 0.

Clock report on the ECO's level
-------------------------------

``make clock-report CLOCK_SPEF=build/flow/views/yacuiba_iou_SS.spef`` on the final database::

  PASS  SS: 20516 pins (9 SRAM), min 257.8 ps, mean 309.5 ps, max 348.3 ps, skew 90.5 ps
  info  FF: 20516 pins (9 SRAM), min 189.6 ps, mean 230.7 ps, max 273.7 ps, skew 84.0 ps
        latest pins at SS:
            348.3 ps  g_stream[1].u_order_queue/entry_reached[26]$_DFF_P_/CLK
  RESULT PASS: 2 checks

The latest pins are still stream 1's order queue registers, 1.2 ps later than the ECO's own estimate of 347.1 ps, since the resized drivers' trunk nets were routed again.

Sign-off
--------

The first ``make signoff NUM_CORES=11 RECORD=1`` on this level (commit b9716e1, views committed first with ``make views-commit``) failed slack, electrical and clocks only because each still had a pending row under which nothing failed. With those rows and the clock report's taken out (commit 58600c1), ``make signoff NUM_CORES=11 RECORD=1`` ran again on the same build::

  PASS  electrical   13 of 13 items passed, 867 s
  PASS  slack        42 of 42 items passed, 869 s
  PASS  clocks       16 of 16 items passed, 2150 s
  OPEN  faults       0 of 3 items passed, 65 s
  SIGNOFF OPEN yacuiba_iou (not signed off): 29 passed; open: faults; not applicable: frozen, antenna, levels, record

Its worst items::

  setup/func/SS: 0.011363 ns, g_stream[3].u_ingress/read_slot[1]$_SDFFE_PN0P_/QN to g_stream[3].u_write_buffer/g_entry[3].u_entry_gate/u_cell_leaf10/ENA
  hold/func/FF: 0.006687 ns, ingress1_data[92] to g_stream[1].u_ingress/g_slot[2].data[92]$_DFF_P_/D
  slew/func/SS: 0 pins over; worst u_crossbar/_20053_/A2 0.3118 ns (at most 0.32)
  slew/func/TT (clock pins): 53.461 ps (at most 60), g_stream[3].u_write_buffer/g_entry[5].data[81]$_DFF_P_/CLK
  port_skew/func/SS/clk: 0.042769 ns (at most 0.0588)
  drop/VDD 0.89143 %, drop/VSS 1.2791 % (at most 3); total power 71.99 mW at TT on the workload run

The project's own checks in the same run::

  scan-shift: PASS, 16 chains, 20583 flops
  reset-x: PASS, 37 control outputs known at every checked edge
  FAIL  trunk shapes off M6 and M7 away from a pin: 3098        (M2 52, M3 267, M4 768, M5 2011)
  PASS  SS: 20516 pins (9 SRAM), min 257.8 ps, mean 309.5 ps, max 348.3 ps, skew 90.5 ps
  PASS  SLVT 16.86% of 99831 instances (limit 28%)

================================  ==============  ==============  ==========
Final database, extracted         Leaf drivers    Timing ECO      Limit
================================  ==============  ==============  ==========
Insertion delay at SS, latest     352.0 ps        348.3 ps        350 ps
Skew over the clock pins at SS    95.2 ps         90.5 ps         \-
Clock pin slew at TT              60.1 ps, 1      53.5 ps, 0      60 ps
Slew at SS                        324.6 ps, 8     311.8 ps, 0     320 ps
Setup at SS                       -8.6 ps, 8      +11.4 ps        0
Hold at FF                        -5.6 ps, 75     +6.7 ps         0
Trunk shapes below M6             3,035           3,098           0
Static IR drop, VDD and VSS       0.89, 1.28%     0.89, 1.28%     3%
Standard-cell area                15,692 um2      15,740 um2      \-
================================  ==============  ==============  ==========

Figures after a comma are the number of pins or endpoints. Setup paths into the SRAMs are estimates, since their views are typical only. The one open item is the clock trunk layer rule, and with it the fault check (runs, Clock trunks routed ahead of the signal nets). The layout picture of the final database is ``runs/layout_timing_eco.png``.

What was not run: the flow's own timing report on this level, and a second ECO round. The ECO's stray trunk reroutes (3,035 to 3,098 shapes below M6) were not traced net by net.
