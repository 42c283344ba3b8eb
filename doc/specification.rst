Yacuiba-IOU specification
=========================

Yacuiba-IOU is the ingress ordering unit of one host port of the accelerator's host memory aperture. It takes four ingress streams from the PCIe transaction layer and delivers them to the 16 L2 slice ports of the fabric. Posted writes are cut at interleave boundaries, hashed to a slice, stamped with a per-slice sequence token and switched through a 4x16 crossbar. A read or atomic waits in its stream's ordering queue until all writes that came before it in the stream have been acknowledged by their slices. The accelerator has two of these blocks, one per x16 host port, and each is built at full size.

The block is flat, in ASAP7, with nine SRAM macros and about 86,000 cells in its first synthesis. It has no lower level, so every path is timed in one flat run with no budget at a partition boundary, and the 3% IR-drop limit belongs to the block alone instead of being shared out between levels. The core clock ``clk`` runs at 850 MHz (1.176 ns) and the configuration ring clock ``ring_clk`` at 100 MHz. Pins, protocols and registers are given in the interface specification, and this note covers how the block meets them, its floorplan and its clocking. ``W`` is ``TOKEN_WIDTH``, which is 6.

The state that a per-cycle decision reads is kept in flops, and the bulk sits behind a pointer. The per-slice age order of the write buffers and the heads of the ordering queues are flops. Write data stays in buffer entries that are read by pointer, and snapshots, headers and atomic operands are held in SRAM.

Units
-----

The top module ``yacuiba_iou`` holds the units below. Per-stream units sit under ``g_stream[k]``, k = 0 to 3. Counts are for all copies of a unit, taken from the W = 6 netlist of the first synthesis before scan, repeaters, hold buffers and the clock tree (runs, First synthesis and the token width). They are the planned size of the block, 85,880 cells with the nine macros. The last column is the estimate made at W = 8 before the RTL was written, which the first synthesis replaced.

.. list-table::
   :header-rows: 1
   :widths: 22 6 40 8 8 8

   * - Unit (instance)
     - Copies
     - Function
     - Cells
     - Flops
     - Estimate
   * - ``iou_ingress`` (``u_ingress``)
     - 4
     - pin slots, beat checks, write split at the granule, slice hash (granule and hash latched per request)
     - 6,812
     - 2,672
     - 6,000
   * - ``iou_token`` (``u_token``)
     - 4
     - 16 issue counters, token stamping, stalls, event register to the order queue
     - 6,248
     - 728
     - 2,000
   * - ``iou_write_buffer`` (``u_write_buffer``)
     - 4
     - 8 beat entries, per-slice age order, entry read by pointer
     - 17,292
     - 7,296
     - 15,000
   * - ``iou_crossbar`` (``u_crossbar``)
     - 1
     - per-port round-robin grant, per-stream accept, credit counters, link up, 16 output stages, ack and credit input registers
     - 22,425
     - 3,993
     - 17,000
   * - ``iou_order_queue`` (``u_order_queue``)
     - 4
     - issue copy, ack counters, snapshot and header SRAMs, head FIFO, release, staging slots
     - 25,106
     - 3,168
     - 8,000
   * - ``iou_atomic_store`` (``u_atomic_store``)
     - 1
     - operand gather, shared operand SRAM, two beat registers per stream
     - 6,924
     - 2,575
     - 3,000
   * - ``iou_ring_node``, ``iou_config``
     - 1
     - ring protocol, registers, status, register handshake across the clock domains
     - 899
     - 151
     - 2,000
   * - Total, with wrappers and macros
     -
     -
     - 85,880
     - 20,593
     - about 53,000

Flops came out about 9% above the estimate of 18,900, so most of the growth is logic. No unit was cut, because each register serves a rule of this specification. The units grew for these reasons:

- The order queue evaluates the release rule for all 16 slices in every cycle. Per slice that is the echoed token against ``ack[s]``, the outstanding and stall tests, the window test of an arriving snapshot and the next-acknowledgment compares of both head FIFO entries, with ``ack[s] + 1`` and ``ack[s] + 2`` beside them. These are about a dozen W-bit compares and adders per slice, where the estimate had one compare.
- The token stage passes the 208 bits of each beat's header, data and byte enables straight through to both the write buffer and the atomic store. Synthesis keeps the hierarchy, so it puts a buffer on each of these 416 output bits, which is about a third of the unit. The marker's 64-bit header also rides in the event register, so that the order queue can store it without a path of its own.
- The crossbar holds the 16 output multiplexers and registers of the estimate. The synthesis of the current RTL (runs, Clock gates higher in the tree) adds about 2,700 buffers and 4,300 inverters to them, and the estimate allowed for neither.
- The ingress unit has three pin slots per stream in place of one skid register, so that ``ingressK_ready`` comes from a flop and the pins see only flops (see Ingress).
- The atomic store keeps two 208-bit beat registers and a gather register per stream, so that a 128-bit compare-and-swap holds both beats and a release never waits for the shared operand SRAM. The estimate had one 256-bit staging register per stream.
- The write buffer has about the flops of the estimate, and its eight-way read select and per-slice age order came out about 15% above it.
- The ring node and configuration came out at less than half the estimate, with 16-bit ring words and five registers.

The same run measured 93,425 cells at W = 8. The W-dependent part is 7,545 cells against the 1,800 of the estimate, because every order queue holds per-slice issue and ack counters, outstanding counts and the head's ``reached`` and ``next`` flags, and each grows with W. W was set to 6 on that count. At 6 bits a stream holds up to 63 write pieces outstanding per slice, well above what 16 credits and the acknowledgment latency keep in flight. After placement, the routed level of the current flow holds 100,945 standard cells with scan, repeaters, hold buffers and the clock tree, about 18% above the 85,815 standard cells of its synthesized netlist (runs, Clock gates higher in the tree).

Reset synchronizers (``u_core_reset``, ``u_ring_reset``), data synchronizers, clock gates and SRAMs are reached only through their wrappers: ``iou_reset_sync``, ``iou_sync``, ``iou_clock_gate``, and ``iou_sram_256x128``, ``iou_sram_256x64`` and ``iou_sram_64x256``, each holding its kit macro as ``u_macro``.

Data path
---------

Each stream has its own pipeline up to the crossbar. The table gives the schedule of one write beat with no contention. Cycle n is the clock period in which the step happens, and a register loaded in cycle n is seen in cycle n + 1.

