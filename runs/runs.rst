Runs
====

Every run that decided something, newest last. Timing is at SS with 5% OCV and 35 ps of setup uncertainty. A dash means the run did not reach the stage that gives the figure.

== ===============================  ==============  ========  ========  ======  ========  ======  ==================
#  Run                              Stage reached   WNS (ps)  TNS (ps)  Hold    Overflow  DRC     Standard-cell area
== ===============================  ==============  ========  ========  ======  ========  ======  ==================
1  First synthesis and token width  synthesis       \-        \-        \-      \-        \-      12,335 um2 (W = 6)
2  First placement                  placement       -43.8     -329.2    +10.9   0 (1)     \-      14,717 um2
3  Clock tree, kept tree (2)        clock tree      +1.8      0.0       -65.9   \-        \-      16,731 um2 (3)
4  Global route                     global route    -70.8     -2,997.7  -135.8  0         \-      16,731 um2 (3)
5  First detailed route (stopped)   detailed route  \-        \-        \-      0         70,571  16,731 um2 (3)
6  Scan restitch, clock tree        clock tree      +1.1      0.0       +10.0   \-        \-      \-
7  Global route with repair         global route    +0.7      0.0       +5.0    0         \-      16,024 um2 (4)
8  Detailed route and sign-off      sign-off        -18.9     -44.6     -13.8   0         4 (5)   16,024 um2 (4)
9  Trial, earlier RTL (6)           global route    -13.0     -23.6     +3.4    0         \-      \-
10 Changed RTL                      global route    0.0       0.0       +0.3    0         \-      16,315 um2 (7)
11 Changed RTL, sign-off            sign-off        -40.5     -695.0    -28.5   0         0 (8)   16,315 um2 (7)
12 Timing ECO, its route (9)        ECO route       -195.6    -701.7    -18.9   \-        408     \-
13 ECO reroute, one round (10)      ECO reroute     \-        \-        \-      \-        4       \-
14 Clock gates up the tree          clock tree      +0.3      0.0       +10.0   \-        \-      15,713 um2 (11)
15 Clock gates up the tree          global route    -0.1      -0.1      +5.0    0         \-      15,745 um2 (12)
16 Clock gates up the tree          detailed route  -21.7     -125.8    -9.8    0         0       15,745 um2 (12)
17 Clock trunks alone (13)          trunk route     \-        \-        \-      \-        37      \-
18 Clock leaf drivers               clock tree      +20.3     0.0       +10.0   \-        \-      15,513 um2 (14)
19 Clock leaf drivers               global route    +13.7     0.0       +8.4    0         \-      15,692 um2 (15)
20 Clock leaf drivers               sign-off        -8.6      -36.9     -5.6    0         0       15,692 um2 (15)
21 Timing ECO, leaf drivers (16)    ECO route       +10.4     0.0       +8.0    \-        2,016   \-
22 Timing ECO, leaf drivers         sign-off        +11.4     0.0       +6.7    0         0       15,740 um2
23 Clock trunks in groups (17)      trunk route     \-        \-        \-      \-        483     \-
24 Clock trunks, stubs (18)         trunk route     \-        \-        \-      \-        0       \-
25 Held trunks (19)                 detailed route  +4.2      0.0       -8.3    0         0       \-
26 Held trunks, timing ECO (20)     ECO route       +8.1      0.0       +8.0    \-        18      \-
27 Held trunks, sign-off (21)       sign-off        +7.3      0.0       +6.4    0         fail    15,711 um2
28 Trunks as special wires (22)     detailed route  -13.4     -140.0    -5.8    0         0       \-
29 Special wires, timing ECO (23)   ECO route       +9.2      0.0       +8.0    \-        1,163   \-
30 Special wires, sign-off (24)     sign-off        +15.0     0.0       -2.5    0         fail    \-
31 Corner fences, reroute (25)      ECO reroute     \-        \-        \-      \-        5       \-
32 Corner fences, sign-off (26)     sign-off        +15.7     0.0       +3.8    0         fail    15,711 um2
33 Corner mend (27)                 corner mend     \-        \-        \-      \-        0       \-
34 Corner mend, sign-off (28)       sign-off        +15.7     0.0       +3.8    0         0       15,711 um2
== ===============================  ==============  ========  ========  ======  ========  ======  ==================

