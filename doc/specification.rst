Marooner-TDU specification
==========================

Marooner-TDU holds one 32x32-pixel tile for a shader cluster of the GPU and
orders every access to it. The fragment backend writes quads (2x2 pixels) into
the tile over the raster port, and the cluster's four shader cores read and
write the same quads from compute workgroups over four links. A scoreboard
entry for every pixel keeps the two streams in subpass order, so a workgroup of
subpass s sees every raster write of subpass s and earlier and none of a later
one. The dispatcher launches the workgroups from descriptors loaded over the
dispatch port, and a register ring node gives software the status, error flags,
counters and memory BIST. The GPU carries four such blocks, one per cluster.

The block is built in ASAP7 for 800 MHz at the SS corner (0.63 V, 100 C). Four
identical slices (``tdu_slice``, hardened once and placed four times) hold the
tile. The top (``tdu_top``) places the raster input, a crossbar to the links,
the dispatcher with its descriptor memory, the BIST controller and the ring node
in a vertical spine between the slices. Each slice checks one quad access per
cycle, so the block sustains four.

An example shows what the ordering is for. A deferred renderer draws its
geometry buffer as subpass 0. The driver loads one lighting workgroup per bin as
descriptors of subpass 0 and closes the subpass. Once every slice has written all
raster writes of subpass 0, the subpass retires and the dispatcher launches the
sixteen workgroups in bin order. Meanwhile the fragment backend already sends
subpass 1 (transparent geometry, say). A subpass 1 write to a quad whose lighting
workgroup has not finished parks in its slice, and the slice writes it as soon
as that workgroup releases the quad.

The ports, encodings and registers are specified in the interface document, and
the chip-level use of the block in the integration notes.


Tile and memories
-----------------

A quad address is 8 bits, ``{qy[3:0], qx[3:0]}``, over the tile's 16x16 quads.
The tile is interleaved by quad across the slices. The slice is
``{qy[0], qx[0]}`` and the word within the slice is ``{qy[3:1], qx[3:1]}``, so
each slice holds 64 quads of each of two attachments. A bin is a square of 4x4
quads, ``{qy[3:2], qx[3:2]}``, and each slice holds four quads of every bin: bin
``{by, bx}`` owns the words ``{by, h, bx, v}`` for h and v in {0, 1}. Pixel p of a
quad (p = 2*py + px) is bits [64p+63:64p] of the quad's data, bit p of its mask
and bits [16p+15:16p] of its scoreboard word. For example, quad 0x35 (qy 3, qx 5)
lies in slice 3 at word 10 and belongs to bin 1.

.. list-table:: Memories
   :header-rows: 1

   * - Memory
     - Macro
     - Wrapper
     - Count
     - Word
   * - Colour store
     - ``fakeram7_64x256``, single port, no write mask
     - ``tdu_sram_64x256``
     - 8 (one per slice and attachment)
     - one quad, four 64-bit pixels
   * - Scoreboard
     - ``fakeregfile_64x64``, one read and one write port, bit mask
     - ``tdu_rf_64x64``
     - 8 (one per slice and attachment)
     - four 16-bit entries, one per pixel
   * - Descriptor memory
     - ``fakeram7_128x64``, single port
     - ``tdu_sram_128x64``
     - 1 (top)
     - one workgroup descriptor

Each wrapper holds the macro's BIST collar. The kit ships no usable simulation
model for these macros, so we write our own behavioural models and name them in
the sign-off configuration.

.. list-table:: Scoreboard entry (one pixel of one attachment)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [15:10]
     - lw
     - last-writing subpass, 63 when never written
   * - [9:5]
     - pw
     - pending raster writes, that is this pixel's writes parked in the pending queue
   * - [4:0]
     - pc
     - pending compute reads, that is claims of workgroups that will still read or write the pixel

The clear value is ``ENTRY_CLEAR`` = {63, 0, 0}. Because 63 means never written,
a tile has at most 63 subpasses (0 to 62).


Operations
----------

Every operation below takes effect when it passes the check in stage S1 of its
slice. All fields are per pixel, and a covered pixel is one whose mask bit is
set. Claims and releases always cover a whole quad, so the four pc fields of a
quad and attachment are equal, although the check still works per pixel.

.. list-table:: Operations and their effect at the check
   :header-rows: 1
   :widths: 14 10 76

   * - Operation
     - From
     - Effect
   * - Raster write (s)
     - raster port
     - The write parks if any covered pixel has pc or pw above zero. Otherwise
       lw becomes s on the covered pixels, the colour store is written on the
       covered pixels and the response says not parked. A parked write adds 1
       to pw on its covered pixels, takes a queue entry holding its word,
       attachment, mask, subpass, data and a copy of the quad's pc (the largest
       of the four), and the response says parked.
   * - End marker (s)
     - raster port
     - No scoreboard change. The slice's marker count goes up by one as the
       marker leaves S1. From the cycle in which the marker is in S1, the slice
       takes no raster request until its claim-end count equals its marker
       count, that is until the claim end of s has been applied.
   * - Replay
     - pending queue
     - lw becomes the entry's subpass and pw goes down by one on the entry's
       covered pixels, the colour store is written and the entry is freed.
       Claims are not tested again and no response is sent.
   * - Claim (b, k, s)
     - dispatcher
     - Takes eight check slots, one for each of the four words of bin b in both
       attachments, and adds k to pc on all four pixels. The field saturates at
       31, which the dispatcher's claim limit never lets happen.
   * - Claim end (s)
     - dispatcher
     - No scoreboard change. The claim-end count goes up by one when it passes
       the check, behind every claim sent before it.
   * - Clear
     - dispatcher
     - Taken only when the slice is idle. Writes ``ENTRY_CLEAR`` into all 64
       words of both scoreboards (64 cycles) and sets the marker, claim-end and
       retired counts to 0. The same sequence runs after every reset.
   * - Compute read (s)
     - link
     - Returns the quad as it stands after every write checked before it, with
       flag p set when lw of pixel p equals s. It raises the late-read error when
       any pixel has lw other than 63 and above s, because a later subpass has
       written it. The mask is ignored and a read never parks.
   * - Compute write (s)
     - link
     - If any covered pixel has pc equal to 0, the write is dropped and raises
       the no-claim error. Otherwise lw becomes s and the colour store is written
       on the covered pixels. A write never parks.
   * - Release
     - link, alone or as the release flag of a read or write
     - pc goes down by one on every pixel. A pixel whose pc is already 0 stays
       at 0 and raises the below-zero error. Every queue entry of the same word
       and attachment whose copy is above zero counts its copy down by one. A
       release carried on a dropped write still takes effect.
   * - Done (wg)
     - link
     - Ends a workgroup at the dispatcher (see Dispatcher).

