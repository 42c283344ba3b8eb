Yacuiba-IOU interface
=====================

Yacuiba-IOU connects the four ingress streams of one PCIe host port's transaction layer to the 16 L2 slice ports of the fabric. This note gives what is seen at the pins and in the registers, which is everything a testbench needs. ``W`` is the parameter ``TOKEN_WIDTH``, which is 6. The core clock is ``clk`` and the configuration ring runs on ``ring_clk``, asynchronous to it. Every signal is sampled at the rising edge of its clock, and a transfer on a valid/ready pair happens in a cycle where both are high.

Ports
-----

=============================  ======  =========  ===========  ===========================================
Port                           Dir     Bits       Clock        Notes
=============================  ======  =========  ===========  ===========================================
``clk``                        in      1                       core clock, 1.176 ns
``rst_n``                      in      1          async        core reset, active low
``ring_clk``                   in      1                       ring clock, 10 ns
``ring_rst_n``                 in      1          async        ring reset, active low
``ingressK_valid``             in      1          clk          K = 0..3
``ingressK_ready``             out     1          clk
``ingressK_hdr``               in      64         clk          beat header
``ingressK_data``              in      128        clk
``ingressK_be``                in      16         clk          byte enables, bit i for ``data[8i+7:8i]``
``sliceNN_req_valid``          out     1          clk          NN = 00..15
``sliceNN_req_hdr``            out     64         clk
``sliceNN_req_data``           out     128        clk
``sliceNN_req_be``             out     16         clk
``sliceNN_req_stream``         out     2          clk
``sliceNN_req_token``          out     W          clk
``sliceNN_req_last``           out     1          clk          last beat of a piece or request
``sliceNN_req_link_up``        out     1          clk
``sliceNN_credit``             in      1          clk          one credit per cycle at most
``sliceNN_ack_valid``          in      1          clk
``sliceNN_ack_stream``         in      2          clk
``sliceNN_ack_token``          in      W          clk
``ring_in_valid``              in      1          ring_clk
``ring_in_data``               in      16         ring_clk
``ring_out_valid``             out     1          ring_clk
``ring_out_data``              out     16         ring_clk
``scan_en``                    in      1                       0 in functional use
``test_mode``                  in      1                       0 in functional use
``scan_in``                    in      16                      scan chain inputs
``scan_out``                   out     16                      scan chain outputs
=============================  ======  =========  ===========  ===========================================

Every input and output is registered next to its pin. Port timing at the slow corner is given against the mean clock arrival at the registers:

==================================================  ===============  ==========
Ports                                               Delay outside    Direction
==================================================  ===============  ==========
``ingressK_valid``, ``_hdr``, ``_data``, ``_be``    420 ps           input
``ingressK_ready``                                  470 ps           output
``sliceNN_req_*``                                   590 ps           output
``sliceNN_ack_*``, ``sliceNN_credit``               590 ps           input
``ring_in_*``, ``ring_out_*``                       4 ns             both
==================================================  ===============  ==========

Minimum delays are 0. Inputs are driven by a BUFx2_ASAP7_75t_L and outputs drive 5 fF.

Beat header
-----------

Every ingress beat carries a 64-bit header, and every request beat at a slice port carries the header of the ingress beat it came from, unchanged.

=======  ========  ====================================================================
Bits     Field     Meaning
=======  ========  ====================================================================
2:0      op        0 posted write, 1 read, 2 fetch-add, 3 swap, 4 compare-and-swap, 5 to 7 reserved
3        last      last beat of the request
9:4      length    write: beats minus one (0 to 15); read: bytes minus one (0 to 63); atomic: beats minus one (0 or 1)
17:10    tag       passed through
63:18    address   byte address A[45:0] of this beat
=======  ========  ====================================================================

Requests on one stream:

- A posted write has 1 to 16 beats at consecutive 16-byte addresses (A[3:0] = 0), each with its own header. Only the beat with ``last`` set ends the request.
- A read is a single beat with ``last`` set. It reads ``length + 1`` bytes from A and must not cross a 64-byte boundary.
- An atomic is one beat, or two for a 128-bit compare-and-swap (length 1). The data field carries the operands.

A beat is illegal when op is 5 to 7, when a read has ``A[5:0] + length > 63``, or when an atomic has a length above 1, or a length of 1 and is not a compare-and-swap. An illegal beat is accepted and discarded, and the header error is latched in ``ERROR`` (see Registers). The beats around it are handled as if it had not been sent.