Hold in run 2 is with ideal clocks, and from run 3 on it is at FF with propagated clocks. DRC in run 5 is the detailed router's count after its first pass. (1) From one global route run by hand on the placed database, outside the flow. (2) Run 3 is the second of the four clock tree trials, after timing repair with placement parasitics; the other three trials are in its record. (3) Standard cells after the clock tree and timing repair (110,926 cells, 16,000 of them hold buffers), taps and fill aside, from the floorplan report on the repaired database. (4) 101,103 cells, 5,891 of them hold buffers from the clock tree stage, from the floorplan report on the globally routed database. (5) The detailed router's own count; sign-off's DRC passed on its 107 sampled windows.

Runs 6 and 7 are one run of ``make signoff`` (commit 17ce049, 8 threads, the detailed router on 12), which started again from the power grid after the supply stack fix (runs, Supply stacks and M8 rules). Before its repair, the global route read -130.1 ps of setup and -42.3 ps of hold; its wire length is 1.57 m.

Row 8 is the same run's detailed route, finished without the timing ECO and signed off outside the flow's folder (runs, First sign-off of the routed level); its slack is sign-off's, from extracted parasitics (hold misses at 188 endpoints at FF, -760.7 ps in all).

Row 9 is the flow with the clock tree fixes of commit 687ee7e on the RTL before the order queue change, stopped after its global route (runs, Fixes after the first sign-off). (6) 12 threads, figures from the global route's repair on its own parasitics. Row 10 is the same flow on the changed RTL (commit b848432, runs, Clock tree and global route on the changed RTL). (7) 108,710 cells, about 13,800 of them hold buffers, from the floorplan report on the globally routed database.

Row 11 is the detailed route of run 10, started again on the same globally routed database and 12 threads, and taken through the flow's ``make signoff`` without the timing ECO (runs, Detailed route and sign-off of the changed RTL); its slack is sign-off's, from extracted parasitics (hold misses at 1,076 endpoints at FF, -8.88 ns in all). (8) The detailed router's count after its last pass; sign-off's DRC passed on its sampled windows.

Rows 12 and 13 are the timing ECO on the routed database of row 11 (commit 4acc411 and later, 12 threads) and the reroute of its route's last markers (runs, Timing ECO on the routed level). (9) Slack from the flow's timing report on the ECO route's own extracted wires, with its 408 markers still in place, not sign-off's; the SRAM views are typical only, so these are estimates. (10) The first of up to three rounds; the run died in the second, and neither the timing report nor sign-off has read a reroute database.

