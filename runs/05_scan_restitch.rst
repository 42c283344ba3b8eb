Scan restitch
=============

Hold repair after the clock tree put 15,985 buffers into the design (run 3), and the globally routed database of run 4 held 14,960 of them. A script read each hold buffer's output net and the pins it drives: 11,768 drove a scan flop's SI pin and 3,192 drove anything else. None drove an SRAM pin.

The worst hold path of run 4 at FF shows why. The chains were stitched by location after global placement, before any tree existed, so neighbouring flops in a chain often sit under different clock gates:

::

  Startpoint: g_stream[2].u_order_queue/second_slice[2]$_DFF_P_
  Endpoint:   g_stream[1].u_order_queue/second_hdr[60]$_DFF_P_ (SI)
  launch clock network  230.72   (via g_stream[2].u_order_queue/u_second_gate)
  capture clock network 404.60   (via two delay buffers and g_stream[1].u_order_queue/u_second_gate)
  data path               46.32  (QN, one hold buffer)
  slack                 -135.77  (VIOLATED)

The launch flop's clock passes one gate and four buffer levels; the capture flop's passes two balancing buffers ahead of another gate and three levels. Each such link needs about 170 ps of delay at FF on a path that is otherwise a single wire.

Fix
---

The clock tree stage now restitches every chain once the tree is built (flow script scan_restitch.tcl). A chain keeps its flops, its head flop and its ports. It is traced from its scan_in port, and then walked again: the flops on one leaf net of the tree follow each other in nearest-neighbour order, and the next leaf is the nearest by its centre, with a 20 um penalty for leaving the current leaf's clock gate. The new order is written to reports/4_scan_order.txt, which the scan shift check now reads, and each chain is traced again to check that it follows the new order. Buffers left driving nothing on the old shift paths are removed, and repair_design then checks the new shift nets.

Trial
-----

The restitch, repair_design and hold repair at FF (margin 10 ps) were run by hand, outside the flow, on the clock tree database of run 3 before its timing repair (placement parasitics, 4 threads):

=========================  ====================  ====================
Figure                     Stitched by location  Restitched by leaf
=========================  ====================  ====================
Leaf changes a core chain  1,063 to 1,334        156 to 356
Leaf changes, ring chain   40                    7
Hold buffers               15,985 (run 3)        5,888
Hold after repair          -65.9 ps (run 3)      +10.0 ps
=========================  ====================  ====================

Before hold repair the restitched design had 4,792 hold endpoints and a worst hold slack of -94.6 ps; repair_design inserted 72 buffers on 19 nets. Setup repair was not run in the trial, so its setup figure (-156.4 ps) is not comparable with run 3's. The trial did not measure the shift paths' wire length.

The flow's own run of the change is in the runs table.

Clock tree trials 5 and 6
-------------------------

Two more tree builds were tried on the same placed database (outside the flow, 2 threads each), with a BUFx24 as the root buffer, and the clock report read them at SS and FF with placement parasitics:

==  =================================================  ============  ==========================  ===========
#   Tree                                               Max latency   Slice request spread (SS)   WNS at CTS
==  =================================================  ============  ==========================  ===========
2   Stock builder (kept)                               499.2 ps      143.8 ps                    -150.4 ps
5   Sink clusters of 30 within 60 um                   501.3 ps      108.6 ps                    -170.5 ps
6   -balance_levels                                    496.6 ps      100.8 ps                    -192.9 ps
==  =================================================  ============  ==========================  ===========

Neither brought the insertion delay under its 350 ps cap, and neither brought the slice request registers within 58.8 ps (5% of the period) of the mean arrival at SS (77.6 and 69.2 ps). The flow keeps the stock build.
