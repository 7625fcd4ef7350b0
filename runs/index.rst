Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - R01
     - both
     - synthesis
     - +8 slice, +3 top (estimate)
     - 0
     - 
     - 
     - 
     - 3,423 slice cells
   * - R02
     - slice
     - global placement
     - +4.7
     - 0
     - 
     - 
     - 
     - 4,220 cells
   * - R03
     - top
     - global route (placement)
     - 
     - 
     - 
     - 1,698 at 70 um, 60 at 73 um
     - 
     - 
   * - R04
     - top
     - clock tree
     - +4.4
     - 0
     - +14.4
     - 22
     - 
     - 6,745 cells
   * - R05
     - slice
     - GDS, partial sign-off
     - +22.3
     - 0
     - +6.8
     - 6 edges of one track
     - 0 (router)
     - 4,540.7 cells
   * - R06
     - top RTL
     - testbench
     - 
     - 
     - 
     - 
     - 
     - 
   * - R07
     - both RTL
     - mutation check
     - 
     - 
     - 
     - 
     - 
     - 
   * - R09
     - slice
     - GDS, power and ir
     - +24.5
     - 0
     - +6.2
     - 10 edges of one track
     - 0 (router)
     - 
   * - R10
     - top
     - GDS
     - +33.8 (router)
     - 0
     - 0 violations
     - 2 tracks
     - 0 (router)
     - 66,588 with slices
   * - R11
     - both
     - flat timing, routed
     - +100.6
     - 0
     - +6.3
     - 
     - 
     - 
   * - R12
     - both
     - whole sign-off
     - +24.5 slice, +79.1 flat
     - 0
     - +6.2 slice, +6.3 flat
     - slice 10 edges, top 3 tracks
     - slice 0, top 76 (M4.W.3)
     - 
   * - R13
     - both
     - global route
     - 
     - 
     - 
     - 1 track at each level
     - 
     - 
   * - R14
     - both
     - whole sign-off, clean checkout
     - +23.8 slice, +40.9 top, +55.3 flat
     - 0
     - +2.9 slice, +10.8 top, +7.0 flat
     - slice 1 track, top 2 tracks
     - slice 0, top 520 (M4.W.3, on nested SRAM pins)
     - slice 28,674 cells; top 66,491 with slices
   * - R08
     - protocol
     - models
     - 
     - 
     - 
     - 
     - 
     - 

Records: ``r01_first_synthesis.rst`` to ``r14_clean_signoff.rst`` beside
this file. Timing figures are at SS in func, hold at FF. Figures into and out
of the slices at the top rest on the slice's abstract views and are
estimates.
