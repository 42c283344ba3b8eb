Yacuiba-IOU integration notes
=============================

Yacuiba-IOU (``yacuiba_iou``) is one flat block of 279.504 x 186.300 um with nine SRAM macros, and the accelerator places it twice, once per x16 host port. It takes ``clk`` at 850 MHz and ``ring_clk`` at 100 MHz, and it has two modes, ``func`` and ``shift``. Pins, protocols and registers are specified in the Yacuiba-IOU interface, and these notes give what the chip needs to place, clock, reset, configure, test, power and route over the block.

Unless a section names another source, the figures come from the routed level of the run "Clock gates higher in the tree" (runs, Clock gates higher in the tree). The clock latency table comes from the later run "Corner mend at the clock trunks" (runs, Corner mend at the clock trunks), whose final database is the one handed off. Its sign-off is open on the read release rate alone.

Pin map
-------

We read the pin positions from the final database of that run. Coordinates are in um from the lower-left die corner. Every pin is 0.24 um deep at the die edge and none lies on a reserved track. The LEF abstract gives each pin's shape.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 22 8 34

   * - Pins
     - Edge
     - Layer
     - Span (um)
     - Pitch (um)
     - Order along the edge
   * - ``ingress0_*``
     - west
     - M4
     - y 141.420 to 181.548
     - 0.192
     - north to south: ``valid``, ``ready``, ``hdr``, ``be``, ``data``, each bus from bit 0
   * - ``ingress1_*``
     - west
     - M4
     - y 95.868 to 135.996
     - 0.192
     - as ``ingress0``
   * - ``ingress2_*``
     - west
     - M4
     - y 50.268 to 90.396
     - 0.192
     - as ``ingress0``
   * - ``ingress3_*``
     - west
     - M4
     - y 4.716 to 44.844
     - 0.192
     - as ``ingress0``
   * - ``slice00_*`` to ``slice07_*``
     - north
     - M5
     - x 8.268 to 30.156 for slice 00, then about every 34.4 um eastwards to x 249.324 to 271.212 for slice 07
     - 0.096
     - west to east: ``req_valid``, ``req_last``, ``req_stream``, ``req_token``, ``req_hdr``, ``req_data``, ``req_be``, ``req_link_up``, ``credit``, ``ack_valid``, ``ack_stream``, ``ack_token``, each bus from bit 0
   * - ``slice08_*`` to ``slice15_*``
     - south
     - M5
     - x 249.324 to 271.212 for slice 08, then about every 34.4 um westwards to x 8.268 to 30.156 for slice 15
     - 0.096
     - east to west, in the order of the north edge
   * - ring, clocks, resets, scan
     - east
     - M4
     - y 75.852 to 110.892
     - 0.48
     - north to south: ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``, ``clk`` (y 93.132), ``scan_out``, ``scan_in``, ``scan_en``, ``test_mode``, ``rst_n``. The ring buses run from bit 0 southwards and the scan buses from bit 15

Each slice port takes 21.888 um of its edge. Slices 07 and 08 face each other across the east end, and slices 00 and 15 across the west end.

Port budgets
------------

Each budget is the largest delay that the chip may spend outside the block on a port, from the mean clock arrival at the block's registers. The functional budgets are those of the Yacuiba-IOU interface, Ports, and the shift constraints keep them in ``shift`` too. Minimum delays are 0. Each input is driven by a BUFx2_ASAP7_75t_L and each output drives 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 18 18

   * - Ports
     - Clock
     - Direction
     - ``func`` (ps)
     - ``shift`` (ps)
   * - ``ingressK_valid``, ``_hdr``, ``_data``, ``_be``
     - ``clk``
     - in
     - 420
     - as ``func``
   * - ``ingressK_ready``
     - ``clk``
     - out
     - 470
     - as ``func``
   * - ``sliceNN_req_*``
     - ``clk``
     - out
     - 590
     - as ``func``
   * - ``sliceNN_ack_*``, ``sliceNN_credit``
     - ``clk``
     - in
     - 590
     - as ``func``
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - in, out
     - 4,000
     - as ``func``
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - in, out
     - 588, no data
     - 5,000
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``ring_clk``
     - in, out
     - 5,000, no data
     - 5,000

Inside the block ``rst_n`` reaches its synchronizer within one ``clk`` cycle and ``ring_rst_n`` within one ``ring_clk`` cycle, and neither is checked for hold, so the chip may drive both without regard to the clocks. ``scan_en`` and ``test_mode`` are held at 0 in ``func``.

Clock latency
-------------

The port budgets count from the mean arrival of the clock at the block's registers, not from the clock pin. The chip therefore clocks the flops on the other side of each port with an insertion delay equal to the block's mean arrival below, and the spread of each group is what remains for skew. The views' SDC states the same thing by tying the port delays to one register clock pin near the mean (``u_crossbar/g_port[4].data[11]`` for ``clk`` and ``u_ring_node/access_address[4]`` for ``ring_clk``). The Liberty models carry each tree as the minimum and maximum clock tree path of its clock pin.

