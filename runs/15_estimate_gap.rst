Global route estimate against extracted wires
=============================================

The run "Clock gates higher in the tree" (commit 24cbd4b) repaired its global route to setup -0.1 ps and hold +5.0 ps on the global route's own parasitics, and its detailed route, extracted with the platform's rcx rules, read setup -21.7 ps at SS and hold -9.8 ps at FF (runs, Clock gates higher in the tree). We timed both levels of that run again, endpoint by endpoint, and fitted the extracted R and C of a sample of nets on their routed length per layer, to find which part of the estimate carries the gap. Nothing was rebuilt. Every slack figure rests on the typical-only SRAM views and is an estimate.

The scripts are ``scripts/estimate_gap.tcl`` (one session per level and mode, 2 threads) and ``scripts/estimate_gap.py`` (comparison and fit), run together by ``make estimate-gap`` with ``GAP_GRT_DB``, ``GAP_ROUTE_DB`` and ``GAP_SPEF`` set to the two databases and the SPEF. With the scripts of commit 69b9e7a and ``CHECK_THREADS=2`` it took 15 minutes and repeated every figure below except the trials. The estimate side loads the globally routed database as ``route_global.tcl`` does and runs ``estimate_parasitics -global_routing``. Its guides are in the database (``grt::have_routes`` is 1, with guides on 100,569 of 100,759 nets), so the global route was not run again. The extracted side loads the routed database and reads the SPEF at both corners. Both sessions reproduce the flow's own figures:

::

  estimate func, both corners: setup worst_slack -0.1 ps tns -0.1 ps, hold worst_slack 5.0 ps tns 0.0 ps
  extracted func, both corners: setup worst_slack -21.7 ps tns -125.8 ps, hold worst_slack -9.8 ps tns -67.4 ps

