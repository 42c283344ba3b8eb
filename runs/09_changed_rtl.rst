Clock tree and global route on the changed RTL
==============================================

The flow ran from synthesis on the RTL with the order queue change (commit b848432, ``make route NUM_CORES=12``) with the clock tree fixes of the previous record. The scan netlist was 14,021 um2 of standard cells, 47.00% of the core with the macros. The detailed route was still running when this record was written; the passes it had finished are below.

Clock tree
----------

The leaf split put 46 buffers on 41 leaves and left one leaf over 50 ps at SS, on the platform's clock wire estimate. The worst leaves were again gated clocks of stream 2's order queue (152.3 ps on 18 sinks before the split). ``repair_design`` with ``test_mode`` free fixed 18 slew and 8 capacitance violations with 84 buffers.

Unlike the trial, the port balance found 179 early port register leaves, and in three rounds put in 269 delay buffers, leaving 4 leaves early of the window:

::

  port balance round 1: mean 415.7 ps at SS and 272.0 ps at FF, 179 early leaves, 0 late arrivals
  port balance round 3: mean 418.3 ps at SS and 273.6 ps at FF, 4 early leaves, 0 late arrivals
  port balance: 269 delay buffers; last round mean 418.3 ps at SS, 4 early leaves, 0 late arrivals (window 41.2 ps)

Hold then missed at 4,021 endpoints at FF, 5,039 as counted by the repair. Grouped by endpoint, on placement parasitics before the repair:

=========  ===========================  ==========================
Endpoints  Path                         Unit
=========  ===========================  ==========================
2,500      input port to register       ingress
468        register to register         order queues
548        register to SRAM write data  order queues, atomic store
270        scan shift (SI)              all
114        input port to register       crossbar
121        other
=========  ===========================  ==========================

Most of the misses are paths from the ingress input ports, whose budgets keep a minimum input delay of zero. The repair put in 10,008 hold buffers, against 5,227 in the trial, and the global route's repair 3,791 more. The trial's hold before repair was also far off (-87.5 ps, -58.9 ns in all, against -117.5 ps and -78.6 ns here). The clock tree stage was run once more on the same placed database without the port balance (3 threads, outside the flow's folder). Hold then missed at 4,345 endpoints, 1,735 of them from the ingress inputs, by -117.5 ps and -76.6 ns in all, so the port balance is not what makes the misses.

===========================  ==========  =========
Step                         Setup (ps)  Hold (ps)
===========================  ==========  =========
Clock tree, before repair    -94.2       -117.5
Clock tree, after repair     +1.3        +10.0
Global route, before repair  -147.7      -64.4
Global route, after repair   0.0         +0.3
===========================  ==========  =========

Global route
------------

The global route had no overflow, with 1.57 m of wire, and 828 nets took the trunk rule. The globally routed database holds 108,710 standard cells of 16,315 um2 (51.49% of the core with the macros), against 101,103 cells in the first routed run, and its SLVT share is 18.35%.

Detailed route
--------------

The detailed route (12 threads) followed the first routed run pass for pass, with the same mix of M2 end-of-line keep-out, spacing and shorts in its first pass:

=====  ==========  ==========  ============================
Pass   Violations  Time (min)  First routed run (runs, Routing)
=====  ==========  ==========  ============================
0      67,012      47          64,384
1      17,430      56          17,259
2      15,006      42          14,756
=====  ==========  ==========  ============================

Open
----

The hold buffers number about 13,800, against 5,891 in the first routed run. One path read on the clock tree database before the repair shows how an input path misses. The budget of ``ingress1_hdr[46]`` is timed from the clock pin of ``g_stream[3].u_ingress/g_slot[1].data[89]``, whose early arrival at FF is 239 ps, and its register ``g_stream[1].u_ingress/g_slot[2].hdr[46]``, behind its slot's clock gate, has a late arrival of 289 ps. The constraints' 5% derates alone part the early and late arrivals of a pin clocked at about 270 ps by some 27 ps. With a minimum input delay of zero, 10 ps of uncertainty, 4 ps of hold time and 16 ps of input path, the path missed by 48.3 ps. With these derates and budgets, nearly every input register needs hold buffers unless its clock arrives well before the budget's reference pin, so the spread of the port registers' arrivals at FF, not only at SS, sets their number. How much of the difference from the first routed run comes from the placement of the changed netlist has not been measured. The detailed route, the ECO on its database and the sign-off of this run had not finished when this record was written.