The length of a posted write is never read. The block ends a write at its beat with ``last`` set and does not count its beats, so a write whose length field is above 15, or does not match its beat count, is not illegal. It is split, stamped and delivered like any other write, every beat with its header unchanged, and nothing is latched in ``ERROR``. The same holds for a write of more than 16 beats. Such a write breaks the rule above for the transmitter, and only the receiver can see it.

Ingress protocol
----------------

A beat transfers when ``ingressK_valid`` and ``ingressK_ready`` are both high at a rising edge of ``clk``. Once the transmitter raises valid it must hold the beat until it is taken. ``ingressK_ready`` comes from a register and does not depend on the same cycle's valid. It is low while the stream is disabled (``STREAM_ENABLE``), while the core is in reset, and while the stream's storage is full. After a write that clears a stream's enable bit at edge a (the edge at which the core makes the access, see Response time), a beat can still be taken at edge a + 1, and ``ingressK_ready`` is low from edge a + 2. This also holds in the middle of a request, and the rest of that request is taken when the stream is enabled again.

The peak intake is one beat per stream per cycle.

Splitting and hashing
---------------------

Writes are cut into pieces at interleave granule boundaries. The granule is G = 64 << g bytes, with g from ``INTERLEAVE.granule`` (0 to 6, so 64 B to 4 KiB). A beat starts a piece if it is the first beat of its request or A mod G = 0, and ends a piece if it has ``last`` set or (A + 16) mod G = 0.

Every beat goes to slice ``s = H(A >> (6 + g))``, except the second beat of a 128-bit compare-and-swap, which goes to the slice of its first beat. Let L be the 40 bits ``(A >> (6 + g))[39:0]``. With ``INTERLEAVE.hash_select`` = 0, ``s`` is the XOR of the ten 4-bit groups of L. With ``hash_select`` = 1, ``s = L[3:0]``.

The granule and hash select are taken once per request, at its first beat, and kept for its remaining beats. Reads and atomics use the same mapping, so a read reaches the slice that holds the bytes written at its address.

Slice request protocol
----------------------

A slice port sends at most one beat per cycle. ``sliceNN_req_valid`` is high for exactly one cycle per beat, and the receiver must take it, because a beat is sent only against a credit.

=========================  ============================================  ================================
Field                      Posted write beat                             Read or atomic beat
=========================  ============================================  ================================
``req_hdr``                the ingress header of the beat                the ingress header of the beat
``req_data``, ``req_be``   as received                                   read: zero; atomic: as received
``req_stream``             ingress stream                                ingress stream
``req_token``              the piece's sequence token                    zero
``req_last``               last beat of the piece                        last beat of the request
=========================  ============================================  ================================

Beats of one piece arrive at the slice in order, but beats of other streams, and the read and atomic beats of the same stream, may come between them. A receiver therefore gathers pieces by stream and by class (op 0 against the rest).

Sequence tokens
~~~~~~~~~~~~~~~

Each stream keeps 16 issue counters of W bits, one per slice, all zero after a core reset. A write piece to slice ``s`` takes the token ``issue[s]``, and ``issue[s]`` then increments modulo 2^W. Tokens of one stream at one slice therefore arrive in the order 0, 1, 2, and so on.

Acknowledgments
~~~~~~~~~~~~~~~

The receiver returns one acknowledgment for each write piece, after the piece's last beat, with ``ack_stream`` and ``ack_token`` copied from the piece. A slice port takes at most one acknowledgment per cycle. For one stream at one slice, acknowledgments must come in token order. Reads and atomics are not acknowledged on this interface.

An acknowledgment is counted only when something is outstanding for that stream at that slice and its token equals the next expected one. Any other acknowledgment (a stray one, a repeated one, or one misrouted to another stream) is dropped and latched in ``ERROR``. Note that a misrouted acknowledgment that happens to carry the next expected token of the stream it names cannot be told from the true one and is counted, so a read of that stream could leave early. The error then shows when the true acknowledgment arrives and is dropped. The fabric must never misroute an acknowledgment, and the check is a diagnostic, not a protection.

Credits
~~~~~~~

Every beat at a slice port costs one credit. Each port keeps a 5-bit credit counter, zero after a core reset. A receiver must hold a buffer of 16 to 31 beats and, once ``sliceNN_req_link_up`` is high, return that many initial credits, one per cycle at most, followed by one credit for every beat it frees. It must free each beat, and return its credit, without waiting for the rest of the beat's piece, because the pieces of several streams are interleaved at one port and together can need more than its buffer. 16 credits are needed to cover the credit loop at full rate. A credit that arrives while the counter is at 31 is dropped and latched in ``ERROR``.