Each session reports the worst path to each of its 200 worst setup endpoints at SS and 200 worst hold endpoints at FF, under the flow's functional SDC, and the same for the other side's worst endpoints. A path is split into launch latency (clock source to the launch register's clock pin), capture latency, and data path (clock pin to endpoint), and the data path into cell arcs and wires.

Per-layer R and C
-----------------

The sample is every twentieth signal net (4,848 routed nets) and every clock net (3,434). Routed length per layer and vias per cut come from the routed wires, and each net's total C (ground and coupling) and summed R come from the SPEF. The figures below are least-squares fits of net C and net R on the per-layer lengths, with one term for vias in C and one term per cut in R (R squared 0.981 and 0.975 for C on signal and clock nets, 1.000 for R).

=====  ===========  ===========  ==============  ==============  ==============  ================
Layer  Signal (um)  Clock (um)   Signal C fF/um  Clock C fF/um   R kohm/um       setRC C, R
=====  ===========  ===========  ==============  ==============  ==============  ================
M2     11,653       18,801       0.169 (0.91)    0.176 (0.95)    0.0297 (0.64)   0.185, 0.0462
M3     18,430       19,124       0.157 (1.02)    0.165 (1.07)    0.0313 (0.86)   0.154, 0.0363
M4     16,101       10,029       0.205 (1.08)    0.210 (1.11)    0.0180 (0.89)   0.189, 0.0203
M5     8,925        2,361        0.186 (1.08)    0.163 (0.95)    0.0190 (0.98)   0.172, 0.0193
M6     6,773        12,643       0.161 (0.91)    0.129 (0.73)    0.0119 (1.00)   0.176, 0.0119
M7     1,126        9,973        0.181 (1.23)    0.117 (0.80)    0.0125 (1.00)   0.147, 0.0125
=====  ===========  ===========  ==============  ==============  ==============  ================

Ratios to the platform's ``set_layer_rc`` values are in parentheses. R per um is the same for signal and clock nets to three figures. The cuts fit at 0.0177 kohm (V1 to V3), 0.0122 (V4, V5) and 0.0086 (V6), within 5% of the values that ``set_cut_resistances`` gives the extractor.

The platform's values already match the signal nets as a whole. Over the sample, extracted C is 0.991 of the estimate's and R is 0.874 of it, the R gap being almost all on M2 and M3. Short nets are overestimated (the per-net C ratio has a median of 0.78) and long nets run close to or above the estimate (its 90th percentile is 1.13). Clock nets carry 0.892 of the estimated C and 0.837 of the R. The 490 clock nets with most of their wire on M6 and M7 (the trunks under their double spacing rule) carry 0.856 of the estimated C and 1.03 of the R, and the other clock nets 0.910 and 0.793. The clock tree stage's wire estimate (``set_wire_rc -clock -layer M6``, 0.176 fF/um and 0.0119 kohm/um) overstates trunk C by 36% on M6 and 50% on M7. Over all clock wire, weighted by routed length, the extraction gives 0.161 fF/um and 0.0227 kohm/um, because the leaf nets run on M2 and M3.

Guide lengths are not a measure of the global route's wire, because each net's guides include a whole gcell at every pin. The routed length is 0.68 of the guide length on signal nets and 0.53 on clock nets.

Path differences
----------------

Differences are extracted less estimate, in ps, over the extracted side's 200 worst endpoints. "Same start" keeps the endpoints whose worst path starts at the same register on both sides (87 of 200 for setup, all 200 for hold, 47 of them launched by a register). A hold path from an input port has no launch clock path. Its launch figure is the arrival at the port, which moves with the clock latency of the reference register of its input delay.

=========================================  ======  ======  ======  ======  =====
Setup at SS, 200 endpoints                 Mean    Min     10%     Median  Max
=========================================  ======  ======  ======  ======  =====
Slack                                      -10.8   -58.9   -42.0   -7.5    20.2
Launch latency, same start                 -25.2   -28.3   -27.0   -25.7   -18.9
Capture latency, same start                -22.0   -27.4   -25.2   -23.4   -10.6
Data path, same start                      6.7     -21.6   -11.2   -1.3    48.7
Data path wire delay, same start           7.8     -19.2   -5.6    6.0     36.3
Data path cell delay, same start           -1.1    -19.2   -16.5   -5.0    40.9
=========================================  ======  ======  ======  ======  =====

=========================================  ======  ======  ======  ======  =====
Hold at FF, 200 endpoints                  Mean    Min     10%     Median  Max
=========================================  ======  ======  ======  ======  =====
Slack                                      -13.2   -21.7   -15.6   -13.2   -4.5
Launch latency                             -15.8   -25.7   -16.2   -16.2   -10.6
Capture latency                            -5.6    -18.6   -8.7    -5.4    3.8
Data path                                  -2.7    -14.0   -3.9    -2.4    1.7
Slack, register launched (47)              -13.6   -21.7   -18.0   -14.8   -4.5
Launch latency, register launched          -14.4   -25.7   -18.0   -12.8   -10.6
Capture latency, register launched         -4.7    -18.6   -17.8   0.2     3.8
=========================================  ======  ======  ======  ======  =====

The clock is faster on the extracted wires at both corners, by about 23 ps at SS and 5 to 16 ps at FF. At SS launch and capture gain alike, so the clock moves setup slack by a few ps either way, and the gain splits about evenly between clock buffers (-11 ps at the median) and clock wires (-12 ps). At FF the launch registers of the worst hold paths gain about 11 ps more than their capture registers, and that difference is nearly all of the hold gap (-13.2 ps median, data -2.4 ps). The worst hold path, a scan shift path from ``g_stream[2].u_write_buffer/g_entry[5].data[124]`` to ``g_stream[3].u_write_buffer/g_entry[4].data[42]/SI``, went from +11.9 to -9.8 ps with its launch clock 15.1 ps earlier and its capture clock 3.8 ps later.

The setup gap sits in the data path of a few long routes. On most paths the data path is within 10 ps, but the worst 10% lose 40 to 49 ps there. The 13 endpoints that fail on the extracted wires start at the ingress read slots of streams 2 and 3 and end at stream 3's write buffer requests or at the entry clock gates' enables of both streams' write buffers. The ten stream 3 paths (seven request registers and three gate enables) lose 14 to 48 ps, nearly all in the data path. The three stream 2 gate enables lose 9 to 13 ps, mainly because their capture clock gains 7 ps more than their launch clock. On the worst of them (``request[2]``, +24.6 to -21.7 ps) the data path grew by 43.7 ps, of which 30.3 ps in wires and 13.4 ps in cells, while both clocks came 23 ps earlier. Four long nets of that path (``net16514``, ``g_stream[3].u_token/net16316``, ``g_stream[3].u_token/net13043`` and ``g_stream[3].wbeat_valid``) carry 6% to 33% more C in the extraction than in the estimate, and their slower slews raise the cell delays behind them. The operand SRAM's write data (``u_atomic_store/u_operand_ram`` ``wd_in``) loses up to 58.9 ps the same way, with 44 ps more wire delay, but keeps at least +32.5 ps.

In the shift mode only 66 of the 200 worst hold endpoints are launched by a register. Those lose 7.2 ps at the median and 15.2 ps at most, with launch 16.8 ps and capture 13.6 ps earlier at the median.

Trials of a corrected estimate
------------------------------

Two corrections were tried on the globally routed database in estimate sessions of their own, each sourced after ``setRC.tcl`` through ``GAP_RC`` and reported under its own ``GAP_TAG``: the signal nets' fitted values on M2 to M7 (``scripts/estimate_gap_rc.tcl``), and the clock nets' fitted C on M6 and M7 with the platform's R (``scripts/estimate_gap_trunk_rc.tcl``). Differences are again extracted less estimate over the extracted side's 200 worst endpoints.

========================  ================  ===================  ====================  ===================  ===================
Estimate                  WNS setup, hold   Setup gap median,    SS latency launch,    Hold gap median,     FF latency launch,
                                            min                  capture (same start)  min                  capture
========================  ================  ===================  ====================  ===================  ===================
Platform (``setRC.tcl``)  -0.1, +5.0        -7.5, -58.9          -25.7, -23.4          -13.2, -21.7         -16.2, -5.4
Signal fit, M2 to M7      +13.7, +2.3       -29.5, -62.9         -19.9, -20.9          -13.5, -22.0         -13.6, -2.2
Clock C on M6 and M7      +4.5, -1.3        -12.0, -75.4         +0.3, -3.0            -15.2, -23.2         +0.2, +13.0
========================  ================  ===================  ====================  ===================  ===================

The signal fit lowers R on M2 to M4 and speeds up every data path, so the estimate grows more optimistic where the extraction is slower, and the setup gap widens. The clock C brings the clock latency at SS within 3 ps of the extraction, but the hold gap stays, with the sign of the branch difference reversed: at FF the capture clocks of the worst hold paths are now 13 ps too early. The same C also goes onto the signal nets on M6 and M7, which widens the setup gap.

Conclusions
-----------

No per-layer scale factor brings the global route's estimate to the extraction on the paths that matter. The platform's layer values match the signal nets' total C within 1%, and the losses sit in a few long, congested routes and in the branch-to-branch difference of the clock tree, which one value per layer cannot follow. We keep ``setRC.tcl`` for the global route. For the clock tree stage, whose clock wire estimate is M6 alone, the extraction gives 0.13 fF/um on the trunks and 0.161 fF/um with 0.0227 kohm/um over all clock wire. That change was not tried at the clock tree stage.

The gap is therefore covered by margins at the global route's repair. A margin must be at least what an endpoint loses between the two levels:

- Setup: among the 246 endpoints in either side's 200 worst, 38 lose more than 30 ps and the largest loss is 58.9 ps (on the operand SRAM, which keeps positive slack). The 13 endpoints that fail on the extracted wires had +43.9 ps or less on the estimate and lose at most 47.6 ps. A setup margin of 50 ps covers them.
- Hold: among 390 endpoints, one loses more than 20 ps (the worst scan shift path, 21.7 ps) and 27 lose more than 15 ps. The 42 failing endpoints had +5.1 to +17.5 ps on the estimate. A hold margin of 25 ps covers them. In the shift mode the largest loss was 22.5 ps on a port path and 15.2 ps on a register path.

``route_global.tcl`` now repairs with 30 ps of setup margin and 20 ps of hold margin, set from the gap between the two worst slacks. On this pair of levels those margins leave 38 setup endpoints and one hold endpoint uncovered. The cost of 50 and 25 ps in buffers, area and route was not measured.

Not run or not covered
----------------------

- No flow run was made with a new margin or a new RC value, so whether 50 and 25 ps close the routed level is open. The losses come from one pair of levels, and a repair with larger margins moves cells and routes.
- The shift mode sessions do not reproduce sign-off's figure. With the shift SDC read after the parasitics, their worst hold paths are input ports against the reference register of their input delay (-28.5 ps extracted at ``ingress2_valid`` with both corners loaded, -28.1 ps with FF alone through ``GAP_CORNERS=fast``), and their worst register path is -3.3 ps, against sign-off's -9.8 ps on scan shift paths. Only the register-launched paths of the shift mode are quoted above. The port hold figures depend on which register the SDC takes as reference: the functional SDC with FF alone reads -15.5 ps at ``ingress2_be[0]`` (TNS -5.82 ns, 199 of its 200 worst failing endpoints at input ports), against -9.8 ps on a scan shift path with both corners loaded. The 48 endpoints that only the estimate's shift session found worst were not timed on the extracted side, nor were the estimate's own worst endpoints in the two trials (8 to 60 a check).
- The per-layer fit covers a sample of nets, gives effective values that include coupling to whatever lay beside each net, and takes no account of width or spacing other than through the trunk and signal groups. M1 was not fitted.
- Path reports give arrivals to four significant figures, so a difference on a data path beyond 1 ns carries up to 1 ps of rounding.
- The clock tree stage's wire estimate and sign-off were not run.
