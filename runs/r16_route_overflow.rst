R16 Global-route overflow entering detailed routing
===================================================

R14 still went into detailed routing with a little global-route overflow at
both levels. In the slice the stage's first route ended one track over on one
edge, and after timing repair (693 hold buffers) and the incremental
reroutes that follow, 8 edges were one track over. The top ended with 2 edges
one track over after its own full reroute of the repaired design. This run
looked for the cause at each edge and tried fixes in the floorplan scripts.
Neither level reached zero.

Both stages were rerun from R14's clock-tree databases with four threads and
gave R14's figures exactly, so the R14 column below is a rerun. Every
variant was judged at the end of the global-route stage, never beyond it.

Slice
-----

The slice's overflow sits in two kinds of place. Six edges are vertical, just
east of the upper colour store's pin edge (x 34.8 to 39.3 um, y 86.6 to
88.3 um), with one more at the mirrored place of the lower store (y 34.2 um)::

    violation type: Vertical congestion
        comment: capacity:22 usage:23 congestion:1
        bbox = (35.9100, 87.2100) - (36.4800, 87.7800) on Layer -

The route guides through these edges belong almost all to the store's
``rd_out`` and ``wd_in`` nets. The colour path's read mux and write merge
serve both attachments, so global placement puts them in the gap between the
two colour stores (y 49 to 72 um). The upper store's read data pins lie at
its far end (y 107 to 119 um) and its write data pins at y 87 to 100 um, so
about 500 wires run along the column in front of the pin edge. Global
placement also packed the collar muxes, the merge cells and their hold
buffers into that column (32 hold buffers and 70 merge cells in x 34 to 40,
y 84 to 92 um).

The other edge is horizontal, on the gcell column that holds the west edge of
the upper scoreboard (x 58.14 to 58.71 um, y 89.5 um)::

    violation type: Horizontal congestion
        comment: capacity:6 usage:7 congestion:1
        bbox = (58.1400, 89.4900) - (58.7100, 90.0600) on Layer -

Over the scoreboards M6 is the only horizontal layer. The spine edge's pins
for the feedthrough responses (``ft_rsp_in_``, 273 pins) stand at y 80.4 to
99.0 um, level with the upper scoreboard (y 79.9 to 107.9 um), and their
input buffers and registers stand west of it. That is 8.4 wires a gcell row
against 7 M6 tracks over the scoreboard, before any other wire. The pins for
the feedthrough requests (``ft_req_out_``, y 11.1 to 36.2 um) are level with
the lower scoreboard in the same way, at 6.7 wires a row. Lowering the M6
reserve from 15% to 10% did not help: the usage on these edges rose with the
capacity (capacity 8, usage 9).

Two changes, both inside the slice, give the best figures measured:

- A soft placement blockage 4 um wide stands in front of each colour store's
  pin edge, outside the halo, over the height of the store
  (``SLICE_PIN_EDGE_STRIP``). Hold buffers and repairs can still be legalized
  in it.
- The upper scoreboard stands against the top edge of the core (y 90.7 to
  118.7 um), level with the raster pins, whose first cells stand east of it.
  The lower scoreboard stays centred on its colour store.

The pins and the outline are unchanged. The variants below were each run
once from the floorplan.

.. list-table::
   :header-rows: 1

   * - Slice variant
     - First route
     - End of the stage
     - Clock clk slack
   * - R14 (rerun)
     - 1 edge
     - 8 edges
     - +18.2 ps
   * - Strip
     - 5 edges
     - 7 edges
     - +19.3 ps
   * - Strip, M6 reserve 10%
     - 2 edges
     - 6 edges
     - +18.2 ps
   * - Strip, upper scoreboard at the top (kept)
     - 6 edges
     - 3 edges
     - +18.1 ps
   * - Upper scoreboard at the top, no strip
     - 1 edge
     - 6 edges
     - +13.8 ps
   * - Strip 3 um, upper scoreboard at the top
     - 2 edges
     - 4 edges
     - +1.2 ps
   * - Strip, both scoreboards against the core's ends
     - 9 edges
     - 3 edges
     - +20.0 ps
   * - Same, strip 5 um
     - 1 edge
     - 7 edges
     - +14.6 ps
   * - Same, channel 4 um wider
     - 4 edges
     - 2 edges
     - +2.9 ps
   * - Same, full reroute after repair
     - 9 edges
     - 3 edges
     - +19.8 ps, hold -2.4 ps
   * - Strip, upper at the top, lower at mid-height
     - 3 edges
     - 6 edges
     - +14.8 ps