A queue entry may replay when its copy is 0 and no older entry of the same word
and attachment covers any of its pixels. Among the entries that may replay, the
oldest goes first.

We keep a copy of the claim count in each parked write because the count on the
quad mixes claims of two kinds. Every claim made before the write parked belongs
to an earlier subpass, so the write must wait for it. Every claim made after the
write parked belongs to the write's own subpass or a later one, so it must not
hold the write. Counting the copy down with each release on the quad separates
the two exactly, and the replay needs no second test. A replay that tested the
live count instead would wait for claims of its own subpass, whose workgroups
cannot launch until the write is done.

Order of a subpass
~~~~~~~~~~~~~~~~~~

A subpass passes through the block in a fixed order, and each step is what makes
the next one safe.

#. The raster port delivers the writes of subpass s and then its end marker.
   The marker travels in the raster stream to all four slices, so every slice
   sees it behind every write of s.
#. The dispatcher has the descriptors of s sorted by bin, and a CLOSE command
   tells it that the list of s is complete. When the list is closed and every
   slice has passed the marker of s, it sends one claim for every bin that has
   descriptors of s and then the claim end of s, to all four slices.
#. Each slice holds back all later raster requests from the marker of s until
   its claim end of s has passed the check. A write of s+1 therefore always sees
   the claims of s.
#. A slice reports s as retired when it has passed the marker and the claim end
   of s and holds no write of s or earlier, parked or in S1. Subpass s retires
   when all four slices report it.
#. The dispatcher launches the workgroups of a retired subpass in load order. A
   workgroup of s on bin b launches only when no workgroup of an earlier
   subpass on bin b is still live, so compute passes on the same pixels never
   overlap.

Step 4 waits for the claim end so that no workgroup of s can start before its own
claims have reached every slice. Without it, a workgroup could read a quad in one
slice before its claim arrived there, and a raster write of s+1 could overwrite
the quad first.

Errors
~~~~~~

A slice never counts a field below zero, and it drops a compute write to a quad
without claims. Each of these, a late read, and the protocol errors of the ports
set one bit of the ring's error flags. The affected link response carries an
error bit as well. The flags and their causes are listed with the ring
registers in the interface document.


Slice pipeline
--------------

.. list-table:: Pipeline stages
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - S0
     - Input skid buffers for raster requests, compute requests, scoreboard
       operations and the replay candidate. Arbitration. The scoreboard read
       address goes out, and the chosen word and attachment are compared with
       the access now in S1.
   * - S1
     - The entry comes from the scoreboard, or from the update of the access
       that was in S1 one cycle earlier when the words and attachments matched.
       The check computes the new entry, which is written back at the end of the
       stage. The raster response is registered and the colour store's address
       and enables go out.
   * - S2
     - Colour store access. A write that does not cover all four pixels reads the
       old quad here.
   * - S3
     - Read data register and compute response queue. A partial write writes
       the merged quad here.

S0 chooses one access per cycle in this order: a replay, an aged claim slot or
compute access, a raster request, a claim slot, and then a compute read, write
or release. A claim slot or compute access is aged when it has waited
``AGE_LIMIT`` (8) cycles at the head of its queue, so a raster stream cannot
starve the workgroups it waits for. Between an aged claim slot and an aged
compute access the older wins, and a claim slot wins a tie.

S0 takes a raster write only while the free queue entries outnumber the raster
writes in S1, and a write that does not park hands its entry back. Every write
that reaches the check therefore finds an entry, and a full queue stalls only
the slice's raster input.

Raster requests are also held while an end marker is in S1, while the marker
and claim-end counts differ, and while the slice clears. The marker count goes
up only as the marker leaves S1, so without the first condition a write of
subpass s+1 right behind the marker of s would be taken in the marker's S1
cycle and reach the check ahead of every claim of s. The pipeline model found
this gap (finding F1 in Protocol models).

S0 takes a request only when its response will find room in the raster or
compute response queue, counting the responses already in flight. S0 counts the
room from registers only, so an entry that leaves the queue in the same cycle
does not count as free. The raster response queue therefore holds three entries
(one in S1, one being read out and one being taken), and the compute response
queue holds four (one each in S1 and S2, one being read out and one being
taken). With two entries each, S0 could take only two raster writes in three
cycles and two compute accesses in four (finding F2).

A partial write reads the old quad in S2 and writes the merged quad in S3, so
it keeps its attachment's colour store busy for two cycles. While a partial
write is in S1, S0 takes no colour store access of that attachment. This holds
for every partial raster write, replay and compute write, whether or not it
parks, because S0 must decide before the check in S1 has decided to park
(finding F3). The free slot can go to an access of the other attachment or to a
request without a colour store access (an end marker, a claim slot, a claim end
or a standalone release).

The slice reports to the dispatcher, as registered levels, its marker count,
its claim-end count, its retired count (r+1 once subpass r is retired), whether
it is idle (queue, pipeline and input buffers empty, no scoreboard operation
pending) and whether it is clearing. It also gives one-cycle pulses for each
error and for each raster write and compute access checked.

Scoreboard forward
~~~~~~~~~~~~~~~~~~

A check must see the update of the access one cycle ahead of it on the same
quad, and the loop from the scoreboard's output through the forward select, the
field compare and the update to the collar mux and the scoreboard's write data
must close in one cycle. The word compare is done in S0, so only the select
remains in S1. At SS the scoreboard's clock-to-output is 218 ps and its setup
50 ps. Both come from a typical-only view, which sign-off derates by 10%, so
they take 240 ps and 55 ps. From the 1,250 ps cycle we take 40 ps of setup
uncertainty, which leaves 915 ps, and 5% OCV on the logic brings that to about
870 ps. Keeping about 20 ps for local skew between the scoreboard's clock pin and
the forward register, the forward, the update and the collar mux have about
850 ps. If the grant to the colour store's enables does not close in S1, the
colour store access moves one stage later, which costs one cycle of compute read
latency. At the slice's global placement, with an ideal clock, the scoreboard
loop met with 145 ps to spare and the worst register-to-register path with
107 ps (run R02), so the colour store access stays in S2. These figures rest on
the typical-only SRAM views and are estimates.


Top
---

Raster input
~~~~~~~~~~~~

The raster input registers every raster signal next to the north pins, in a
two-entry skid buffer. The 810 ps input delay leaves 440 ps of the cycle, and
400 ps after uncertainty, so no logic can stand between the pin and this
register. One register stage in the slice then takes the quad across the spine.

