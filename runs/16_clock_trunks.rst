Clock trunks routed ahead of the signal nets
============================================

The product's rule puts every clock trunk (a clock net that drives only buffers, inverters and clock gates) on M6 and M7. A trunk may leave those layers only within 1 um of one of its own pins, with double spacing on M6 and M7 and nothing above M7. The global route keeps the trunks on M6 and M7, but the detailed route of the routed level (runs, Clock gates higher in the tree) left 15,383 trunk shapes below M6 away from a pin, on 623 trunks, and the rule report failed on them. The trials below ran on a copy of that level's globally routed database (``5_1_grt.odb``), in this branch's own build folder, on 6 threads.

Cause
-----

The detailed router takes a guide as a preference, not a bound. Given the trunks alone, with the guides of every other net cleared, it still laid 14,267 trunk shapes below M6 away from a pin, so congestion with the signal nets is not the cause. Most of them were M5 (10,184) and M4 (3,814) wires, up to 66 um from the nearest pin of their net, so the router used M5 and M4 for runs between pins and not only for stubs.

Trunk route stage
------------------

A new stage, ``flow/trunk_route.tcl`` (``5_2_trunk.odb``), sits between the global and the detailed route. This section describes it as it was for the first attempt; the stage now in the chain is described under the third attempt.

- It traces the trunks from ``clk`` and ``ring_clk`` through buffers, inverters and clock gates, as the rule report does, and takes the clock ports from the report's own settings.
- Every other net gives up its guides, so the detailed router takes up the trunks alone.
- Each trunk pin gets a window of the stub reach (1 um) on every side. M3 to M5 are blocked over the whole die except in the windows, and on M2 each window is fenced by a 0.1 um blockage that stops where it crosses another window. M2 is only fenced, since a blockage over the whole of M2 would cover every other cell's pin access. A trunk can then leave M6 and M7 only inside a window.
- The blockages are taken out after the route. The trunks keep their wires and lose their guides, and every other net gets its guides back.

The stage runs by hand (``make trunk-route``) and is not in the route chain: the detailed route still reads the globally routed database, since the trunk route below neither meets the rule nor ends clean. The router keeps the wire of every net without a guide, as the ECO reroute already relies on, so a detailed route that read this stage's database would lay the signal nets around the trunks.

Trials
------

Each trial is the trunk route alone on the same database, 24 passes allowed.

====================================================  ========  ==========  =============  ========================  ============
Trunk route                                           Passes    Time (min)  Markers left   Trunk shapes off M6, M7   Peak memory
====================================================  ========  ==========  =============  ========================  ============
Whole route of the level, for reference (12 threads)  10        75          0              15,383                    22.8 GB
Guides alone                                          4         20.1        0              14,267                    15.6 GB
M6 as the router's bottom layer                       stopped   \-          \-             \-                        over 16 GB
Blockage rings around the windows on M2 to M5         8         30.6        0              13,196                    15.6 GB
M3 to M5 blocked outside the windows, M2 fenced       7 (1)     35.9        37             see below                 15.5 GB
Same, two passes (2)                                  2         23.7        629            6,383                     15.5 GB
====================================================  ========  ==========  =============  ========================  ============

Times are the detailed route's own, without the database reads and the guide copies (about two minutes more). With M6 as its bottom layer the router lays no wire below M6 and reaches a pin by a via stack over its access point. It found no such stack from 134 pins in the first two minutes of its first pass (DRT-0255), and its memory passed the 16 GB that this machine allows, so it was stopped. Rings alone left the rest of M2 to M5 open, and the router still dropped to M5 and M4 between windows.

(1) Stopped in its eighth pass. Its passes left 3,759, 629, 457, 105, 40, 37 and 37 markers (10.9, 12.8, 4.4, 3.4, 1.4, 1.6 and 1.3 minutes). The last 37 were 25 spacing and 7 short markers on M6 and 5 shorts on M2, and the count had stopped falling, so the run was stopped and wrote no database. (2) The same stage with ``-droute_end_iter 1``, which ran two passes, to get a database for the rule report. The stage writes ``5_2_trunk_markers.odb`` and stops when markers are left.

The rule report on that database (``make rule-report``):

