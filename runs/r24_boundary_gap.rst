R24 The boundary clock gap closed by the slice clock buffers' flavour; the slice's overflow read again
======================================================================================================

Two open items of the release layout (R23) were read again: registers across
a slice boundary up to 32.4 ps apart at SS against the 30 ps target
(``boundary_clock_gap``), and the slice's global route ending 3 tracks over
its reserve (``grt_overflow``). The first was fixed and judged by flat
timing on a rebuilt top; the second was diagnosed and not fixed. All work
ran in a worktree of ``1ab5052`` with a build folder of its own under
``/var/cache``, 4 threads a layout run. The slice rebuilt there came out
with the released DEF (``7193e7fe...``).

Boundary gap: where it comes from
---------------------------------

A copy of ``scripts/flat_timing.tcl`` that also writes each crossing pair's
two clock arrivals was run on R23's sign-off netlists and parasitics in
func at SS and FF. At SS the top registers on the slices' pins are clocked
at 384.2 to 402.3 ps (12,164 registers; 5th to 95th percentile 388.3 to
397.6 ps), and the slice registers on the top's pins at 391.4 to 420.4 ps
(median 396.5 ps). The slice's late tail, over 410 ps, is the request
feedthrough's output registers (``u_feedthrough.u_request.u_skid.out_data``)
and the BIST march compare registers (``u_colour*.u_march``). Of the 99 pairs over
28 ps at SS, 90 are request feedthrough output registers launching into the
crossbar's link inputs (``u_xbar.g_link_in[*].u_in``: queue entries, the
spare entry and two counters), 8 are the top's core reset launching into
march compare registers, and one is a march fail flag into the BIST
controller.

