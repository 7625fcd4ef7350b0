R13 Global-route overflow under the M5 straps
=============================================

Both levels went into detailed routing with a little global-route overflow
left: 10 tracks on 10 edges in the slice (R09) and 3 tracks on 3 edges in the
top (R12's layout). Detailed routing cleared both, but the flow should only
start it with none.

The congestion reports list every slice edge on one column of gcells at
x = 38.76 to 39.33 um, and every top edge on the columns of the spine's M5
strap pairs (x = 179.6 and 185.2 um)::

    violation type: Horizontal congestion
        comment: capacity:22 usage:24 congestion:2
        bbox = (38.7600, 67.2600) - (39.3300, 67.8300) on Layer -

Counting the guides layer by layer showed M4 with 6 to 7 tracks a row under
those straps against 9 on either side. Each M5 strap has an M2 to M5 via stack
at every rail, and the rails lie between two M4 tracks, so the stack's M4
landing blocks both. Under a strap that is about a third of M4, right where
the slice's feedthrough and channel wires leave the gap between the colour
stores and where the spine's horizontal buses cross the straps. Deleting the
stacks of the top's spine (a test only) left no overflow; deleting its M6
straps instead left 4 tracks, so M6 is not the cause.

``add_pdn_connect -ongrid M4`` puts each landing on the nearest M4 track,
joined to the rail by a short M3 piece, with the same number of cuts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice before
     - Slice after
     - Top before
     - Top after
   * - Overflow at the end of global routing
     - 10 tracks, 10 edges
     - 1 track, 1 edge (M6)
     - 3 tracks, 3 edges
     - 1 track, 1 edge (M3)
   * - Worst setup at global route, after repair
     - +15.2 ps
     - about the same
     - +15.0 ps
     - +28.8 ps
   * - Worst hold at global route, after repair
     - +5.0 ps
     - about the same
     - +13.0 ps
     - +11.6 ps
   * - Router violations
     - 0
     - 0
     - 0
     - 0

The slice figures before the fix come from a rerun of the R09 database; the
slice's timing after the fix is taken from its sign-off run (R14), not from
the global-route stage.

One track is still over at each level. In the slice it is on M6 over the
upper scoreboard (58.14, 87.2 um), where M6 is the only horizontal layer and
the feedthrough's response pins lie in line with the macro. In the top it is
on M3 at (201.8, 120.3 um), south of the gap between the east slices, where
timing repair after global routing put long buffered nets down to slice 3's
pins. Two other attempts at the slice did not help and were dropped: a soft
placement blockage over the channel between the colour stores moved the
overflow to the scoreboard and cost 3.6 ps of setup, and lowering the M6
reserve over the macros only could not be expressed with region adjustments,
which only remove capacity. Both single tracks stay open.