A port with beats waiting goes on sending until it has used every credit it holds, but this interface gives no bound on how soon. A stream keeps its write beats for all 16 ports in one buffer, and beats waiting at a port without credits (or at a slow receiver) can fill it. The stream then takes no further beat, for any port, until that port gets credits back.

Link up and core reset
~~~~~~~~~~~~~~~~~~~~~~

``sliceNN_req_link_up`` is low while the core is in reset and after it, and is first sampled high at the 11th rising edge of ``clk`` after ``rst_n`` rises, nine edges after the internal reset is released. While it is low the block sends no beat and ignores ``sliceNN_credit`` and ``sliceNN_ack_*``. Credits and acknowledgments sampled from that 11th edge on are counted. The fabric discards requests in flight when the core reset is asserted, so no acknowledgment of a piece sent before a core reset may arrive after it.

Ordering
--------

Each stream is an ordering domain of its own. Within a stream:

- A read or atomic leaves for its slice only once every posted write that came before it in the stream has been acknowledged, at every slice.
- Posted writes may pass an earlier read or atomic of their stream.
- Reads and atomics leave in their stream order.
- Writes of the stream to one slice leave in token order. Writes to different slices are unordered.

Requests that meet on one address or resource:

=======================================================  =================================================================
Case                                                     Outcome
=======================================================  =================================================================
Two writes of one stream to one address                  same slice, token order, so the later write wins
Read or atomic after a write, one stream, one address    the read or atomic leaves after the write is acknowledged, and sees it
Write after a read or atomic, one stream, one address    free: the write may arrive before or after the read
Two reads or atomics of one stream                       leave in stream order
Requests of different streams, any address               free, decided by the port's round-robin
Several streams at one slice port                        one round-robin over the four streams per port. Each stream offers its released read or atomic ahead of its own write beat, so a released request waits for at most three grants to other streams, and so does a write beat that its stream offers
Atomics of several streams at the operand memory         the operand memory gives one access per cycle to the block and every operand beat needs a write and a read, so single-beat atomics release at 0.5 per cycle at most for the block, and 128-bit compare-and-swaps at 0.25
Ring write to ``INTERLEAVE`` against traffic             refused unless every stream is disabled and drained
=======================================================  =================================================================

Latency and throughput
----------------------

From an acknowledgment sampled at the pins at edge n, the read or atomic that it releases is sampled at its slice pins no later than edge n + 7, when the port has credits (see below) and at most three other streams have released requests for that port. Without competition it takes 4 cycles.

The bound applies to a read taken at the ingress pins at edge n - 3 or earlier, to a single-beat atomic taken at edge n - 5 or earlier, and to a 128-bit compare-and-swap whose first beat was taken at edge n - 7 or earlier and whose second beat at edge n - 5 or earlier. For an atomic, no other stream's atomic may wait for the operand memory in that time. The last beat of every older read and atomic of its stream must have been sampled at a slice port at edge n - 1 or earlier. The credits that count are those sampled at the port's ``sliceNN_credit`` pin up to edge n, less one for each beat sampled at the port up to edge n + 3. The bound needs one of them for the request and one for each beat granted to another stream ahead of it, so four always suffice.

The bound does not hold for a read that waited while 2^W or more later writes of its stream went to one slice: its snapshot of that slice then reads as not reached once it reaches the head, and it leaves only when the later writes to that slice are acknowledged up to the 2^W-th one after it. Order is kept either way. The bound also covers only the first read that an acknowledgment releases. Reads of the same stream released by that acknowledgment behind it follow at one per cycle from the head FIFO, or one per two cycles from the ordering memory.

With posted writes of 16 beats on all four streams at the 256 B granule, each write's 256 B-aligned address drawn uniformly at random, receivers with 16 credits and a credit loop of 14 cycles, the block accepts at least 3.5 beats per cycle, averaged over 8,000 cycles of steady traffic. Each stream can release one read every two cycles when its snapshots have been reached. Once its ordering queue has backed up, a cycle in which its release is held at the slice port, for example behind another stream's request, can be lost, so the stream can fall below that rate (Yacuiba-IOU specification, Release rate). Single-beat atomics release at 0.5 per cycle for the block, and 128-bit compare-and-swaps at 0.25, because every operand beat needs one write and one read of the shared operand memory. A stream holds up to 16 operand beats in the operand memory, besides one in its gather register, two in its beat registers and up to three in its ingress registers.

Configuration ring
------------------

The ring is a daisy chain of nodes. A frame is four 16-bit words on consecutive ``ring_clk`` cycles with ``ring_in_valid`` high. A cycle with valid low ends a frame, and a frame of fewer than four words is forwarded but otherwise ignored. Frames may follow each other without a gap.

