R10 Top scan chains, routing and GDS
====================================

The top's own flops became scan flops after the floorplan, with the five
synchronizer first stages left plain, and were stitched by location into 48
``clk`` chains and one ``ring_clk`` chain. The first stitch, by location
alone, left chains that wandered across clock-tree leaves, and after the tree
7,178 hold buffers went onto the shift paths. Restitching each chain leaf by
leaf after the tree took that to 606.

The flow's repair at global routing put 15,718 buffers on the 12,512 nets
into or over the slices and took the midline from 27 tracks over to 172. The
top skips that step and repairs setup and hold in its own global-route hook.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Scan chains (own check on the final DEF)
     - 49, 156 to 338 flops, 13,790 flops, 0 faults
   * - Global-route overflow left
     - 2 tracks on 2 edges, none short of tracks
   * - Router violations
     - 0 (empty route DRC report), 0 antenna violations
   * - Worst setup slack, router's own final report
     - +33.8 ps, TNS 0
   * - Hold violations, router's own final report
     - 0
   * - Area and utilization (slices as macros)
     - 66,588 um2, 80% of the core

The first placement's 73 um spine (R03, R04) left 1,134 tracks over at the
midline once the clock tree, its hold buffers and the repairs were in. With
the same netlist a 79 um spine left 280 and an 85 um spine 28, so the routed
top has an 84.94 um spine and a die of 332.910 x 250.020 um, with 5% routing
reserve on M5 to M7 instead of 15%.

The GDS merges the routed slice's GDS. Sign-off's partial run of the top
(slack, electrical, clocks, placement, routing) had not finished when this
record was written, and DRC, LVS, power and IR drop of the top have not run.
The flat timing of this layout is run R11.