Row 14 is the flow rebuilt on a new machine with the clock gates moved two levels up the tree in place of the builder's latency balancing (commit a34e61b, 12 threads; runs, Clock gates higher in the tree). Its slack is from the clock tree stage's repair on placement parasitics. (11) 100,666 cells, 5,965 of them hold buffers from the clock tree stage, from the floorplan report on the repaired clock tree database. Row 15 is the same run's global route, with slack from its repair on its own parasitics. (12) 100,945 cells, from the floorplan report on the globally routed database. Row 16 is its detailed route, with slack from the flow's timing report on its own extraction (estimates, typical-only SRAM views, not sign-off's) and the router's count after its last pass.

Row 17 is the trunk route of commit 3cf0be7 alone, on a copy of row 15's globally routed database and 6 threads, stopped in its eighth pass (runs, Clock trunks routed ahead of the signal nets). (13) The router's count after its seventh pass; the signal nets were not routed.

Rows 18 and 19 are the flow with one leaf driver per cluster of clock pins (commit 87371eb, 12 threads; runs, Clock leaf drivers), from the placed database of row 14. Row 18's slack is from the clock tree stage's repair on placement parasitics, with setup and hold margins of 20 and 10 ps; row 19's from the global route's repair on its own parasitics, with margins of 30 and 10 ps. (14) 97,169 cells, 5,651 of them hold buffers from the clock tree stage, from the floorplan report on the repaired clock tree database. (15) 99,189 cells, 820 more hold buffers, from the floorplan report on the globally routed database. Row 20 is its detailed route (clean after ten passes) taken through ``make signoff`` without the timing ECO; its slack is sign-off's, from extracted parasitics (hold misses at 75 endpoints at FF, -108.9 ps in all).

Rows 21 and 22 are the timing ECO on the routed database of row 20 and its sign-off (commits cd24dbb to 58600c1, 12 threads; runs, Timing ECO on the leaf driver tree's routed level). (16) Slack from the ECO's own repair on the extracted wires, SS and FF; the router's count after its ninth pass, which the reroute stage took to 0. Row 22's slack is sign-off's, from extracted parasitics, and its area is sign-off's cell area figure. Row 23 is the trunk route in groups whose pin windows do not touch, on a copy of row 19's globally routed database and 4 threads (runs, Clock trunks routed ahead of the signal nets). (17) The second group's count after its last pass; the first group routed clean and the third was stopped by hand.

Row 24 is the third trunk attempt, the trunk route stage now in the chain (commit 24ccb48 and its trial versions, 12 threads; runs, Clock trunks routed ahead of the signal nets), on a copy of row 19's globally routed database in a build folder of its own. (18) Markers of its top route; its stub route also ended at 0. The rule report on its database found no trunk shape off M6 and M7.

Rows 25 to 27 are the route chain with the trunk stage and the trunks held during each detailed route (commits 20e6a94 and f34c390, 12 threads; runs, Clock trunks routed ahead of the signal nets). (19) Slack from the timing ECO's extraction of the routed level, SS and FF. (20) Slack from the ECO's own repair; the router's count after its eighth pass, which the reroute stage took to 0. (21) Sign-off's slack and cell area; SIGNOFF FAIL on routing, DRC and LVS (signal wires too close to the held trunks), clocks, rebuilt and faults. The rule report passed on its final database. The flow's route chain went back to rows 19 to 22.

Rows 28 to 30 are the route chain with the trunks held as special wires, fenced on M6 and M7, during each detailed route (commit 806fd57 and the commits that follow it, 12 threads; runs, Clock trunks routed ahead of the signal nets), from the trunk stage's database of rows 25 to 27. (22) Slack from the timing ECO's extraction of the routed level, SS and FF; the router's count after its ninth pass. (23) Slack from the ECO's own repair; the router's count after its eighth pass, which the reroute stage took to 0 in its first round. (24) Sign-off's slack (func at SS, and hold at FF in both modes), from ``make signoff`` stopped after its rtl stage; DRC failed on 10 corner-to-corner spacing misses on M3 in its sampled windows, and LVS passed. The ECO with the hold and corner fixes that follow had not been signed off when this table was written.

Rows 31 and 32 are the route chain with fences at the trunk corners in the ECO's reroute stage, built from an empty build folder at commit c466c53 (8 threads, the detailed routes on 12; runs, Corner fences at the clock trunks). Its stages up to the ECO gave the figures of rows 28 and 29. (25) Markers after the reroute stage's third and last round, each naming a rerouted net and fence obstructions; the stage's list still held 4 nets at a trunk corner. (26) Sign-off's slack, from extracted parasitics; routing and DRC failed only on corner spacing on M3 (2 items and 1 item), now on the pending list.

Rows 33 and 34 are the corner mend stage after the reroute and the sign-off of its level (commit d21a736, 8 threads, the routes and the stage on 12; runs, Corner mend at the clock trunks). The build kept the stages up to the ECO of rows 31 and 32, and the reroute, run again, repeated row 31. (27) Signal and trunk corners left after the stage's 4 patches, by its own list, and no marker new in any patch's window. (28) Sign-off's slack, from extracted parasitics; SIGNOFF OPEN on the read release rate alone, with routing and DRC passed.

The release run's measurement over 40 rounds is a testbench run without layout figures, so it has no row here (runs, Read release rate over many rounds).
