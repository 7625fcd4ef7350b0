R01 First synthesis of both levels
==================================

Synthesis of the full RTL at the slow corner, slice flat and top with the
slice as a black box, to set ``PQ_DEPTH`` and check the planned sizes.

.. list-table:: Slice against the pending-queue depth
   :header-rows: 1

   * - ``PQ_DEPTH``
     - Cells
     - Flops
   * - 4
     - 19,036
     - 5,462
   * - 8
     - 21,589
     - 6,678
   * - 12
     - 23,532
     - 7,958
   * - 16
     - 26,887
     - 9,302

Depth 8 comes nearest the planned 22,000 cells and stays. The slice has
6,678 flops instead of the 5,500 the plan assumed: the feedthrough's skid
buffers (1,134 flops), the compute response queue (1,099) and the two input
skids (about 570 each) were not in the estimate. At depth 8 the cells take
3,423 um2 and the four macros 3,580 um2 by their LEF.

The top's own logic came to 31,869 cells and 13,795 flops against the
planned 17,000 cells. The crossbar's input side holds queues by target slice
for each link (4 x 4,463 cells), the output arbiters take 4 x 1,187 and the
slice arbiters 4 x 620. The locked ceiling is 34,000, so the planned size
was corrected in the specification rather than the function cut. Both levels
met the clock by the synthesis estimate (slack +8 ps slice, +3 ps top),
because synthesis spends spare time on area.