The input checks each request before it goes to a slice. Kind 3 is an error. The
subpass of a write or end marker must equal the raster subpass counter, which
counts the end markers accepted in the tile. Subpass 63 is always an error. An
erroneous request goes to no slice, is answered at once with the error bit and
sets ``ERR_RASTER_REQ``.

A write goes to its slice and is answered by that slice's response. An end
marker goes to all four slices in one cycle, waiting until all four can take
it, and is answered once every slice's marker count has counted it. The tags of
outstanding markers wait in a four-entry queue, and the input stops while it is
full. A tile start begins the tile turnover (see Tile turnover) and is answered
when the turnover ends, and the input takes no other raster request until
then.
Responses leave through one north output register and may return in any order,
because each carries its request's tag.

Crossbar and links
~~~~~~~~~~~~~~~~~~

The links enter on the west and east edges, where the slices stand. M7 is
vertical in ASAP7 and the slices use every layer up to M6, so no horizontal
top-level route crosses a slice. Each slice therefore carries one link through a
registered feedthrough from its outer edge to its spine edge, requests inward
and responses outward, each in a two-entry skid buffer.

.. list-table:: Links
   :header-rows: 1

   * - Link
     - Edge
     - Carried by
   * - 0
     - west
     - slice 0 (north-west)
   * - 1
     - west
     - slice 2 (south-west)
   * - 2
     - east
     - slice 1 (north-east)
   * - 3
     - east
     - slice 3 (south-east)

Each link's input in the spine holds a skid buffer and then one queue per target
slice (``XBAR_QUEUE_DEPTH``, two entries), plus a path to the dispatcher for done.
A request to a free slice thus never waits behind one to a busy slice, and the
link's ready does not depend on where the next request goes. With a single
in-order queue per link, four workgroups walking their bins bunch on the same
slices and reach only about 2.7 accesses per cycle.

A done holds its link's input until every earlier read, write and release of
that link has left its slice with its response, and only then goes to the
dispatcher. Requests behind the done wait. The dispatcher therefore counts a
workgroup as finished only after its releases have been applied in every slice.

Each slice input has a round-robin 4:1 arbiter and mux next to the slice's
``cmp_`` pins, feeding the slice's input register directly. The tag becomes
``{link, tag}`` on the way in. Each link output has a round-robin 5:1 arbiter
(the four slices' responses and the dispatcher's launches) and one output
register next to the carrying slice's ``ft_rsp_in_`` pins. Its grant goes back
to the winning slice as ``cmp_rsp_ready`` in the same cycle (see Clock tree for
this exception to the registered-ready rule). Each slice's compute responses
wait in its four-entry response queue, so a slice that loses the link
arbitration keeps checking.

Every read, write and standalone release gets exactly one response, a done
gets none, and a launch appears as a response of its own kind.

Dispatcher
~~~~~~~~~~

A descriptor is 64 bits and names its subpass, bin and link, with a payload
that the block does not interpret (interface document, section Encodings). The
dispatcher keeps descriptors in the 128-word descriptor memory as a circular
buffer. A load writes at the write pointer, and the pointer never passes a slot
that is not yet launched or still live, so a LOAD waits while the memory is
full. The write pointer starts at slot 0 after reset and continues across tile
turnovers. The slot index is the workgroup number (wg).

The dispatch port carries four commands:

* LOAD writes one descriptor.
* CLOSE s closes the descriptor lists of every subpass up to s.
* TILE starts the tile turnover.
* Kind 3 is an error (``ERR_DISP_CMD``) and is ignored.

The dispatcher keeps next_open, the lowest subpass whose list is not closed (0
at the tile start). A LOAD is accepted when its subpass equals next_open and its
bin is not below the bin of the previous accepted descriptor of that subpass.
Any other LOAD, and any LOAD of subpass 63, is skipped, sets ``ERR_DESC_ORDER``
and gives a SKIPPED event. A descriptor beyond the 31st of one subpass and bin
is skipped as well, with ``ERR_DESC_COUNT`` and a SKIPPED event, because a
pixel's claim field holds at most 31. CLOSE s with s at or above next_open sets
next_open to s+1. CLOSE s below next_open, and CLOSE 63, set
``ERR_CLOSE_ORDER`` and are ignored. The CLOSE command exists because the dispatcher cannot otherwise tell that the
last descriptor of a subpass has arrived, and claims sent early would miss the
descriptors still to come.

Subpass s is claimed once its list is closed and every slice has passed its end
marker. For each bin b with k descriptors of s (k above zero, bins in ascending
order) the dispatcher sends the claim (b, k, s) to all four slices, and then the
claim end of s. A subpass without descriptors gets only its claim end. The
dispatcher counts the outstanding claims of each bin, adding k at a claim and
taking 1 at each accepted done of a workgroup on that bin. A claim that would
take the count of its bin past 31 is held, and ``ERR_CLAIM_HELD`` is set once
for it. Claims and claim ends stay in order, so a held claim also holds those
behind it.

Subpass s retires when every slice's retired count is above s, and the
dispatcher reports a RETIRED event.

Launches follow load order. The descriptor at the read pointer (s, b, link)
launches when s has retired, no workgroup of an earlier subpass on bin b is
live, and its link has a launch credit. The launch sets the slot's live bit,
takes the credit and sends a LAUNCH response on that link with the slot number
and the descriptor. Each link starts a tile with the number of credits in
CONTROL[7:4]. An accepted done returns the credit to the link that its
descriptor names. A core that keeps room for its credits can therefore
always take a launch, and a launch never blocks read data behind it on the
shared response channel.

A done whose slot is live clears the live bit, counts down its bin's
outstanding claims, returns the credit and gives a DONE event. A done for a slot
that is not live is dropped and sets ``ERR_DONE_DEAD``. The live bits are also
cleared by reset, so a workgroup that outlived a core reset cannot release
claims that no longer exist.

Events (RETIRED, SKIPPED, TILE and DONE) wait in a small queue, which drops an
event when it is full (interface document, section Dispatch port), so the
dispatcher never stalls for an event.

Tile turnover
~~~~~~~~~~~~~

A tile ends with a TILE request on the raster port and a TILE command on the
dispatch port, in either order. Each stops its own port until the turnover has
finished. The dispatcher sends a clear to all four slices once both have
arrived, no workgroup is live, no descriptor waits for launch, no bin claim
waits to be sent, every slice has taken the last claim or claim end, and all
four slices are idle. When they have all finished clearing, the raster subpass
counter and next_open return to 0, the claim state and the per-bin counts are
reset, the launch credits take the value in CONTROL[7:4], the raster port
answers its TILE request, the dispatch port gives a TILE event, and both ports
resume (the interface document gives the exact cycle). The turnover is what
restarts the scoreboards and the descriptor order for the next tile.