The table is the clock report (``make clock-report``) in the sign-off of the run "Corner mend at the clock trunks", read with the views' SS SPEF and the late derate on clock cells and wires. It is the one place in these notes for insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 36 10 10 22 22

   * - Group
     - Ports
     - Registers
     - SS, 0.63 V, 100 C (ps)
     - FF (ps)
   * - ``clk``, mean of every register and SRAM clock pin
     - \-
     - 20,516
     - 300.4
     - 222.0
   * - ``clk``, every register and SRAM clock pin
     - \-
     - 20,516
     - 252.9 to 348.7
     - 184.8 to 272.4
   * - ingress inputs
     - 836
     - 2,500
     - 287.7 to 318.2
     - 211.1 to 236.9
   * - ``ingressK_ready``
     - 4
     - 5
     - 281.9 to 300.8
     - 209.1 to 224.4
   * - slice requests and link up
     - 3,504
     - 3,490
     - 281.8 to 322.2
     - 210.0 to 243.8
   * - acknowledgments and credits
     - 160
     - 160
     - 258.9 to 327.1
     - 189.3 to 252.4
   * - ``ring_in_*``
     - 17
     - 80
     - 69.9 to 72.0
     - 45.7 to 47.9
   * - ``ring_out_*``
     - 17
     - 17
     - 70.3 to 71.5
     - 46.1 to 47.3

The latest ``clk`` pin is within the insertion limit of the Yacuiba-IOU specification, Clocks, by 1.3 ps, and every port group stays within its window around the mean (41.6 ps at most at SS).

Resets and bring-up
-------------------

Both resets are active low. Each is asserted asynchronously and released through a two-flop synchronizer in its own domain, so a clock must run for the release. The internal reset ends two edges after the pin rises. We bring the block up in this order:

1. Run ``clk`` and ``ring_clk`` with ``rst_n`` and ``ring_rst_n`` low, and ``scan_en`` and ``test_mode`` low.
2. Raise ``ring_rst_n``. The ring node then answers frames addressed to it, and it forwarded earlier ones unanswered.
3. Raise ``rst_n``. Each ``sliceNN_req_link_up`` rises at the edge given in the Yacuiba-IOU interface, Link up and core reset. Until then the block sends nothing and ignores credits and acknowledgments.
4. Each slice receiver sees link up and returns its initial credits, 16 to 31 of them at one per cycle at most.
5. The ring master writes ``INTERLEAVE`` if the granule or hash select is to differ from its reset value, and then ``STREAM_ENABLE``. Each enabled stream then raises ``ingressK_ready`` when it has room.

The two resets are independent. Taken in another order, an access that reaches the core while it is still in reset is answered with status 2, and one that reaches the ring node in its reset comes back unanswered, and in both cases the master retries it.

A core reset in operation drops every queue and credit at once, so the fabric must discard the requests in flight, and the block must be taken through steps 3 to 5 again. A ring reset in operation leaves core traffic and the configuration alone. If the ``clk`` period is more than half the ``ring_clk`` period, the ring master must then hold back its first request to the block, as the Yacuiba-IOU interface, Resets, gives. ``test_mode`` bypasses both synchronizers and must stay low in functional use. The Yacuiba-IOU interface, Resets, gives what each reset does at the pins.

Configuration ring
------------------

The block is one node of the configuration ring, a daisy chain on ``ring_clk``. ``ring_in_*`` comes from the previous node and ``ring_out_*`` goes to the next one. Every word passes the node through one register, so the block adds one ``ring_clk`` cycle to each pass of the ring. A node takes a request whose hop count is zero and decrements it in any other request, so the master sets the hop count to the number of nodes between itself and this block. Frames, registers and the response time are in the Yacuiba-IOU interface, Configuration ring. A ring reset of the block leaves its forwarding register running, so the chain stays whole.

``ring_in_*`` feeds the forwarding register through the hop-count decrement, without an input register of its own, and ``ring_out_*`` comes straight from that register. The timing models of that run give these figures at the pins, relative to the ``ring_clk`` pin:

=========================  ========================================  ==========  ==========
Figure                     Pins                                      SS (ps)     FF (ps)
=========================  ========================================  ==========  ==========
Setup, worst bit           ``ring_in_valid``                         242.5       137.0
Hold, worst bit            ``ring_in_data``                          -2.7        5.6
Clock to output, 5.76 fF   ``ring_out_data``, worst bit              189.9       101.9
=========================  ========================================  ==========  ==========

Between two neighbouring nodes the wire and the ``ring_clk`` skew between them therefore have most of the 10 ns period. The chip times that path with the models.

Scan
----

The block has full muxed-D scan in 16 chains from ``scan_in[i]`` to ``scan_out[i]``. The chain report of that run's clock tree stage gives 1,367 flops in each of chains 0 to 13 and 1,365 in chain 14, all on ``clk``, and 80 in chain 15, the ring node's flops on ``ring_clk``. The ten synchronizer flops are non-scan cells and stay out of the chains.

