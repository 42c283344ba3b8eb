Corner fences at the clock trunks
=================================

The route chain holds the clock trunks as special wires during every detailed route after the trunk stage. The router keeps the minimum spacing to them but not the corner-to-corner spacing of M2 to M5 (20 nm on M2 and M3, 40 nm on M4 and M5, above minimum spacings of 18 and 24 nm). The reroute stage after the timing ECO therefore listed every signal net closer than that to a trunk, corner to corner, and routed it again, up to three rounds. In the earlier run of that stage, 54 of its 104 nets came back with a corner after the first round. A ``make signoff`` of commit 59faaf9 from an empty build folder failed on two items outside the pending list, both such corners: 14 corner-spacing items on M3 in sign-off's routing check and 3 in its DRC windows (rule ``M3.S.6``).

Fix
---

Commit c466c53 changes the reroute stage (flow/eco_reroute.tcl, flow/trunk_corner.tcl). For each listed corner, the stage puts an obstruction on the trunk shape's corner for every later round. The obstruction reaches into the shape by at most the corner spacing and is grown towards the signal on both axes by the corner spacing less the minimum spacing (2 nm on M2 and M3, 16 nm on M4 and M5). The router keeps the minimum spacing to an obstruction as a straight-line distance, so a signal corner at that spacing from the obstruction lies beyond the corner spacing from the trunk. The obstructions go before the database is saved. If the router stops on a pin without an access point (DRT-1231), the stage drops the fences within 1 um of that pin's cell and routes again. The stage now runs up to five rounds and still stops when a round leaves no fewer markers and corners than the one before.

Obstructions over every trunk shape on M2 to M5, and on M3 alone, had left scan flop pins without an access point (runs, Clock trunks routed ahead of the signal nets). With fences only at the listed corners, no pin lost its access in this run.

Run
---

The flow ran from an empty build folder on the scripts of commit c466c53: ``make`` of the reroute stage's database with ``NUM_CORES=8`` (the detailed routes at their fixed 12 threads), then ``make views NUM_CORES=8``, and ``make signoff NUM_CORES=11 RECORD=1`` on those views. The comments of the two reroute scripts were rewritten after the stage ran; their code is that of the run. The figures compared up to the ECO equal those of the earlier run of the same stages (runs, Clock trunks routed ahead of the signal nets): setup +13.7 ps and hold +8.4 ps after the global route with 0 overflow, and the ECO's figures below. The main route ended at 0 markers. Before its repair, the ECO read setup -13.4 ps and hold -5.8 ps on the extracted wires, and after it +9.2 ps and +8.0 ps. It changed 264 cells, routed 520 nets again and ended its route with 1,156 markers.

The reroute stage (report ``5_4_eco_reroute.rpt``):

=====  ==============  ==================  ============================  =====================
Round  Nets routed     Fences in place     Markers after the round       Nets at a trunk corner
=====  ==============  ==================  ============================  =====================
start  \-              \-                  1,156 (ECO route)             104, at 163 corners
1      760             163                 5                             6
2      10              175                 5                             4
3      8               175                 5                             4
=====  ==============  ==================  ============================  =====================

Round 3 left as many markers and corners as round 2, so the stage stopped. Its first round went from 9,681 markers after the first pass to 665, 341, 62, 37, 35, 35 and 5. Each of the 5 markers left names a rerouted net and obstructions on M3 or M4, and none names a trunk. The fences are gone in the saved database. Without fences, the earlier run of this stage had left 54 nets at a corner after its first round.

The stage's own list holds four nets after round 3. The router laid each one the same way in rounds 2 and 3, and each lies 18.1 to 19.7 nm from a fenced trunk corner:

