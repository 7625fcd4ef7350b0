Marooner-TDU integration notes
==============================

A shader cluster places one Marooner-TDU between its fragment backend, its four
shader cores and the GPU's command front end. The fragment backend drives the
raster port, each shader core one link, the command front end the dispatch
port, and the GPU's register ring passes through the ring node. The block is a
hard macro of 332.910 x 250.020 um (run R10), with its pins on the edges
below.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports
   * - north
     - M5
     - 299
     - raster port (``rast_``), over the spine
   * - west
     - M4
     - 1,136
     - link 0 beside the north-west slice, link 1 beside the south-west slice
   * - east
     - M4
     - 1,136
     - link 2 beside the north-east slice, link 3 beside the south-east slice
   * - south
     - M5
     - 484
     - dispatch port (``disp_``), register ring (``ring_in_``, ``ring_out_``),
       ``ring_in_node_id``, ``scan_in`` and ``scan_out`` (145 bits each), test
       controls, ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``

``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide at a pitch of 5.4 um
for each rail, running the full height of the block. Every routing layer from
M1 to M9 is blocked over the whole outline in the block's LEF, so the chip
routes no signal across the block and joins its supply on M9 only. The top uses
M2 to M7 for its own signals and M1, M2 and M5 to M9 for its grid, and each
slice routes up to M6.

Every port has a budget that counts from the mean clock arrival at the block's
registers. The budgets and their derivation are given in the timing
constraints (sections Top port budgets and Slice port budgets). The raster
port's 810 ps budget assumes that the fragment backend sits across
the cluster. Its signals should be registered close to the backend, because
the block spends the rest of the cycle reaching its own input register. The
links' 560 ps and the dispatch port's 500 ps leave room for a short route. Every
input and output ends or starts at a flop inside the block.


Clocks and resets
-----------------

``clk`` runs at 800 MHz in functional use and BIST, and at 100 MHz during scan
shift. ``ring_clk`` runs at 100 MHz, asynchronous to ``clk``. Both clocks must
run while their resets are asserted, because the resets act synchronously
behind two-flop synchronizers. ``clk`` must also run while the ring accesses a
core register, because the access waits for the core and the ring node holds
``ring_in_ready`` low meanwhile.

At power-up both ``rst_n`` and ``ring_rst_n`` are asserted, with
``mbist_mode``, ``scan_mode`` and ``scan_en`` low. Each reset must stay low for
at least four cycles of its own clock, which covers its synchronizer, the
distribution stage and the cycle in which it acts. They may be released in
either order. After ``rst_n`` rises the slices clear their scoreboards. The
links become ready 67 ``clk`` cycles later and the raster and dispatch ports
71 cycles later. Software can watch ``NODE_STATUS`` bit 0, which in functional
use reads 1 only once these ports are ready, provided ``rst_n`` has been low for
at least four ``ring_clk`` cycles. After a shorter reset the bit may still read
1 from before the reset.

Either reset may later be asserted alone. A core reset drops every queued
request, descriptor and live workgroup, and the ring keeps working, answering
accesses to core registers with an error until the clear has finished. The
shader cores must abandon the workgroups they were running, because a done for
one of them is dropped with ``ERR_DONE_DEAD`` and its releases would raise
``ERR_BELOW_ZERO``. A ring reset drops a ring request in flight without a
response, so the ring master needs a time-out for it, and leaves all core
traffic alone.


Clock insertion
---------------

The port budgets count from the mean arrival of each clock at the registers
behind the ports, so the chip's clock must reach the ``clk`` pin that much
earlier than its own registers' clock to keep the full budget. The tree
delivers ``clk`` to the slices' clock pins early enough to cancel their own
insertion, so registers in the slices and in the top see about the same
arrival.

