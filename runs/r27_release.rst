R27 Release 1.2: the colour stores at mid-height, no global-route overflow at either level
==========================================================================================

R26 had found the slice's global-route overflow in the channel in front of
the colour stores, where both stores' read and write data ran along the pin
edges to the colour path in the gap between them, and had left it open:
seventeen variants of pins, macro positions, density limits and routing
rounds gave 1 to 33 edges over the reserve, never none. This run reads that
data flow against the colour path's RTL, moves the stores, tries six
variants at the slice's global route, carries one to the top, and then runs
the release command on the change (commit ``970d5c6``). Both levels' global
routes end with no edge over the reserve, and ``grt_overflow`` leaves
``signoff/pending``.

The cause
---------

The colour path (``rtl/tdu_slice_colour.sv``) joins, for each bit i of the
256-bit quad:

- the compute response's read data mux, bit i of store 0 against bit i of
  store 1;
- each store's merge mux, its own read data bit i into its own write data
  bit i;
- the access and merge data, bit i into both stores' write data muxes.

In the kit's 64x256 macro, read data bit i stands at 0.06 + 0.048 i um from
the macro's foot and write data bit i 19.5 um above it, all on its pin edge
(the macro's LEF). With a store in each corner (MY below, R180 above) the
read data of both stores lay at the slice's ends, so the two pins of each
read data mux stood 92 to 117 um apart, and all 512 read data wires ran
along the pin edges to the muxes at the gap's mouth. The 256 pin pairs of
that mux alone span about 26,800 um vertically (summed from the pin
positions above and the macros' places), all of it in the channel.

Turned R180 below and MY above and meeting at mid-height, the stores put
their read data pins side by side: the two pins of each mux stand 6.2 to
30.7 um apart (bit 0 to bit 255), about 4,700 um in all, summed the same way,
level with the compute pins at mid-height on the spine edge, where the
mux's output goes. The merge mux's 19.5 um per bit does not change, and the
write data pins of the two stores stand 45 to 70 um apart instead of 53
to 78.

How it ran
----------

Each variant is a patch against commit ``f7cae5f`` (``runs/r27_variants/``,
written by ``git diff`` in the variant's worktree), built in a worktree of
its own with its own build folder under ``/var/cache``, by ``make slice-grt
THREADS=4`` from the floorplan on, on a copy of the release's synthesis
(two or three runs side by side). V06 redid the global-route stage only, on
a copy of V03's clock-tree database, with 3 threads. Figures are the
router's own: the edges over the adjusted capacity after the stage's first
route and after its repairs' last incremental route, the tightest area and
the share of the die above 100% after the first route, and the clock slack
that the stage reports at SS.

The released slice (R25): 3 edges after the first route and 3 after the
repairs, tightest area (41.0, 83.2) to (43.3, 85.5) um at 113%, 4.2% of the
die above 100%, slack +18.1 ps.

.. list-table:: Slice variants at global route
   :header-rows: 1
   :widths: 6 40 9 9 22 7 7

   * - Variant
     - Change
     - Edges over, first route
     - Edges over, end of stage
     - Tightest area (um), where the last edge lies
     - Above 100%
     - Slack (ps)
   * - V01
     - stores at mid-height, R180 below and MY above, read data pins side
       by side; scoreboards as released
     - 2
     - 1
     - (41.0, 61.6) 117%; first route's edges on M6 at the lower
       scoreboard's west edge (58.1, 21.1 and 24.5), the last one in front
       of the stores' meeting point (38.8, 62.1)
     - 2.7%
     - +2.8
   * - V02
     - V01 without the soft strips in front of the pin edges
     - 3
     - 1
     - (36.5, 49.0) 116%; the last one in the halo in front of the lower
       store's read data (35.9, 51.3)
     - 3.2%
     - +16.3
   * - V03
     - V01 with the lower scoreboard at the foot of the core (y 2.16 to
       30.16 um)
     - 0
     - 1
     - (42.2, 49.0) 116%; the last one in front of the read data (45.0,
       58.1), left by the repairs' incremental route
     - 2.7%
     - +12.8
   * - V04
     - V03 with a partial placement blockage of 50% in front of the read
       data pins (20 um wide, taken off before detailed placement)
     - 1
     - 1
     - (45.6, 75.2) 114%; M6 at the lower scoreboard's west edge (58.1,
       14.3)
     - 2.3%
     - +7.1
   * - V05
     - V03 with a hard placement blockage over the gap between the stores
     - 
     - 
     - detailed placement stopped: the blockage covered the fixed taps and
       end caps of the gap's rows
     - 
     - 
   * - V06
     - V03 with a full global route after the stage's repairs, as the
       top's stage already has
     - 0
     - 0
     - (42.2, 49.0) 115% after the full route (the first route as V03's)
     - 2.6%
     - +12.8

V01's slice was also carried to the top (``make top-grt THREADS=4``, which
rebuilt the slice to GDS, wrote its views and built the top to its global
route): the top's stage ended with no edge over, 1.9% of the die above 100%,
setup +61.1 ps and hold +15.0 ps at global route (R25's top: +38.1 and
+15.4 ps).

What the variants show:

- Moving the stores took the demand off the columns in front of their pin
  edges: the share of the slice above 100% fell from 3.4% to 4.7% (R26) to
  2.3% to 3.2%, and the wire that the first route lays from 533,000 to
  490,000 to 501,000 um of track demand.
- The lower scoreboard's M6 band was the next edge: centred where the lower
  store had been, it sat level with the request feedthrough's spine pins
  (y 11 to 36 um); at the foot of the core the first route ends with none
  (V03). V04 shows the band still close to its capacity there.
- The last edge of V03 comes from the stage's repairs (623 hold buffers,
  53 other buffers and 851 resized cells), whose incremental routes reroute only the nets
  that they touch. A full route after them (V06) ends with none, as the
  top's stage, which does the same, had shown since R18.

V06 became the release's floorplan and global-route stage (commit
``970d5c6``): ``flow/scripts/slice_macros.tcl`` and a new
``flow/scripts/slice_post_grt.tcl``, hooked in ``flow/tdu_slice/config.mk``.
The floorplan check passes on it (``make slice-floorplan-check``: 0 faults).

