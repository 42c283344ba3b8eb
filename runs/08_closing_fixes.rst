Fixes after the first sign-off
==============================

Each finding of the first sign-off (runs, First sign-off of the routed level) was traced to its cause before the flow ran again. That run's IR drop check reported after its record was written and failed only because its pending row was still in place, so the row was removed; its figures were not kept.

Gate-level simulation
---------------------

Two causes lay behind the failing gate-level runs, one in the bench and one in the design. The bench's traffic wait read ``work_left``, a count of outstanding work that the monitor updates at each rising edge. A wait begun after new requests had been queued, but before the next edge, saw the count from before them and ended at once; the test then checked its results too early (``22 snapshots of stream 0 were never used``, ``expect file has ... token 0``). Which edge a wait began on depended on the start state and the random stream, so the failures came only from some starts, and only at gate level, where the delta-cycle order differs from the RTL's.

The bench now waits on ``traffic_busy()``, which needs both ``work_left`` and a count of the queued traffic made at the moment of asking to be zero, and again one cycle later (commit 6151d21). The RTL was not changed. All twelve runs passed on the RTL under Verilator with ``--x-initial unique`` from three random starts, all ones and all zeros. The second cause showed once the first was fixed. Sign-off's gatesim check, run alone on the synthesized netlist and the floorplan netlist of that commit, passed 23 of 24 items. The core_reset run failed from the first random start on the synthesized netlist, at the release of its core reset:

::

  BENCH FAIL core_reset at cycle 2090: read or atomic beat out of stream order or altered: slice 14 stream 3
  token 0 last 0 hdr 36b033a61b810c1c ..., next expected slice 14 stream 3 token 0 last 1 hdr 36b033a61 ...

The same run failed on the RTL from seeds 13 and 30 of 40, with random, zero or one starts alike, so the failure follows the traffic, not the start state. The beat was the second beat of a compare-and-swap, held on the ingress through the reset after its first beat had been taken. The ingress took it after the reset as a new request and ended that request at its ``last`` bit, but the order queue counted a length-1 atomic as two beats from its length field alone, sent the beat with ``req_last`` low and waited for a second operand. The order queue now counts two beats only when the first beat does not end the request (commit b848432), and the interface says how a beat held through a core reset is taken. core_reset passes on the RTL from seeds 1 to 40, and all twelve runs from seeds 1 to 12, but for credits from seed 4 (see the README's known weaknesses). The core_reset run now holds such a beat through a further reset on each of the four streams, and fails on the earlier order queue from every seed tried (1 to 6). On the changed RTL, gatesim passed all 24 items on the synthesized netlist and on the clock tree netlist.

M4 spacing at the header SRAMs
------------------------------

The detailed route kept four M4 spacing markers from its eighth pass to its 64th, one in each order queue. In each SRAM column the snapshot SRAM sat directly on top of the header SRAM. The snapshot SRAM's ``rd_out[0]`` pin lies 0.048 um above its bottom edge, and the header SRAM's LEF obstruction on M4 is wide metal, which needs 0.072 um. The floorplan now leaves ``macro_stack_gap`` (0.096 um, two M4 tracks at the SRAM pin pitch) between the two SRAMs of each column (commit 3cbc60f). Since the router's last violations came from its eighth pass on, it now stops after 24 passes.

Timing ECO routing
------------------

The ECO's detailed route had run into 2.4 million violations, because every net kept its global route guides and the detailed router takes every net with a guide as a net to route. A probe on the routed database of the first sign-off compared the two cases: with every guide kept, the router's track assignment took about 911,000 wire pieces; with guides only on the eight nets whose wires had been destroyed, 76. The ECO now clears the guides of every net that still has its wire after ``global_route -end_incremental``, so the router takes up only the nets it changed.

Clock leaves, port registers and the scan enable
------------------------------------------------

Three repairs moved into the clock tree stage and are repeated in the ECO on extracted parasitics:

- **Wide leaves.** The tree builder sizes its leaf clusters on the trunk layers' resistance, while leaf nets are routed on M2 to M4. A leaf whose slowest clock pin is over 50 ps at SS, on the platform's clock wire estimate of 51 ohm/um, is cut into groups of at most 20 x 20 um, and each group but the one nearest the leaf buffer gets a copy of that buffer from the same input net, so that its registers keep their tree depth. On the first sign-off's layout the TT slew exceeded 60 ps only on such leaves of the order queues' gated clocks, for example a 15-sink leaf on one BUFx12 spanning 34 x 47 um. SS slew there was 1.00 to 1.17 times TT, so the 50 ps trigger at SS leaves room.
- **Port registers.** The delay buffers ahead of early port registers (flow/port_balance.tcl), written for the ECO, now run at the clock tree stage as well.
- **Scan enable of the clock gates.** The flow holds ``test_mode`` at 0, so its net to the 190 clock gates' SE pins looked constant and no repair step buffered it (6.26 ns of slew at SS). ``repair_design`` now runs with that case analysis lifted.

Trial on the earlier RTL
------------------------

The flow ran once with these fixes on the RTL before the order queue change (commit 687ee7e, 12 threads) as far as the global route, and was then stopped for the run on the changed RTL. At the clock tree stage the leaf split put 34 buffers on 32 leaves, on the platform's clock wire estimate, and left none over 50 ps at SS. The worst were the gated clocks of stream 2's order queue (215.5 ps on a 13-sink leaf before the split). The port balance found one early leaf, and ``repair_design`` with ``test_mode`` free fixed 18 slew and 9 capacitance violations with 89 buffers.

===========================  ==========  =========
Step                         Setup (ps)  Hold (ps)
===========================  ==========  =========
Clock tree, before repair    -132.9      -87.5
Clock tree, after repair     +1.6        +10.0
Global route, before repair  -119.5      -22.9
Global route, after repair   -13.0       +3.4
===========================  ==========  =========

The global route had no overflow, with 1.57 m of wire. Setup after its repair was 13 ps worse than the run before these fixes (+0.7 ps), which is not yet explained.

Clock trunks below M6
---------------------

The global route guides of that trial were read for the 540 nets that carry the trunk rule. Of their 30,570 guides, 11,324 lie on M6 and M7, and nearly all of the rest are single 0.57 um cells on M1 to M5, the via stacks down to the buffers' pins. Only 17 nets, the roots of write-buffer entry clocks behind their clock gates, have guides longer than 2 um below M6. The global router therefore keeps the trunks on M6 and M7, and the trunk wires below M6 that the first sign-off's rule report found were laid by the detailed router. This is still open.

Insertion delay
---------------

On the trial's clock tree the latest clock pin was a crossbar register at 450 ps at SS (estimated from placement). A gather register of the atomic store, at 407 ps, shows how the delay builds up behind a clock gate: the port buffer and the wire buffer after it (56 ps), the root (59 ps), two latency-balancing delay buffers (48 ps), two more levels (77 ps), a leaf buffer (44 ps), the clock gate (24 ps) and three levels of the gated tree below it (100 ps). The tree builder balances the ungated registers to the gated branches, so the depth below the clock gates sets the insertion delay of the whole tree. Cloning the clock gates, so that each drives one leaf cluster, would remove most of that depth. It has not been tried.
