First synthesis and the choice of FINGERS
=========================================

The first synthesis of each level counted the cells against the plan's
estimates of 18,000 for a slice and 12,000 for the top's own logic. Counts are
from ``flow/synth.tcl`` (flat, slow corner, before scan insertion, buffers
counted apart), on the RTL of each date.

============================================ ========= ============= ========
Netlist                                      Cells     Area (um2)    Flops
============================================ ========= ============= ========
Slice datapath alone, eight update units     41,998    706,985       6,244
Same, ``FINGERS`` = 6                        37,145    614,000       5,240
Slice, first full RTL                        59,478    not kept      not kept
Slice datapath alone, shared update units    32,609    572,239       5,462
Slice, shared update units (commit 9e24d45)  48,821    825,153       7,955
Top without slices (commit 9e24d45)          22,629    297,296       1,548
============================================ ========= ============= ========

Cause
-----

The datapath is most of the slice. Each lane holds four 8x12 multipliers for
the derotation, the squares of the estimate and ``G*h`` for the update, and
the first RTL had one update unit per finger. The 64 seeds and 64 estimates
alone are 3,072 flops, and the finger and user states another 1,600.

Decisions
---------

* The update logic serves finger ``k`` in one cycle and finger ``k+4`` in the
  next, so four update units replace eight. The estimates of fingers 4 to 7
  are written one cycle later, which the loop allows because they are also
  read one cycle later. The seeds got one clock gate each, which removed
  their hold multiplexers. Together these took the datapath from 41,998 to
  32,609 cells with the same outputs in every cycle.
* ``FINGERS`` stays at 8. Six fingers would save about 4,900 cells but would
  leave stream 1 of each slice with fingers 2 and 3 only, so that stream would
  carry half of stream 0's words. The workload, in which every stream is valid
  in every cycle, would then overflow stream 1's fingers, and the deskew plan
  (each stream writes its own two SRAMs) has no place for a finger 5 on
  stream 1. The slice would still be more than twice its estimate.
* The slice is 2.7 times its estimate and the top 1.9 times. Both are inside
  the size check's ceiling of 1.5 times the planned cells (54,000 and
  36,000). The planned sizes in the specification's limits (36,000 and
  24,000) are taken as twice estimates that the design does not meet, so the
  planned size itself is listed as open until it is corrected.
