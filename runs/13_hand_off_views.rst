Hand-off views and timing models
================================

The views were built from the routed level of commit 24cbd4b (runs, Clock gates higher in the tree), whose final database is the detailed route without the timing ECO. Only that database, its DEF and its netlist were in the build folder, so the runs below were ``make views -o build/flow/final.inputs NUM_CORES=2``, which takes the final database as it stands. Every session ran on 2 threads.

Views
-----

``make views`` writes these from the final database:

========================================  ==========================================================
File                                      Contents
========================================  ==========================================================
``build/flow/6_final.gds``                routed layout, the SRAM macros as empty cells
``build/flow/6_final.v``                  final netlist
``build/flow/views/yacuiba_iou.lef``      abstract: pins, the die covered on M1 to M9, M6 and M7 in strips
``build/flow/views/*_{SS,TT,FF}.spef``    parasitics, one extraction written for each corner
``build/flow/views/*_{func,shift}.sdc``   constraints of each mode with the reference register of the built tree
``build/flow/views/*_{SS,TT,FF}.lib``     timing model, each written in a session with its corner alone
========================================  ==========================================================

The abstract and the three models are also committed in ``views/`` of the repository, and sign-off's rebuilt check compares them with the built ones.

The abstract used to cover M6 and M7 whole, so the chip's router could not use the reserved tracks. Its M6 and M7 covers are now cut into 728 and 1,092 strips. Each strip ends at the wire edge of the track next to a reserved track, which leaves 0.096 um open around each reserved track and keeps the chip's wire on it at the minimum spacing of 0.032 um to the block.

The models are written from the functional SDC without its ``set_driving_cell`` line, with the parasitics read before the constraints. The abstract and the models carry no date or path. A second build of the views from the same database gave the same bytes for the abstract and for each model (``cmp``), and sign-off's rebuilt check passed on the committed copies against it (4 of 4 items). The SDCs are written without their time stamp, but write_sdc put the derate lines of the SRAM macros in another order in the second build, so they are equal in content only. The GDS, the netlist and the SPEF stay in the build folder.

The first run with ``make -j2``, GDS included, took 6 min 46 s of wall time, with a peak of 2.5 GB a session. The second, with ``make -j1`` and the GDS kept from the first, took 11 min 15 s. The GDS alone takes about 25 s. A run with nothing changed finishes in 3 s.

Models against the block
------------------------

``make model-compare`` times the ports of ``clk`` at SS and at FF twice. The block is the final netlist with its own SPEF and the functional SDC, without port delays and uncertainty. The model is its Liberty cell under a wrapper with the same ports, the SDC's driving cell (BUFx2) and load (5 fF) and propagated clocks. Every port gets an input or output delay of 0 against ``clk``. An input's setup is the period less its setup slack and its hold is its negative hold slack. An output's latest and earliest clock-to-output are the period less its setup slack and its hold slack. Figures are in ps from the clock edge at the ``clk`` pin, and d is the model less the block, worst and mean over the group's ports:

=============================  ========  =====  ===========  ==========  =========  ========
Ports                          Figure    Ports  Block (ps)   Model (ps)  Worst d    Mean d
=============================  ========  =====  ===========  ==========  =========  ========
SS, ingress inputs             setup     836    -52.9        -81.6       -28.7      -24.6
SS, ingress inputs             hold      836    264.8        242.3       -28.9      -25.3
SS, acknowledgment and credit  setup     160    34.8         3.1         -42.2      -21.5
SS, acknowledgment and credit  hold      160    267.4        247.2       -31.2      -22.0
SS, ingress ready              latest    4      901.4        865.7       -35.7      -33.2
SS, ingress ready              earliest  4      437.7        777.4       413.2      346.5
SS, slice requests             latest    3,504  848.9        816.0       -32.9      -14.8
SS, slice requests             earliest  3,504  386.1        437.1       367.3      51.2
FF, ingress inputs             setup     836    -89.1        -104.8      -17.6      -15.3
FF, ingress inputs             hold      836    193.1        177.3       -17.1      -15.5
FF, acknowledgment and credit  setup     160    -10.7        -30.2       -19.5      -13.3
FF, acknowledgment and credit  hold      160    184.4        171.0       -23.3      -13.8
FF, ingress ready              latest    4      600.2        576.1       -24.2      -22.2
FF, ingress ready              earliest  4      275.2        502.5       270.3      227.5
FF, slice requests             latest    3,504  557.3        535.3       -21.9      -10.3
FF, slice requests             earliest  3,504  246.0        274.3       212.3      30.4
=============================  ========  =====  ===========  ==========  =========  ========

Block and model are the largest setup, hold and latest figure and the smallest earliest one. Every one of the 4,504 ports was timed on both sides. The worst ports are ``ingress3_data[71]`` (SS setup), ``slice08_credit`` (SS acknowledgment setup), ``ingress3_ready`` and ``slice14_req_valid`` (earliest outputs).

The model leaves out two things:

- The SDC's 5% early and late derates. The model's arcs are nominal, so it reads setup and hold about 25 ps (SS) and 15 ps (FF) easier than the block and the latest outputs 10 to 35 ps earlier. With the derates taken out of the block's SDC as well, the inputs agreed within 2 ps on the mean (16 ps at worst) and the latest outputs within 9 ps on the mean (12 ps at worst) at SS, the model then being later (a check by hand, outside the make target). A top that reads the models must derate their arcs itself.
- The earliest clock-to-output. The model has one arc for each output, from its latest path. The ready outputs and ``sliceNN_req_valid``, which are ANDed with the synchronized reset after their flop, have early paths up to 413 ps (SS) and 270 ps (FF) shorter, so a hold check at the top against the model is optimistic by that much.

Setup uncertainty, the ring, scan and reset ports and the TT model were not compared. The SRAM views are typical only, so every figure above that passes through an SRAM is an estimate.

Rule faults
-----------

Sign-off's fault check plants each ``[[fault]]`` in a copy of the project only where its command passes without the fault. The rule report fails on the clean database (15,383 clock trunk shapes below M6), so sign-off planted none of the three (``signoff run --only faults``):

::

  ERROR faults       0 of 3 items passed, 88 s
          error padding_violation: the command fails without the fault: make: *** [scripts/layout_checks.mk:26: rule-report] Error 1
          error reserved_track_shape: the command fails without the fault: make: *** [scripts/layout_checks.mk:26: rule-report] Error 1
          error trunk_wire_on_m4: the command fails without the fault: make: *** [scripts/layout_checks.mk:26: rule-report] Error 1

Each fault was then planted by ``make plant-rule-fault`` in a copy of the final database, and ``make rule-report`` read the copy. Each added a failure of its own to the one already there:

::

  padding          FAIL  padding violations: 1 (39082 padded cells)
  reserved_track   FAIL  shapes on a reserved track: 1 of 4572925
  trunk_m4         FAIL  trunk shapes off M6 and M7 away from a pin: 15384
                         clk M4 (59.988 59.988) (160.012 60.012)

The padding and reserved-track verdicts pass on the clean database. The trunk verdict fails there already, so the planted wire shows as the 15,384th shape and, as the longest, at the head of the list, where the clean report's longest is 22.8 um. Its ``says`` names that line.

Open and unchecked
------------------

- Sign-off's fault check stays open until the rule report passes on the clean database (signoff/pending).
- The abstract leaves the band around each reserved track open without checking that no block metal lies within it. The rule report checks only the track's own wire. No chip-level router has read the abstract.
- The shift SDC was written but not timed here, and the GDS and the netlist were not compared between the two builds.