The turnover waits for bin claims but not for claim ends. A claim end that
still waits when the clear starts waits for the end marker of a subpass that a
CLOSE covered and the raster stream never ended. Such a subpass has no
descriptors, and no END can follow the raster TILE. The clear drops these claim
ends, so the next tile starts with an empty claim queue, and those subpasses get
no claim end and no RETIRED event. For example, with END 0 to END 2 on the
raster port and CLOSE 5 without any LOAD, the tile turns over as it would after
CLOSE 2, with RETIRED events for subpasses 0 to 2 only.

BIST
~~~~

Each macro wrapper holds its own collar: one 2:1 mux on every functional input of
the macro, selected by ``mbist_mode``, and its own address counter, data
generator and comparator. Every at-speed path of the test therefore stays next to
its macro, and only start, done and fail cross the spine. The top's BIST
controller starts all 17 collars at once when the ring writes 1 to CONTROL bit 0
while ``mbist_mode`` is high. The start pulse is registered near each slice.

The test is March C- run twice, with a solid background (all 0, then all 1) and a
checkerboard (alternating bits, inverted on alternate addresses, then the
complement). March C- has six elements, (w0), up (r0, w1), up (r1, w0), down
(r0, w1), down (r1, w0) and (r0), which come to 10 operations per word. At one
operation per cycle two backgrounds take 20N cycles plus a few cycles of
pipeline latency. A collar takes 20N + 4 cycles, which is 2,564 for the
descriptor memory (N = 128) and 1,284 for the 64-word macros. All collars run in
parallel, so the descriptor memory sets the length of the run. The testbench
reads all 17 done bits about 2,690 cycles after its start write on the ring,
ring accesses included (run R06), far below the limit of 20,000.

Each collar returns done, a level set at the end of its run, and fail, which is
sticky. Both clear at the next start and at reset. They appear in the ring
registers ``BIST_DONE`` and ``BIST_FAIL``.

Register ring node
~~~~~~~~~~~~~~~~~~

The ring node runs on ``ring_clk``. It passes on every frame that is not a
request for its own node id after one register, and answers each request for its
node with one response frame. It handles one own request at a time.

The node-local registers ``NODE_INFO`` and ``NODE_STATUS`` live in the ring
domain. Every other register lives in the core domain and is reached by a
four-phase handshake. The ring node holds the address, write bit and write data
stable and raises a request, which crosses into ``clk`` through a two-flop
synchronizer. The core side performs the access, loads the read data and error
status (``ring_rdata``, ``ring_err``) and raises an acknowledge, which crosses
back the same way. The ring node then takes the read data and error and lowers
its request, and the core side lowers its acknowledge. Address and write data
need no synchronizer because they are stable while the core side samples them.

The read data and error are loaded only by an access and have no reset, so they
hold from one access to the next, across a core reset too. The ring node loads
them only when it sees the synchronized acknowledge, and the core side makes no
new access until it has seen the request fall and rise again, so the node
always samples a stable value. The sign-off configuration declares this
crossing as qualified by the acknowledge for that reason.

A core-ready level, low from the cycle in which a core reset acts until the
slices finish clearing, crosses into ``ring_clk`` through a two-flop
synchronizer. The ring node raises a request only while core-ready is high and
otherwise answers with the error bit. The core side makes no access while its
own core-ready is low. A reset shorter than four ``ring_clk`` cycles can end
before the ring node sees core-ready fall, so a request can reach the core side
during the clear, and it waits there untaken. If the ring node sees core-ready
low while a request is up, before or together with the acknowledge, it lowers
the request and answers with the error bit. The access then leaves no effect,
because the core side either never made it or made it before the reset, which
undoes a write. Otherwise the core side made the access before the reset, and
the node answers with err 0 and the value read then. A write has then taken
effect before the reset, and the reset sets the register back to its reset
value. An answer therefore never carries err 0 with data that the register did
not hold, and a write answered with err 1 never takes effect.

The core side's request synchronizer restarts from 0 with ``rst_n``, so after a
core reset the core side takes no request until the synchronizer has sampled
the request pin for two cycles and then seen it low. The ring node lowers its
request only once it sees core-ready fall, so a request may still be high when
the reset ends, and that request is never taken. After a ring reset the ring
node raises no request until it has seen the acknowledge low. A request can
thus never run twice.

Latency
-------

Latency is counted at the pins as the interface document defines it, and its
section Latency also gives the limits and the measured figures. Each register
stage on the way adds one cycle.

A raster write passes six stages: the north input register, the slice input
register (S0), the scoreboard read (S1), the slice response register, the
spine response register and the north output register, so its response is at
the pins in cycle 6.

A compute read passes eight stages: the feedthrough register in the carrying
slice, the crossbar input buffer, the slice input register (S0), the scoreboard
read (S1), the colour store read (S2), the read data register and response queue
(S3), the crossbar output register and the feedthrough register back out, so
its data is at the pins in cycle 8. Compute writes and standalone releases are
answered with the same latency. The skid buffer and the per-target queue of
the crossbar input must together add only one register stage when both are
empty. With two stages a read takes 9 cycles, which still meets the limit but
leaves no room to move the colour store access one stage later.

End markers and tile starts have no latency limit. An end marker is answered a
few cycles after all four slices pass it, and a tile start after the turnover.


Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period in func and bist
     - Period in shift
     - Domain
   * - ``clk``
     - 1.25 ns
     - 10 ns
     - slices, raster input, crossbar, dispatcher, BIST, core side of the ring handshake
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - ring node, asynchronous to ``clk``