=====  ===========================================================  ====================
Cycle  Posted write beat                                            Unit
=====  ===========================================================  ====================
0      beat taken at the ingress pins into a pin slot               ``iou_ingress``
1      checked, split at the granule, hashed to its slice           ``iou_ingress``
2      token taken, beat loaded into a write buffer entry,          ``iou_token``,
       write event registered at the piece's first beat             ``iou_write_buffer``
3      request, grant and accept at the slice port                  ``iou_crossbar``
4      entry read by pointer, crossed, port output register loaded  ``iou_crossbar``
5      beat valid at the slice pins                                 pins
=====  ===========================================================  ====================

The token stage is combinational between the ingress register and the write buffer entry. A read or atomic is taken by the token stage in cycle 2 as a marker and reaches its order queue in cycle 3 through the same event register (P = 1). With nothing to wait for it bypasses into the head FIFO, is released in cycle 4 and then follows the last three rows of the acknowledgment table below, so it reaches its slice pins in cycle 7. No latency from ingress to slice is specified.

Ingress
~~~~~~~

Each stream has three pin slots, each behind its own clock gate. The open slot samples the pins on every edge while ``ingressK_ready`` is high, so the pins see flops only, and a beat counts when valid was high at that edge. Three slots hold the beat being classified, the beat on offer to the token stage and the one beat that can still arrive after ready falls. Ready comes from a flop. Request boundaries come from the header's ``last`` bit for every kind of request.

Write buffer and crossbar
-------------------------

Each stream has 8 beat entries in flops, each loaded through a clock gate. For each slice the buffer keeps its oldest entry as the head of a chain, and only that entry is eligible. A beat loaded in the cycle in which its predecessor retires counts as a head at once, which keeps the retire out of the load path. Beats of one stream to one slice therefore leave in token order, while beats to other slices may pass them. The buffer presents a registered ``write_request[15:0]`` per stream.

Arbitration closes in one cycle:

- A stream offers each port its released request when it has one for that port, and otherwise its write beat.
- Each slice port that has a credit picks one offering stream by a single round-robin over the four streams. Its pointer holds the stream granted last.
- Each stream accepts at most one grant, its released request first, and otherwise one write grant by a round-robin over the ports.
- An accepted grant moves the port's pointer, takes a credit and retires the entry from the age order in the same cycle. The write accept goes to the buffer one-hot (``write_accept[15:0]``), so that neither side spends an encoder and a compare on the loop.
- A grant that is not accepted leaves the port idle for that cycle. Under write traffic the pointer stays in place, which keeps the ports' pointers apart and the throughput up. While a released request waits at the port, a declined grant moves the pointer past the stream that declined, so the release waits for at most three grants, accepted or not. Moving the pointer on every declined grant was tried and cut the workload run from 3.72 to 3.50 beats per cycle.

In the next cycle the accepted entry, or the staged released request, is read by pointer, crosses the crossbar and loads the port's output register through the port's clock gate. The write buffer's data-phase bus is zero in a cycle that follows no accept.

The arbitration loop runs from the registered ``write_request``, the registered credit flags, the grant and accept pointers and the staging outputs, through the port grant (about 6 levels), the stream accept (about 5 or 6 levels) and the one-hot retire in the buffer (2 or 3 levels). A harness of the four write buffers and the crossbar, globally placed at 45% with an ideal clock and no OCV, gave a worst path of 1,083 ps and a slack of +39 ps. This is a harness estimate, not a figure of the block. If the placed block misses, the loop can take SLVT cells, and ``release_slice`` can go one-hot.

Credits and link up
~~~~~~~~~~~~~~~~~~~

Each port has a 5-bit credit counter, zero after a core reset, with a registered flag beside it that says a credit is available, so the grant does not wait for a compare of the count. The late accept only chooses between two counts prepared from the registers. A credit that arrives with the counter at 31 is dropped, even when a beat leaves in the same cycle, and latched as a credit error with the lowest such port.

The link-up flag is low in a core reset and is loaded high at the 8th edge at which the internal reset is sampled high. The Yacuiba-IOU interface, Link up and core reset, gives the edge at the pins. Credits and ``ack_valid`` are ANDed with it before their pin registers, so the order queues never see an acknowledgment while the link is down. Receivers hold 16 to 31 beats and return that many initial credits once ``sliceNN_req_link_up`` is high. The credit loop is about 14 cycles (about 4 in the block and the rest in the fabric), which is why a receiver must grant at least 16 credits.

Tokens
------

Each stream has 16 issue counters of W bits, one per slice, zero after a core reset. A write piece to slice s takes ``issue[s]`` at its first beat, all beats of the piece carry that token, and ``issue[s]`` increments modulo 2^W. The token stage registers one write event (slice) per piece and one marker (header, slice) per read or atomic, the atomic's marker going with its first operand beat. Events and markers therefore reach the order queue in stream order, one per cycle at most, and the event pipeline has no back-pressure.

The token stage holds its beat when:

