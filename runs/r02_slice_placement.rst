R02 Slice floorplan and global placement
========================================

The first floorplan sized the core from R01's areas for 54% starting
utilization: 3,420 um2 of cells, 490 um2 more for the scan twins of 6,678
flops, 26 um2 of taps and 3,580 um2 of macros. We kept the planned height of
119 um, which the spine edge's pins need, and widened the slice to a core of
116.802 x 119.07 um (die 118.962 x 121.23 um). The plan's 105 x 119 um rested
on 5,500 flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Utilization at the floorplan
     - 54.2%
   * - Placed cells (port, scan-enable and repair buffers included)
     - 25,412, 4,220 um2, SLVT 0.5%
   * - Scan chains
     - 24 of 278 to 279 flops
   * - WNS at SS, func (global placement, ideal clock)
     - +4.7 ps, TNS 0
   * - Worst register-to-register path
     - +107 ps, ``rast_req_valid`` through 11 levels to ``u_sbop_in``
   * - Scoreboard loop
     - +145 ps

The worst endpoints are chain-end scan outputs, which the constraints time at
1,000 ps in func. The placed, stitched netlist was proved equal to the RTL with
``scan_en`` held low. Congestion peaks along the colour stores' and the
scoreboards' pin edges. Placed WNS meets the goal of -62 ps in func.