=====  ===============================================================================
Word   Contents
=====  ===============================================================================
0      bit 15 response, bit 14 write, bits 13:12 zero, bits 11:8 status, bits 7:0 hop count
1      register address
2      data bits 15:0
3      data bits 31:16
=====  ===============================================================================

Every word passes through the node's forwarding register, one cycle from ``ring_in`` to ``ring_out``. A request frame with a hop count of zero is taken by the node at its first word and not forwarded, and ``ring_out_valid`` is low for its words. A taken frame that ends short is dropped and makes no access. Any other request is forwarded with its hop count decremented (modulo 256), and so is a request with a hop count of zero that arrives while the node is still busy with an earlier one. A response is forwarded unchanged.

The node answers a request it has taken with one response frame: word 0 with the response bit, the write bit of the request, the status and a hop count of zero; word 1 the address; words 2 and 3 the register value for a read with status 0, zero for a read with status 1, and otherwise the request's data words. The response starts in a cycle in which the node forwards nothing, and its four words go out back to back, as given under Response time. The ring master keeps one request in flight on the ring.

============  ==================================================================
Status        Meaning
============  ==================================================================
0             done
1             no register at this address (read gives zero)
2             the core is in reset, nothing was done
3             refused: ``INTERLEAVE`` written while a stream is enabled or not drained
4             write to a read-only register, nothing was done
============  ==================================================================

Response time
~~~~~~~~~~~~~

Let edge k be the rising edge of ``ring_clk`` at which the node samples the last word of a request that it has taken, with the core out of reset. The request reaches the core through a two-flop synchronizer, and the core raises its acknowledge at the fourth rising edge of ``clk`` after edge k. The core makes the access at that edge, called edge a in this note. A read takes the register's value at edge a, and a write takes effect at edge a. The acknowledge returns through a two-flop synchronizer in the ring domain. Let edge m be the first rising edge of ``ring_clk`` after the acknowledge rises. From edge m + 3 on, the node sends word 0 at the first edge e at which it samples ``ring_in_valid`` low. The next node samples word 0 at edge e + 1 and words 1 to 3 at edges e + 2 to e + 4. Words sampled from ``ring_in`` at edges e + 1 to e + 3 are discarded, and the words before and after them are forwarded as usual.

- With ``clk`` at 850 MHz, four ``clk`` periods are less than half a ``ring_clk`` period, so m = k + 1. With ``ring_in_valid`` low from edge k + 1 on, word 0 is sampled at edge k + 5, neither earlier nor later.
- At any clock ratio, m - k is at least 1 + floor(3 T_clk / T_ring) and at most 1 + floor(4 T_clk / T_ring), where T_clk and T_ring are the clock periods. After a ring reset this holds only within the limit given under Resets.
- A synchronizer whose input changes inside its setup and hold window can resolve one edge late. The acknowledge can then rise one ``clk`` edge later and edge m come one ``ring_clk`` edge later than the rule gives. At 850 MHz this cannot move m. In a simulation with ideal clocks, an edge at the same instant as the change may fall on either side.
- The rule holds when edge k comes more than four ``clk`` periods after the edge at which word 0 of the node's previous response was sampled. A request that comes sooner may first wait for the previous access's acknowledge to fall. Because a new request can end no sooner than six ``ring_clk`` periods after that word 0, this needs a ``clk`` period of at least 1.5 ``ring_clk`` periods.

Resets
------

Both resets are asserted asynchronously and released through a two-flop synchronizer in their own domain. The internal reset is released at the second rising edge of its clock after the pin rises, or at the third if the synchronizer resolves late, and the edge counts in this note assume the second. With ``test_mode`` high the synchronizers are bypassed.

Core reset (``rst_n``) alone:

- clears every queue, counter and credit, the configuration registers (to the reset values below) and ``ERROR``;
- from the moment it is asserted, ``ingressK_ready``, ``sliceNN_req_valid`` and ``sliceNN_req_link_up`` are low, and acknowledgments and credits are ignored;
- a beat held on an ingress port through the reset is taken after it as the first beat of a new request, which ends at the first beat from the held one on that has ``last`` set. The part of the old request taken before the reset is lost with the queues, so a compare-and-swap cut by the reset can reach its slice as its second beat alone;
- after it, every stream stays disabled until it is enabled over the ring, and the links come up as given under Link up and core reset;
- a ring access during it is answered with status 2 and does not hang. An access whose last word is sampled at or after the third ``ring_clk`` edge following the third ``clk`` edge after ``rst_n`` rises is not answered with status 2, as long as the node had sent its response to every earlier access before ``rst_n`` rose.