Setup uncertainty is 40 ps and hold uncertainty 8 ps on both clocks. Timing is
checked at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF. The only
crossings are the ring handshake and the core-ready level, each through two-flop
synchronizers (``tdu_sync``).

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk`` domain.
Both are active low and may be asserted at any time. Each passes a two-flop
synchronizer (``tdu_reset_sync``) in its own domain and then acts as a
synchronous reset, because no ASAP7 scan flop has an asynchronous reset. One
more register stage distributes the core reset, so all four slices leave reset in
the same cycle. In ``scan_mode`` each synchronizer passes its pin straight
through, so the tester controls the resets.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - What is reset
     - What keeps working
   * - ``rst_n``
     - Every core register except the ring read data and error
       (``ring_rdata``, ``ring_err``), which hold the value of the last
       access. Queues and buffers are emptied, descriptors are gone with their
       live bits, counts, error flags and counters return to 0, and CONTROL
       returns to its reset value (0x40, four launch credits). The request
       synchronizer of the core side restarts from 0. After reset every slice
       clears its scoreboards (64 cycles). The colour stores keep their
       contents, which mean nothing once every lw reads 63.
     - The ring node. Ring accesses to core registers while core-ready is low
       (in the ring's view) are answered with the error bit. A core register
       access in flight when the reset acts is answered as section Register
       ring node gives.
   * - ``ring_rst_n``
     - The ring node and the ring side of the handshake. A request in flight is
       dropped by lowering its handshake, and no response is sent for it.
     - All core state and all core traffic, untouched. A core register write in
       flight may or may not take effect.

No port accepts a transfer while the logic behind it is in reset or clearing its
scoreboards. ``rast_req_ready``, every ``linkN_req_ready`` and
``disp_cmd_ready`` stay low from the cycle in which the reset acts, at most four
cycles after ``rst_n`` falls, through the clear that follows, and through the
clear of a tile turnover. ``ring_in_ready`` stays low from the cycle in which
the ring reset acts, at most three ``ring_clk`` cycles after ``ring_rst_n``
falls, for as long as it acts. A request taken before the reset acts is dropped
without a response.

After ``rst_n`` rises the links become ready 67 cycles later and the raster and
dispatch ports 71 cycles later. The 67 cycles are the two synchronizer stages,
the distribution stage and the 64-cycle clear. The raster and dispatch ports
open four cycles after the links, because the top registers the slices' clear
status, raises core-ready and then opens these ports through two more
registers.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``mbist_mode``
     - Timed
   * - func
     - 0
     - 0
     - 0
     - functional paths at 800 MHz, every port budget
   * - shift
     - 1
     - 1
     - 0
     - scan shift at 100 MHz, every port budget (the functional ones bind
       nothing at that period)
   * - bist
     - 0
     - 0
     - 1
     - memory BIST paths at 800 MHz, every port budget

The three controls are static and held by case analysis in each mode.
``mbist_mode`` drives the collar muxes directly, so func times only the
functional paths into the macros and bist only the test paths. It may change
only while ``rst_n`` is asserted, and only after ``rst_n`` has been low for at
least 4 ``clk`` cycles. The reset needs that long to pass its synchronizer and
the distribution register and take effect, and the collar muxes must not switch
under logic that is still running. In bist mode the functional ports are never
ready, the clear still runs after reset (its writes reach no macro) and
core-ready rises after it, so the ring can start the test. March C- leaves the
scoreboards holding a test pattern (0x5555 reads as 10 pending writes and 21
claims), so a reset with ``mbist_mode`` low must follow before any functional
traffic. ``scan_en`` also drives the test enable of every clock gate
(``tdu_clock_gate``).

Scan is full. Chains hold at most 350 flops, lie within one slice or within the
top, and never mix ``clk`` and ``ring_clk``. The first stages of the reset
synchronizers stay out of the chains. The chains are stitched by the flow, and
the RTL ties the scan outputs low. Their number and their scan pins are listed in
the interface document, section Clocks, resets and test.


Sizes
-----

.. list-table:: Sizes as built
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Flops
     - Placed cells
     - Macros
     - Die
   * - ``tdu_slice``
     - 22,000
     - 21,450 (R05)
     - 6,678 (R01)
     - 28,674 routed (R14)
     - 2 colour stores, 2 scoreboards (3,580 um2)
     - 118.962 x 121.23 um (R02)
   * - ``tdu_top``
     - 17,000
     - 31,954 (R04)
     - 13,795 (R01, R04)
     - 41,623 at placement (R04)
     - descriptor memory (361 um2), 4 slices
     - 332.910 x 250.020 um (R10)

Placed cells include the port, scan-enable, repair and hold buffers. The
figures name their run records (R01 first synthesis, R04 top placement, R05
slice route, R14 the clean-checkout sign-off build).

A pending queue entry holds about 280 bits (word 6, attachment 1, mask 4,
subpass 6, data 256, copy 5 and valid), so each entry costs about 280 scan flops
and its compare logic. ``PQ_DEPTH`` is the sizing parameter, and 4 to 16 are
accepted. The first synthesis measured the slice at each depth. Depth 8 comes
nearest the planned 22,000 cells and is kept.

.. list-table:: Slice against ``PQ_DEPTH`` (run R01)
   :header-rows: 1

   * - ``PQ_DEPTH``
     - Cells
     - Flops
   * - 4
     - 19,036
     - 5,462
   * - 8
     - 21,589
     - 6,678
   * - 12
     - 23,532
     - 7,958
   * - 16
     - 26,887
     - 9,302

The top's own logic comes to about 32,000 cells (31,869 in R01 and 31,954 in
R04) against the planned 17,000. The difference is the crossbar, which keeps
each link's requests in queues by target slice so that a request to a free
slice never waits behind one to a busy slice (see Crossbar and links). Each
link's input side with its four queues takes 4,463 cells, each link-output
arbiter 1,187 and each slice arbiter 620 (R01), about 25,000 cells for the
crossbar. We corrected the planned size rather than cut the function, and the
top stays under its locked ceiling of 34,000 cells. The top's 48 ``clk`` chains
hold at most 13,795 flops, under 290 a chain on average, against the limit of
350.


Floorplan and clocking
----------------------

The figures in this section are those of the layout as built, each with the
run that measured it. Figures that rest on the slice's abstract views or on the
typical-only SRAM views are estimates and are marked so.

Placement
~~~~~~~~~

::

       north: raster port
   +---+----------+--------+----------+---+
   |   | slice 0  |        | slice 1  |   |
   | w |   R0     | spine  |   MY     | e |
   | e |          |        |          | a |
   | s +----------+  85 um +----------+ s |
   | t | slice 2  |        | slice 3  | t |
   |   |   R0     |        |   MY     |   |
   +---+----------+--------+----------+---+
       south: dispatch, ring, test, clocks

The slices sit in two mirrored pairs beside the vertical spine. The west slices
are placed R0 and the east slices MY, so each slice's spine edge faces the
spine and its feedthrough edge faces the die edge. Mirroring changes no path
inside a slice, and the top's flat timing covers both orientations.

A slice holds 3,580 um2 of macros (two 33.25 x 46.80 um colour stores and two
8.36 x 28.00 um scoreboards). At ``PQ_DEPTH`` 8 its cells take 3,423 um2 after
synthesis (run R01), the scan versions of its 6,678 flops add about 490 um2 and
the taps 26 um2 (run R02). Cells and macros thus come to about 7,520 um2, and at
54% starting utilization (cells and macros over the core) the slice needs about
13,900 um2. We kept a core height of 119 um, which the spine edge's pins need,
and made the core 116.802 x 119.07 um (13,908 um2) inside a die of
118.962 x 121.23 um. The floorplan reports 54.2% (run R02).

