Corner mend at the clock trunks
===============================

The last full sign-off (runs, Corner fences at the clock trunks) failed routing and DRC on corner-to-corner spacing on M3 between clock trunks and signal wires: 2 pairs at 18.2 nm against 20 nm in the routing check, and 1 of them in DRC's sampled windows.

Cause
-----

The kit's convex corner spacing (20 nm on M2 and M3, 40 nm on M4 and M5) is wider than the gap between adjacent tracks (18 nm and 24 nm). A signal wire that ends on the track beside a trunk's line end, short of it or level with it, is therefore a corner. We ran the router's checker (``drt::check_drc``) over the whole die of three databases of the build of commit c466c53 and read every corner-spacing marker that names a trunk:

==================================  =========================================
Database                            Corner-spacing markers at a trunk
==================================  =========================================
main route (``5_2_route.odb``)      41 (35 on M3, 5 on M4, 1 on M5)
timing ECO (``5_3_eco.odb``)        41
reroute (``5_4_eco_reroute.odb``)   2, the two items of the last sign-off
==================================  =========================================

We drew the metal of both nets at each of the 41 markers of the main route. At 40 of them the signal's line end carries a patch that the router added after its route, and the patch ends level with the trunk's edge (gap 0 along the track, 18 nm across) or a few nm short of it. The 41st is a via end 2 nm short of the trunk's end. The router mends a corner-spacing marker by a patch that runs the line end across the marker's box, and a patch that stops level with the other shape leaves a corner all the same. In the reroute stage the fence at a listed trunk corner is the other shape, so the patch stops just short of the fence, 3 nm short of the trunk. That is how both sign-off items were laid (``u_atomic_store/_04663_``, patch 63.533 to 63.550 um beside trunk metal from 63.553 um; ``net19841``, patch down to 76.004 um beside trunk metal up to 76.001 um).

The router's checker keeps the database that it first read for the rest of the session. Window checks after an edit in the same session therefore show the database as it was read, so every check after an edit runs in a session of its own.

Fix
---

A new stage, the corner mend (``flow/corner_mend.tcl``), runs after the reroute and before the final database. It lists every pair of a signal shape and a trunk shape on one layer of M2 to M5 that lie apart on both axes, or just touch, with the larger gap under the corner spacing, and whose facing corners are convex corners of each net's metal. That is the router's own measure, and every pair that the kit's deck finds closer than the corner spacing, corner to corner, is among them. Each pair's signal line end gets a patch of its own width that runs it along its track past the trunk's edge by one grid step, so that the two run side by side at the track gap, which meets the minimum spacing. The stage patches in rounds until no pair is left. A second session then reads the patched database, lists the pairs again, and runs the router's checker on a window of 1 um around each patch. It stops the build if a pair is left, if a window holds a marker that it did not hold before the patch, or if a window holds a corner-spacing marker at a trunk. Only then is the stage's database written. The reroute stage and its fences are unchanged, and the stage's list of pairs covers every corner that any route left, the main route's included.

On the main route's database the stage's list holds 43 pairs. They include every one of the router's 41 markers at a trunk, and 3 more on M2 where the router's checker finds none but the deck's corner-to-corner check would. We ran this list on the main route's database as a diagnostic only; the stage itself runs once, after the last route.

The check was seen to fail on two planted faults (``make corner-mend-faults``, on a copy of the reroute's database): with no patch laid it stopped on the pairs left, and with one patch widened into its trunk it stopped on the new markers in that window.

Run
---

The build folder held the level of commit c466c53. The reroute stage ran again because its scripts' comments changed, and then the new stage, the final database and the views (``make views NUM_CORES=8``, the routes at their fixed 12 threads). The reroute reproduced its earlier run round for round (760, 10 and 8 nets routed, 5 markers after each round, 6, 4 and 4 nets on its list). The corner mend stage (report ``5_5_corner_mend.rpt``)::

  round 0: 4 signal and trunk corners closer than the corner spacing
  patch: net19841 on M2, signal 101.443 76.014 101.471 76.032 beside trunk 101.407 75.978 101.435 75.996: 101.434 76.014 101.443 76.032; 1 markers in its window before
  patch: net19841 on M3, signal 101.448 76.004 101.466 76.009 beside trunk 101.412 75.973 101.430 76.001: 101.448 76.000 101.466 76.004; 1 markers in its window before
  patch: net16331 on M2, signal 132.187 31.968 132.215 31.986 beside trunk 132.151 32.004 132.179 32.022: 132.178 31.968 132.187 31.986; 0 markers in its window before
  patch: u_atomic_store/_04663_ on M3, signal 121.356 63.533 121.374 63.550 beside trunk 121.392 63.553 121.410 63.581: 121.356 63.550 121.374 63.554; 1 markers in its window before
  round 1: 0 signal and trunk corners closer than the corner spacing
  windows checked: 4; markers new or at a trunk: 0

The two sign-off items are the second and fourth patches. The M2 pairs of ``net19841`` and ``net16331`` lie 8 nm along and 18 nm across from trunk via metal, 19.7 nm corner to corner, which the router's checker does not report and the deck's corner-to-corner check would. The reroute's own list measures box to box. Its pairs for ``g_stream[1].u_ingress/_1132_`` on M3 (18.1 nm) and ``net16331`` on M3 each have a facing box corner that is not a corner of the net's metal, so the stage does not list them, and the router's checker reports neither. The deck was not run on those two places, and sign-off's DRC reads only sampled windows. The timing models written from the mended database equal those in views/.

Sign-off
--------

``make signoff NUM_CORES=11 RECORD=1`` on this level, with the pending list down to the read release rate, ended SIGNOFF OPEN. Excerpt::

  PASS  drc          3 of 3 items passed, 1137 s
          note: the deck ran on 107 of the die's 532 windows; --seed draws others
  PASS  lvs          7 of 7 items passed, 592 s
  PASS  slack        42 of 42 items passed, 1325 s
  PASS  clocks       16 of 16 items passed, 3470 s
  PASS  routing      6 of 6 items passed, 4984 s
  OPEN  goals        3 of 4 items passed, 0 s
          fail bench_release_rate: 0.4979 (at least 0.5)
  PASS  faults       3 of 3 items passed, 255 s
  SIGNOFF OPEN yacuiba_iou (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record

The figures equal those of the earlier sign-off of this level without the patches: setup +15.7 ps at SS (an SRAM path on its typical-only view, so an estimate), hold +3.8 ps at FF, slew 304.2 ps at SS, clock pin slew 51.6 ps at TT, port register skew 37.8 ps at SS, and IR drop 0.90% on VDD and 1.30% on VSS (an estimate). runs/signoff.csv came out unchanged. The project's own checks in the same run passed: scan shift on 16 chains (20,583 flops), four-state reset, the rule report (0 trunk shapes off M6 and M7, 280 trunks with double spacing), the clock report (348.7 ps at the latest pin at SS, mean 300.4 ps, port registers at most 41.6 ps from the mean) and the floorplan report (SLVT 16.93% of instances).

What this does not show
~~~~~~~~~~~~~~~~~~~~~~~

- The routes still leave the corners; only the stage after the last route mends them. Fences or costs that keep the router's own patches off a trunk were not tried.
- The stage's check trusts the router's checker in each window. Sign-off's DRC read 107 of the die's 532 windows, and none of the other windows was run.