- a piece would start to slice s while the order queue's ``stall_slice[s]`` flag is high,
- a marker would be sent while 256 markers of the stream are outstanding (counted in the token stage and decremented by the queue's ``released`` pulse),
- a marker would follow the previous cycle's marker while the queue's ``marker_slow`` flag is high,
- the atomic store cannot take an operand beat, or the write buffer is full.

Ordering queue
--------------

Each stream has one ``iou_order_queue``. It keeps a copy of the stream's 16 issue counters (``issue_copy``), advanced by the write events, and 16 ack counters that hold the next expected token per slice. A marker's snapshot is ``issue_copy`` as it stands when the marker arrives, which includes all earlier write events of the stream, and the issue counters do not have to cross the floorplan.

An acknowledgment cannot overtake the event of its write. A piece decided in cycle d has its event in ``issue_copy`` from cycle d + 2, while its quickest acknowledgment is at the block's pins in cycle d + 4 and counted in cycle d + 5, which leaves 3 cycles of slack.

Acknowledgments
~~~~~~~~~~~~~~~

Each cycle, for each slice s with an acknowledgment for this stream, ``ack[s]`` increments when ``issue_copy[s] - ack[s]`` is not zero and the echoed token equals ``ack[s]``. Any other acknowledgment is dropped, and the error is latched with its stream, slice and reason. When several are dropped in one cycle, each stream reports its lowest slice and the register keeps the lowest of those streams. A misrouted acknowledgment that carries the next expected token is counted (the interface specification, Acknowledgments).

Outstanding stall
~~~~~~~~~~~~~~~~~

The order queue registers ``stall_slice[s]`` when ``issue_copy[s] - ack[s] >= 2^W - 1 - M`` with the stall margin M = 2. At W = 6 a slice is stalled at 61 unacknowledged pieces.

The margin is exact. The flag seen by the token stage in cycle c was computed from the registers of cycle c - 1, which include the pieces decided up to cycle c - 3. When the flag is low, those pieces number at most 2^W - 2 - M. The pieces decided in cycles c - 2, c - 1 and c pass it, so the count peaks at 2^W - 2 - M + 3, which is 2^W - 1 for M = 2. ``issue[s] - ack[s]`` therefore never reaches 2^W and the window test below is exact. The wrap run reaches 63 pieces outstanding at W = 6 and never 64, and the pipeline model fails with M = 1.

Release rule
~~~~~~~~~~~~

The head FIFO holds two entries in flops, each with the full marker (snapshot, header, slice, atomic flag, beat count) and two registered flags per slice:

- ``reached[s]`` is sticky and means that the snapshot of slice s has been reached.
- ``next[s]`` means that the next counted acknowledgment of slice s reaches the snapshot (``snap[s] == ack[s] + 1``).

When a marker is loaded into the FIFO (by bypass or by refill), ``reached[s]`` is set when the snapshot lies outside the window ``(ack[s], issue_copy[s]]`` of writes not yet acknowledged, taken modulo 2^W, or when this cycle's counted acknowledgment reaches it. Because ``issue - ack`` stays below 2^W, the snapshot lies in the window exactly when a write before it is outstanding, as long as fewer than 2^W writes to that slice have followed it. After that the flags carry the state. In each cycle an entry's ``reached[s]`` is set when an acknowledgment of slice s is counted with ``next[s]`` high, and ``next[s]`` is then recomputed against the new ``ack[s] + 1``. A ``reached`` flag stays set until its entry leaves.

The head is released when, for every slice, ``reached[s]`` is set or this cycle's counted acknowledgment has ``next[s]`` high, a staging slot is free at the start of the cycle and, for an atomic, its own operand beats are loaded. The head is therefore released in the cycle its last acknowledgment is counted, and entry 1 moves to the head through its clock gate at the same edge. Heads may be released in consecutive cycles.

A marker that waits in SRAM while 2^W or more writes to one slice are issued after it is an exception. When it is refilled, its snapshot can fall inside the window again although every earlier write is acknowledged. It is then released only when ``ack[s]`` comes round to the snapshot, at the acknowledgment of the 2^W-th write issued after it. Order holds and the wait is bounded, because those writes are already outstanding, but the 7-cycle figure of the interface specification, Latency and throughput, does not apply to such a read.

Queue, bypass and refill
~~~~~~~~~~~~~~~~~~~~~~~~

Markers wait in two places, in order: the SRAM queue (256 entries in the stream's snapshot and header SRAMs at one address, with write pointer, read pointer and count) and the head FIFO. There is no marker buffer.

- An arriving marker owns the SRAM port in its own cycle. It bypasses into the head FIFO when the FIFO has room, counting a refill in flight as an occupied entry, the SRAM queue is empty and no refill is in flight. Otherwise it is written to the SRAM.
- A refill read uses any other cycle in which the SRAM queue is not empty and the FIFO has room. Refill data lands in the FIFO in the next cycle, and the SRAM queue counts as non-empty until its last read has landed, so a bypass cannot pass a marker still in SRAM.
- ``marker_slow`` is registered high while the SRAM queue is not empty, a refill is in flight or the FIFO is full. While it is high the token stage spaces markers at least two cycles apart, so a wanted refill read loses the port to at most one arriving marker.

The 256-marker limit of the token stage bounds the queue. The pipeline model shows that the SRAM then holds at most 254 entries, because a store needs the FIFO full or the SRAM non-empty.

Headers are 64 bits and snapshots 16 x W bits (96 of the 128 bits at W = 6). The slice is not stored in SRAM. It is hashed again from the stored header's address with the current granule and hash select when the marker is refilled. This is exact because ``INTERLEAVE`` can change only when every stream is drained, and the queue is then empty (see Interleave changes). The atomic flag and the beat count come from the header's op field and the low bit of its length.

Release rate
~~~~~~~~~~~~

While the SRAM queue is empty and the snapshots are reached, a stream can release one head per cycle. Once the queue backs up, each marker costs one write and one read of a single-ported SRAM, so the queue memories cap the saturated read release rate at exactly one per stream every two cycles, the required rate. A release held a cycle at its slice port, mostly behind another stream's read at that port, is made up when the head FIFO already holds the next head. Otherwise the memory port has no spare cycle to make it up. A saturated stream then misses the required rate in its window: 119 reads in 239 cycles (0.498) for one lost cycle and 119 in 240 (0.496) for two. The miss is listed for sign-off.

Staging
~~~~~~~

A released head moves into one of two staging slots at the crossbar input, and the ``released`` pulse goes to the token stage. The oldest slot offers its beat to its slice port, and ``release_accept`` moves it on. The data phase reads the accepted slot in the next cycle, and a slot freed by an accept cannot be written before the end of that cycle. A 128-bit compare-and-swap leaves as two beats to the same port. Released requests of a stream leave in stream order.

Atomic operands
---------------

The atomic store holds one gather register per stream. Each operand beat is written to the operand macro at address {stream, slot}, one beat per slot: header, byte enables and data, 208 of the 256 bits, with the top 48 bits written as zero. A 128-bit compare-and-swap uses two slots. Each stream has 16 slots, and a full stream holds its next beat in the gather register, which stops the token stage.

The macro gives one access per cycle to the whole block, and a round-robin over the four write and four read requests shares it. Each stream has two 208-bit beat registers. A slot is read into a beat register as soon as one is free, in stream order, and the register is held until the beat's data phase has taken it. The order queue counts the loaded beats that are not yet released, and an atomic is released only when its own beats are loaded (one, or two for a 128-bit compare-and-swap, which then holds both registers). Released atomic beats carry the header, byte enables and data of their beat register, and read beats carry zero data and byte enables.

Each operand beat needs one write and one read of the shared memory, which limits single-beat atomics to 0.5 releases per cycle for the whole block, whatever the number of streams, and 128-bit compare-and-swaps to 0.25. This bound follows from the specified memory, and no fix is planned.

Memories
--------

All macros are single-ported and are reached through their wrappers. Read data is valid in the cycle after the read and held until the next access.

.. list-table::
   :header-rows: 1
   :widths: 18 12 10 30 30

   * - Macro
     - Size (um)
     - Label
     - Contents
     - Accesses
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - T0 to T3
     - stream k's snapshots, 16 x W bits, 256 entries (``g_stream[k].u_order_queue.u_snapshot_ram``)
     - one write per marker that does not bypass, one read per refill
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - H0 to H3
     - stream k's marker headers at the same address as T (``u_header_ram``)
     - as T
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - A
     - operand beats, 16 slots per stream (``u_atomic_store.u_operand_ram``)
     - one write and one read per operand beat

The kit's behavioural models cannot be used as they are. The fakeram models OR each write into the old word, and the model of ``fakeram7_64x256`` is an empty stub. The testbench therefore uses our own models of all three macros. The SRAM views are typical-only. SRAM timing carries a 10% derate, and figures that rest on these views are estimates.

The macros have 1,112 input pins between them (138 on each T, 74 on each H, 264 on A). A scan flop's clock-to-output at FF is about 31 ps against the SRAM's derated hold of 55 ps, so each input driven straight from a flop needs a hold buffer. The cell budget carries about 350 of them, and up to 1,112 may be needed. This count is an estimate until hold is repaired on the placed block.

Acknowledgment to request
-------------------------

With nothing competing, a request released by an acknowledgment is at its slice pins 4 cycles after the acknowledgment was at the block's pins:

=====  =====================================================================================
Cycle  Step
=====  =====================================================================================
0      acknowledgment valid at the pins, taken into the port's input register
1      ack counted, flags and release in the stream's order queue, staging slot loaded
2      released request offered at its slice port, grant and accept
3      staged request read, crossed, port output register loaded
4      request valid at the slice pins
=====  =====================================================================================

The limit of 7 cycles leaves three cycles at the port, in which three grants to other streams can be accepted. The Yacuiba-IOU interface, Latency and throughput, gives the requests and credits that the bound covers. A cycle in which another stream declines its grant at this port counts as one of the three, because the pointer then moves past it. There is no spare cycle. A register stage added to this path for placement would break the limit unless the arbitration changes with it.

Throughput
----------

Peak intake is one beat per stream per cycle, 4 beats per cycle or 54 GB/s. Two parts of the design carry the write figure:

- Per-slice age order. Each stream offers all slices for which it holds a beat, up to 8 ports, and one round of request, grant and accept then finds a match for most streams in most cycles.
- 16 credits. At the 256 B granule a piece is 16 beats to one port, and a port needs as many credits as its credit loop is long to send one beat per cycle.

A harness of the write buffers and the crossbar alone, with 16 credits and a 14-cycle loop, gave 3.61, 3.86 and 3.91 beats per cycle for pieces of 16, 4 and 1 beats. The testbench figures come from the sign-off bench stage at TOKEN_WIDTH = 6, in which all twelve runs pass:

=====================================  ==============================  =========  ========
Figure                                 Goal                            Run        Measured
=====================================  ==============================  =========  ========
``bench_write_beats_per_cycle``        at least 3.5                    workload   3.72
``bench_release_rate``                 at least 0.5 (slowest stream)   release    0.498
``bench_max_ack_to_request_cycles``    at most 7                       latency    7
``bench_atomic_release_rate``          reported, bound 0.5 (block)     release    0.506
=====================================  ==============================  =========  ========

The workload run sends 110 writes of 16 beats per stream at the 256 B granule over a 1,400-cycle window. That window is shorter than the 8,000 cycles over which the Yacuiba-IOU interface, Latency and throughput, states the write figure, and a run can read below 3.5 on it. The release run sends 160 reads per stream and then 40 atomics per stream, all with their snapshots reached, in each of 40 rounds. It measures each stream over the arrivals after the first 20 and before the last 20, and gives the slowest stream of the slowest round and the slowest atomic round. In the latency run the worst case is 7 cycles with up to four competing releases and three streams writing at the port, and 4 without competition. The read release rate misses its goal, as given under Release rate.

Clocks
------

``clk`` enters at its east pin at mid-height and has one tree with the same number of stages to every register and SRAM clock pin. Every cell of the tree is SLVT.

- A BUFx24 at the pin drives a wire of about 140 um to the root, a BUFx24 at the centroid of the tree's sinks. That wire is a trunk and runs on M6 and M7 like the rest.
- Below the root, an H-tree of BUFx12 to BUFx24 buffers runs on M6 and M7 at double spacing, with no repeaters on its segments. Its third level drives the leaf drivers.
- Each leaf driver drives one cluster of clock pins directly, and no tree is built below it. A register behind a clock gate hangs on a copy of its gate, and an ungated register or an SRAM on a buffer. A cluster holds the pins of one gate, at most 24 of them within 25 um of width plus height, and its driver is placed at its centroid. Clusters of more than 12 pins get ICGx5 or BUFx12, smaller ones ICGx4 or BUFx8, and each SRAM clock pin (about 25 fF) a BUFx12 of its own.

Each copy of a clock gate takes the original gate's enable and ``test_mode`` nets, so an enable net now drives every copy of its gate, and it is timed and buffered as a data net. The tree builder sees the leaf drivers' clock inputs as its sinks, and only the two root nets are given to it.

The stages of the latest register's clock path at SS, with placement parasitics and clock wires at the M6 estimate (11.9 ohm and 0.18 fF per um), on the clock tree stage's database (runs, Clock leaf drivers):

==========================================  ===========  ============
Stage                                       Delay (ps)   Arrival (ps)
==========================================  ===========  ============
BUFx24 at the pin                           37.2         37.2
Wire to the root and the root buffer        62.6         99.8
First H-tree level, 76 um of wire           56.8         156.6
Second level, 81 um                         54.2         210.8
Third level, 55 um                          56.4         267.2
ICGx5 copy and its cluster of 21 pins       40.9         308.1
==========================================  ===========  ============

An H-tree stage drives six to eight loads over 55 to 80 um of M6 or M7 behind a BUFx24, which takes 54 to 63 ps at SS. The leaf cluster's size comes from the clock pin slew: with 24 pins within 25 um on an ICGx4 the slowest pin saw 62 ps at SS, so clusters of more than 12 pins take the larger driver. On the same database the clock pins' slew at TT is at most 38.4 ps.

- Insertion delay is at most 350 ps at SS on the extracted wires, SRAM clock pins included, to balance with the transaction layer and the fabric stops. At the clock tree stage we aim at 320 ps, keeping 30 ps for extraction, at a register skew of at most 80 ps at SS and at a clock pin slew of at most 50 ps at TT, against sign-off's 60 ps.
- The timing ECO reads the extracted wires at SS, and changes no trunk, since the trunks are routed ahead of the signal nets and no stage routes one again on the routed level. A leaf whose slowest clock pin is over 66 ps at SS (about 56 ps at TT) hands its farthest pins, at most four to each, to the nearest copies of the same clock gate that drive fewer pins, until it drives two thirds of its pins; a leaf driver with a pin later than 340 ps is sized up by one step only in place, where the larger master has the same clock input pin shapes and room. A larger step loads the trunk net above the leaf drivers and makes the branch later. The stage count stays the same (runs, Clock trunks routed ahead of the signal nets).
- A copy of a clock gate is clocked one leaf stage before its registers, and before the registers that compute its enable by up to that stage plus the skew, about 50 to 90 ps at SS. Its enable must also meet the gate's own setup time (45 ps for ICGx4 at SS), so an enable path has about 100 to 150 ps less than a path into a D pin. Timing repair sees these paths as usual.
- In ``shift`` mode ``test_mode`` opens every copy, and the shift paths see the same tree as ``func``. A shift path between registers on different leaf drivers can see the skew between them, and hold repair covers it, since the flow's constraints leave ``scan_en`` free. No chain crosses a clock.
- Port registers lie within 5% of the period (58.8 ps) of the mean clock arrival at every corner, since the ports are timed from that mean. The clock tree stage gives early leaves of port registers a delay buffer of their own, which adds a stage to those leaves only.
- The scan chains are stitched by location after global placement and walked again once the tree is built, leaf net by leaf net, so that a shift path seldom joins two subtrees of different delay (runs, Scan restitch).
- ``ring_clk`` (10 ns) is asynchronous to ``clk`` and drives only the ring node and its synchronizers. Its tree is small and has no insertion target.

Timing exceptions
~~~~~~~~~~~~~~~~~

There is no multicycle or false path inside one clock. The exceptions are:

- ``clk`` and ``ring_clk`` are asynchronous. The only paths between them are the synchronizer inputs and the held buses of the register handshake. Every path between the two clocks gets a datapath-only maximum delay of one core period (1.176 ns) instead of a cut, because each bus is stable for at least the two synchronizer cycles before it is sampled, and the bound keeps that margin. Hold is not checked between them, since the clocks have no phase relation.
- ``rst_n`` and ``ring_rst_n`` are asynchronous. Their paths get a datapath-only maximum delay of one cycle of their own clock and no hold check, because assertion acts at once and the release is absorbed by the two synchronizer stages. Paths from the second stage onwards are timed as usual.
- ``scan_en`` and ``test_mode`` are held at 0 in ``func``.
- The flow's own constraints, which only steer placement and repair, leave ``scan_en`` free so that hold repair covers the shift paths, and drop its setup check against the core period. ``scan_en`` changes only while the clocks run at the 10 ns shift period, which the ``shift`` constraints time, and with the setup check the placer built a chain of about 80 buffers on the net. Sign-off reads only the ``func`` and ``shift`` constraints.

Register access
---------------

Configuration and status registers live in the core domain, and the ring domain holds only the ring node. ``ring_in`` is not registered ahead of the hop logic. It feeds the forwarding register through the hop-count decrement, which has the 6 ns left after the 4 ns port budget.

An access crosses by a four-phase level handshake with two-flop synchronizers (``iou_sync``, non-scan DFFHQNx1):

1. The node raises ``access_request`` at the edge that takes word 3, with address, write flag and data held.
2. ``iou_config`` sees the request through ``u_request_sync``, captures the fields, makes the access one core cycle later and raises ``access_acknowledge``. Status and read data are loaded on that edge and held until the next request.
3. The node sees the acknowledge through ``u_response_sync``, loads status and data and drops the request, and ``iou_config`` drops the acknowledge once it sees the request low.

With the core at 850 MHz the acknowledge reaches the node within two ring edges, so the first response word is loaded into ``ring_out`` at the fourth ring edge after word 3 is taken.

The core's reset state reaches the node as ``core_ready``, synchronized together with the acknowledge. ``core_ready`` is low in a core reset and rises only after ``iou_config`` has seen the request low, so a request raised before the reset is not carried out after it. While ``core_ready`` is low the node answers status 2, either at once (one ring cycle) when the frame arrives, or by abandoning a waiting request. An access that arrives just after a core reset may therefore still be answered with status 2, and the master retries it. The Yacuiba-IOU interface, Resets, gives the edge from which this no longer happens.

After a ring reset the core can still raise and drop the acknowledge of an access that the reset cut. The node looks at the acknowledge only when the last word of its next request arrives, and waits in its drain state while it is high then. An acknowledge that rises later is taken as the answer to the new request, so with a slow ``clk`` the master must not address the node too soon after a ring reset. The limit is given in the Yacuiba-IOU interface, Resets.

Interleave changes
~~~~~~~~~~~~~~~~~~

The interleave granule and the hash select are latched by each request at its first beat. A ring write to ``INTERLEAVE`` is refused with status 3 unless all four streams are disabled and drained. A stream is drained when:

- its ingress unit holds no beat and no request whose first beat was taken and whose last beat was not,
- its write buffer is empty,
- its token stage has no event in its register and no marker outstanding,
- its ordering queue, head FIFO, staging slots and data phase are empty and each issue count equals its acknowledged count,
- the atomic store holds no operand beat of the stream in its gather register, memory or beat registers.

Before a change, software disables all streams, waits until ``STATUS`` shows all four drained, and waits for the completions of requests already sent. One line then cannot map to two slices, and no queued marker is re-hashed under another granule.

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer in its domain (``iou_reset_sync``, two non-scan DFFASRHQNx1). The first stage is preset (QN high) through RESETN and the second is cleared (QN low) through SETN, so the two inverting stages chain with no gate between them and the second QN is the active-low internal reset. With ``test_mode`` high the synchronizers are bypassed. All other flops reset synchronously, because ASAP7 scan flops have no reset pin, and only valid bits, pointers, counters and control state are reset.

No port accepts or sends a transfer while the logic behind it is in reset. A flop without a reset pin would keep ``ingressK_ready`` high until the next edge, so ``ingressK_ready``, ``sliceNN_req_valid`` and ``sliceNN_req_link_up`` are each ANDed after their flop with the synchronized reset. They fall as soon as the reset pin falls.

A core reset alone has these effects:

- Queues, counters, credits, the configuration and ``ERROR`` are cleared.
- From its assertion, ready, request valid and link up are low, and acknowledgments and credits at the pins are ignored.
- Afterwards all streams stay disabled until they are enabled over the ring. Links come up as the Yacuiba-IOU interface, Link up and core reset, gives, and receivers return credits only then.
- The fabric discards requests in flight, so no acknowledgment of a piece sent before the reset arrives after it.
- The ring node keeps forwarding and answers an access to the core with status 2.

A ring reset alone has these effects:

- The node's access logic and its side of the handshake are reset.
- The forwarding register keeps running. Words pass from ``ring_in`` to ``ring_out`` and none is dropped. A frame for this node is forwarded unanswered, and the master retries it.
- Core traffic and the configuration are untouched. A write caught by the reset is done once or not at all.

The internal reset ends two edges after its pin rises. The first cycle after that is an ordinary cycle in that domain, and an access made in it is handled as in any later cycle, apart from the status 2 window and, with a slow ``clk``, the limit after a ring reset, both described under Register access.

Scan and clock gating
---------------------

The block has full muxed-D scan in 16 chains. Chains 0 to 14 hold the core domain and chain 15 the ring domain. No chain crosses a clock. At the 20,593 flops of the first synthesis the core chains are about 1,370 flops long, and chain 15 holds the ring node alone.

- Flops are swapped to SDFH by an odb script after the floorplan and stitched by location after global placement.
- ASAP7 scan flops have only a QN output, and each stage inverts. A chain of n flops delivers its input inverted when n is odd, and the scan shift simulation checks each chain with its parity.
- Synchronizer flops are non-scan cells and stay out of the chains, and no chain ends on a synchronizer's first stage.

The 88 clock gates are explicit ``iou_clock_gate`` instances around ICGx1: 12 on the ingress pin slots, 32 on the write buffer entries, 16 on the port output registers, 16 in the order queues (head, second entry and the two staging slots) and 12 in the atomic store (gather and beat registers). Their test enable is ``test_mode``, which opens all gates during shift. The clock tree stage copies each gate into one leaf driver per cluster of its registers (see Clocks), and every copy keeps the gate's enable and ``test_mode``.

Modes
~~~~~

=========  ====================================  ==================================
Mode       Clocks                                Settings
=========  ====================================  ==================================
``func``   ``clk`` 1.176 ns, ``ring_clk`` 10 ns  ``scan_en`` = 0, ``test_mode`` = 0
``shift``  both 10 ns                            ``scan_en`` = 1, ``test_mode`` = 1
=========  ====================================  ==================================

Setup uncertainty is 35 ps and hold uncertainty 10 ps in both modes. Setup is checked at SS (0.63 V, 100 C) with OCV, and hold also at FF.

Layout rules
------------

The product's rules are applied by script over the installed kit. They only tighten it, and the kit's decks still apply.

- One site (0.054 um) of padding on each side of each standard cell with five or more signal pins, applied before each legalization. Only filler may stand in it. SDFHx1 has five signal pins, which pads all scan flops.
- Every fourth M6 and M7 track (index 0 mod 4 on the track grid, counted from the die origin) is reserved for chip feedthroughs. It is blocked over the whole die, macros included, before global routing, and no shape may sit on it.
- Clock trunks run on M6 and M7 only, at double spacing, down to the last buffer level.
- The trunks are routed ahead of the signal nets, by the flow's trunk stage: each trunk pin gets a landing pad on M6 within 1 um of the pin, on a track midway between two reserved M6 tracks and under one midway between two reserved M7 tracks; a stub from the pin to its pad is routed with M3 to M5 blocked outside the pins' windows, and each trunk's pads are then joined on M6 and M7 with M3 to M5 blocked elsewhere. Every later detailed route holds the trunks as special wires, which the router keeps and keeps its spacing to, with each M6 and M7 trunk shape fenced by an obstruction one spacing wider on every side for the time of the route, so that signal wires stay at double spacing; the trunks take their wires back after each route (runs, Clock trunks routed ahead of the signal nets).
- Signals use M1 to M7. Power straps are on M8 and M9, rails on M1 and M2, and the via stacks between them stay off the reserved tracks.
- LVT is the main flavour. SLVT is at most 28% of instances, and RVT may be used for leakage. The W = 6 netlist of the first synthesis has 23% SLVT.
- Static IR drop is at most 3% on each rail, with each SRAM macro taken at 2 mW as if accessed every cycle.

A script report shows zero padding violations, no shape on a reserved track and every clock trunk on M6 or M7.

Floorplan
---------

::

            00     01     02     03     04     05     06     07      north pins, M5
     +-------------------------------------------------------------------+
     |   north band: output stages, ack and credit input registers       |
     |  i  |                        +-----+ +---+    +---++---+    +---+ |
     |  n  |  token stages,         |     | |T0 | ch |T1 ||T2 | ch |T3 | |
     |  g  |  write buffers,        |  A  | |   | A  |   ||   | B  |   | |  clk, resets,
     |  r  |  crossbar arbiter,     |     | +---+    +---++---+    +---+ |  ring, scan
     |  e  |  atomic store          +-----+ |H0 |    |H1 ||H2 |    |H3 | |  (M4)
     |  s  |                                +---+    +---++---+    +---+ |
     |  s  |                                                             |
     |   south band: output stages, ack and credit input registers       |
     +-------------------------------------------------------------------+
            15     14     13     12     11     10     09     08      south pins, M5

- The west band, about 25 um wide, holds the four ingress units beside their pins, stream 0 northmost.
- The main region east of it holds the token stages, write buffers, the crossbar's arbiter and stream buses, and the atomic store. The operand macro A stands at its east side with its pins facing west.
- The macro field covers about the east 100 um and is centred on the core height. Each column is Tk above Hk (127 um). Column 0 is mirrored (MY) and column 1 is R0, and both face channel A, which holds the order queues of streams 0 and 1. Columns 2 (MY) and 3 (R0) face channel B for streams 2 and 3, and columns 1 and 2 stand back to back.
- Channels are 14 um wide, which gives their rows taps and room for the SRAM hold buffers.
- The north and south bands run the full width over the field. Each slice's output stage and input registers sit under its pins.
- The east pins sit in the 10 um strip between column 3 and the core edge, with the ring node, configuration and reset synchronizers in the east ends of the bands.
- Over the macros only M6 runs east-west (M5 and M7 run north-south), less its reserved quarter. The SRAMs' M4 power pins take via stacks through M5 to M7.

Pins are placed in the fabric's order. Slice ports 00 to 07 run west to east on the north edge and 08 to 15 east to west on the south edge. Slices 07 and 08 meet at the east corners.

Outline
~~~~~~~

Utilization is the scan netlist's standard-cell area plus the macro area over the core area, without taps or fill. The floorplan computes the outline from the synthesized netlist, counting each flop at its scan twin's area, at 47% and 1.5 to 1. The figures now follow from the measured W = 6 netlist of the first synthesis:

==================================================  ==============
Item                                                Area (um2)
==================================================  ==============
Standard cells before scan                          about 12,300
4 T, 4 H and 1 A macros                             9,983
Total before scan                                   about 22,300
Core at 47%                                         about 47,500
==================================================  ==============

Before scan this is about 267 x 178 um. Scan flops are larger than the flops they replace, so the outline that the floorplan computes is somewhat larger, and its figures will come from that run.

Padding does not count in utilization but takes sites. Two sites per padded cell are 0.029 um2, which is about 600 um2 for the 20,593 flops and about 470 um2 more if a quarter of the other cells also have five or more pins. With padding, and 15% more area for repeaters, hold buffers and clock buffers, the cells before scan need about 15,300 um2 of the 37,500 um2 outside the macros, about 41% before halos and channels are taken off.

Pins
~~~~

At W = 6 a slice port has 229 pins (212 + W request pins, link up, and 4 + W acknowledgment and credit pins). Each slice gets an eighth of the north or south edge, at least the 31 um of the planned outline.

- On every third M5 track (0.144 um) a slice gets at most 216 slots, fewer than its pins.
- On every second M5 track (0.096 um) it gets about 320 slots, which slice pins fill to about 72%.
- The west edge carries 840 ingress pins on M4 (210 per stream), against about 3,450 M4 tracks.
- The east edge carries 72 pins on M4, with ``clk`` at mid-height.

Pins use M4 and M5 only and cannot fall on a reserved track.

Port budgets
~~~~~~~~~~~~

Ports are timed in ``func`` from the mean clock arrival at their registers, with minimum delays of 0, inputs driven by BUFx2_ASAP7_75t_L and outputs loaded with 5 fF.

================================================  ============  =====================
Ports                                             Outside (ps)  Left after 35 ps (ps)
================================================  ============  =====================
``ingressK_valid``, ``_hdr``, ``_data``, ``_be``  420           721
``ingressK_ready``                                470           671
``sliceNN_req_*``                                 590           551
``sliceNN_ack_*``, ``sliceNN_credit``             590           551
``ring_in_*``, ``ring_out_*``                     4,000         5,965
================================================  ============  =====================

A port register may sit 50 ps from the mean arrival, which leaves about 500 ps at the slice ports. That has to cover the flop's clock-to-output, one gate and the wire to the pin. For this reason each port is registered next to its pin and each output comes from a flop through at most one gate. The slice port registers sit in the bands under their pins. For hold, the zero minimum delay and the 50 ps skew mean an input path needs about 60 ps plus the flop's hold time, which the pin wire and at most one buffer give.

Release loop
~~~~~~~~~~~~

The release loop is one register-to-register path inside the order queue, and it must close in one cycle. It runs from the ack input registers through the W-bit compare of the echoed token with ``ack[s]``, the stream match and the outstanding test, then ``reached | (counted & next)`` per slice and a 16-input AND with head valid, staging room and operand ready, to the head load from entry 1 and the staging slot. After 35 ps of uncertainty and the flops' clock-to-output and setup, about 1,065 ps remain. Static timing of the synthesized order queue alone, before placement and with an ideal clock, gave 655 ps of logic from the ack input to the flag flops, and 218 ps plus 569 ps of logic from the SRAM read to the head entry (typical-only SRAM view). Its worst register-to-register path was 945 ps, through a flop with a fanout of 436. These are unplaced estimates. The longest wire in the loop runs from the input registers of slices 00 and 15 at the west end of the bands to channel B, about 280 um, and it is the first path we look at after placement.

East-west cut
~~~~~~~~~~~~~

The cut at the macro field's west edge is the first congestion risk. Over the field's 127 um only M6 runs east-west, which gives about 1,490 tracks after the reserved quarter. The bands add M4 and M6 over about 39 um, about 1,270 tracks, and M2 is left to local wiring. That is about 2,750 tracks, and we plan with about 2,600.

=================================================================================  ===========
Wires crossing at W = 8 (plan estimate)                                            Count
=================================================================================  ===========
Four stream data-phase buses (217 bits each) to the output stages east of the cut  868
Write events and markers from the token stages                                     300
Released headers, slice and last back to the crossbar                              280
Acknowledgments of the eight western ports                                         88
Grants, accepts, credits, stall flags and release pulses                           100
Total                                                                              about 1,640
=================================================================================  ===========

This is about 63% of the tracks, and it holds only because issue counters, snapshots and comparisons stay inside the order queues. W = 6 takes off about 25 wires. As built, a released atomic beat takes its header, byte enables and data from the stream's beat register in the atomic store through the order queue's data-phase select, which the plan's count does not include. How much of that crosses depends on where the placer puts the select. The cut is judged at the first global route. If it overflows, the snapshot SRAMs go into one 84 um row with the header SRAMs beside them.

Power and IR drop
~~~~~~~~~~~~~~~~~

===============================================  ==============
Item                                             Power (mW)
===============================================  ==============
9 SRAM macros at 2 mW, accessed every cycle      18
Logic and clock at the workload's activity       40 to 60
Total                                            58 to 78
===============================================  ==============

Over about 0.048 mm2 this is 1.2 to 1.6 W/mm2. The SRAM figure is the specification's assumption on typical-only views, and the logic figure is a planning estimate. The M9 straps are the block's supply pins, and the 3% limit is measured from them. Sign-off computes power from the workload run's activity (71.9 mW at TT on the routed level of runs, Clock leaf drivers) and static IR drop at 0.7 V, where 3% is 21 mV; that run read 0.89% on VDD and 1.28% on VSS. Both are estimates, since the SRAM views are typical only, and the Yacuiba-IOU integration notes give the split.

Model checking
--------------

We check the ordering path with two Murphi models, run by ``make model`` outside CI. The message model follows one stream without timing, with two slices, an event pipeline of two and every acknowledgment that another stream could misroute to it. The pipeline model is the token stage and order queue of one stream cycle by cycle as built, from the event register (P = 1) through the snapshot memory, refill, head FIFO, ``reached`` and ``next`` flags and staging slots to the ``released`` pulse and the ``marker_slow`` spacing.

Both check that reads leave in stream order and only after every earlier write is acknowledged, that no marker is lost or duplicated, that ``issue - ack`` stays below 2^W, and that every read can still be released from every state. The pipeline model also checks one head FIFO load per cycle, a refill wait of at most one store and the flags of every entry.

========  =========================================  =========  =====
Model     Size                                       States     Time
========  =========================================  =========  =====
Message   2 slices, W = 2, 2 reads                   1,785,728  90 s
Pipeline  1 slice, W = 2, 7 markers                  1,258,445  157 s
Pipeline  1 slice, W = 3, 4 markers                  481,967    58 s
Pipeline  2 slices, W = 2, 3 markers, no liveness    1,429,478  106 s
========  =========================================  =========  =====

The figures come from one passing run of ``make model`` (rumur 2025.02.02, 3 threads, 300 s limit per model). It is not part of CI. Copies of the pipeline model with a rule removed each fail, among them M = 1, a bypass with a refill in flight, no ``marker_slow`` spacing, a ``reached`` flag that is not sticky and an acknowledgment counted before its event.

The models gave the block these rules:

- The two-entry marker buffer of the first design overflowed under back-to-back refills. The order queue has none. An arriving marker owns the memory port, and ``marker_slow`` spaces markers while the queue is backed up.
- A misrouted acknowledgment with the next expected token is counted, and the error shows only when the true one is dropped later (the interface specification, Acknowledgments).
- The stall margin is exactly M = 2 at P = 1. With M = 1, four piece starts in four cycles reach ``issue - ack = 2^W``.
- An acknowledgment must not overtake its own write event, or it is dropped and later reads of the stream wait forever. The round trip takes 5 cycles against 2 for the event.
- A read whose snapshot is lapped in the snapshot memory is released late (see Release rule).

We store states with each slice's counters turned back by its ack count, which is exact because tokens are used only in differences and equalities, and we check the wrap case of the window test separately. Acknowledgments and crossbar accepts may come in any cycle the hardware allows and more. The models leave out atomics, reset, the slice re-hash at refill and more than two slices, and the pipeline model has no stray acknowledgments. The AND over slices of the release is checked only in the two-slice run. Liveness only asks that a good state be reachable, so a lost ``reached`` flag is caught by an invariant instead.

Open points
-----------

- The saturated read release rate misses the required 0.5 per stream in a window in which a release held at its slice port is not made up (see Release rate).
- The first placement missed setup by 43.8 ps at SS with ideal clocks, in a loop between the ingress pin slots and the token stage's ready. Timing repair after the clock tree closed it by sizing (+1.8 ps with placement parasitics), so the RTL was not changed.
- Insertion delay is 555.6 ps at SS on the routed level of the current RTL with its extracted wires (499.2 ps on the first clock tree database with placement parasitics), against 350 ps. The gated subtrees below the clock gates and the delay buffers that balanced the rest against them set it (runs, Clock tree; Detailed route and sign-off of the changed RTL). With the gates moved two levels up the tree and no delay buffers, the routed level reads 419.1 ps at SS on its extracted wires (mean 350.7 ps), still over the limit (runs, Clock gates higher in the tree). With one leaf driver per cluster of clock pins (see Clocks), the routed level reads 352.0 ps at SS on its extracted wires (mean 308.5 ps), 2.0 ps over the limit, against 308.6 ps at the clock tree stage (runs, Clock leaf drivers). Most of the rise is the trunk wires that the detailed route laid on M2 to M5. The timing ECO sizes up the leaf drivers under the latest branches by one step, and that final database read 348.3 ps (mean 309.5 ps), within the limit (runs, Timing ECO on the leaf driver tree's routed level). With the trunks routed ahead of the signal nets and held as special wires during each later route, the routed level reads 348.4 ps at SS on the ECO's extraction, and the final database 348.7 ps (mean 300.5 ps) on its views' SPEF (runs, Clock trunks routed ahead of the signal nets); held as special nets instead, whose wires the router did not keep its spacing to, the same trunks read 365.6 ps.
- On the builder's balanced tree the clock gates were clocked about 200 ps before the registers that compute their enables, so their enable paths were the tightest setup paths. Repair on the global route's parasitics met setup with 0.7 ps to spare (runs, table row 7), and the release loop into the order queues' head clock gates was the worst path before it.
- Hold was met at FF after the global route (+5.0 ps) once the scan chains were restitched along the clock tree, which cut the hold buffers from about 16,000 to 5,891 (runs, Scan restitch); the current flow, with its port balance and leaf split, puts in about 13,800. On the extracted routed layout of the current flow, whose clock tree needs 5,965 hold buffers, sign-off reads setup -21.7 ps at SS at 13 endpoints and hold -9.8 ps at FF at 11 scan shift endpoints (runs, Clock gates higher in the tree). The timing ECO repairs both on the extracted wires; on the earlier tree its route ended at 408 markers and a reroute of their nets left four, and no ECO level has been signed off yet (runs, Timing ECO on the routed level). With the leaf drivers and the global route's setup margin of 30 ps, sign-off reads setup -8.6 ps at 8 endpoints (into the operand SRAM, an estimate) and hold -5.6 ps at 75 endpoints, the worst on input ports (runs, Clock leaf drivers). The timing ECO on that level repairs to 8 ps on the extracted wires with 636 hold buffers, its reroute ends with no marker, and sign-off reads setup +11.4 ps and hold +6.7 ps on the final database (runs, Timing ECO on the leaf driver tree's routed level).
- Gate-level simulation failed in four runs from some random and all-ones starts on the first routed level. The causes were a race in the testbench's traffic wait and the order queue's handling of a compare-and-swap beat held through a core reset, the one RTL change after freeze (runs, Fixes after the first sign-off). It now passes 24 of 24 on the synthesized and final netlists.
- The clock gates' scan enable pins saw about 6 ns of slew on the first routed level, since the flow held their net constant; the clock tree stage now buffers it. The routed level of the previous tree missed the slew limit at 140 pins at SS, worst on the crossbar's data logic (391.3 ps), and the clock pin slew limit at TT at 85 pins (209.1 ps). With the leaf drivers and slew repaired with a 20% margin, it misses at 8 pins (324.6 ps) and at one clock pin (60.1 ps) (runs, Clock leaf drivers). The timing ECO repairs slew with a 5% margin on the extracted wires and cuts the slow clock leaf in two, with a copy of its clock gate; sign-off then finds no slew miss (worst 311.8 ps at SS) and a worst clock pin slew of 53.5 ps at TT (runs, Timing ECO on the leaf driver tree's routed level).
- Power passed sign-off's check on the routed layout with the specification's 2 mW per SRAM macro, so power and IR drop are estimates.