::

  info  623 trunks and 2811 leaf nets traced from clk, ring_clk
  FAIL  trunk shapes off M6 and M7 away from a pin: 6383
        g_stream[0].u_ingress/slot_clock[1] M2 (24.711 144.288) (26.262 144.306)
        clknet_2_0__leaf_g_stream[3].u_ingress/slot_clock[2] M5 (20.112 15.360) (20.136 16.284)
  PASS  trunks without 2x spacing on M6 and M7: 0 of 623
  FAIL  nets without a wire, which cannot be checked: 99946 (0 shapes on a reserved track)
  PASS  signal shapes above M7: 0

The windows cut the trunk shapes below M6 from 14,267 to 6,383, but not to zero. The windows of all trunks are blocked out together, so a trunk can still run through the window of another trunk's pin, and where windows touch they form corridors on M2 to M5. The reserved-track verdict fails only because the signal nets have no wire yet; no trunk shape lies on a reserved track.

What was not run
----------------

- The rule does not hold yet. Windows of their own for each trunk would need the trunks routed in groups whose windows do not touch, or a scripted via stack at each pin. The trunk route also stalls at 37 markers, and the stage stops when markers are left.
- The detailed route of the signal nets around the held trunks. On 6 threads its first pass alone would take about 35 minutes (3 hours 30 minutes of CPU time on the level's route), and it did not fit in this session after the trunk trials. It is therefore not shown that the router keeps every held wire, nor how many markers it leaves.
- The held trunks change the router's passes: in the router's source, routed nets in the database make its first three passes incremental. Their effect on run time and on the marker count is not known.
- Memory: the trunk route alone peaked at 15.6 GB on 6 threads, and the level's route at 22.8 GB on 12.
- The ECO stages: a marker that names a trunk makes the reroute stage destroy its wire and route it again from guides, which the routed database no longer holds for a trunk, so the stage stops there. The ECO itself keeps every wire that its repair does not touch.
- Timing, clock and sign-off reports of a route with the held trunks.

Second attempt: trunks routed in groups
---------------------------------------

The trunk route stage now routes the trunks in groups (commit 283e5e8, whose message names only its ECO change). Two trunks whose pin windows come within 0.2 um of each other fall in different groups (a greedy colouring, most conflicts first), so that in each route no two open windows of different trunks touch, and no corridor forms. Each group's route blocks M3 to M5 outside its own windows and fences them on M2, as before, and keeps the wires of the groups before it. It ran on a copy of the leaf driver tree's globally routed database (runs, Clock leaf drivers; 280 trunks), in its own build folder, on 4 threads, beside the timing ECO and the sign-off runs of that level, up to 16 passes a group.

====================  ========  =============  ========  ==========  ============
Group                 Trunks    Pin windows    Passes    Markers     Time (min)
====================  ========  =============  ========  ==========  ============
0                     127       1,086          6         0           12.9
1                     38        335            17        483         36.2
2                     72        638            stopped   3,309 (1)   \-
3 to 6                50        \-             not run   \-          \-
====================  ========  =============  ========  ==========  ============

Groups 3 to 6 held 36, 5, 1 and 1 trunks. (1) After its fifth pass (4,884, 4,129, 3,965, 3,490, 3,309); the route was stopped there by hand, since it was not converging and the cores were needed for sign-off. Peak memory was 13.2 GB.

The first group routed clean, so windows of one trunk alone do keep a trunk on M6 and M7 away from its pins when nothing else is routed. The second group held at about 490 markers from its tenth pass on. Of its 483 markers, 309 are a trunk wire on a blockage of M3 to M5 (the router laid the wire outside its net's windows, where no legal path up to M6 was found), 159 name one trunk alone, and 15 name two nets. Every trunk of the second group has a window within 0.2 um of a window of the first group, whose wires were already fixed; whether those wires block the way up from the second group's windows was not traced marker by marker. The rule report was not run on this trial, since it wrote no database.

This is the second of the trunk attempts, and the rule still does not hold. What would come next: a scripted via stack from each trunk pin to M6 with its M2 to M5 pads inside the window, placed and fixed for every trunk before any route, so that later groups do not depend on the room that earlier ones leave.

Third attempt: pads, stubs and tops
-----------------------------------

Why the second attempt could not converge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detailed router reads the design (ports, pins and blockages) once in a session. Its log shows one ``Reading design`` line (DRT-0150) in a session with two routes; a port made between two routes of one session stopped the second with ``Terminal trunk_port_859 not found`` (DRT-0104); and the layer range of a session's first route held in its second (DRT-0155, "outside the allowed routing range [M2 (4), M6 (12)]"). Guides and wires are read again for each route. In the second attempt each group made its blockages between routes of one session, so every group after the first was routed under the first group's blockages, which cover the later groups' windows on M3 to M5. That fits the 309 of 483 markers of the second group that are a trunk wire on a blockage; it was not traced marker by marker.

Stage
~~~~~

The trunk route stage (``flow/trunk_route.tcl`` and ``flow/trunk_routing.tcl``, in two sessions, ``flow/trunk_stubs.tcl`` and ``flow/trunk_tops.tcl``; ``5_2_trunk.odb``) was put into the chain between the global and the detailed route by commit 24ccb48, taken out again by commit 1c2c493 when neither route around the held trunks wrote a database, put back by commit 20e6a94 with the two fixes described under "Route around the held trunks that wrote its database", and taken out again after that level's sign-off:

- Pads. Each trunk pin gets a landing pad on M6 (0.144 by 0.032 um) inside its own window (its box grown by the stub reach, 1 um), at a point of the trunk lattice: an M6 track midway between two reserved M6 tracks, under an M7 track midway between two reserved M7 tracks, 0.256 um apart both ways. No two pads share a point, no pad touches a supply shape on M5 to M7 or an SRAM, and the points above and below a pad are kept from the pads of other trunks, since the top leaves its port along the port's M7 track.
- Stubs (first session). Each pin moves to a net of its own, whose other pin is its pad, made a port. The stubs are routed together with M3 to M5 blocked outside the windows and each window fenced on M2, and the database is written.
- Tops (second session). Each trunk's pads are joined by a net of its own, with the trunk's non-default rule, whose pins are ports on M7 over the pads (a port on M6 would overlap the stub's pad, a net of its own). Its guides are the trunk's global route guides, whatever their layer, laid on M6 and M7, and each pad's window on M6 and M7. M3 to M5 are blocked over the die but for a hole 0.08 um around each stub's own shapes on each layer, and the blockages count as minimum-width wires for the spacing rules.
- Merge. The pins go back to their trunk, whose wire takes its stubs' wires, the metal of its pads, a via from each pad to the M7 port with the port's metal, and its top's wire. Stub nets, top nets and ports are removed, and every other net gets its guides back.

The timing ECO sizes up and copies leaf drivers, whose inputs are trunk pins, and takes the wire off every net on a changed cell. With the stage in the chain, the ECO is therefore split into three stages (taken out with the stage by commit 1c2c493 before they had run, and back with it): the repair and placement (``flow/eco.tcl``, ``5_3_eco_placed.odb``), the same trunk route for the trunks without a wire (``flow/eco_trunk.tcl``, ``5_3_eco_trunk.odb``), which first takes up every signal net with a wire in one of their windows and gives it the main route's guides, and the ECO's detailed route (``flow/eco_route.tcl``, ``5_3_eco.odb``). A trunk routed again by the ECO keeps its old wire's M6 and M7 shapes as guides beside the incremental global route's. The reroute stage never takes up a trunk: a marker between a trunk and a signal net is taken up through the signal net.

Trials
~~~~~~

All on the leaf driver tree's globally routed database (runs, Clock leaf drivers), in a build folder of their own, on 12 threads. Each line changed one thing found in the line before.

==================================================================  ==========================================================
Trial                                                               Result
==================================================================  ==========================================================
One session, M7 taken out of the stub route's layer range           stubs: 0 markers; tops stopped: layer range kept (DRT-0155)
M7 blocked for the stubs; tops guided on the trunk's M6, M7 guides  tops stopped: guide not connected (DRT-0218), since the global route took some trunk runs to M4 and M5
All the trunk's guides laid on M6 and M7                            tops stopped: 10 stubs broken once their M6 port moved to the top (DRT-0206)
Top ports on M7, made between the routes                            tops stopped: port not found (DRT-0104)
Ports made before the stub route; tops under the stubs' blockages   passes 314, 57, 55, 43, 41, 41 markers; stopped
Pads kept off the points above and below other trunks' pads         0 markers, but 98 trunk shapes off M6 and M7 (M3 3, M4 25, M5 70): the tops ran through the open windows
Tops in a session of their own, M3 to M5 blocked over the die       7,613 markers: the router counts the stubs' shapes under the blockage as shorts
Holes around the stubs' shapes                                      20,823 markers in the first pass: the blockages taken as wide shapes
Holes, blockages as minimum-width wires (the stage as committed)    0 markers
==================================================================  ==========================================================

The stage as committed: the stub route took 4.0 minutes (13.4 GB) and ended at 0 markers after its second pass; the top route took 10.5 minutes (13.6 GB), with 260, 31, 10, 9, 9 and 0 markers over its passes. 2,451 pads were placed for the 280 trunks, and 219,038 lattice points were held by supply shapes and SRAMs.

The rule report on that database (its trunk section):

::

  info  280 trunks and 1662 leaf nets traced from clk, ring_clk
  info  trunk shapes off M6 and M7 by layer: none
  PASS  trunk shapes off M6 and M7 away from a pin: 0
  PASS  trunks without 2x spacing on M6 and M7: 0 of 280

Padding, signal layers and supply layers passed as well. The reserved-track check failed only because the signal nets have no wire yet (100,554 nets, 0 shapes on a reserved track).

First route around the held trunks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's own build folder then ran the chain from this stage (``make eco``, 12 threads, commit 9c5ef80). The trunk stage repeated the trial's figures (2,451 pads, 0 markers in both routes). The detailed route of the signal nets went from 59,134 markers after its first pass to 12,107, 184, 58 and 27, and held at 26 from its twelfth pass to its twenty-fourth. Its post-processing then stopped on the router's connectivity check (DRT-0206), on three trunks (``clknet_leaf_199_clk``, ``clknet_leaf_78_clk``, ``clknet_leaf_46_clk``), each with one pin not reached; the route took 66 minutes and wrote no database. On the trunk stage's database the three trunks hold wires and no guides, but the router's message gives each over 100 guides, and its list of unconnected objects holds a stub and some of the top's M6 and M7 pieces: the router takes up the wire of a net without a guide where it meets a violation, so the held trunks are not fixed, as was assumed. The route stages (main route, ECO route and ECO reroute) now make the trunks special nets for each detailed route, whose wires the router reads as fixed shapes and does not change, and plain nets again after it. That run was started again from the trunk stage (commit 1fbb8a0, 12 threads). The trunk stage again ended at 0 markers in both routes. The detailed route, with the trunks as special nets, went from 54,373 markers after its first pass to 14,811 and reached 0 markers in its eighteenth pass (30 minutes), and then the router crashed while writing its results back to the database (signal 11 in ``odb::dbITerm::setAccessPoint``, called from ``drt::io::Writer::updateDbAccessPoints``), so again no routed database was written. The crash lies in the router's write-back of pin access points, most likely for the pins of the special nets, whose access the router does not compute; this was not traced further. A next route has to hold the trunks another way, or give their pins access points before the route.

Route around the held trunks that wrote its database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trunk stage went back into the chain (commit 20e6a94) with two fixes, both found on this level's own build from the RTL (12 threads for the routes):

- Pin access catalog. The globally routed database already holds a stored pin access catalog (105,933 instances with stored access in 4 slots, and about 10,100 further access points), and each detailed route writes its own back. Each stage that routes in detail (the trunk stage's two routes, the detailed route, the ECO's routes) now clears the catalog right after reading its database, so that the router computes the access of every instance again (``clear_pin_access``, now ``flow/pin_access.tcl``). Why the earlier route crashed in its write-back of access points was not traced; with the clear, the route around the held trunks wrote its database.
- Trunk wires. That database held all 280 trunks without a wire (counted by a script on ``5_2_route.odb``; the trunk stage's database held all 280 with theirs): the router's write-back drops the wires of the special nets that it held. On release, each route stage now copies every trunk's wire back from the database its session read, opcode by opcode (layers, vias, rules and pins found by name), and stops unless the copy lays the same shapes, compared shape by shape (``restore_trunk_wires``). The 280 wires came back in 4 seconds. The comparison was seen to fail once on a faulty copy (one extra M6 segment on ``ring_clk``).
- A third fault stopped the ECO's trunk stage at once: this OpenROAD returns a wire's bounding box as a C++ optional, which its Tcl interface cannot read, so the stage now decodes every wire (about a minute for the routed level).

The trunk stage repeated the trial's figures (stubs 0 markers; tops 260, 31, 10, 9, 9 and 0). The detailed route went from 54,373 markers after its first pass to 14,811, 12,568, 1,378, 177, 33, 9, 8, 8 and 0 in its tenth pass, in 37.7 minutes (22.3 GB peak); an earlier run of the same route, before the wire copy was added, took 33.0 minutes to the same count.

On the extracted wires of that routed level (the ECO's extraction):

==========================================  ==================================  ==================================
Figure at SS                                Level routed before (runs 17)       Held trunks
==========================================  ==================================  ==================================
Setup (ECO extraction)                      -8.6 ps                             +4.2 ps
Hold at FF (ECO extraction)                 -7.8 ps                             -8.3 ps
Latest register clock pin                   352.0 ps                            365.6 ps
Mean over the clock pins                    308.5 ps                            316.5 ps
Worst clock pin slew                        70.9 ps                             71.8 ps
==========================================  ==================================  ==================================

The clock report's path to the latest pin (``g_stream[1].u_order_queue/ack[61]``) at SS: port buffer 25.7 ps, root ``clkbuf_0_clk`` 80.8 ps, ``clkbuf_2_3_0_clk`` 56.0 ps, ``clkbuf_5_25__f_clk`` 80.2 ps, ``clkbuf_leaf_153_clk`` 75.2 ps, leaf driver ``clock_leaf_buffer82`` 34.6 ps and the leaf wire 4.0 ps; each stage's figure includes the wire from the stage before. The same branch read 67.4 and 60.3 ps for its last two trunk stages on the level routed before. The held trunks run on M6 and M7 between lanes, with a via stack from each pin up to its pad, and arrive later than the trunks that the router laid partly on M2 to M5; which part of that is the via stacks and which the longer wires was not measured.

Timing ECO on the held-trunk level
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The ECO's clock leaf step sized up 56 leaf drivers and cut one leaf in two (the copy's input is a trunk pin), which took the wires off 10 trunks. The ECO's trunk stage then took up 3,248 routed signal nets with a shape in those trunks' pin windows and placed 90 pads, and its stub route counted 734,368 markers half-way through its first pass: its blockages over M3 to M5 lie on every routed signal wire there, as the tops' blockages did on the stubs before the holes (see the trials above). It was stopped. On a routed level no ECO stage can therefore route a trunk again, and the leaf step now only reports on this level (commit f34c390): 68 leaves over its slew or latency threshold are listed and left as they are, and the ECO stops if it changes a pin on a trunk.

The ECO then ran on the held-trunk level with the leaf step as a report (commit f34c390, 12 threads): the electrical repair changed nothing at SS, and the setup and hold repair (242 hold buffers, 7 buffers in all for setup) took setup from +4.2 to +8.1 ps and hold from -8.3 to +8.0 ps on its own extraction, with 251 cells new, resized or moved, 501 nets routed again and no trunk pin changed. Its route went from 1,127 markers after its first pass to 79, 44, 20, 20, 18, 18 and 18 (11.9 minutes, 26.4 GB peak), and the reroute stage took up the 36 nets named by those 18 markers and ended its first round at 0 markers (515, 20, 19, 2, 2 and 0 over its passes). Each route stage gave the 280 trunks their wires back.

Sign-off of the held-trunk level
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make signoff`` on that level (commit f34c390, 11 threads) ended SIGNOFF FAIL: 24 checks passed; failed routing, drc, lvs, clocks, rebuilt and faults.

- The project's rule report passed on the final database (its trunk section: 280 trunks, no trunk shape off M6 and M7, 0 of 280 trunks without 2x spacing; padding, reserved tracks, signal and supply layers pass), and sign-off's fault check planted each of the three rule faults and saw the report fail on each; its only failing item asks to remove the pending row for faults.
- Routing, DRC and LVS: the routing check lists corner spacing on M2 to M7 and cut shorts on V2 to V6 (for example 75 on M3 and 50 on M4), each between a trunk and a signal net; DRC found spacing misses on M2 to M7 and V4 to V6 in its sampled windows; LVS found 10 shorts, each joining a trunk to signal nets (``access_address[0]`` to ``clk`` among them). Read at eight of the DRC markers, each is a signal wire that ends 10 to 35 nm from a trunk wire on the same track, or overlaps a trunk's via metal near a pin. The detailed router counted 0 markers, so it does not check its routes against a special net's wires as it does against other nets; the stock recipe holds such nets as special wires, not as wires of a special net. Not tried yet.
- Clocks: clock pin slew at TT 61.14 ps at 4 of 20,593 pins (limit 60), all on the leaf that the ECO did not cut; the port register items passed.
- Slack, electrical, power, IR drop and the rest passed (setup +7.3 ps, hold +6.4 ps, 71.9 mW; SRAM paths and power are estimates). rebuilt failed only because the committed timing models are the earlier level's.
- The project's clock report failed: latest clock pin 365.6 ps at SS (mean 316.5 ps). Scan shift, four-state reset and the floorplan report passed.

Since this level fails routing, DRC and LVS, which the level routed before passes, the route chain was put back to that level's (the commit that follows f34c390): the detailed route reads the global route's database, and the ECO is the one signed off at commit 58600c1. The trunk stage stays as ``make trunk-route``, with the pin access clear and the ECO fix above; the held-trunk route stages, the wire copy and the split ECO are in the history (commits 20e6a94 and f34c390). The layout picture of the held-trunk level's final database is ``runs/layout_held_trunks.png``.

Trunks held as special wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The route chain reads the trunk stage again (commit 806fd57), and every detailed route after it (the main route, the ECO's route and each round of the ECO's reroute) holds the trunks the way the router reads the supply grid (``flow/trunk_hold.tcl``):

- Each trunk becomes a special net, and its wire is laid again as special wires, box by box and via by via, taken from the wire's own decoding. The stage stops unless the special wires lay the same metal as the wire, compared shape by shape; the comparison was seen to fail once on a bad input (one box left out on ``ring_clk``). The wire decoding of that step and the project's reports' decoding (``wire_shapes``) were then made one (``wire_parts`` in ``scripts/report_common.tcl``); on the final database of this level both decodings gave the same 4,074,027 shapes on all 101,074 routed nets, and the comparison was seen to fail again with one special wire box laid 10 nm off its place. The wire itself is removed for the route.
- The router keeps only the layer's minimum spacing to a fixed shape, not the double spacing of the trunk's rule. So each trunk shape on M6 and M7 also gets an obstruction for the time of the route, grown by one minimum spacing on every side; a signal wire at the minimum spacing from it lies at twice the spacing from the trunk. The stage stops unless the obstructions after the route are those from before it (the reserved-track blockages).
- After the route the obstructions and special wires go, each trunk is a plain net again and takes its wire back from the database that the session read (the copy of the earlier route stages, compared shape by shape).
- The stored pin access catalog is cleared before each detailed route, as before.

On this level's own build (the trunk stage's database of the held-trunk level above, whose scripts changed since only in comments; 12 threads), the 280 trunks were held as 47,583 special wire boxes and vias with 34,661 obstructions. The detailed route went from 60,206 markers after its first pass to 16,871, 14,266, 1,696, 285, 48, 2, 1 and 0 in its ninth pass, in 32.5 minutes (22.8 GB peak), and wrote its database with the 280 trunk wires taken back. A script that reads every signal wire of the routed database found no signal shape on M6 or M7 within 64 nm (twice the spacing) of a trunk shape; on the held-trunk level above, signal wires ended 10 to 35 nm from trunk wires.

The same trunk wires, with the signal wires kept at their spacing, arrive earlier. On the timing ECO's extraction of the routed level:

==========================================  ==================================  ==================================
Figure at SS                                Trunks held as special nets         Trunks held as special wires
==========================================  ==================================  ==================================
Setup (ECO extraction)                      +4.2 ps                             -13.4 ps
Hold at FF (ECO extraction)                 -8.3 ps                             -5.8 ps
Latest register clock pin                   365.6 ps                            348.4 ps
Worst clock pin slew                        71.8 ps                             71.0 ps
==========================================  ==================================  ==================================

So the 17 ps that the held trunks lost against the router's own trunks came from the signal wires laid against them, not from the via stacks or the lanes. Why setup read 17.6 ps worse on this route was not traced; the ECO's repair covers it (below).

Timing ECO with held trunks
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The ECO's clock leaf step now changes leaf nets only, since no ECO stage can route a trunk again on the routed level (``flow/eco_clock.tcl``):

- A leaf over the slew threshold (66 ps at SS) hands its farthest clock pins to the nearest copies of the same clock gate (gates whose enable and test enable come from the same nets through buffers; for a leaf buffer, any leaf buffer), at most four pins to each copy, only to a copy that drives fewer pins and whose own pins are under four fifths of the threshold, until the leaf drives two thirds of its pins. The registers keep their stage count. The first run of this step found no copy, since it compared the gates' test enable nets as they are; the flow buffers ``test_mode`` to the gates through separate buffers, so the step now traces both nets back through buffers.
- A late leaf driver (a pin over 340 ps at SS) is sized up only where the larger master's clock input has the very same pin shapes, the instance is not mirrored left to right, and the larger cell overlaps no other cell where it stands; it then keeps its place, so the trunk's wire still lands on its pin. The ECO stops if it changes any other trunk pin.
- The repair took the wire off the trunk of the one gate sized in place, so that trunk takes its wire back from the routed database after the repair (its pins are checked unchanged).

A probe with the TT cell libraries on the routed level's extraction (not sign-off's) read 60.29 and 60.11 ps of clock pin slew at two pins of ``g_stream[3].u_write_buffer/g_entry[4].u_entry_gate/u_cell`` (limit 60 ps at TT), the leaf that failed sign-off's clocks check on the held-trunk level.

The ECO (12 threads): the leaf step moved 8 of 24 pins from each of the two leaves over the threshold (``g_entry[4]`` at 71.0 ps and ``g_entry[5]`` of stream 3 at 67.4 ps at SS) to three and two copies of their gates, sized one ICGx4 up to ICGx5 in place, and left eight late leaf drivers as they were (seven buffers whose larger size has another input pin shape, one gate without room); the latest pin read 348.4 ps at SS before it. The electrical repair changed no slack, and the setup and hold repair took setup from -13.4 to +9.2 ps and hold from -24.5 ps (after the leaf step) to +8.0 ps on its own extraction, with 249 cells new, resized or moved and 493 nets routed again. Its route went from 2,667 markers after its first pass to 1,227, 1,188, 1,166 and held at 1,163 from its fifth pass to its eighth, each marker with one of the ECO's nets; the reroute stage took up the 652 signal nets named (one trunk named by a marker stayed held) and ended its first round at 0 markers (8,320, 611, 344, 58, 39, 39 and 0 over its passes). Each route gave the 280 trunks their wires back.

On the final database, the project's rule report passes (its trunk section below) and the clock report reads 348.7 ps at the latest pin at SS (mean 300.5 ps, skew 95.8 ps) on the views' SPEF, within 350 ps:

::

  info  280 trunks and 1662 leaf nets traced from clk, ring_clk
  info  trunk shapes off M6 and M7 by layer: none
  PASS  trunk shapes off M6 and M7 away from a pin: 0
  PASS  trunks without 2x spacing on M6 and M7: 0 of 280
  PASS  signal shapes above M7: 0
  RESULT PASS: 6 checks

First sign-off of the level with special-wire trunks
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make signoff`` on that level (commit a0ca060, 11 threads, the pending list empty) was stopped after its rtl stage, once two faults were known, to leave memory for the ECO that fixes them:

- Passed: lock, rebuilt, size, structure, design, bench, equivalence, coverage, crossings, mutants, LVS (7 of 7; 10 shorts on the held-trunk level), gate-level simulation (24 of 24), grid, placement, power, parasitics, electrical, corners and RTL match.
- DRC failed on one rule: ``M3.S.6``, corner-to-corner spacing of 20 nm, at 10 places in its 107 sampled windows. Read at five of them on the final database, each is the M3 metal of a trunk's via stack near a pin and a signal wire that ends diagonally 18 nm from it (for example ``clknet_leaf_128_clk`` and ``net22068`` at (161.56, 183.40)). The router keeps its spacing to the special wires but not this corner rule; a script that lists such corners on M2 to M5 found 105 signal nets on the final database (92 on M3, 4 on M2, 9 on M4 and M5).
- Slack failed on hold at FF, in both modes, at 2 of 43,476 endpoints: -2.5 ps on the shift path from ``g_stream[3].u_write_buffer/g_entry[5].data[93]`` to ``data[106]``'s SI pin. ``data[106]`` is one of the clock pins that the ECO moved to a copy of its gate; the ECO's repair timed it without its new wire, to +8.0 ps.
- Routing, clocks, IR drop, faults and the rest did not run in it. A run of sign-off's routing and clocks checks alone on the same level (``--only``, 2 threads) is given below.

The fixes (commit 503b8ec): the ECO gives each moved clock pin 15 ps more hold uncertainty for its own repair, and the reroute stage routes again every signal net on the corner list, with the markers' nets, and lists the corners again after each round.

Sign-off's routing and clocks checks alone (``--only routing,clocks``, 2 threads) on the same final database: clocks passed, 16 of 16 items, with the two shared leaves under the clock pin slew limit at TT; routing failed on corner spacing only, between trunks and signal nets: 34 on M3, 5 on M4 and 1 on M5 (for example ``clknet_0_clk`` and ``u_atomic_store/ram_read_data[118]`` at (78.255, 49.051) um). Its other five items passed.

The ECO ran again with the hold fix (same figures as above up to its repair; 16 moved clock pins with the extra hold uncertainty; setup +9.2 ps and hold +8.0 ps after its repair, 264 cells new, resized or moved, 520 nets routed again, 1,156 markers after its route). Its reroute stage listed 104 signal nets at a trunk corner and routed them again with the 658 nets named by the markers: its first round ended at 0 markers, but the list held 54 nets, so the router lays such corners again about half the time. That run was stopped. A rule of twice the minimum spacing on M2 to M5 for the corner nets (commit 1443c73) made the reroute's route stop twice in a row on pins without an access point (DRT-1231, the SI and SE pins of scan flops next to corner nets; 17,119 and then 21,961 markers after the first pass), since the rule holds at the pins as well; it was stopped too. Fences over every trunk shape on M2 to M5, grown by the corner spacing less the minimum spacing (2 nm on M2 and M3, 16 nm on M4 and M5; 31,079 obstructions on this level), so that a wire at the minimum spacing from a fence keeps the corner spacing from the trunk, did no better: started on this level's ECO database (the build's trunk stage database having been written again by the same scripts), the reroute went from 47,962 markers after its first pass to 37,374 and stopped on a scan flop's SI pin without an access point (DRT-1231); it was stopped. A trial with the fences on M3 alone (a copy of that stage in a scratch folder, 6 threads) went from 17,701 markers after its first pass to 8,589 and stopped on the same SI pin (``g_stream[1].u_token/issue[44]``); it was stopped too. The fences lie next to the pins that the trunk stubs land beside; why one grown by 2 nm on M3 leaves that pin without an access point was not traced. The flow's reroute stage therefore routes the corner nets again without fences or rules (the run above that ended its first round at 0 markers and 54 corner nets), and corners can be left after its last round.

What this does not show yet
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A full sign-off of the level routed with the trunks held as special wires, with the hold and corner fixes. The first sign-off of that level failed only on DRC (corner spacing on M3) and hold (2 endpoints) among the checks it reached; routing, clocks, IR drop and the rule faults were not reached in it.
- A way for the router to keep the corner spacing to the held trunks that leaves the pins reachable. Fences on M2 to M5 and on M3 alone both stopped on a pin without an access point; fences only at the trunk shapes' corners, or keeping the corner nets' pins out of the fences, were not tried. Sign-off's routing and DRC checks fail until then.
- The main route does not keep the corner spacing to the trunks either; only the ECO's reroute mends it. Giving the main route the same corner fences would route those nets right the first time; not tried.
- Why the router crashed writing its access points back, before the catalog was cleared, was not traced.
- Whether the 26 markers that held in the first main route lay against trunk wires was not read.
