Design review
=============

The plan was reviewed before design work began, by reviewers who had no part in writing it and who were given only the requirements and the plan. They worked concrete cases through it step by step, recomputed its budgets and reported only faults that they could show with a failing case. The plan was then corrected (rows 1 to 13). Rows 14 to 17 are cases that came up after the plan had been corrected, settled in the same form, and the specification carries each of their rules. Rows 18 to 20 are findings of the model checking that changed the design or the specification. Rows 21 to 27 come from a review of the clock distribution of the specification, Clocks, before it was built, by a reviewer given only the requirements and that section, who worked the farthest register, a gate copy's enable path, hold at FF, scan shift and the SRAM clock pins through it with the kit's Liberty tables.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A read to slice 03 is released two cycles after its acknowledgment and waits behind write beats of three streams at a port that treats released requests and write beats alike. It reaches the pins in cycle 8 against a limit of 7.
     - high
     - Released requests are granted ahead of write beats on a base pipeline of 4 cycles, and three competing grants still fit in 7. Row 14 later replaced the two classes with one round-robin over the streams, which keeps the bound for accepted grants.
     - latency run: worst 7 cycles with up to four competing releases, 4 without competition
   * - 2
     - Four streams of atomics share the single-ported operand memory, which gives one access per cycle while each atomic needs a write and a read. The block can release only 0.5 atomics per cycle, and an operand read started at release adds to the latency.
     - high
     - No fix within the specified memories. The bound of 0.5 single-beat atomics per cycle for the block (0.25 for 128-bit compare-and-swaps) is stated in the specification. As built, operand beats are read into two beat registers per stream as soon as one is free, so the release does not wait for the memory.
     - release run (0.506 atomics per cycle for the block), atomics run
   * - 3
     - The head FIFO holds R1, R2 is being read from SRAM, and R3 arrives, sees a free FIFO slot and an empty SRAM queue and bypasses. R2 and R3 land in one slot, and one is lost or they swap.
     - high
     - A refill in flight counts as an occupied FIFO slot, and the SRAM queue counts as non-empty until its last read has landed.
     - pipeline model (a copy that bypasses with a refill in flight fails), mixed and atomics runs
   * - 4
     - The comparison used a registered copy of ``issue[s]`` one stage older than the snapshot. Read R snapshots issue = 11 while the copy still reads 10, equal to ack, and R is released before piece 10 is acknowledged.
     - high
     - Write events and read markers reach the order queue through one event register (P = 1), and the queue takes the snapshot from its own issue copy.
     - pipeline model, mixed run
   * - 5
     - An acknowledgment from before a core reset, or one misrouted to another stream, was counted after being flagged. ``issue - ack`` then reads 255, and the stream stalls for good or releases a read early.
     - high
     - An acknowledgment is counted only while a piece is outstanding and its token is the next expected one. Any other is dropped and latched in ``ERROR``. The fabric discards requests in flight at a core reset.
     - message model, errors run (stray, wrong-token, misrouted and repeated acknowledgments)
   * - 6
     - The granule is changed while writes wait, or a core reset restores the default granule under traffic. One line goes to two slices and write order is lost.
     - high
     - Granule and hash are latched per request. A change is refused unless all streams are disabled and drained, and streams stay disabled after a core reset until they are enabled over the ring. Row 17 widens the drained test.
     - ring, core_reset and granule runs
   * - 7
     - The block and the slice receivers leave a core reset on different edges. Initial credits are lost, or credits still in the return path are counted before the receiver sends its full set again.
     - high
     - ``sliceNN_req_link_up`` is low in reset and for some cycles after it, as the Yacuiba-IOU interface, Link up and core reset, gives. Receivers return initial credits only once it is high, and the block ignores credits and acknowledgments while it is low.
     - core_reset run
   * - 8
     - At the 256 B granule a write is one 16-beat piece, and 8 credits against a 14-cycle credit loop give 2.8 to 3.4 beats per cycle, below 3.5.
     - high
     - Each receiver grants at least 16 credits, with 5-bit counters in the block. Throughput is measured at 256 B.
     - workload run (3.72 beats per cycle at 256 B). The granule run checks traffic at 64 B and 4 KiB but does not measure its rate.
   * - 9
     - ``ring_in`` has no back-pressure. Words arriving during a ring reset were dropped, and a configuration access then hangs the ring master.
     - medium
     - The forwarding register runs through a ring reset. A frame for this node is forwarded unanswered and the master retries it.
     - ring_reset run
   * - 10
     - A ready flop without a reset pin stays high until the next edge after an asynchronous reset is asserted, and logic already in reset accepts a beat. The planned synchronizer cell ASYNC_DFFHx1 is not in the kit.
     - medium
     - Ready, request valid and link up are ANDed with the synchronized reset after their flops. Each synchronizer is two DFFASRHQNx1, the first preset through RESETN and the second cleared through SETN, so the inverting stages chain with no gate between them.
     - core_reset and ring_reset runs
   * - 11
     - Slice pins on every third M5 track give at most 216 slots per slice for 233 pins.
     - medium
     - Slice pins use every second M5 track, about 320 slots per slice.
     - pin and floorplan check in CI: no pin off its edge, layer or track on the first placed database (runs, First placement)
   * - 12
     - Only M6 runs east-west over the macros. With issue counters and comparisons split across the macro field's west edge, about 2,130 to 2,580 wires cross about 2,600 tracks.
     - medium
     - Issue copies, snapshots and comparisons stay inside the order queues, which brings the cut to about 1,600 wires (63%).
     - a one-off global route of the first placed database, outside the flow: no overflow, M6 at 24% use (runs, First placement). No congestion map was saved, and the flow has no global-route stage yet
   * - 13
     - The unit budgets left out flops that the design needs (issue copies, operand staging, crossbar inputs) and the SRAM hold buffers, about 4,000 cells. The kit's fakeram models OR each write into the old word.
     - medium
     - Units re-budgeted to about 53,000 cells at W = 8, with 15% more after placement, and W set from the measured W-dependent part. The first synthesis measured 93,425 cells at W = 8 and 85,880 at W = 6, well above the re-budget, and W was set to 6. The testbench uses behavioural models of all three macros written for the project.
     - per-unit cell count in the run record "First synthesis and the token width", every testbench run (SRAM models)
   * - 14
     - Streams 1 to 3 keep releasing reads to slice 0. A port that always grants released requests first never grants the write beat that stream 0 has waiting.
     - high
     - Fixed with one round-robin over the four streams per port, each stream offering its released request ahead of its own write beat. An accepted grant moves the pointer, and so does a declined one while a released request waits at the port, which bounds the release's wait at three grants.
     - latency run, credits run (a write of stream 0 among reads of three streams, at most three other grants), mixed run
   * - 15
     - With one operand staging register per stream, the operand of the next atomic overwrites that of the atomic waiting at the head. An atomic that enters an empty head FIFO can be released before its operand has been read.
     - high
     - Fixed with two beat registers per stream, each held until its beat has left. The order queue counts loaded beats, and an atomic is released only when its own beats are loaded. A 128-bit compare-and-swap holds both registers.
     - atomics run (rounds of atomics behind held acknowledgments on all streams, 128-bit compare-and-swaps included)
   * - 16
     - A receiver that grants 32 credits wraps the 5-bit credit counter to zero, and the port stops sending.
     - medium
     - Fixed with receivers holding 16 to 31 beats. A credit that arrives with the counter at 31 is dropped, also when a beat leaves in that cycle, and latched in ``ERROR``.
     - credits run (31 credits), errors run (a credit at 31)
   * - 17
     - The drained test passed while a released atomic or a partly received write was still in the block, and a granule change then split one line between two slices.
     - high
     - Fixed by widening the drained test to every unit of the stream: ingress, write buffer, token stage, ordering queue, head FIFO, staging slots and the stream's operand beats. Software disables all streams and waits for drained, and for the completions of requests already sent, before a change.
     - ring run (refused while enabled, with a partial request, an unacknowledged write, a read behind one, and a read and an atomic waiting for a credit), granule run

   * - 18
     - In the first design of the order queue, refill reads took the SRAM port whenever the SRAM queue was not empty and the head FIFO had room. With markers arriving every cycle and the head releasing every cycle, the port spent back-to-back cycles on refills, and the third marker found the two-entry marker buffer full.
     - high
     - The marker buffer is removed. An arriving marker owns the SRAM port in its own cycle, and refills use the other cycles. While the SRAM queue is not empty, a refill is in flight or the head FIFO is full, the token stage spaces markers two cycles apart, so a refill read waits for at most one store.
     - pipeline model (three runs, with a copy without the spacing failing), release and atomics runs
   * - 19
     - A misrouted acknowledgment carries the next expected token of the stream it names while a write of that stream is outstanding at that slice. It is counted, and a read behind the write is released before the write is acknowledged. ``ERROR`` shows it only when the true acknowledgment arrives and is dropped.
     - medium
     - No fix in the block, which cannot tell such an acknowledgment from the true one. The interface specification, Acknowledgments, states that it is counted and that the fabric must never misroute one, and the error check is a diagnostic.
     - message model (one counted stray per run, with recovery checked), and the errors run, which sends one that is counted, checks that exactly one read leaves early and that the error shows when the true acknowledgment is dropped.
   * - 20
     - A read waits in the snapshot memory while 2^W or more later writes of its stream go to one slice. When it is refilled, its snapshot falls inside the window of writes not yet acknowledged, and it is released only at the acknowledgment of the 2^W-th later write, beyond the 7-cycle figure.
     - low
     - No RTL change, because order holds and the wait is bounded by writes already outstanding. The interface specification, Latency and throughput, and the specification, Release rule, state the exception.
     - pipeline model (cover hit in all its runs), and the wrap run, which holds a read in the snapshot memory while 2^W later writes go to one slice and checks that it leaves only after the last of them is acknowledged.

   * - 21
     - The farthest register's insertion at SS, worked with RVT buffers on a balanced H-tree of eight loads a level: the first level reaches all eight of its buffers across the die on one BUFx24 (about 600 um of wire), and the register arrives at about 409 ps and an SRAM clock pin at about 445 ps, against 350 ps.
     - high
     - Every cell of the tree is SLVT, and the H-tree's stages drive six to eight loads each. The specification, Clocks, gives the stages of the latest path as built.
     - clock tree stage of runs, Clock leaf drivers: latest register 308.1 ps at SS with placement parasitics; the routed level's clock report
   * - 22
     - The stage table of the clocking section did not add up: 100 ps plus three stages of 50 to 60 ps is 250 to 280 ps, not 240 to 270, and the leaf stage brings the latest pin to 335 ps, over the 320 ps aim.
     - medium
     - The table now gives the measured stages of the latest path, which add up to its arrival.
     - clock tree stage of runs, Clock leaf drivers
   * - 23
     - An SRAM clock pin (about 25 fF) behind a BUFx4 takes 62 to 96 ps in the leaf stage at SS, becomes the latest pin of the block and sees up to 58.5 ps of slew at TT.
     - medium
     - Each SRAM clock pin has a BUFx12 of its own.
     - clock tree stage of runs, Clock leaf drivers (on the trial with BUFx4 the latest pin was an SRAM's, at 313.5 ps)
   * - 24
     - The enable path of a clock gate's copy loses more than one leaf stage: the copy is clocked up to 47 ps before the latest launching register on a balanced tree, and up to 80 ps by the section's own figures, and the gate's enable setup (45 ps for ICGx4, 77 ps for ICGx8DC at SS) and the fan-out to nine copies (about 57 ps on a BUFx4) come on top.
     - medium
     - The specification states that an enable path has about 100 to 150 ps less than a path into a D pin, and timing repair treats the enables as data nets. ICGx8DC is not used.
     - timing repair at the clock tree and global route stages, and sign-off's slack check on the routed level
   * - 25
     - Scan shift: hold at FF between registers on different leaf drivers has 7.8 ps of slack with no skew, and every cluster boundary on a chain is such a path. A shift path from a ``ring_clk`` register to a ``clk`` register would fail hold by about 170 ps.
     - medium
     - The flow's constraints leave ``scan_en`` free, so hold repair covers the shift paths, and the chains are walked leaf by leaf. No chain crosses a clock (chain 15 holds the ring domain alone), so the second case cannot occur.
     - hold repair at the clock tree and global route stages, sign-off's slack check in ``shift``, and the scan shift simulation of the final netlist
   * - 26
     - A trunk on the track beside a reserved M6 or M7 track is 32 nm from a chip feedthrough that may later use that track, half the trunk's double spacing.
     - low
     - None in the block. The reserved tracks are blocked in the block's layout and the rule report measures trunk spacing only to the block's own shapes, so the spacing to a future feedthrough is left to the chip's router, which the integration notes say.
     - not covered
   * - 27
     - The section gave both 50 ps and 60 ps as the clock pin slew limit at TT.
     - low
     - The limit is sign-off's 60 ps at TT. The clock tree stage aims at 50 ps at TT on its own estimate, and the section says so.
     - clock tree stage of runs, Clock leaf drivers: 38.4 ps at TT at most; sign-off's clocks check

All twelve testbench runs pass on the RTL at TOKEN_WIDTH = 6 in the sign-off command's design and bench stages, and the figures in the last column come from that run. Both Murphi models pass in one run of ``make model``, which is not part of CI. The per-unit cell counts are in the first synthesis record. The pin and floorplan check passed on the first placed database. Row 12 rests on one global route made by hand on the first placed database, whose figures are in the run record. The flow has no global-route stage yet. The order queue and operand store changes made while the RTL was written (an event pipeline of one stage, no marker buffer, operand memory slots that hold beats) are covered by the models and runs listed, and have not had a separate review of the kind that produced rows 1 to 13.

The budgets that the reviewers recomputed and found within their limits were the area and outline (244 to 248 um wide at 47%), the macro fit in the field, the port path budgets, the release and arbitration loops (about 650 to 780 ps of 1,065 ps), SRAM setup and clock-to-output, and the insertion delay (about 325 ps against 350, tight). These are estimates from the plan's figures and the typical-only SRAM views. The outline now follows from the measured netlist of the first synthesis, which is larger than the plan's, and the loops and the insertion delay are still unplaced estimates. IR drop could not be computed before the grid is drawn.