Ring reset (``ring_rst_n``) alone:

- resets the node's access logic and its side of the register handshake;
- leaves the forwarding register running, so words pass from ``ring_in`` to ``ring_out`` and none is dropped by the node;
- forwards a request frame for this node unanswered, with its hop count decremented like any other. The master sees its request come back and retries it. This also holds for a frame whose first word arrives within two ``ring_clk`` edges after ``ring_rst_n`` rises;
- leaves core traffic and the configuration unchanged. A write caught by the ring reset is done once or not at all. A retry repeats it, which is harmless for every register except ``ERROR``, where a repeated clear can also clear an event latched in between.

The core can still carry out an access that the ring reset cut, and raise and drop its acknowledge for it. Let edge r be the first rising edge of ``ring_clk`` after ``ring_rst_n`` rises. That acknowledge rises less than 4 T_clk after edge r, and the node waits for it to fall only if it sees it high when it samples the last word of its next request. The next request for this node is answered as under Response time when its last word is sampled more than 4 T_clk + 3 T_ring after edge r. These figures allow each synchronizer to resolve one edge late. A request that ends sooner can get the status and read value of the cut access as its answer, and it may not be carried out. The earliest request that the node can take ends five ``ring_clk`` periods after edge r, so with a ``clk`` period below half the ``ring_clk`` period, as at 850 MHz, every request meets the limit. With a slower ``clk`` the master must delay its first request to this node.

Registers
---------

Registers are 32 bits wide at word addresses. Bits not listed read zero and ignore writes.

=======  ==================  ======  =========================================================================
Address  Name                Access  Fields (reset value)
=======  ==================  ======  =========================================================================
0x0000   ``ID``              RO      31:16 0x1A0C, 15:8 version 0x01, 7:0 W
0x0001   ``STREAM_ENABLE``   RW      3:0 enable per stream (0)
0x0002   ``INTERLEAVE``      RW      2:0 granule g (2, 256 B), 4 hash_select (0). Values of g above 6 read back as 6
0x0003   ``STATUS``          RO      3:0 drained per stream, 4 links up
0x0004   ``ERROR``           RW1C    see below (0)
=======  ==================  ======  =========================================================================

A stream is drained when it holds no beat in its ingress registers and no partly received request (one whose first beat was taken and whose last beat was not), its write buffer, ordering queue, head FIFO, staging slots and operand registers are empty, and every issue count equals its acknowledged count. A stream disabled inside a request stays not drained until it is enabled again and the request's last beat is taken, or until a core reset. A read of ``STATUS`` at edge a (see Response time) counts an acknowledgment sampled at the pins at edge a - 2 or earlier and a beat taken at the ingress pins at edge a - 1 or earlier, and neither one later. A write to ``INTERLEAVE`` while any stream is enabled or not drained is refused with status 3 and changes nothing. Before a granule change, software disables every stream and waits until ``STATUS`` shows all four drained.

``ERROR`` latches the first event of each kind with its details, and each kind is kept and cleared on its own. Writing 1 to a kind's valid bit clears that kind and its fields, which then read zero. For each kind:

- While a kind is latched, later events of that kind are lost. Nothing counts them, and the clear does not bring them back.
- An event whose beat, acknowledgment or credit is sampled at the pins at edge n is latched at edge n + 2. A read at edge a (see Response time) shows the events up to edge a - 3, and a clear at edge a keeps the event of edge a - 2, so the kind reads valid again after the clear.
- Of the events of one kind whose beats, acknowledgments or credits are sampled at one ``clk`` edge, the one with the lowest number is latched. For header errors that is the lowest stream. For dropped acknowledgments it is the lowest stream and, within that stream, the lowest slice, and the reason is that acknowledgment's. For credit errors it is the lowest port.

======  ====================================================================================
Bits    Field
======  ====================================================================================
0       ack_error: an acknowledgment was dropped
2:1     its stream
6:3     its slice
7       its reason: 1 nothing outstanding, whatever the token, 0 token not the next expected
8       header_error: an illegal ingress beat was discarded
10:9    its stream
11      credit_error: a credit arrived with the counter at 31
15:12   its slice
======  ====================================================================================

Scan
----

With ``scan_en`` and ``test_mode`` high, the flip-flops of the core clock domain form chains 0 to 14 and those of the ring domain chain 15, from ``scan_in[i]`` to ``scan_out[i]``. Scan flip-flops invert along a chain. In functional use ``scan_en`` and ``test_mode`` are low and ``scan_out`` carries no meaning.
