Clock trunks routed ahead of the signal nets
============================================

The product's rule puts every clock trunk (a clock net that drives only buffers, inverters and clock gates) on M6 and M7. A trunk may leave those layers only within 1 um of one of its own pins, with double spacing on M6 and M7 and nothing above M7. The global route keeps the trunks on M6 and M7, but the detailed route of the routed level (runs, Clock gates higher in the tree) left 15,383 trunk shapes below M6 away from a pin, on 623 trunks, and the rule report failed on them. The trials below ran on a copy of that level's globally routed database (``5_1_grt.odb``), in this branch's own build folder, on 6 threads.

Cause
-----

The detailed router takes a guide as a preference, not a bound. Given the trunks alone, with the guides of every other net cleared, it still laid 14,267 trunk shapes below M6 away from a pin, so congestion with the signal nets is not the cause. Most of them were M5 (10,184) and M4 (3,814) wires, up to 66 um from the nearest pin of their net, so the router used M5 and M4 for runs between pins and not only for stubs.

Trunk route stage
------------------

A new stage, ``flow/trunk_route.tcl`` (``5_2_trunk.odb``), sits between the global and the detailed route:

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