The release run
---------------

The release command of R23 and R25, at ``970d5c6``, in a new clone in the
project's usual place, so that sign-off's lock check compares the locked
limits, with ``build/`` linked to an empty folder under ``/var/cache``::

    make -j 3 THREADS=4 signoff SIGNOFF_FLAGS=--record

It ran from 13:44:29 to 17:23:09 UTC (219 minutes) and ended with exit
status 0. A landing-check trial (881 s, passing) and two DRC draws of the
slice shared the machine for part of that time. It rebuilt both levels from
their RTL to GDS, wrote the slice abstract (each corner in a session of its
own) and every hand-off view (``build/views/manifest.txt`` names commit
``970d5c6``), ran a whole ``signoff run`` of each level in all three modes,
the top's after the slice's had ended, and then the own checks.

Global routes and layouts
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - First route
     - After the repairs' incremental routes
     - After the stage's full route
     - Tightest area, share above 100%
     - Router violations
   * - slice
     - 0 edges
     - 1 edge
     - 0 edges
     - (42.2, 49.0) um 115%, 2.6%
     - 0
   * - top
     - 2 edges
     - 3 edges
     - 0 edges
     - (128.8, 134.5) um 113%, 2.2%
     - 0

The slice came out as V06 (the same figures at each route). Its DEF's
SHA-256 begins ``f8a1a840``, the top's ``5f04b8ef``. The routed hold repair
(``flow/scripts/route_hold_eco.tcl``) took the slice's hold at FF from
+3.4 to +11.0 ps with 821 buffers, and sign-off then read +9.9 ps, so the
planned 5 ps stay in hand.

.. list-table:: Verdicts
   :header-rows: 1

   * - Level or check
     - Result
   * - lock check
     - PASS (the locked limits compared)
   * - ``tdu_slice``
     - SIGNOFF PASS, 28 checks passed; not applicable: frozen, antenna,
       rebuilt, levels, faults, record
   * - ``tdu_top``
     - SIGNOFF OPEN, 28 checks passed; open: ``drc`` on the ``tool:`` row
       alone (M4.W.3); not applicable: frozen, antenna, rebuilt, faults,
       record