.. list-table:: Mean clock arrival at the port registers, from the clock pin, and their skew (run R23, sign-off's figures)
   :header-rows: 1

   * - Level
     - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Port-register skew (ps)
   * - ``tdu_top``
     - ``clk``
     - 392.6
     - 281.3
     - 217.6
     - 8.5
   * - ``tdu_top``
     - ``ring_clk``
     - 87.0
     - 62.5
     - 48.6
     - 8.5, both clocks
   * - ``tdu_slice``, alone
     - ``clk``
     - 215.8
     - 150.9
     - 114.8
     - 19.3

In place, the slices' registers reach 389.2 to 394.9 ps at SS against 401.3 ps
for the top's, and 219.4 to 226.3 ps at FF against 222.0 ps (flat timing, run
R28); the slice's own figure counts from a
clock port driven through the constraints' driving cell and overstates its
insertion in place by about 21 ps (run R21).

Slices
------

The four slices are one routed layout, placed R0 in the west half of the top
(``u_slice0`` north, ``u_slice2`` south) and MY in the east half (``u_slice1``
north, ``u_slice3`` south). Mirroring about the vertical axis keeps every pin
at its height, so the spine-edge pins face the spine and the feedthrough pins
face the die edge in both orientations, and the slice's port budgets hold for
both. The slice abstract in the hand-off views is the one the top was built
on, with its pins where the slice places them in R0.

Power
-----

The block runs from one supply, 0.7 V nominal, with ``VDD`` and ``VSS`` on its
M9 straps. On the workload test at the typical corner (run R28) each slice
draws 30.0 mW and the whole block 146.2 mW, SRAMs included from
their Liberty views. These figures come from a simulation without cell delays,
so glitch power is left out, and they are estimates.

The specification gives the static drop 0.5% inside a slice and 2.5% across the
top, slices included. The top's drop was computed with the supply fed through
modelled bumps on a 25 um checkerboard centred on the die, so each rail has a
bump every 50 um along rows and columns, and each bump feeds the M9 straps of
its rail under a 16 um pad. The chip's bump plan must be at least that dense
over the block. With that pattern the worst drop is 1.27% at the top and
0.19% inside a slice (run R23).


Tile sequence
-------------

A tile uses all three traffic ports. The raster port carries each subpass's
writes followed by its end marker. The dispatch port carries each subpass's
descriptors, sorted by bin, followed by a CLOSE. A TILE request on the raster
port and a TILE command on the dispatch port end the tile. Subpasses are
numbered from 0 in every tile, up to 62.

For a tile with a raster subpass 0 and a compute subpass 1, for example:

.. list-table::
   :header-rows: 1

   * - Raster port
     - Dispatch port
     - Events
   * - writes of subpass 0
     - LOAD subpass 0, bins 0 to 15
     -
   * - END 0
     - CLOSE 0
     - RETIRED 0, then DONE as the workgroups finish
   * - writes of subpass 1, if any
     - LOAD subpass 1, bins in ascending order
     -
   * - END 1
     - CLOSE 1
     - RETIRED 1, DONE
   * - TILE
     - TILE
     - TILE

The streams are independent, and each stops only where it needs the other. The
slices hold raster writes of subpass s+1 until the claims of s are applied,
which needs CLOSE s, so the dispatch port should close a subpass soon after the
raster port ends it. Claims of s need the end marker of s, so the raster port
must send an END for every subpass that has descriptors, even one without
raster writes. A LOAD is taken only for the lowest open subpass, so a subpass
without descriptors must be closed before the LOADs of a later subpass. A CLOSE
covers every lower subpass, so several such subpasses in a row need one CLOSE,
and the raster writes behind them wait for it.

The driver must keep these limits:

* Descriptors arrive sorted by subpass and then by bin. Any other is skipped
  and reported with a SKIPPED event and an error flag.
* One subpass has at most 31 descriptors on one bin. The 32nd is skipped and
  reported.
* One subpass has at most 128 descriptors. A LOAD waits while the descriptor
  memory is full, and the commands behind it wait too, so the CLOSE behind a
  129th descriptor could never arrive.
* The raster port sends subpasses in order, each with its END, and at most 63 of
  them (0 to 62).

