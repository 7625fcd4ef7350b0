R26 The slice's global-route overflow: the pin plan and seventeen variants; further DRC draws
=============================================================================================

R24 read the slice's global-route overflow (``grt_overflow`` in
``signoff/pending``: 3 edges one track over the reserve after release 1.1's
global route) as a matter of the pin plan: the request feedthrough's 295
outputs leave the slice on the spine edge at y 11.2 to 36.2 um, level with
the lower scoreboard, over which only M6 carries horizontal wires. This run
tried that change and the other causes that the congestion reports pointed
to, each judged at the slice's global route, and three of them also at the
top's. None reached zero at the slice, and the top, which reaches zero with
the released slice, overflowed with each of the three slices that were carried
up to it.
No layout or script of the release changed; ``grt_overflow`` stays open.

R20 had tried six floorplan variants and more routing rounds. Two variants
here repeat R20's and came out as they did, which shows the flow repeating
itself: V01 is R20's second variant (33 edges both times), and V09's first
route stops in round 8 whatever its round limit, as R20 found (6 edges
here; R20 read 8 on R18's database).
The others are new: bands of their own for the request outputs (V02, V03,
V05, V06), interleaving them (V04), partial density limits in the channel
(V10 to V12, V14, V17), no port buffers (V13, V14), a full route after the
repairs (V09), a channel 10 um wider (V15 to V17) and the gap kept free of
cells (V16), and three of them were carried up to the top.

How it ran
----------

Each variant is a patch against commit ``01a199c`` (``runs/r26_variants/``,
written by ``git diff`` in the variant's worktree; ``git apply`` takes them
as they are), built in a worktree of its own with its own build folder
under ``/var/cache``, by ``make slice-grt THREADS=4`` from synthesis on
(two or three runs side by side on the 15 cores). V09 alone started from a
copy of R25's clock-tree database and redid the global-route stage only.
V03, V10 and V15 were carried on by ``make top-grt THREADS=3`` (V03) and
``THREADS=4`` (V10, V15), which rebuilt the slice to GDS, wrote its abstract and
built the top to its global route. Figures are the router's own: the count
of edges over the adjusted capacity in its report after the stage's last
route, the tightest area that it names, the share of the die
above 100%, and the clock slack that the stage reports at SS.

The released slice (R25) for comparison: 3 edges, tightest area (41.0,
83.2) to (43.3, 85.5) um at 113%, 4.2% of the die above 100%, slack +18.1
ps. Its edges: M6 over the lower scoreboard's east edge (66.1, 29.1 um,
capacity 5) and two at the mouth of the gap between the colour stores
(38.8, 58.7 and 38.8, 59.9 um, capacity 17 and 18).

Variants and results
--------------------