- In ``shift``, ``scan_en`` and ``test_mode`` are high and both clocks run at 10 ns, each from its own tester pin. ``test_mode`` opens all 88 clock gates and bypasses the reset synchronizers.
- Every ASAP7 scan flop has only an inverted output, so each stage inverts. Chains 0 to 14 have an odd length and deliver their input inverted, while chain 15 delivers it as it came.
- ``make scan-shift`` shifts a pattern through all 16 chains of the final netlist with both resets held high, and it passed in that run.
- Capture is not specified, and no test patterns have been generated, so fault coverage is unknown.

In functional use ``scan_en`` and ``test_mode`` are tied low, and ``scan_out`` carries no meaning.

Power and IR drop
-----------------

Sign-off's power check of that run took the activity of the testbench's workload run in ``func`` at 1.176 ns and TT, from a simulation without cell delays, so glitch power is left out:

========================  ==========
Group                     Power (mW)
========================  ==========
Clock network             9.4
Sequential cells          8.1
Combinational cells       12.4
SRAM macros               39.7
Total                     69.6
========================  ==========

Leakage is 1.6 mW of the total. Over the die this is about 1.3 W/mm2. The SRAM views are typical-only and their power is what the SRAM Liberty states plus the 2 mW per macro of the specification, so power and IR drop are estimates.

Sign-off's IR check of the same run is static, at 0.7 V, with this power. The worst drop on VDD is 4.79 mV (0.68%), at the clock port buffer beside the ``clk`` pin, and on VSS 3.35 mV (0.48%), at the root buffer of ``clk`` near the die centre. The limit is in the Yacuiba-IOU specification, Layout rules. The check holds every M9 pin shape at the ideal supply, so the drop along the M9 straps and in the chip's grid up to them is not in these figures.

Routing over the block
----------------------

The block's signals use M1 to M7 and its pins M4 and M5. Every fourth M6 and M7 track, index 0 mod 4 on the platform's track grid counted from the die origin, is reserved for the chip's feedthroughs:

- M6 runs east-west, and its reserved tracks lie at y = 0.016 + 0.256 k um, 728 of them.
- M7 runs north-south, and its reserved tracks lie at x = 0.016 + 0.256 k um, 1,092 of them.

The rule report of that run (``make rule-report``) finds no shape of the block on a reserved track.

Above M7 the block's supply covers the whole die, and no chip wire can cross it there. M8 carries straps 0.24 um wide running east-west, VDD and VSS in turn with each net every 10.8 um, and M9 carries straps 0.64 um wide running north-south. VDD straps repeat every 5.12 um from x = 2.128 um (left edge), and each VSS strap lies halfway between two of them. Each M9 strap is centred on an M7 track of index 2 mod 4, midway between two reserved tracks. The 54 VDD and 54 VSS straps on M9 are the block's supply pins. They run the full die height to the north and south edges, so the chip's M9 grid can continue them there.

Hand-off views
--------------

``make views`` builds the views from the repository's own checkout, running every flow stage that is out of date first, on ``NUM_CORES`` threads (8 unless set). Paths are under build/flow.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - File
     - How it is made
   * - Routed GDS
     - 6_final.gds
     - KLayout from the final DEF with the kit's cell layouts. The SRAM macros are empty cells, since the kit has no layout for them.
   * - LEF abstract
     - views/yacuiba_iou.lef
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database, with the M6 and M7 covers cut into strips that leave every reserved track open
   * - Netlist
     - 6_final.v
     - the final database without taps and filler, with scan, clock tree and hold buffers, and without supply connections
   * - SPEF
     - build/flow/views/yacuiba_iou_SS.spef, _TT, _FF
     - one extraction a corner with the platform's RC rules
   * - SDC
     - build/flow/views/yacuiba_iou_func.sdc, _shift.sdc
     - each mode's constraints read after the clock tree and written out with propagated clocks
   * - Liberty
     - views/yacuiba_iou_SS.lib, _TT.lib, _FF.lib
     - ``write_timing_model`` at SS, TT and FF, each in a session with that corner alone, from the SPEF of the corner and the functional constraints without their driving cell

The LEF abstract and the three Liberty models are committed in views/ (``make views-commit``), and sign-off's rebuilt check proves them current against the final database. The timing models leave out the 5% OCV derates of the constraints and give one clock-to-output arc for each output, from its latest path, so a hold check at the chip against them is optimistic (runs, Hand-off views and timing models).

Open points
-----------

- The views come from a level that is not signed off. Its setup, hold, slew and clock misses are the open items of the sign-off (README, Status).
- No check confirms that the block's metal stays out of the open bands of the LEF abstract, and no chip router has read it.
- A clock trunk of the block may lie on the track beside a reserved track. Its double spacing is kept to the block's own shapes only, so a chip feedthrough on that reserved track sees the layer's minimum spacing to it, and the chip's router must allow for that.
- The GDS holds no SRAM layout, so the chip's merge must supply the macros.