Both kinds are one fault: the slice's registers lie late against the top's,
9 ps on the mean (slices 398.3 to 401.7 ps against the top's 392.6 ps). In
``slice -> top`` a late slice makes the gap more negative, and in
``top -> slice`` more positive, so moving the slices' clock earlier narrows
both; the crossing pairs allow a move of 2.4 to 20.5 ps at SS.

The tree step sizes one RVT buffer in front of each slice clock pin, and
its log shows why the mean stays off: the strongest size (``BUFx16f``) left
the slice's registers 7.8 to 9.3 ps behind the top's, and no buffer left
them 12.3 to 15.2 ps ahead. No RVT size lies between.

First try: the flavours at the tree step
----------------------------------------

The tree step was given the LVT and SLVT flavours of every size as well. It
chose ``BUFx16f`` SLVT for slices 0 and 1 and ``BUFx12`` SLVT for slices 2
and 3, within 1.1 ps of the top's mean. But the top's later repairs then
differed, and its global route ended with 1 edge one track over (M3 at
125.4, 135.1 um, where the raster bus to slice 2 runs down the spine's west
edge past slice 0's scan and BIST pins), after the stage's last full route
stopped in round 20 of 100. The release layout's top ends with none, so this
was taken back.

Fix: the flavour on the routed top
----------------------------------

The flavours share one footprint and pin layout, so the choice can be made
on the routed database with no change of placement or routing. The top's
final-stage hook (``flow/scripts/top_slice_clock_eco.tcl``) now takes each
slice clock buffer that the tree step sized and gives it the RVT, LVT or
SLVT flavour that brings the slice's registers nearest the top's, judged by
the tree step's own measure (arrivals at SS without the derates, wires
estimated from placement, the registers ``SLICE_CLOCK_INSERTION_PS`` after
the pin). All four became ``BUFx16f_ASAP7_75t_SL``:

.. list-table::
   :header-rows: 1

   * - Slice
     - Registers ahead of the top's, RVT
     - SLVT
   * - ``u_slice0``
     - -8.2 ps
     - +0.7 ps
   * - ``u_slice1``
     - -9.6 ps
     - -0.7 ps
   * - ``u_slice2``
     - -8.3 ps
     - +0.8 ps
   * - ``u_slice3``
     - -7.8 ps
     - +1.3 ps

The top's DEF differs from the release layout in those four masters alone;
its global route ends with no edge over, as before.

Flat timing of that top
-----------------------

The rebuilt top, its parasitics extracted by the flow (``make
build/views/tdu_top/tdu_top_slow.spef`` and ``_fast``, OpenROAD's
extraction) and R23's sign-off netlist and parasitics of the slice, were
timed by ``scripts/flat_timing.tcl`` in func at SS and FF, and in shift and
bist at FF. The top's parasitics are not sign-off's own, so these figures
are an estimate until a sign-off run extracts the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - R23 (release layout)
     - This run
   * - Slice registers' mean at SS, slices 0 to 3
     - 401.7, 401.5, 398.9, 398.3 ps
     - 391.7, 391.5, 388.9, 388.4 ps (top 392.6 ps)
   * - Widest gap across a boundary, SS
     - 32.4 ps (``u_slice0 -> top``), 2 directions over 30 ps
     - 22.5 ps (``u_slice0 -> top``), none over
   * - Widest gap across a boundary, FF
     - 30.3 ps (``u_slice1 -> top``), 1 direction over
     - 27.4 ps (``u_slice1 -> top``), none over
   * - Setup WNS, func, SS
     - +67.1 ps
     - +77.1 ps
   * - Hold WNS, FF (func, shift and bist)
     - +6.6 ps
     - +6.6 ps
   * - Hold WNS, func, SS
     - +22.8 ps
     - +19.7 ps

Shift and bist at SS were not run here. The worst hold at FF lies inside a
slice and does not move with the slices' clock; the worst hold path across
a boundary at FF was +42.9 ps in R23.

The release run that follows (R25) judges this top with sign-off's own
extraction.

Timing views, one corner a session
----------------------------------

Sign-off's notes warn that a block's timing view written with several
corners loaded takes the slow clock-to-output into the fast view. The
slice's and top's views are each written in a session with one corner
loaded (``flow/scripts/abstract.tcl``); in R23's views the slice's
clock-to-output on a request feedthrough output reads about 200 ps in the
fast view against 400 ps in the slow one.

The slice's overflow, read again
--------------------------------

``scripts/guide_cuts.py`` counted the horizontal guide boxes across
vertical cut lines in R23's slice global route (``route.guide``), by layer
and by band of y:

.. list-table::
   :header-rows: 1

   * - Cut, band of y
     - M2
     - M4
     - M6
   * - x 62 um (over the lower scoreboard), 0 to 10.8 um (below it)
     - 22
     - 31
     - 19
   * - x 62 um, 10.8 to 38.8 um (the scoreboard)
     - 0
     - 0
     - 265
   * - x 62 um, 38.8 to 49.0 um (above it)
     - 83
     - 93
     - 56
   * - x 80 um (east of it), 10.8 to 38.8 um
     - 141
     - 271
     - 149

The lower scoreboard (58.32 to 66.68 um in x, 10.8 to 38.8 um in y) leaves
only M6 to horizontal wires over its 28 um, 437 M6 tracks before the supply
straps and the 15% reserve. The request feedthrough's 297 outputs leave the
slice on the spine edge at y 11.2 to 36.2 um, level with the scoreboard, and
its inputs enter on the outer edge over y 2.1 to 59.5 um; so the bundle is
pressed into the scoreboard's band on M6 while the band below the scoreboard
carries 72 wires on three layers. Two of the three overflowed edges lie on
that band's edges and one at the mouth of the gap between the colour
stores. Moving the scoreboard or the stores (R20) or thinning the straps
(R23) moved the edges but kept the bundle in the band. The cause is the pin
plan: the request feedthrough's outputs would have to leave the slice above
or below the scoreboard, which changes the slice's pins, the top's wiring to
them and the documented pin map. That was not tried here, and
``grt_overflow`` stays open.

Run R26 later tried that pin plan in six forms, with the scoreboard in
place or moved, and found it no cure: 1 to 33 edges, never none, and the
overflow follows the channel in front of the colour stores
(``runs/r26_overflow_variants.rst``).