Every edge in the table is one track over. In the kept variant the upper
scoreboard's edges are gone. The three left at the end of the stage are one
on the lower scoreboard's east edge (66.1, 29.1 um), in the feedthrough
request rows, and two at the mouth of the gap between the colour stores
(38.8, 58.7 and 59.9 um), where the logic pushed out of the strip now
stands.

The table also shows how loose these figures are. A strip 1 um narrower or
wider, or a scoreboard moved, changes the count by a few edges and the slack
by up to 17 ps, and the first route and the end of the stage move
independently. One track over on a few edges is the normal state of this
channel, so no single run proves a fix.

Top
---

The top ends with two edges one track over after its final full reroute. One
is horizontal at (173.9, 114.0 um), a gcell row under an M6 strap pair
(capacity 10), where repair buffers of the raster bus to slices 2 and 3
(``rast_req_data``) and two leaf nets of the crossbar's clock tree meet. The
other is vertical at (124.8, 126.5 um), where the spine's west edge meets the
gap between slices 0 and 2. The raster bus to slice 2 runs down the spine's
west edge from the raster registers at the north end, with its repair
buffers in the first column of sites beside the halo (x 125.1 um), and
crosses the midline there. Other reports of the stage list other edges of
the same kind on both sides of the midline, and the congestion map shows the
spine at 80 to 100% over its whole height.

A placement density of 0.45 in place of 0.50 was tried once and was worse
(3 edges at the end, setup +24.7 ps), so it was dropped. The top is
unchanged.

.. list-table::
   :header-rows: 1

   * - Top figure
     - R14 (rerun)
     - Density 0.45 (dropped)
     - Spine-edge strips (dropped)
   * - First route
     - 2 edges
     - 4 edges
     - 5 edges
   * - End of the stage (post_repair_timing)
     - 2 edges
     - 3 edges
     - 1 edge
   * - Worst setup slack at global route
     - +28.8 ps
     - +24.7 ps
     - +14.3 ps
   * - Worst hold slack at global route
     - +10.9 ps
     - +15.5 ps
     - +12.7 ps

The spine-edge strips were soft placement blockages 3 um wide along both
edges of the spine, over the height of the slices, in the way of the slice
strips, so that the repair buffers of the buses to the south slices would not
stand in the first column beside the halo. The edge at the midline went, but
one on M2 in the raster unit (163.0, 197.8 um) stayed, and the buffers pushed
into the spine cost 14 ps of setup, so the strips were dropped.

What went on
------------

The slice keeps the strips and the upper scoreboard at the top of the core.
The top is unchanged. Run R18 gives the figures of both levels as built from
a clean checkout.

Open
----

Neither level reaches zero overflow at the end of global routing, so both
still depend on detailed routing to clear the last tracks, as in R14. The
slice's remaining edges lie where the feedthrough bundles and the colour
stores' data meet macros, which the pins fix in place. A real margin needs
fewer wires across the scoreboards' rows (for example the feedthrough pins of
the spine edge moved off them, which changes the slice's pins and the top) or
colour path logic next to each store's pins. At the top, the raster bus to
the south slices would have to be kept off the spine's edges near the
midline. Detailed routing was not run for any of these layouts. The
congestion pictures come from OpenROAD's own global route of the same
placement, not from the router's.
