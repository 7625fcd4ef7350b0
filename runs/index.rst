Runs
====

Each run that decided something has a record beside this table, named by its
number. R22's top sign-off had not ended when its record was written, so it
has a slice row only. R23 is the run of release 1.0, R25 that of release 1.1, R27 that of release 1.2 and R28 that of release 1.3. R26 built no release layout: its rows give the ranges over its variants, as R27's variant row does. R24's flat timing rests on the flow's extraction of the top, not on sign-off's. A level of ``flat`` is the routed top timed with the four routed
slices inside it.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow (tracks)
     - Router violations
     - DRC (markers)
     - Die area (um2)
     - Placed cells
   * - R01
     - slice
     - synthesis
     - +8
     -
     -
     -
     -
     -
     -
     -
   * - R01
     - top
     - synthesis
     - +3
     -
     -
     -
     -
     -
     -
     -
   * - R02
     - slice
     - global placement
     - +4.7
     - 0
     -
     -
     -
     -
     - 14,421.8
     - 25,412
   * - R03
     - top, 70.1 um spine
     - global route
     -
     -
     -
     - 1,698
     -
     -
     -
     -
   * - R03
     - top, 73.0 um spine
     - global route
     -
     -
     -
     - 60 to 63
     -
     -
     -
     -
   * - R03
     - top, 76.05 um spine
     - global route
     -
     -
     -
     - 38
     -
     -
     -
     -
   * - R04
     - top
     - clock tree
     - +4.4
     -
     - +14.4
     - 22
     -
     -
     - 80,236.9
     - 41,623
   * - R05
     - slice
     - GDS, partial sign-off
     - +22.3
     -
     - +6.8
     - 6
     - 0
     -
     -
     - 28,599
   * - R06
     - top RTL
     - testbench
     -
     -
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
     -
     -
   * - R08
     - protocol
     - model check
     -
     -
     -
     -
     -
     -
     -
     -
   * - R09
     - slice
     - GDS, power and IR drop
     - +24.5
     -
     - +6.2
     - 10
     - 0
     -
     -
     -
   * - R10
     - top
     - GDS
     - +33.8
     - 0
     -
     - 2
     - 0
     -
     - 83,234.2
     -
   * - R11
     - flat
     - flat timing, routed
     - +100.6
     - 0
     - +6.3
     -
     -
     -
     -
     -
   * - R12
     - slice
     - whole sign-off
     - +24.5
     -
     - +6.2
     -
     -
     - 0
     -
     -
   * - R12
     - top
     - whole sign-off
     -
     -
     -
     -
     -
     - 76
     -
     -
   * - R12
     - flat
     - flat timing
     - +79.1
     -
     - +6.3
     -
     -
     -
     -
     -
   * - R13
     - slice
     - global route
     -
     -
     -
     - 1
     - 0
     -
     -
     -
   * - R13
     - top
     - global route
     - +28.8
     -
     - +11.6
     - 1
     - 0
     -
     -
     -
   * - R14
     - slice
     - whole sign-off, clean checkout
     - +23.8
     -
     - +2.9
     - 1
     - 0
     - 0
     -
     - 28,674
   * - R14
     - top
     - whole sign-off, clean checkout
     - +40.9
     -
     - +10.8
     - 2
     - 0
     - 520
     -
     -
   * - R14
     - flat
     - flat timing
     - +55.3
     -
     - +7.0
     -
     -
     -
     -
     -
   * - R15
     - both
     - landing check (CI), 25.1 to 17.0 minutes
     -
     -
     -
     -
     -
     -
     -
     -
   * - R16
     - slice
     - global route
     - +18.1
     -
     -
     - 3
     -
     -
     -
     -
   * - R16
     - top
     - global route
     - +28.8
     -
     - +10.9
     - 2
     -
     -
     -
     -
   * - R17
     - slice
     - partial sign-off
     - +23.2
     -
     - +5.4
     -
     - 0
     -
     -
     -
   * - R18
     - slice
     - whole sign-off, clean checkout
     - +23.2
     -
     - +5.4
     - 3
     - 0
     - 0
     - 14,421.8
     - 28,240
   * - R18
     - top
     - whole sign-off, clean checkout
     - +74.6
     -
     - +12.3
     - 0
     - 0
     - 624
     - 83,234
     - 45,757
   * - R18
     - flat
     - flat timing
     - +67.1
     -
     - +6.6
     -
     -
     -
     -
     -
   * - R19
     - slice
     - whole sign-off, clean checkout
     - +23.2
     -
     - +5.4
     - 3
     - 0
     - 0
     - 14,421.8
     - 28,240
   * - R19
     - top
     - whole sign-off, clean checkout
     - +74.6
     -
     - +12.3
     - 0
     - 0
     - 624
     - 83,234
     - 45,757
   * - R19
     - flat
     - flat timing
     - +67.1
     -
     - +6.6
     -
     -
     -
     -
     -
   * - R20
     - slice
     - global route
     - +16.6
     -
     -
     - 3
     -
     -
     - 14,421.8
     -
   * - R21
     - slice
     - partial sign-off
     - +23.2
     -
     - +5.4
     -
     - 0
     -
     - 14,421.8
     - 28,240
   * - R21
     - top
     - partial sign-off
     - +71.3
     -
     - +7.0
     - 1
     - 0
     -
     - 83,234
     - 43,991
   * - R21
     - flat
     - flat timing
     - +83.6
     -
     - +6.6
     -
     -
     -
     -
     -
   * - R22
     - slice
     - whole sign-off, clean checkout
     - +23.2
     -
     - +5.4
     - 3
     - 0
     - 0
     - 14,421.8
     - 28,240
   * - R23
     - slice
     - whole sign-off, clean checkout (release 1.0)
     - +23.2
     -
     - +5.4
     - 3
     - 0
     - 0
     - 14,421.8
     - 28,240
   * - R23
     - top
     - whole sign-off, clean checkout (release 1.0)
     - +74.6
     -
     - +12.3
     - 0
     - 0
     - 624
     - 83,234
     - 45,757
   * - R23
     - flat
     - flat timing (release 1.0)
     - +67.1
     -
     - +6.6
     -
     -
     -
     -
     -
   * - R24
     - top
     - GDS, slice clock buffers' flavours at the tree step (taken back)
     -
     -
     -
     - 1
     - 0
     -
     - 83,234
     -
   * - R24
     - top
     - GDS, slice clock buffers' flavours on the routed top
     -
     -
     -
     - 0
     - 0
     -
     - 83,234
     - 45,757
   * - R24
     - flat
     - flat timing, the top's parasitics from the flow's extraction
     - +77.1
     -
     - +6.6
     -
     -
     -
     -
     -
   * - R25
     - slice
     - whole sign-off, clean checkout (release 1.1)
     - +23.2
     -
     - +5.4
     - 3
     - 0
     - 0
     - 14,421.8
     - 28,240
   * - R25
     - top
     - whole sign-off, clean checkout (release 1.1)
     - +74.6
     -
     - +12.3
     - 0
     - 0
     - 624
     - 83,234
     - 45,757
   * - R25
     - flat
     - flat timing (release 1.1)
     - +77.1
     -
     - +6.6
     -
     -
     -
     -
     -
   * - R26
     - slice
     - global route, seventeen variants of pins, macros, density and
       routing rounds (none kept)
     - +6.3 to +37.2
     -
     -
     - 1 to 33
     -
     -
     - 14,421.8
     -
   * - R26
     - top
     - global route with the slices of three of those variants (none kept)
     - +4.4 to +29.8
     -
     -
     - 1 to 6
     -
     -
     - 83,234
     -
   * - R27
     - slice
     - global route, six variants of the colour stores' and scoreboards'
       places, density limits and a full route after the repairs (V06 kept)
     - +2.8 to +16.3
     -
     -
     - 0 to 1
     -
     -
     - 14,421.8
     -
   * - R27
     - top
     - global route with the slice of variant V01 (not kept)
     - +61.1
     -
     - +15.0
     - 0
     -
     -
     - 83,234
     -
   * - R27
     - slice
     - whole sign-off, clean checkout (release 1.2)
     - +18.9
     -
     - +9.9
     - 0
     - 0
     - 0
     - 14,421.8
     - 29,344
   * - R27
     - top
     - whole sign-off, clean checkout (release 1.2)
     - +69.4
     -
     - +12.6
     - 0
     - 0
     - 402
     - 83,234
     - 45,722
   * - R27
     - flat
     - flat timing (release 1.2)
     - +77.3
     -
     - +11.3
     -
     -
     -
     -
     -
   * - R28
     - top
     - global route, trials while the RTL was mended (density 0.48,
       response data on M4 to M7, padding on the crossbar muxes)
     - +29.0 to +43.2
     -
     - +8.4 to +14.2
     - 1 to 4
     -
     -
     - 83,234
     -
   * - R28
     - slice
     - whole sign-off, clean checkout (release 1.3)
     - +18.9
     -
     - +9.9
     - 0
     - 0
     - 0
     - 14,421.8
     - 29,344
   * - R28
     - top
     - whole sign-off, clean checkout (release 1.3)
     - +86.1
     -
     - +13.3
     - 1
     - 0
     - 502
     - 83,234
     - 44,153
   * - R28
     - flat
     - flat timing (release 1.3)
     - +97.5
     -
     - +11.3
     -
     -
     -
     -
     -

Setup WNS and TNS are at SS in func, and hold WNS is at FF, with these
exceptions. R01 gives the synthesis estimate, R02 the global placement with an
ideal clock, R10 the router's own final report (which also lists no hold
violation), and R13 the timing at global route after repair, as do R26's slice and top rows, R27's variant row and R28's trial row. The top's figures
in R04 rest on the slice's abstract views and are estimates, and its placed
cells are counted at legalized placement, before the tree.

Overflow is what global routing leaves before detailed routing. The DRC column
counts the markers that sign-off judges. The markers of rules that stock blocks
break too are left out (19,227 for the slice in R12, and 19,447 for the slice
and 209,981 for the top in R14; 18,436 and 210,115 in R18). The top's 520
markers in R14 and 624 in R18 all lie on pins of the SRAMs inside the slices.

The top's overflow figures of R13, R14 and R16 were read from the congestion
report of the stage's last route, which, as the router's log warns, may still
hold the markers of the incremental route before it; in R18 that report held
4 such markers while the router's final table read 0. The earlier figures may
therefore count stale markers; their logs were not kept.

Die area is the product of the outline that the record gives.