The plan assumed 5,500 flops and a core of 105 x 119 um. The RTL has 6,678,
because that estimate left out the feedthrough's skid buffers (1,134 flops), the
compute response queue (1,099) and the two input skid buffers (about 570 each),
as run R01 shows.

Inside the slice the two colour stores stand along the outer edge with their pin
edges turned inward, and meet at the core's mid-height with only their halos
between them: the lower one turned R180 and the upper one MY, so that each one's
256 read data pins lie next to the other's. The compute response takes bit i of
one store or the other, so the read data mux of each bit stands between two pins
6 to 31 um apart, level with the compute pins at mid-height on the spine
edge. Each store's write data pins lie 19.5 um further out than its read data
pins. The scoreboards stand next to the check logic, against the foot and the
head of the core, where the M6 over them, the only layer that crosses a
scoreboard, is clear of the rows of the spine edge's feedthrough pins (request
outputs at y 11 to 36 um, response inputs at y 80 to 99 um; runs R16 and R27).
About 10 um of cells lie in front of every macro pin edge for the hold buffers
that the kit's SRAMs need, and a soft placement blockage 4 um wide in front of
each colour store's pin edge keeps that column clear for the stores' data wires.
The macros block M1 to M4, so the feedthrough pins on the outer edge use M6,
which passes over them.

Until run R26 the stores stood one in each corner with their read data pins at
the slice's ends, about 100 um apart, and every read data wire ran along the pin
edges to the colour path in the gap between the stores. Global routing then kept
1 to 33 edges over its reserve in every variant tried (runs R20, R26); with the
stores at mid-height its first route ends with none (run R27).

.. list-table:: Slice pins
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Tracks along 119 um
   * - spine edge
     - 1,534 (raster, compute, scoreboard operations, feedthrough spine side, BIST, scan, clock, reset, test controls)
     - M4 and M6
     - 2,480 on M4 and 1,860 on M6
   * - outer edge
     - 568 (feedthrough outer side)
     - M6
     - 1,860

Spine
~~~~~

The spine's width is set by wiring rather than cells. A parallel switch matrix
of this kind is dominated by its buses, as the implementation of a middleware
switch ASIC shows (Implementation of Middleware Switch ASIC Processor, section
IV, Table 2, where the parallel switch takes 17 times the area of the serial
one). We size the spine by the signals that cross the die's
horizontal midline inside it. Each link's request bus and each slice's response
bus crosses once, which holds when a link's per-target queues sit at their target
slice's arbiter and a slice's response bus fans out to the link arbiters after
the crossing.

.. list-table:: Signals across the midline
   :header-rows: 1

   * - Group
     - Signals
   * - link requests, 4 x 294 with ready
     - 1,180
   * - slice responses, 4 x 274 with ready
     - 1,100
   * - raster requests to the south slices
     - 286
   * - raster responses from the south slices
     - 22
   * - scoreboard operations and reports of the north slices
     - 77
   * - launches to and done from links 0 and 2
     - 93
   * - scan of the north slices
     - 96
   * - BIST start, done and fail, resets and test controls
     - 21
   * - total
     - about 2,900

The vertical layers M3, M5 and M7 offer 27.8, 20.8 and 15.6 tracks per um. We
counted about 40 of these 64 tracks per um as usable after the power straps and
the router's congestion margin, so 2,900 signals would need about 72 um. The
plan had set 70 um from an earlier count of 2,700 signals. Global routing of the
first top placement counted 3,167 nets across the midline inside the spine (run
R03). Nets that start and end in the spine cannot use M7 over the slices,
because they would need M6 or M8 to move sideways.

.. list-table:: Global-route overflow against spine width (run R03, placement before the tree)
   :header-rows: 1

   * - Spine
     - Overflow (tracks)
     - Where
   * - 70.1 um
     - 1,698
     - M3 643, M5 408, M7 631, all at the midline
   * - 73.0 um
     - 60 to 63
     - M3 24, M7 16, M5 9, the rest on M2, M4 and M6
   * - 76.05 um
     - 38
     -

The first top placement used a 73.04 um spine, which carries the 3,167 nets at
about 43 tracks per um and left 22 tracks over before the clock tree (run R04).
The clock tree, its hold buffers and the timing repair took that to 1,134 tracks
over at the midline, and the routed top therefore has an 84.94 um spine: 79 um
still left 280 tracks over and 85 um left 28, each over by one (run R10).

The raster registers sit at the spine's north end. The dispatcher, the
descriptor memory, the BIST controller and the ring node sit at its south end,
next to their pins. A strip of about 5 um along the west and east die edges
holds the link ports' buffers. Its rows are too short for the flow's tap
insertion beside a macro, so a script puts a tap in every row of both strips.
The north and south slices stand 4.146 um apart under a placement blockage. No
channel is wider than 12 um.

.. list-table:: Top outline (run R10)
   :header-rows: 1

   * - Direction
     - Parts
     - Total
   * - width
     - 4.992 west strip + 118.962 slice + 84.942 spine + 118.962 slice + 5.052 east strip
     - 332.910 um
   * - height
     - 1.728 south rows + 121.23 slice + 4.146 gap + 121.23 slice + 1.686 north rows
     - 250.020 um

The slice origins snap to the placement grid, which makes the two strips and
the rows along the north and south edges slightly unequal. The die covers about
83,230 um2, against the planned 292 x 250 um, which rested on the planned slice
of 105 x 119 um and a 70 um spine.

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Pins
     - Contents
   * - north
     - 299
     - raster port
   * - west
     - 1,136
     - links 0 (beside slice 0) and 1 (beside slice 2)
   * - east
     - 1,136
     - links 2 (beside slice 1) and 3 (beside slice 3)
   * - south
     - 484
     - dispatch port, ring, scan and test controls, clocks and resets

Layers and power
~~~~~~~~~~~~~~~~

The slices route signals up to M6 and the top up to M7. M8 and M9 carry power.
Each slice has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6.
The top adds M7 straps over the slices and the spine, and M8 and M9 straps over
the whole die. The top is fed at modelled bumps on M9, one per rail every 50 um,
each as feed points along the straps under a 16 um pad. A slice is fed at every
one of its M6 supply pins, so its own drop stays small. The drops of the two
levels add, so the 3% static IR-drop limit is shared as 0.5% (3.2 mV) in the
slice and 2.5% (15.8 mV) in the top. SLVT cells are capped at 25% of all cells.

