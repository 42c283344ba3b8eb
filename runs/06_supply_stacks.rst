Supply stacks and M8 rules
==========================

The flow's stages after detailed routing were first tried on the globally routed database of run 4, written out as if routed, to see the finishing, GDS, view and sign-off steps work before a real route exists. Sign-off's DRC (``signoff run --only drc``, 4 jobs, 107 of the die's 532 windows, 19 minutes) then failed three rules of the power grid, which detailed routing does not touch:

::

  fail rule/M8.A.1: 6244 of 'Min. area of M8 : 7520nm2'
  fail rule/M8.L.1: 14 of 'Minimum feature length of M8 : 40nm'
  fail rule/V8.S.1-2: 1990 of 'Min. spacing between V8 : 57.nm'

The power grid script builds its own via stacks from the M2 rails and the SRAM supply pins up to the M9 straps, each landing on a free M6 track. A stack that landed away from an M8 strap left only the VIA78 and VIA89 pads on M8, 54 by 40 nm, below the layer's minimum area. A stack that landed on or beside an M8 strap of its own net put its VIA89 next to the strap's via array, closer than the V8 spacing, and a pad that stood partly out of a strap left a step shorter than the M8 minimum.

Fix
---

- A stack whose M8 pad lies wholly inside a strap of its own net ends there, without a VIA89, and the strap's via array takes it to M9.
- A stack that lands beside or partly over such a strap also ends on M8, with an M8 tab from its pad into the strap that stands out of the strap by at least the minimum step.
- Every other stack keeps its VIA89 and gets an M8 patch 200 by 40 nm, above the minimum area, along the layer's direction.

The first two versions of the fix left 773 and 760 VSS rail crossings without a stack, and the VSS connectivity check failed on isolated rail pieces at the east edge. The VDD stacks, added first, had put M8 patches that the VSS landings then took for straps of the other net. The straps of both nets are now read before any stack is added.

Result
------

==========================  ==========================  ===========================
Figure                      Before                      After
==========================  ==========================  ===========================
VDD stacks, missed          16,264, 24                  16,264, 24
VSS stacks, missed          16,627, 0                   16,627, 0
M8.A.1, M8.L.1, V8.S.1-2    6,244, 14, 1,990            0, 0, 0
==========================  ==========================  ===========================

The after column comes from a GDS written from the floorplan database, with the grid and no placed cells, through the same DRC (4 jobs, 107 windows, 14 minutes). Its only failure was the cell placement comparison, since the cells in that database were not placed. The other 425 windows were not checked in either run.