V15 to V17 ran after the others, with 3 or 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 6 44 9 25 8 8

   * - Variant
     - Change
     - Slice edges over
     - Where (um), tightest area
     - Above 100%
     - Slack (ps)
   * - V01
     - request outputs moved to the top of the spine edge's lower half
       (under the clock pin), compute pins below them
     - 33
     - gap mouth and channel; (35.3, 61.6) 117%
     - 4.0%
     - +8.2
   * - V02
     - request outputs in a band of their own from the lower scoreboard's
       top plus its halo (y 40.6 um) to mid-height, test and compute pins
       below
     - 10
     - channel at x 43 to 45, y 57 to 63; (39.9, 82.1) 112%
     - 3.8%
     - +26.2
   * - V03
     - V02 with the lower scoreboard at the foot of the core (y 2.2 to 30.2),
       request outputs from y 32.2 um to mid-height
     - 1
     - (43.9, 57.6), channel at the gap mouth; (41.0, 85.5) 115%
     - 3.8%
     - +6.3
   * - V04
     - request outputs interleaved one for one with the lower compute pins
       over y 11 to 60 um
     - 3
     - in front of the lower store's pins (34.8 to 38.8, 33.6 to 39.3);
       (42.2, 79.8) 115%
     - 4.0%
     - +18.3
   * - V05
     - request outputs at y 2 to 27 um, the lower scoreboard above them
     - 5
     - in front of the upper store's pins (35.9 to 41.6, 77.5 to 87.8);
       (42.2, 85.5) 116%
     - 4.2%
     - +11.8
   * - V06
     - V03 with the request outputs in a 25 um band (y 32.2 to 57.2 um)
     - 8
     - gap mouth (38.8 to 45.0, 61.0 to 69.0) and in front of the upper
       store (35.9 to 39.3, 86.1 to 88.4, vertical); (42.2, 85.5) 116%
     - 4.1%
     - +21.5
   * - V07
     - V03 with the soft strip in front of each store's pins 6 um wide
       instead of 4
     - 2
     - gap mouth (38.8, 52.4 and 44.5, 58.7); (36.5, 51.3) 113%
     - 3.7%
     - +37.2
   * - V08
     - V06 with the 6 um strip
     - 5
     - in front of the lower store (35.3 to 37.1, 33.1), its corner (34.2,
       48.5) and the upper store (34.8, 86.6 to 87.8), vertical; (36.5,
       58.1) 113%
     - 3.9%
     - +15.4
   * - V09
     - R25's layout; 100 rounds for the global route and a full route
       again after the stage's repairs
     - 4
     - two over the lower scoreboard (58.1 to 59.3, 18.2 to 22.8), the gap
       mouth (38.8, 58.1), the upper store (36.5, 87.2); (41.0, 83.2) 112%
     - 4.3%
     - +18.1
   * - V10
     - R25's pins; a partial placement blockage of 50% density at the mouth
       of the gap (x 36.33 to 56.32, y 48.96 to 72.36 um), taken off before
       detailed placement
     - 1
     - (35.3, 87.2), vertical, in the halo in front of the upper store;
       (58.1, 27.4) 114%
     - 3.6%
     - +16.1
   * - V11
     - V10's blockage over the whole channel height (y 2.16 to 119.16 um)
     - 7
     - lower scoreboard, lower store's corner and pins; (36.5, 61.6) 113%
     - 3.9%
     - +14.4
   * - V12
     - V10 with the 6 um strip
     - 2
     - lower scoreboard (58.1, 27.4), in front of the lower store (35.9,
       33.6); (42.2, 83.2) 114%
     - 3.8%
     - +11.6
   * - V13
     - R25 without port buffers (``DONT_BUFFER_PORTS``)
     - 6
     - gap mouth (38.8, 58.1 to 65.0) and in front of the upper store
       (34.2 to 38.2, 86.6 to 87.8, vertical); (42.2, 85.5) 113%
     - 4.1%
     - +8.7
   * - V14
     - V10 without port buffers
     - 1
     - (39.3, 86.6), vertical, in front of the upper store; (42.2, 85.5)
       114%
     - 3.6%
     - +17.9
   * - V15
     - R25 with both scoreboards 10 um further east (x 68.31 to 76.67), the
       channel 34 um wide instead of 24
     - 2
     - in front of the upper store (38.2, 86.6 and 44.5, 85.5, vertical);
       (42.2, 84.4) 114%
     - 3.4%
     - +33.8
   * - V16
     - V15 with the gap between the stores kept free of cells (a partial
       blockage of 1% density, taken off before detailed placement)
     - 8
     - (42.2, 47.9) 114%
     - 4.7%
     - +9.1
   * - V17
     - V15 with V10's density limit at the gap's mouth
     - 3
     - in front of the lower store's corner (34.8, 45.0) and the upper
       store (36.5, 82.7 to 83.8), vertical; (36.5, 67.3) 115%
     - 3.4%
     - +12.1

Carried to the top:

.. list-table::
   :header-rows: 1

   * - Slice
     - Top edges over
     - Where (um)
     - Top slack at global route, setup and hold (ps)
   * - R25 (released)
     - 0
     - none
     - +38.1, +15.4
   * - V03
     - 4
     - the spine's middle (157.9 to 160.7, 98.0 to 104.3) and (163.0, 194.9)
     - +21.8, +14.5
   * - V10
     - 6
     - the spine's west edge at the midline (124.3 to 130.0, 127.7 to
       129.4, vertical) and (163.0, 205.2)
     - +29.8, +16.3
   * - V15
     - 1
     - the spine's west edge at the midline (124.3, 128.8, vertical)
     - +4.4, +10.4

V10 and V15 keep every slice pin where it was; the top saw only the slice's new
timing views, and its repairs and global route came out otherwise. In V10's
top the stage's last full route stopped in round 21 of 100 with 4 edges and
its final report read 6. With V15 the top's setup slack at global route
fell from +38.1 to +4.4 ps.

What the variants show
----------------------

- The pin plan is not the cause that R24 took it for. Taking the request
  outputs off the lower scoreboard's band (V01, V02, V05, V06) gave 5 to 33
  edges, and interleaving them with the compute pins (V04) 3; the pin plan
  that gave 1 edge (V03) also moved the scoreboard to the foot of the core,
  and the top then overflowed on 4.
- In every variant and in R25, 3.4% to 4.7% of the die lies above 100% and
  the tightest area stands at 112% to 117%: in 11 of the 18 layouts in the
  channel in front of the upper colour store (x 41 to 44.5, y 80 to 88 um),
  in the others at the gap's mouth or by the lower scoreboard. The edges
  over the reserve are the few of those areas that end one track over, and
  they move between the lower scoreboard's M6 band, the gap's mouth and the
  columns in front of the stores' pins with any change.