Each scoreboard has three pairs of wide M5 straps of its own (0.216 um at a
2.7 um pitch, one pair over the macro's middle) with the wide M4-M5 bar vias.
The core straps alone crossed a scoreboard only twice a net through two-cut
vias, and its 6.3 mA a net then dropped 0.67% of the supply (run R09). With
the strap pairs the slice's worst drop fell to 0.33% (run R09), and to 0.19%
once the via stacks under the M5 straps landed on M4 tracks (runs R13 and
R14). The top's drop is 1.27%, fed at 950 points under the modelled bumps with
each slice drawing its own sign-off power (run R14).

Sign-off takes each macro's power from its Liberty file and adds the configured
figure. At 800 MHz the Liberty gives 2.28 mW for a 64x256 and for the 128x64, so
we add 2.72 mW and 0.72 mW to reach the required 5 mW and 3 mW. The 64x64's
Liberty alone gives 4.43 mW, because it has two clock pins, and we keep that
figure although the requirement counts 2 mW. The 17 macros thus come to
78.4 mW against the required 59 mW, which makes the IR check harder, not easier.
The SRAMs' clock pins are never gated, so their Liberty power is what these
figures assume. The top sees each slice as a macro, so its sign-off configuration
gives ``tdu_slice`` a power figure taken from the slice's own sign-off power
(30.3 mW on the slice's workload, 19.07 mW of it in its four macros, run R09).

Clock tree
~~~~~~~~~~

``clk`` enters at the middle of the south edge. The top's tree runs up the spine
and reaches each slice's clock pin, at mid-height on its spine edge, earlier than
the top's own registers by the slice's insertion delay. Registers on both sides
of a slice boundary must then be clocked within 30 ps of each other.
``ring_clk`` enters on the south edge and clocks only the ring node.

.. list-table:: Clock tree
   :header-rows: 1
   :widths: 46 14 14 26

   * - Figure
     - SS
     - FF
     - Source
   * - Slice insertion delay, mean at the port registers (routed, extracted slice)
     - 216.0 ps
     - 114.4 ps
     - run R04
   * - Spread among the slice's port registers
     - 22.3 ps
     - 12.5 ps
     - run R05
   * - Top's tree at the slice clock pins
     - about 201 ps
     - about 119 ps
     - run R04
   * - Largest gap between registers across a slice boundary (estimate)
     - 16.6 ps
     - 10.8 ps
     - run R04, limit 30 ps

The plan had put the slice's insertion delay at 250 ps. The gap across the
boundaries is an estimate, because the top sees each slice through its abstract
views.

Flat timing of the routed levels measures the gap itself. The tree builder
balances each slice clock pin by the insertion that the slice's Liberty view
states, which left the slices' registers 12 to 27 ps ahead of the top's at SS
and up to 43.1 ps between registers across a boundary (run R11). After the
tree is built, one buffer in front of each slice clock pin is sized so that
the slice's registers fall nearest the mean arrival of the top registers on
its pins. The widest gap is then 24.4 ps at SS and 21.7 ps at FF (run R14).
The slice's registers are taken to lie 195 ps after its clock pin, as flat
timing measured them in place; the routed slice's own clock report gives
216.8 ps to its port registers, and a top built on that figure left the
slices' registers 20 to 27 ps ahead of its own (run R21).

The RVT sizes step too coarsely for that: the strongest left the slices'
registers 8 to 10 ps behind the top's, no buffer left them 12 to 15 ps
ahead, and the widest gap was 32.4 ps at SS and 30.3 ps at FF (run R23).
The final stage of the routed top therefore gives each of these buffers the
RVT, LVT or SLVT flavour of its size that brings the slice's registers
nearest, by the same measure; the flavours share one footprint, so no cell
moves and no wire changes. All four take SLVT, within 1.3 ps of the top's
mean, and the widest gap is then 22.5 ps at SS and 27.4 ps at FF (run
R25). With release 1.2's slice floorplan, whose own insertion differs, the
top's tree puts no buffer in front of ``u_slice0``'s clock pin, the
buffers take SLVT on ``u_slice1`` and LVT on the south slices, and the widest gap is 27.7 ps at SS and 22.7 ps at FF (run R27). With release 1.3's top it is 22.2 ps at SS and 17.3 ps at FF (run R28).

All slice outputs come from flops and all slice inputs end at flops, and the top
drives and captures them from flops, so each side of a slice port owns about
half of the 1,210 ps left after uncertainty. Every receiver on a slice boundary
therefore drives ready from a flop, with a two-entry skid buffer behind it.

``cmp_rsp_ready`` is the one slice input that does not come from a top flop. The
top's link-output arbiter drives it combinationally from its grant and the
carrying slice's ``ft_rsp_in_ready``. A registered ready there would need a
two-entry receive buffer for each slice and a ninth cycle of compute read
latency. The top times the whole path, from one slice's
``cmp_rsp_valid`` through the arbiter to another slice's ``cmp_rsp_ready``,
through the slices' timing views. After the tree it is the top's worst path at
+4.4 ps at SS, with 465 ps spent inside the sending slice and 276 ps of setup
inside the receiving one (run R04). These figures rest on the slice's abstract
and are estimates. Flat timing of the routed levels gives the path +125.5 ps
(run R11).

Throughput figure
-----------------

The block must sustain four quad accesses per cycle. The testbench's sustained
workload measures this as ``FIGURE quads_per_kcycle``:

    quads_per_kcycle = 1000 x (raster write responses + compute read and
    write responses seen at the ports in the window) / window length in cycles

The window opens 500 cycles after the workload's first request and closes when
its last request is issued, and the testbench prints the window it used. Claims
come in a burst at each subpass end and releases ride on compute accesses, so in
steady state every check slot serves a counted access. The goal is at least
3,960, which is 99% of the four accesses per cycle that the four slices can
check. The sustained workload measures 3,976 over the window from cycle 612 to
cycle 6,715 (run R06).


Protocol models
---------------

The ordering rules of this specification were model-checked in Murphi before
the slice RTL was written, with one model of the messages and one of the slice
pipeline, clock by clock. ``make model`` runs both with four threads and at most
300 s a run. Both work at the smallest size at which requests collide: two
subpasses, two descriptors on one bin, one quad in each slice and a pending
queue of two. A deadlock shows as a liveness failure, because from every
reachable state the end of the tile must stay reachable.

The message model has two slices, each holding one quad of the bin, one
attachment with two pixels per quad, and two links with one launch credit each.
The raster source sends writes and end markers in stream order. The dispatcher
loads, closes, claims, holds claims at the limit, retires, launches in load order
with the earlier-live rule and handles done. Each workgroup reads and writes
its quads, releases each once and sends done, and a slice applies one message a
step. A message that the receiver's state does not allow, such as a claim before
its marker or a done for a slot that is not live, is an error. The model checks
ownership (no write lands on a quad that an earlier subpass's workgroup still
holds, and no compute access sees a later subpass's write), data and order
(every pixel is written in the sequential order, and lw always names the
subpass whose data is in the colour store), the counts (pc, pw, the outstanding
claims and the credits stay within their limits, pw equals the parked entries
and no copy exceeds pc) and liveness.

The pipeline model has one slice, one quad and one attachment with two pixels.
Each cycle the environment may offer a raster write or end marker, a compute
access of a launched workgroup and the dispatcher's next claim or claim end. The
model has the input registers, S0 with aging and every hold, reservation,
room and bubble condition stated above, S1 with the one-cycle forward, the
pending queue with its copies and replay order, S2 and the merged write in S3.
A shadow colour store is written in check order. The model checks that every
check sees the latest scoreboard entry, that compute reads return the shadow's
data, that the colour store is accessed once a cycle, that no queue overflows,
the ownership and count checks of the message model, and liveness.

Both models are cut down to finish within the time limit, and leave out the
following:

* The claim limit is 1 or 2 instead of 31. With a limit of 1 a held claim keeps
  the later subpass from retiring, so the launch rule of DR-02 is never needed.
  The message model therefore runs twice, with a limit of 1 and three raster
  writes (holds, skips and a full queue) and with a limit of 2 and two raster
  writes (DR-02).
* Only two subpasses. The second failure described in DR-01, a subpass 2 write
  passing a live subpass 1 claim, needs three.
* In the message model compute writes cover the whole quad.
* The pipeline model has one quad and one attachment with two pixels, so the
  forward's address compare always matches and a claim takes one check slot
  instead of eight. Aging starts after one cycle instead of eight. A workgroup
  makes at most two accesses and counts as done once its last access has passed
  S1. Skid buffers are single registers, the response queues keep two entries
  with ready always high, and the other slices, the crossbar and the top are
  part of the environment.
* Tile turnover, clear, reset, BIST, error flags and the port errors.
* Starvation is not checked, because the liveness property asks only that the
  end stays reachable. The testbench measures it instead: an access behind a
  raster stream in one slice was answered after 25 cycles (run R06).

.. list-table:: Model runs (run R08)
   :header-rows: 1

   * - Model
     - States
     - Time
     - Result
   * - messages, claim limit 1, three raster writes
     - 741,809
     - 48 s
     - pass
   * - messages, claim limit 2, two raster writes
     - 946,607
     - 81 s
     - pass
   * - pipeline
     - 998,171
     - 171 s
     - pass
   * - seeded faults (each fix of DR-01 to DR-04, the marker hold in S1, the forward and the partial-write bubble removed in turn)
     -
     - under 180 s each
     - every one caught

Findings
~~~~~~~~

The models found no counterexample against the rules as now specified. Writing
and running them led to four findings.

F1. The raster hold started one cycle late. It was first worded as a hold while
the marker and claim-end counts differ, but the marker count rises only as the
marker leaves S1. A write of subpass s+1 right behind the marker of s was taken
in the marker's S1 cycle, reached the check before any claim of s existed, did
not park and overwrote a quad that a workgroup of s had yet to read. The slice
RTL already held raster requests in that cycle, and the hold now includes an end
marker in S1 (see Slice pipeline).

F2. Two-entry response queues let S0 take at most two raster writes in any
three cycles and two compute accesses in any four, because S0 counts room from
registers only. The slice therefore has three raster and four compute response
entries (see Slice pipeline). This affects throughput, not order, so the models
keep two.

F3. The partial-write bubble must be decided in S0 while the write is in S1,
before S1 knows whether a raster write parks. The bubble is therefore left for
every partial write in S1, parked or not, and the slot may go to a request
without a colour store access. The model passes with either choice for that
slot, and fails without the bubble.

F4. A claim limit scaled to 1 hides DR-02, which is why the message model runs
in two configurations. For the same reason the testbench's DR-02 case must keep
the bin's outstanding claims plus k at or below 31, or it never exercises the
launch rule either.

The models also confirmed some points that follow from the rules. The retire
condition, no write of r or earlier in S1, includes a replay in S1, whose entry
is still valid then. A standalone release passes S2 without a colour store access
and takes a compute response entry, so compute responses leave in check order.
The one-cycle forward is enough, and without it the first back-to-back pair on
a quad fails. The reservation rule never let a write reach the check with the
queue full, and the copy never exceeded pc. A release never
counts down a copy for a claim made after the write parked, because the raster
hold keeps later writes out until every claim of the earlier subpass has been
applied. This is what makes the fix of DR-01 sound.

Writing the models needed these decisions:

* In the message model a compute access is checked in the step in which it is
  issued, and the dispatcher reads each slice's retire condition directly.
  Nothing else can see an access between issue and check, and the registered
  retire level only delays a condition that never falls.
* A descriptor that would pass the scaled claim limit is never loaded, as the
  dispatcher skips the 32nd.
* Colour store values are writer identities. Compute writes of one subpass may
  land in any order, and every other write must follow the sequential order.
* In the pipeline model an offer enters its input register at the end of the
  cycle in which the register is free, a launch and the workgroup's first access
  are one event, and the response queues are read out before the cycle's
  responses enter.

Each counterexample has a case in the top-level testbench. The case for F1 was
not part of run R06.

.. list-table:: Counterexamples and their testbench runs
   :header-rows: 1
   :widths: 30 30 40

   * - Counterexample
     - Model run
     - Testbench run
   * - DR-01, replay that tests the claims again
     - messages and pipeline
     - ``+test=order_bins``
   * - DR-02, launch while an earlier subpass is live on the bin
     - messages, claim limit 2
     - ``+test=order_bins``
   * - DR-03, a raster write taken on the last free entry
     - pipeline
     - ``+test=limits``
   * - DR-04, hold lifted at claim issue, marker on its own path
     - messages and pipeline
     - ``+test=order_bins``
   * - F1, no hold while the marker is in S1
     - pipeline
     - ``+test=order_bins``, END(s) then WRITE(s+1) back to back on a quad with
       subpass s descriptors
   * - forward removed
     - pipeline
     - ``+test=latency``, back-to-back accesses to one quad
   * - bubble removed
     - pipeline
     - ``+test=latency``, back-to-back partial writes to one quad