- ``u_atomic_store/_04663_`` on M3, 18.2 nm: a patch that the router added to its wire after the route (M3, 121.356 to 121.374 by 63.533 to 63.550 um), beside the via metal of ``clknet_leaf_203_clk``
- ``net19841`` on M3, 18.2 nm, also through such a patch, beside ``clknet_leaf_58_clk``; it also lies 19.7 nm from the same trunk's via metal on M2 and M3
- ``g_stream[1].u_ingress/_1132_`` on M3, 18.1 nm: via metal, 18 nm across and 2 nm along from the trunk shape
- ``net16331`` on M2 and M3, 19.7 nm: via metal

The two patches are rectangles that the router adds to a wire of its own. Whether it checks them against obstructions was not traced, and neither was why it laid the other two nets next to their fences.

Sign-off
--------

``make signoff NUM_CORES=11 RECORD=1`` on this level, with the pending list of commit c466c53 (the read release rate alone), ended SIGNOFF FAIL: 27 checks passed, routing and DRC failed, goals were open, and frozen, antenna, levels and record had nothing to judge. Excerpt::

  FAIL  drc          3 of 4 items passed, 898 s
          fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (121.38, 63.55) in yacuiba_iou; stock blocks have none
  PASS  lvs          7 of 7 items passed, 959 s
  PASS  slack        42 of 42 items passed, 1030 s
  PASS  clocks       16 of 16 items passed, 2497 s
  PASS  ir           2 of 2 items passed, 3128 s
  FAIL  routing      5 of 6 items passed, 3792 s
          fail rules/Corner_Spacing/M3: 2 in .../routing/violations.txt: clknet_leaf_203_clk and u_atomic_store/_04663_ at 121.383 63.551 um, clknet_leaf_58_clk and net19841 at 101.439 76.002 um
  OPEN  goals        3 of 4 items passed, 0 s
  PASS  faults       3 of 3 items passed, 167 s
  SIGNOFF FAIL yacuiba_iou (not signed off): 27 passed; failed: routing, drc; open: goals; not applicable: frozen, antenna, levels, record

The corner items fell from 14 to 2 in the routing check and from 3 to 1 in DRC. Both routing items are the two patches above, and the DRC item is the first of them. The other two nets on the stage's list are not reported by either check. Both items are now in signoff/pending with their figures. With that list, a sign-off of this level is expected to end SIGNOFF OPEN on three items. No full run has been made with it.

Figures of the same run: setup +15.7 ps at SS (``u_atomic_store/priority_pointer[1]`` into the operand memory's write data, an SRAM path on the typical-only view, so an estimate), hold +3.8 ps at FF (a scan shift path in stream 3's write buffer), slew 304.2 ps at SS at worst, clock pin slew 51.6 ps at TT, port register skew 37.8 ps at SS, IR drop 0.90% on VDD and 1.30% on VSS (estimate: SRAM power from the specification), LVS passed (shorts, opens, ports), and the three planted rule faults each failed the rule report. The project's own checks in the same run all passed. Scan shift passed on 16 chains (20,583 flops), four-state reset passed, and the rule report passed (0 trunk shapes off M6 and M7, 280 trunks, double spacing kept). The clock report read 348.7 ps at the latest pin at SS, with a mean of 300.4 ps, and port registers at most 41.6 ps from the mean at SS. The floorplan report passed, with SLVT at 16.93% of instances. runs/signoff.csv holds the recorded figures.

The routing and goals checks then ran alone with the new pending list (``--only routing,goals``, 4 threads, on the same final database). Routing read the same 2 items and was open on the pending row::

  OPEN  routing      5 of 6 items passed, 1100 s

Goals failed in that run because the bench did not run in it, so it had no bench figures to judge. That failure says nothing about the goals. The DRC check alone (``--only drc``, 8 threads) read the same pair and was open on its row::

  OPEN  drc          3 of 4 items passed, 746 s

What this does not show
~~~~~~~~~~~~~~~~~~~~~~~

- A way to keep the router's patches off a fenced trunk corner. Moving the patch, or a wider fence at the two corners, was not tried.
- Why the router laid the two via-metal corners next to their fences.
- The main route does not keep the corner spacing to the trunks either; only the ECO's reroute mends it. Giving the main route the same fences was not tried.