.. list-table:: Figures (sign-off's reports; R25 for comparison)
   :header-rows: 1

   * - Figure
     - R27
     - R25
   * - slice setup at SS, hold at FF
     - +18.9 ps, +9.9 ps
     - +23.2 ps, +5.4 ps
   * - slice placed cells, cell area
     - 29,344, 4,580.2 um2
     - 28,240, 4,538.9 um2
   * - slice wire
     - 286,714 um
     - 306,694 um
   * - slice IR drop, power
     - 0.198%, 30.0 mW
     - 0.189%, 30.2 mW
   * - slice DRC (36 of 156 windows)
     - no marker judged (17,694 of stock-block rules)
     - no marker judged
   * - top setup at SS, hold at FF
     - +69.4 ps, +12.6 ps
     - +74.6 ps, +12.3 ps
   * - top placed cells
     - 45,722
     - 45,757
   * - top IR drop, power
     - 1.265%, 145.9 mW
     - 1.265%, 145.9 mW
   * - top DRC (177 of 884 windows)
     - 402 M4.W.3 markers, all on nested SRAM pins; 210,849 of stock-block
       rules
     - 624 M4.W.3 markers
   * - coverage at the top, mutants
     - 99.8% lines, 96.7% branches; 86.7% and 95%
     - the same
   * - slice mutants
     - 90% and 85%
     - the same

Excerpt of the top's DRC summary:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 8775 s
           fail rule/M4.W.3: 402 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
           note: the deck ran on 177 of the die's 884 windows; --seed draws others
           note: 210849 markers lie in 11 rules that stock blocks break too, and are not judged
   SIGNOFF OPEN tdu_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

The ``tool:`` row was tried again here, with sign-off 1.6d, and stands as
before: the top's DRC draws the SRAMs inside the slices as empty cells.

Own checks
~~~~~~~~~~

Every own check passed, each on the layouts that sign-off judged:

- Scan shift: the slice's 24 chains of 278 to 279 flops, and the top's 145
  chains, 40,502 flops, 156 to 335 a chain, none inverting.
- Four-state reset check of the routed top: RESET X PASS.
- Nested-pin check: all 402 markers on the nested macros' pins.
- The hand-off map's bench: all 17 BIST done bits within 2,695 cycles.
- Flat timing across both levels, with no direction over the 30 ps target:

  .. list-table::
     :header-rows: 1

     * - Corner
       - Setup, func and bist
       - Setup, shift
       - Hold
       - Widest gap across a boundary
     * - SS
       - +77.3 ps
       - +536.4 ps
       - +15.0 ps
       - 27.7 ps (slice 0 to top)
     * - FF
       - +229.3 ps
       - +902.5 ps
       - +11.3 ps
       - 22.7 ps (slice 1 to top)

At SS the slices' registers lie at 371.7 to 383.2 ps on the mean against the
top's 387.9 ps, and at FF at 213.7 to 223.5 ps against 214.0 ps (R25: 388.4
to 391.7 ps against 392.6 ps at SS). The top's final stage gave the slice
clock buffers of ``u_slice1`` the SLVT and of ``u_slice2`` and ``u_slice3``
the LVT flavour; its tree has no buffer in front of ``u_slice0``'s clock pin.
The widest SS gap, 27.7 ps from ``u_slice0`` to the top, is the nearest to
the 30 ps target.

Two further DRC draws of the slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two more draws ran on this run's routed slice, in its clone, each with its
own ``--out``::

    signoff run signoff/tdu_slice.toml -j 4 --only drc --seed 2 --out DIR2
    signoff run signoff/tdu_slice.toml -j 4 --only drc --seed 3 --out DIR3

Both passed (527 s and 511 s; 18,061 and 18,770 markers of stock-block
rules, not judged). Each verdict line reads ``SIGNOFF PARTIAL tdu_slice
(not signed off)``, as for any run limited by ``--only``. How far the three
draws' windows overlap was not read, so they cover at most 108 of the 156
windows.

Pictures
~~~~~~~~

``doc/images/tdu_slice_routed.png`` and ``doc/images/tdu_top_routed.png``
are this run's routed layouts, scaled by ``make doc-images``.