The tile turnover waits until both TILE requests have arrived and the tile has
drained, as the specification gives in section Tile turnover. It then clears
the scoreboards (64 cycles) and answers on both ports. Requests of the next
tile may be offered at once. The raster port takes them from the cycle after
its TILE response has been issued, without waiting for the response to be
taken. The link ports are not ready during the clear.


Shader cores
------------

A link carries one shader core's compute traffic and the launches for that
core. Each core must:

* keep room for the launches of its link. A link has ``CONTROL[7:4]`` launch
  credits (4 after reset), takes one per launch and gets it back with the
  workgroup's done, so at most that many launches are outstanding.
* take every response, launches included, without waiting for the block to
  take one of its own requests. Reads, writes, releases and launches share the
  response channel.
* keep each workgroup's accesses within the bin of its descriptor and give its
  descriptor's subpass in every read and write. A write outside the bin is
  dropped only where the quad has no claim. Elsewhere it lands in another
  workgroup's data.
* release every quad of the bin in both attachments exactly once, 32 releases
  in all, either as the release flag of the last access to that quad and
  attachment or as a RELEASE request, and access no quad after its release.
* send one done per launch, naming the slot number from the launch, on the link
  that carried the launch and after the workgroup's last access. The block
  holds the done until those accesses are answered, and only then counts the
  workgroup as finished.

A workgroup that never releases a quad keeps every later raster write to that
quad parked, and the tile never turns over.


Register ring
-------------

The ring node answers to the id on ``ring_in_node_id``, a strap that the
integration ties to a constant unique on its ring. The strap may change only while ``ring_rst_n`` is asserted.
The ring node passes every other frame on after one register, and ring masters
should allow for a node that holds ``ring_in_ready`` low while it serves its own
request.


Memory BIST
-----------

BIST runs over the ring with the block in bist mode.

#. Assert ``rst_n`` and hold it low for at least four ``ring_clk`` cycles
   (40 ns), so that ``NODE_STATUS`` reads 0 before the reset ends. Set
   ``mbist_mode`` high during the reset and release ``rst_n``.
#. Read ``NODE_STATUS`` until bit 0 (core-ready) is 1.
#. Write ``CONTROL`` = 0x41, which starts every collar and keeps 4 launch
   credits.
#. Read ``BIST_DONE`` until it reads 0x1FFFF. In the testbench's bist test
   (seed 6) all 17 done bits were read 2,695 ``clk`` cycles after the start
   write, ring accesses included, about 3.4 us at 800 MHz (run R23, as the
   hand-off map records it).
#. Read ``BIST_FAIL``. Zero means every macro passed. Bits 4i to 4i+3 name the
   colour stores and scoreboards of slice i and bit 16 the descriptor memory.
#. Assert ``rst_n`` and hold it low for at least four ``ring_clk`` cycles
   (40 ns), so that ``NODE_STATUS`` reads 0 before the reset ends. Set
   ``mbist_mode`` low during the reset and release ``rst_n``. The clear that
   follows removes the test pattern from the scoreboards before functional
   traffic starts.

``mbist_mode`` must change only while ``rst_n`` is asserted and only after it
has been low for at least four ``clk`` cycles, so that the reset has reached
every slice and collar. In bist mode the raster, link and dispatch ports are
never ready.


Scan
----

Scan is full, with 145 chains of at most 350 flops: 24 in each slice, 48 in the
top's ``clk`` domain and one in the ring node on ``ring_clk``. Bits [24i+23:24i]
of ``scan_in`` and ``scan_out`` belong to slice i, bits [143:96] to the top and
bit 144 to the ring node. Both clocks run at 100 MHz during shift.

``scan_mode`` is held high for the whole scan test. It bypasses both reset
synchronizers, so ``rst_n`` and ``ring_rst_n`` act directly, and they should be
held high during shift. ``scan_en`` is high during shift and opens every clock
gate. ``mbist_mode`` stays low. The chains and their order are listed in the
scan and BIST map described below.


Scan chains and BIST
--------------------