- In R25's route guides 537 nets cross the tightest window (41 to 44.5, 80
  to 88 um): 157 with a pin on the upper store, 65 with a pin on the lower
  store, 55 on the feedthrough response ports, 34 on colour path registers
  and 226 among the flattened logic cells alone (counted from
  ``route.guide`` and the stage's database). Both stores' data and the
  response feedthrough meet there.
- The vertical edges in front of the stores lie where each store's write
  data pins begin: the upper store's 256 ``wd_in`` pins stand at y 84 to
  100 um and its read data at 104 to 119 um, the lower store's ``wd_in`` at
  y 20 to 36 um (pin positions read from the stage's database). In R25 the
  store-select muxes that take both stores' read data stand at the gap's
  mouth (for instance the cell taking bit 0 of both at 35.9, 59.7 um), and
  so do the write-data drivers of the upper store (bit 0 at 36.6, 65.9 um);
  each store's 256 read data thus run from its far end to the mouth and its
  256 write data back from the mouth to its pins, along the same column in
  front of the pin edge, all of them past the first write-data pins. V05,
  V06, V08 to V10, V13 to V15 and V17 have edges at y 77 to 88 um there,
  and V04, V08, V11 and V12 at y 33 to 39 um, the lower store's
  corresponding end.
- A channel 10 um wider (V15) gave the fewest cells above 100% (3.4%) but
  still 2 edges, and moved the top's setup slack at global route from
  +38.1 to +4.4 ps; keeping the gap free of cells (V16) made it worse.
- The router's rounds are not what leaves the overflow: given 100 rounds
  (V09) the first route still stops in round 8 with 6 edges, as with 30, and
  a full route after the repairs stops in round 9 with 4.
- Port buffers are not the cause: without them (V13, V14) the counts stay
  at 6 and 1.

The channel between the stores' pin edges and the scoreboards carries both
stores' data to the colour path and both feedthrough bundles between the
outer edge and the spine edge. Zero overflow at the slice needs less demand
there, from a different placement of the stores, the colour path or the
feedthrough, and the top, at zero with the released slice, needs headroom
at its spine's midline and west edge as well, since every slice change
tried here left it 1 to 6 edges over. Neither was done in this run.

Two further DRC draws of the released slice
-------------------------------------------

The released slice's DRC had run on one draw of 36 of its 156 windows (R18
to R25, the same layout). Two more draws ran on R25's routed slice, in R25's
clone at ``08991e0`` with its build folder, side by side with the variants
above::

    signoff run signoff/tdu_slice.toml -j 4 --only drc --seed 2 --out DIR2
    signoff run signoff/tdu_slice.toml -j 4 --only drc --seed 3 --out DIR3

Both passed. Excerpts of their summaries:

.. code-block:: text

   seed 2: PASS  drc          3 of 3 items passed, 534 s
           note: the deck ran on 36 of the die's 156 windows; --seed draws others
           note: 18148 markers lie in 8 rules that stock blocks break too, and are not judged
   seed 3: PASS  drc          3 of 3 items passed, 479 s
           note: the deck ran on 36 of the die's 156 windows; --seed draws others
           note: 18389 markers lie in 8 rules that stock blocks break too, and are not judged

Each run's verdict line reads ``SIGNOFF PARTIAL tdu_slice (not signed
off)``, as for any run limited by ``--only``. How far the three draws'
windows overlap was not read, so they cover at most 108 of the 156 windows.

Two further DRC draws of the released top
-----------------------------------------

The top had run on three draws of 177 of its 884 windows (seed 1 in R25,
seeds 2 and 3 on R18's top, whose DEF differs from R25's in the four slice
clock buffers' masters alone). Two more draws ran on R25's routed top, the
same way, side by side, 4 threads each::

    signoff run signoff/tdu_top.toml -j 4 --only drc --seed 4 --out DIR4
    signoff run signoff/tdu_top.toml -j 4 --only drc --seed 5 --out DIR5

Each took about 63 minutes and left ``drc`` open on M4.W.3 alone, the
``tool:`` row. ``scripts/check_nested_pins.py``, run with the arguments of
``make check-nested-pins`` on each draw's markers against R25's judged top
and slice, put every marker on a pin of an SRAM inside a slice:

.. list-table:: Further DRC draws of the top
   :header-rows: 1

   * - Draw
     - Windows
     - M4.W.3 markers
     - On nested SRAM pins
     - Other rules judged
     - Markers of stock-block rules, not judged
   * - seed 4
     - 177 of 884
     - 1,078
     - 1,078 (NESTED PINS PASS)
     - none failing
     - 211,091 in 11 rules
   * - seed 5
     - 177 of 884
     - 664
     - 664 (NESTED PINS PASS)
     - none failing
     - 204,929 in 11 rules

Excerpt of seed 4's summary:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 3755 s
           fail rule/M4.W.3: 1078 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
           note: the deck ran on 177 of the die's 884 windows; --seed draws others

The five draws together ran 885 windows over the 884; how far they overlap
was not read, so some windows may still be unchecked.
