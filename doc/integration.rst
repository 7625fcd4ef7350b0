Marooner-TDU integration notes
==============================

A shader cluster places one Marooner-TDU between its fragment backend, its four
shader cores and the GPU's command front end. The fragment backend drives the
raster port, each shader core one link, the command front end the dispatch
port, and the GPU's register ring passes through the ring node. The block is a
hard macro of 332.910 x 250.020 um (run R10), with its pins on the edges
below.

.. list-table:: Pin edges
   :header-rows: 1

   * - Edge
     - Ports
   * - north
     - raster port (``rast_``), over the spine
   * - west
     - link 0 beside the north-west slice, link 1 beside the south-west slice
   * - east
     - link 2 beside the north-east slice, link 3 beside the south-east slice
   * - south
     - dispatch port (``disp_``), register ring (``ring_in_``, ``ring_out_``),
       ``ring_in_node_id``, scan and test controls, ``clk``, ``rst_n``,
       ``ring_clk``, ``ring_rst_n``

The raster port's 810 ps budget assumes that the fragment backend sits across
the cluster. Its signals should be registered close to the backend, because
the block spends the rest of the cycle reaching its own input register. The
links' 560 ps and the dispatch port's 500 ps leave room for a short route. Every
input and output ends or starts at a flop inside the block.


Clocks and resets
-----------------

``clk`` runs at 800 MHz in functional use and BIST, and at 100 MHz during scan
shift. ``ring_clk`` runs at 100 MHz, asynchronous to ``clk``. Both clocks must
run while their resets are asserted, because the resets act synchronously
behind two-flop synchronizers.

At power-up both ``rst_n`` and ``ring_rst_n`` are asserted, with
``mbist_mode``, ``scan_mode`` and ``scan_en`` low. Each reset must stay low for
at least four cycles of its own clock, which covers its synchronizer, the
distribution stage and the cycle in which it acts. They may be released in
either order. After ``rst_n`` rises the slices clear their scoreboards, and the
raster, link and dispatch ports become ready no sooner than 67 ``clk`` cycles
later. Software can watch ``NODE_STATUS`` bit 0 for the same moment.

Either reset may later be asserted alone. A core reset drops every queued
request, descriptor and live workgroup, and the ring keeps working, answering
accesses to core registers with an error until the clear has finished. The
shader cores must abandon the workgroups they were running, because a done for
one of them is dropped with ``ERR_DONE_DEAD`` and its releases would raise
``ERR_BELOW_ZERO``. A ring reset drops a ring request in flight without a
response, so the ring master needs a time-out for it, and leaves all core
traffic alone.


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
raster writes. A CLOSE covers every lower subpass too, so a subpass without
descriptors needs no CLOSE of its own, but the raster writes behind it wait for
the next CLOSE.

The driver must keep these limits:

* Descriptors arrive sorted by subpass and then by bin. Any other is skipped
  and reported with a SKIPPED event and an error flag.
* One subpass has at most 31 descriptors on one bin. The 32nd is skipped and
  reported.
* One subpass has at most 128 descriptors. The dispatch port stops while the
  descriptor memory is full, and the CLOSE behind a 129th descriptor could then
  never arrive.
* The raster port sends subpasses in order, each with its END, and at most 63 of
  them (0 to 62).

The tile turnover waits until both TILE requests have arrived, every workgroup
is done and every descriptor launched. It then clears the scoreboards (64
cycles) and answers on both ports. Requests of the next tile may be offered at
once. The raster port takes them from the cycle after its TILE response has
been issued, without waiting for the response to be taken. The link ports are
not ready during the clear.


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
  descriptor's subpass in every read and write. A write outside the bin finds no
  claim and is dropped.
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

#. Assert ``rst_n``, wait at least four ``clk`` cycles, set ``mbist_mode``
   high and release ``rst_n``.
#. Read ``NODE_STATUS`` until bit 0 (core-ready) is 1.
#. Write ``CONTROL`` = 0x41, which starts every collar and keeps 4 launch
   credits.
#. Read ``BIST_DONE`` until it reads 0x1FFFF. In simulation all 17 done bits
   were read about 2,690 ``clk`` cycles after the start write, about 3.4 us at
   800 MHz (run R06).
#. Read ``BIST_FAIL``. Zero means every macro passed. Bits 4i to 4i+3 name the
   colour stores and scoreboards of slice i and bit 16 the descriptor memory.
#. Assert ``rst_n``, wait at least four ``clk`` cycles, set ``mbist_mode`` low
   and release ``rst_n``. The clear that follows removes the test pattern from
   the scoreboards before functional traffic starts.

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
gate. ``mbist_mode`` stays low. The chains and their order are written by the
flow into the scan map that is handed off with the block.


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
     - ``sdc/LEVEL_func.sdc``, ``_shift``, ``_bist`` and ``sdc/LEVEL.sdc``
     - The constraints of each mode as sign-off reads them. Each mode file
       sources the shared file beside it, which sources sign-off's
       ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``. That file is not
       copied, so an integrator needs it or an equivalent procedure.

As an example of the Liberty views, the clock-to-output arc of
``rast_req_ready`` at the smallest slew and load is 426, 289 and 212 ps in the
slice and 547, 383 and 290 ps in the top, at slow, typical and fast.

The BIST and scan map (the bit order of ``BIST_DONE`` and ``BIST_FAIL`` and the
flops of every chain) goes with these views.