The scan and BIST map is handed off with the other views. ``make
handoff-map`` traces it in the routed netlists of both levels and writes it
to ``build/views/map/``. One table lists every chain with its scan bit, level,
instance, clock and length. A second gives the flops of each chain in shift
order by their hierarchical names, and a third gives every macro with its
status bit. The map is never kept by hand. A chain or macro that the trace
can't follow stops the build.

The block has 145 chains holding 40,502 flops. Every slice carries the same 24
chains, because the four slices are copies of one routed netlist. Chain j of
slice i has bit 24i + j of ``scan_in`` and ``scan_out`` at the top, where it
leaves and enters the slice on the slice's own ``scan_in[j]`` and
``scan_out[j]``. No chain inverts between its input and its output.

.. list-table:: Scan chains by level
   :header-rows: 1

   * - Level
     - Instance
     - Scan bits
     - Clock
     - Chains
     - Flops a chain
     - Flops
   * - ``tdu_slice``
     - ``u_slice0``
     - 0 to 23
     - ``clk``
     - 24
     - 278 to 279
     - 6,678
   * - ``tdu_slice``
     - ``u_slice1``
     - 24 to 47
     - ``clk``
     - 24
     - 278 to 279
     - 6,678
   * - ``tdu_slice``
     - ``u_slice2``
     - 48 to 71
     - ``clk``
     - 24
     - 278 to 279
     - 6,678
   * - ``tdu_slice``
     - ``u_slice3``
     - 72 to 95
     - ``clk``
     - 24
     - 278 to 279
     - 6,678
   * - ``tdu_top``
     - top
     - 96 to 143
     - ``clk``
     - 48
     - 245 to 334
     - 13,634
   * - ``tdu_top``
     - top
     - 144
     - ``ring_clk``
     - 1
     - 156
     - 156

Bit k of ``BIST_DONE`` (0x11) and of ``BIST_FAIL`` (0x12) belongs to one macro.
The map finds each bit by following the collar's done and fail registers
through the slice's ``bist_done`` and ``bist_fail`` pins and the top's status
register to the data of the outgoing ring frame. The traced order is the one
that the interface gives under BIST status bits. Slice i holds bits 4i to
4i + 3, so bit 9, for example, is the colour store of attachment 1 in
``u_slice2``.

.. list-table:: BIST status bits by macro
   :header-rows: 1

   * - Bit
     - Macro instance
     - Macro
     - Wrapper
     - Memory
   * - 4i
     - ``u_slice<i>/u_colour0.u_macro``
     - ``fakeram7_64x256``
     - ``tdu_sram_64x256``
     - colour store, attachment 0
   * - 4i + 1
     - ``u_slice<i>/u_colour1.u_macro``
     - ``fakeram7_64x256``
     - ``tdu_sram_64x256``
     - colour store, attachment 1
   * - 4i + 2
     - ``u_slice<i>/u_score0.u_macro``
     - ``fakeregfile_64x64``
     - ``tdu_rf_64x64``
     - scoreboard, attachment 0
   * - 4i + 3
     - ``u_slice<i>/u_score1.u_macro``
     - ``fakeregfile_64x64``
     - ``tdu_rf_64x64``
     - scoreboard, attachment 1
   * - 16
     - ``u_dispatcher.u_desc_mem.u_macro``
     - ``fakeram7_128x64``
     - ``tdu_sram_128x64``
     - descriptor memory

The map also carries the shift settings from the shift constraints and the
BIST sequence of section Memory BIST with the run length that the
testbench's bist test measures on the RTL.


Hand-off views
--------------

