R05 Slice clock tree, routing and partial sign-off
==================================================

The slice was taken from synthesis to GDS (4 to 5 minutes on 4 threads) and
judged by ``signoff run signoff/tdu_slice.toml --only
slack,electrical,clocks,placement,routing``, which passed all five checks
(40.6 minutes, most of it the clocks check).

Three faults were found on the way. The router found no access point on the
colour stores' 1,458 pins, because the macros stood half an M4 track off the
pin grid; the macro script now puts every macro's pins on the M4 tracks for
its orientation. The first macro clock hookup put colour store 0 behind the
merge register's clock gate, which would have stopped that store's clock; the
hookup now takes only ungated branches. The scoreboard clock pins read 200 ps
late, but only in a session with both corners loaded; one corner at a time
they were 11 to 33 ps late, and the tree step now sizes each macro clock
buffer to land at the register mean.

Global-route overflow fell from 53 edges to 6 edges of one track each, after
less reserve on M3, M5 and M6 and the upper colour store turned R180 so its
read-data pins face the slice end. Soft blockages in front of the pin edges,
less reserve on M4 and moving the scoreboards onto the routing grid made it
worse. Detailed routing started with that residual overflow, against the rule
of starting only with none, and ended with no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesis
     - 21,450 cells, 6,678 registers
   * - Final cells (no fill or taps)
     - 28,599, 4,540.7 um2, 58.8% of the core
   * - Hold buffers
     - about 3,284 (1,562 only on scan shift paths)
   * - Wire, vias
     - 312,825 um, 313,339
   * - Router violations
     - 0
   * - Setup / hold, func and bist, SS
     - +22.3 / +24.0 ps
   * - Setup / hold, func and bist, TT
     - +82.9 / +15.6 ps
   * - Setup / hold, func and bist, FF
     - +117.7 / +6.8 ps
   * - Setup / hold, shift, SS
     - +4,772 / +24.0 ps
   * - Insertion delay at the port registers
     - 216.1 ps slow, 114.4 ps fast
   * - Port-register spread
     - 22.3 ps slow, 12.5 ps fast
   * - Macro clock pins against the register mean
     - -5.3 to +9.0 ps slow

The worst setup path in func is ``scan_in[12]`` to its chain's first flop
(the constraints time scan pins at speed); the worst hold path is a BIST
comparator register to the colour path's merge register. DRC, LVS, antenna,
power and IR drop were not run in this round.