``make views`` gathers the views of ``tdu_slice`` and ``tdu_top`` in
``build/views/``, one folder for each level, once both levels are routed. It
also writes ``manifest.txt`` there, a generated list of every file with its
size, checksum and time, and the commit that the build ran from. The corners
slow, typical and fast are the kit's SS, TT and FF libraries.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - View
     - Files
     - Contents and limits
   * - GDS
     - ``tdu_slice.gds``, ``tdu_top.gds``
     - The routed layouts. The top's holds the four slices from the slice's
       own GDS, which the build checks. The SRAM cells (``fakeram7_64x256``,
       ``fakeregfile_64x64``, ``fakeram7_128x64``) are empty, because the kit
       ships only stubs, and must be replaced by the memories' own layouts.
       The merge also draws the standard cells and vias that both levels use
       twice over in the top's file, with identical shapes.
   * - LEF
     - ``tdu_slice.lef``, ``tdu_top.lef``
     - Abstracts with the signal pins where they are placed, and every
       routing layer blocked over the whole outline. The top's signal pins
       lie on its edges (M4 on the west and east, M5 on the north and south).
       Its ``VDD`` and ``VSS`` are the M9 straps, but the grid's M1, M2, M6
       and M8 shapes at the edge are listed as ports too, and should be
       ignored. The slice's supplies are on M6.
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing models for the level above, each corner written in a session
       of its own, without the driving cells of the sign-off constraints.
       The top's model times the slices through their Liberty views of the
       same corner. Every figure rests on the SRAMs' typical-only views and
       is an estimate. Exceptions with ``-to`` or ``-through``, such as the
       bounds between ``clk`` and ``ring_clk``, are left out, so the model
       may be tighter than the block.
   * - netlist
     - ``tdu_slice.v``, ``tdu_top.v``
     - The final netlists, without supply pins or physical-only cells
       (taps, fill and decap).
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - Parasitics extracted from the final layout as sign-off extracts them.
       ASAP7 has one set of extraction rules, so the three files are the
       same apart from their headers. The slices' parasitics are not in the
       top's file: read ``tdu_slice_CORNER.spef`` for each copy
       (``read_spef -path u_slice0`` and so on).
   * - SDC
     - ``sdc/LEVEL_func.sdc``, ``_shift``, ``_bist`` and ``sdc/LEVEL.sdc``;
       ``sdc/LEVEL_MODE_CORNER_effective.sdc``
     - The constraints of each mode as sign-off reads them. Each mode file
       sources the shared file beside it, which sources sign-off's
       ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``. The effective files
       stand alone: each is one mode read on the routed level and its
       hand-off parasitics at one corner, written back with every port budget
       tied to the register that ``at_mean_arrival`` chose there. Sign-off
       chooses that register in its own session on its own extraction, and
       may name another register near the mean.

As an example of the Liberty views, the clock-to-output arc of
``rast_req_ready`` at the smallest slew and load (rising, then falling
output) is 447 and 418 ps, 300 and 290 ps, and 218 and 215 ps in the slice,
and 524 and 522 ps, 367 and 366 ps, and 278 ps in the top, at slow, typical
and fast (run R23).

The scan and BIST map of section Scan chains and BIST goes with these views,
in ``map/``.


Open items
----------

The block is not signed off. These items stand open at release 1.3 (run
R28, commit ``50d6046``), each with what it means for the chip.

.. list-table::
   :header-rows: 1

   * - Item
     - Meaning for the integrator
   * - The top's DRC reports M4.W.3 on the supply bars of the SRAMs inside
       the slices (502 markers in 177 of 884 windows in release 1.3's draw, and
       402 to 1,078 in six draws of the earlier tops), because the
       top's check draws those SRAMs as empty cells. The slice's own DRC
       draws them and passes, and the project's own check finds every
       marker on a nested SRAM pin.
     - Chip DRC must run with the memories' own layouts in place of the empty
       SRAM cells. It then sees the bars with their vias, as the slice's
       check does.
   * - DRC ran on sampled windows (the sign-off deck checks a fifth of the
       windows in each draw).
     - Chip DRC over the whole block is still needed.
   * - SRAM timing and power rest on typical-only views, derated by 10%.
     - Liberty figures, SRAM paths and power are estimates until the
       memories' own views are used.
   * - The whole block has about 161,500 placed cells, against the
       specification's about 105,000.
     - Area and leakage are those of the hand-off views, not of the
       specification's estimate.
